==================================================
Lag loop and SRAM read path of the 160 MHz grade
==================================================

:Run: release_1_2
:Date: 2026-12-24
:Commit: a1976cd
:Command: ``make release`` in a fresh clone, whose step ``make grade-paths``
          reads the grade's final database with sign-off's slow extraction

1 Timing used
=============

The paths are timed at the slow corner (1.08 V, 125 C) in the ``func`` mode
with the grade's functional constraints: the 5% derate, 0.1875 ns of setup
uncertainty and propagated clocks. The parasitics are sign-off's own
extraction of the release layout at that corner
(``parasitics/slow_1p08V_125C.spef`` of the release run). Delays are the
derated ones, and clock reconvergence pessimism is removed.

2 Lag loop
==========

The worst path into a lag accumulator runs from a window register through
the sign distribution, the code sign, the carry-save tree and the
carry-propagate adder, and meets the period with +0.205 ns, which is also
the worst setup path of the sign-off run. The table sets its parts against
the budget of the specification's section 12.2.1, whose figures are without
the derate. The split between the tree and the adder is read from the cell
types, with the adder from ``_42693_`` at 5.273 ns on, and is approximate.

==================================================  ========  ==============
Step                                                Budget    Routed
==================================================  ========  ==============
Scan flip-flop clock to output                      0.42      0.453
Wire and buffering to the lag, code sign            0.73      0.925
Nine-operand carry-save tree                        1.91      2.206
17-bit carry-propagate adder                        1.55      1.837
Scan flip-flop setup                                0.34      0.356
Capture clock earlier than launch, less CRPR                  0.081
Sum                                                 4.95      5.858
Sum with 5% derate on delays                        5.18      5.858 (derated)
Available, 6.25 ns less 0.1875 ns uncertainty       6.06      6.063
Margin                                              0.88      0.205
==================================================  ========  ==============

The routed loop takes 0.68 ns more than the budget. The sign and the tree
carry the wire of a lag that spans its window registers, and the adder
synthesized for 95% of the period is a shorter chain than release 1.0's
(1.84 against 2.63 ns). The report, in full::

   Startpoint: u_correlator.window[81]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_correlator.lag[5].u_lag.accumulator[16]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock core_clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.021    0.058    0.028    0.028 ^ core_clk (in)
                      0.058    0.003    0.030 ^ clkbuf_0_core_clk/A (sg13g2_buf_16)
        1    0.086    0.051    0.131    0.161 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
                      0.066    0.023    0.183 ^ clkbuf_1_0_0_core_clk/A (sg13g2_buf_16)
        1    0.100    0.054    0.135    0.319 ^ clkbuf_1_0_0_core_clk/X (sg13g2_buf_16)
                      0.084    0.033    0.352 ^ clkbuf_2_0__f_core_clk/A (sg13g2_buf_16)
        2    0.126    0.069    0.158    0.509 ^ clkbuf_2_0__f_core_clk/X (sg13g2_buf_16)
                      0.076    0.017    0.527 ^ clkbuf_leaf_1_core_clk/A (sg13g2_buf_16)
        3    0.165    0.082    0.159    0.686 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
                      0.088    0.017    0.703 ^ u_correlator_gate.u_cell/CLK (sg13g2_slgcp_1)
        1    0.018    0.127    0.236    0.939 ^ u_correlator_gate.u_cell/GCLK (sg13g2_slgcp_1)
                      0.127    0.001    0.940 ^ clkbuf_0__00554_/A (sg13g2_buf_16)
        4    0.167    0.087    0.189    1.129 ^ clkbuf_0__00554_/X (sg13g2_buf_16)
                      0.094    0.019    1.148 ^ clkbuf_2_1_0__00554_/A (sg13g2_buf_16)
        6    0.128    0.070    0.168    1.315 ^ clkbuf_2_1_0__00554_/X (sg13g2_buf_16)
                      0.070    0.003    1.319 ^ clkbuf_4_6__f__00554_/A (sg13g2_buf_8)
        7    0.132    0.122    0.195    1.513 ^ clkbuf_4_6__f__00554_/X (sg13g2_buf_8)
                      0.123    0.011    1.525 ^ clkbuf_leaf_44__00554_/A (sg13g2_buf_8)
        8    0.029    0.046    0.164    1.688 ^ clkbuf_leaf_44__00554_/X (sg13g2_buf_8)
                      0.046    0.001    1.689 ^ u_correlator.window[81]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        4    0.030    0.172    0.453    2.142 v u_correlator.window[81]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                      0.172    0.003    2.145 v rebuffer5212/A (sg13g2_buf_1)
        6    0.032    0.175    0.283    2.428 v rebuffer5212/X (sg13g2_buf_1)
                      0.175    0.003    2.431 v rebuffer4977/A (sg13g2_inv_1)
        4    0.042    0.276    0.311    2.743 ^ rebuffer4977/Y (sg13g2_inv_1)
                      0.276    0.007    2.750 ^ _25829_/B (sg13g2_xor2_1)
        3    0.011    0.182    0.317    3.067 ^ _25829_/X (sg13g2_xor2_1)
                      0.182    0.000    3.067 ^ _25833_/B (sg13g2_nor2_1)
        2    0.007    0.087    0.123    3.190 v _25833_/Y (sg13g2_nor2_1)
                      0.087    0.000    3.190 v _26202_/B1 (sg13g2_a21oi_1)
        1    0.007    0.131    0.154    3.345 ^ _26202_/Y (sg13g2_a21oi_1)
                      0.131    0.000    3.345 ^ _26203_/B (sg13g2_xnor2_1)
        3    0.012    0.198    0.228    3.573 ^ _26203_/Y (sg13g2_xnor2_1)
                      0.198    0.000    3.574 ^ _26204_/B (sg13g2_nor2_1)
        2    0.007    0.085    0.121    3.695 v _26204_/Y (sg13g2_nor2_1)
                      0.085    0.000    3.695 v _26241_/B1 (sg13g2_a21oi_1)
        1    0.006    0.117    0.142    3.837 ^ _26241_/Y (sg13g2_a21oi_1)
                      0.117    0.000    3.838 ^ _26242_/B (sg13g2_xor2_1)
        2    0.011    0.181    0.262    4.100 ^ _26242_/X (sg13g2_xor2_1)
                      0.181    0.001    4.100 ^ _26244_/A2 (sg13g2_a21oi_1)
        2    0.009    0.130    0.206    4.306 v _26244_/Y (sg13g2_a21oi_1)
                      0.130    0.000    4.306 v _26246_/A (sg13g2_nand2_2)
        2    0.008    0.064    0.084    4.390 ^ _26246_/Y (sg13g2_nand2_2)
                      0.064    0.000    4.390 ^ _26247_/B_N (sg13g2_nor2b_1)
        1    0.006    0.106    0.184    4.574 ^ _26247_/Y (sg13g2_nor2b_1)
                      0.106    0.000    4.574 ^ _26248_/B (sg13g2_xnor2_1)
        2    0.010    0.178    0.204    4.779 ^ _26248_/Y (sg13g2_xnor2_1)
                      0.178    0.000    4.779 ^ _26256_/A (sg13g2_nand2_1)
        2    0.020    0.219    0.262    5.041 v _26256_/Y (sg13g2_nand2_1)
                      0.219    0.002    5.043 v _26266_/A (sg13g2_nor2b_2)
        2    0.023    0.197    0.230    5.273 ^ _26266_/Y (sg13g2_nor2b_2)
                      0.197    0.002    5.275 ^ _42693_/A_N (sg13g2_nand2b_1)
        2    0.010    0.125    0.205    5.481 ^ _42693_/Y (sg13g2_nand2b_1)
                      0.125    0.001    5.481 ^ remap13396/A1 (sg13g2_a21oi_1)
        1    0.004    0.083    0.131    5.612 v remap13396/Y (sg13g2_a21oi_1)
                      0.083    0.000    5.612 v remap13397/A1 (sg13g2_a21oi_1)
        2    0.012    0.188    0.205    5.817 ^ remap13397/Y (sg13g2_a21oi_1)
                      0.188    0.001    5.818 ^ remap13417/A1 (sg13g2_a21oi_1)
        1    0.004    0.096    0.155    5.973 v remap13417/Y (sg13g2_a21oi_1)
                      0.096    0.000    5.973 v remap13418/A2 (sg13g2_o21ai_1)
        2    0.017    0.300    0.308    6.281 ^ remap13418/Y (sg13g2_o21ai_1)
                      0.300    0.001    6.282 ^ _42723_/A (sg13g2_nand3_1)
        2    0.008    0.181    0.244    6.526 v _42723_/Y (sg13g2_nand3_1)
                      0.181    0.001    6.527 v _42739_/A1 (sg13g2_a21oi_1)
        2    0.011    0.180    0.237    6.764 ^ _42739_/Y (sg13g2_a21oi_1)
                      0.180    0.001    6.764 ^ _42796_/A1 (sg13g2_a21oi_1)
        1    0.005    0.105    0.165    6.929 v _42796_/Y (sg13g2_a21oi_1)
                      0.105    0.000    6.929 v _42797_/B (sg13g2_xnor2_1)
        1    0.004    0.087    0.180    7.109 v _42797_/Y (sg13g2_xnor2_1)
                      0.087    0.000    7.110 v u_correlator.lag[5].u_lag.accumulator[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        7.110   data arrival time

                               6.250    6.250   clock core_clk (rise edge)
                               0.000    6.250   clock source latency
        1    0.021    0.058    0.025    6.275 ^ core_clk (in)
                      0.058    0.002    6.277 ^ clkbuf_0_core_clk/A (sg13g2_buf_16)
        1    0.086    0.051    0.118    6.396 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
                      0.066    0.020    6.416 ^ clkbuf_1_0_0_core_clk/A (sg13g2_buf_16)
        1    0.100    0.054    0.122    6.538 ^ clkbuf_1_0_0_core_clk/X (sg13g2_buf_16)
                      0.084    0.030    6.568 ^ clkbuf_2_0__f_core_clk/A (sg13g2_buf_16)
        2    0.126    0.069    0.143    6.711 ^ clkbuf_2_0__f_core_clk/X (sg13g2_buf_16)
                      0.076    0.016    6.727 ^ clkbuf_leaf_1_core_clk/A (sg13g2_buf_16)
        3    0.165    0.082    0.144    6.870 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
                      0.088    0.015    6.886 ^ u_correlator_gate.u_cell/CLK (sg13g2_slgcp_1)
        1    0.018    0.127    0.213    7.099 ^ u_correlator_gate.u_cell/GCLK (sg13g2_slgcp_1)
                      0.127    0.001    7.101 ^ clkbuf_0__00554_/A (sg13g2_buf_16)
        4    0.167    0.087    0.171    7.272 ^ clkbuf_0__00554_/X (sg13g2_buf_16)
                      0.094    0.017    7.289 ^ clkbuf_2_2_0__00554_/A (sg13g2_buf_16)
        6    0.128    0.070    0.150    7.439 ^ clkbuf_2_2_0__00554_/X (sg13g2_buf_16)
                      0.074    0.012    7.451 ^ clkbuf_4_11__f__00554_/A (sg13g2_buf_8)
        7    0.086    0.086    0.154    7.605 ^ clkbuf_4_11__f__00554_/X (sg13g2_buf_8)
                      0.087    0.008    7.613 ^ clkbuf_leaf_77__00554_/A (sg13g2_buf_8)
        8    0.033    0.047    0.134    7.747 ^ clkbuf_leaf_77__00554_/X (sg13g2_buf_8)
                      0.047    0.003    7.750 ^ u_correlator.lag[5].u_lag.accumulator[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              -0.188    7.563   clock uncertainty
                               0.108    7.670   clock reconvergence pessimism
                              -0.356    7.315   library setup time
                                        7.315   data required time
   ---------------------------------------------------------------------------------
                                        7.315   data required time
                                       -7.110   data arrival time
   ---------------------------------------------------------------------------------
                                        0.205   slack (MET)

3 SRAM read path
================

The worst SRAM read path runs from ``A_DOUT[12]`` of the second sum SRAM to
its landing register. The macro's clock pin is reached at 1.238 ns and the
landing register's at 1.468 ns, so the path gains 0.230 ns from the SRAM
clock's lead, and 0.082 ns of clock pessimism is removed (specification,
section 12.2.2).

==================================================  ========  ==============
Step                                                Budget    Routed
==================================================  ========  ==============
``A_CLK`` to ``A_DOUT`` with derate                 5.59      5.566
Wire to the landing register, with derate           0.10      0.001
Landing register setup                              0.34      0.326
Lead of the SRAM clock and CRPR                               -0.312
Sum                                                 6.03      5.581
Available, 6.25 ns less 0.1875 ns uncertainty       6.06      6.063
Margin                                              0.03      0.482
==================================================  ========  ==============

The report, in full::

   Startpoint: u_sum_store.buffer[1].u_macro.u_macro
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_sum_store.landing[46]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock core_clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.021    0.058    0.028    0.028 ^ core_clk (in)
                      0.058    0.003    0.030 ^ clkbuf_0_core_clk/A (sg13g2_buf_16)
        1    0.086    0.051    0.131    0.161 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
                      0.066    0.023    0.183 ^ clkbuf_1_0_0_core_clk/A (sg13g2_buf_16)
        1    0.100    0.054    0.135    0.319 ^ clkbuf_1_0_0_core_clk/X (sg13g2_buf_16)
                      0.084    0.033    0.352 ^ clkbuf_2_0__f_core_clk/A (sg13g2_buf_16)
        2    0.126    0.069    0.158    0.509 ^ clkbuf_2_0__f_core_clk/X (sg13g2_buf_16)
                      0.078    0.020    0.530 ^ clkbuf_leaf_0_core_clk/A (sg13g2_buf_16)
        5    0.151    0.079    0.159    0.688 ^ clkbuf_leaf_0_core_clk/X (sg13g2_buf_16)
                      0.087    0.020    0.708 ^ clkbuf_3_0_0_core_clk/A (sg13g2_buf_16)
        2    0.127    0.066    0.152    0.860 ^ clkbuf_3_0_0_core_clk/X (sg13g2_buf_16)
                      0.085    0.027    0.887 ^ clkbuf_4_1_0_core_clk/A (sg13g2_buf_8)
        3    0.105    0.101    0.179    1.066 ^ clkbuf_4_1_0_core_clk/X (sg13g2_buf_8)
                      0.112    0.027    1.093 ^ clkbuf_leaf_29_core_clk/A (sg13g2_buf_8)
        1    0.007    0.030    0.145    1.238 ^ clkbuf_leaf_29_core_clk/X (sg13g2_buf_8)
                      0.040    0.000    1.238 ^ u_sum_store.buffer[1].u_macro.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
        1    0.009    0.077    5.566    6.804 ^ u_sum_store.buffer[1].u_macro.u_macro/A_DOUT[12] (RM_IHPSG13_1P_256x48_c2_bm_bist)
                      0.058    0.000    6.805 ^ u_sum_store.landing[46]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        6.805   data arrival time

                               6.250    6.250   clock core_clk (rise edge)
                               0.000    6.250   clock source latency
        1    0.021    0.058    0.025    6.275 ^ core_clk (in)
                      0.058    0.002    6.277 ^ clkbuf_0_core_clk/A (sg13g2_buf_16)
        1    0.086    0.051    0.118    6.396 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
                      0.066    0.020    6.416 ^ clkbuf_1_0_0_core_clk/A (sg13g2_buf_16)
        1    0.100    0.054    0.122    6.538 ^ clkbuf_1_0_0_core_clk/X (sg13g2_buf_16)
                      0.084    0.030    6.568 ^ clkbuf_2_0__f_core_clk/A (sg13g2_buf_16)
        2    0.126    0.069    0.143    6.711 ^ clkbuf_2_0__f_core_clk/X (sg13g2_buf_16)
                      0.078    0.018    6.729 ^ clkbuf_leaf_0_core_clk/A (sg13g2_buf_16)
        5    0.151    0.079    0.143    6.873 ^ clkbuf_leaf_0_core_clk/X (sg13g2_buf_16)
                      0.087    0.018    6.890 ^ clkbuf_3_0_0_core_clk/A (sg13g2_buf_16)
        2    0.127    0.066    0.138    7.028 ^ clkbuf_3_0_0_core_clk/X (sg13g2_buf_16)
                      0.100    0.035    7.063 ^ clkbuf_4_0_0_core_clk/A (sg13g2_buf_8)
        1    0.017    0.037    0.132    7.195 ^ clkbuf_4_0_0_core_clk/X (sg13g2_buf_8)
                      0.037    0.001    7.196 ^ clkbuf_5_0_0_core_clk/A (sg13g2_buf_16)
        2    0.099    0.056    0.111    7.307 ^ clkbuf_5_0_0_core_clk/X (sg13g2_buf_16)
                      0.057    0.004    7.311 ^ clkbuf_6_1_0_core_clk/A (sg13g2_buf_8)
        2    0.054    0.062    0.128    7.439 ^ clkbuf_6_1_0_core_clk/X (sg13g2_buf_8)
                      0.063    0.006    7.446 ^ clkbuf_7_3__f_core_clk/A (sg13g2_buf_16)
        7    0.120    0.066    0.134    7.579 ^ clkbuf_7_3__f_core_clk/X (sg13g2_buf_16)
                      0.070    0.011    7.591 ^ clkbuf_leaf_20_core_clk/A (sg13g2_buf_8)
        8    0.035    0.048    0.126    7.717 ^ clkbuf_leaf_20_core_clk/X (sg13g2_buf_8)
                      0.048    0.001    7.718 ^ u_sum_store.landing[46]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              -0.188    7.530   clock uncertainty
                               0.082    7.612   clock reconvergence pessimism
                              -0.326    7.287   library setup time
                                        7.287   data required time
   ---------------------------------------------------------------------------------
                                        7.287   data required time
                                       -6.805   data arrival time
   ---------------------------------------------------------------------------------
                                        0.482   slack (MET)
