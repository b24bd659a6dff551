=============================================
Lag loop and SRAM read path on release 1.0
=============================================

:Run: release_1_0
:Date: 2026-12-23
:Commit: 3cbeed2
:Command: ``make release`` in a fresh clone, whose step ``make critical-paths``
          reads the final database with sign-off's slow extraction

1 Timing used
=============

The paths are timed at the slow corner (1.08 V, 125 C) in the ``func`` mode
with the functional constraints, which set the 5% derate (cell and net
delays late x1.05, early x0.95), 0.225 ns of setup uncertainty and
propagated clocks. The parasitics are sign-off's own extraction of the
release layout at that corner (``parasitics/slow_1p08V_125C.spef`` of the
release run), not the flow's. The delays printed are the derated ones, and
clock reconvergence pessimism is removed.

2 Lag loop
==========

The worst path into a lag accumulator runs from the lag's registered copy
of a chip sign through the sign distribution, the carry-save tree and the
carry-propagate adder. It meets the period with +1.226 ns. The table sets
its parts against the budget of the specification's section 8.2, whose
figures are before the derate. The split between the tree and the adder is
read from the cell types (the a21oi and o21ai chain from 4.595 ns on) and
is approximate.

==================================================  ========  ==============
Step                                                Budget    Routed
==================================================  ========  ==============
Scan flip-flop clock to output                      0.44      0.460
Wire and buffering to the lag, code sign            0.80      0.708
Nine-operand carry-save tree                        3.00      1.835
17-bit carry-propagate adder                        1.60      2.632
Scan flip-flop setup                                0.37      0.353
Sum                                                 6.21      5.988
Sum with 5% derate                                  6.52      5.988 (derated)
Capture clock earlier than launch, less CRPR                  0.061
Available, 7.5 ns less 0.225 ns uncertainty         7.28      7.275
Margin                                              0.76      1.226
==================================================  ========  ==============

The synthesized tree is faster and the adder slower than the budget
assumed, and together they take 0.4 ns less. The report, in full:

::

   Startpoint: u_correlator.lag[0].u_lag.negate[6]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_correlator.lag[0].u_lag.accumulator[16]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock core_clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.057    0.112    0.070    0.070 ^ core_clk (in)
                      0.114    0.013    0.083 ^ clkbuf_0_core_clk/A (sg13g2_buf_16)
        1    0.089    0.053    0.162    0.244 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
                      0.072    0.025    0.269 ^ clkbuf_1_0__f_core_clk/A (sg13g2_buf_16)
        3    0.163    0.084    0.156    0.426 ^ clkbuf_1_0__f_core_clk/X (sg13g2_buf_16)
                      0.096    0.025    0.451 ^ clkbuf_leaf_1_core_clk/A (sg13g2_buf_16)
        4    0.176    0.085    0.170    0.620 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
                      0.092    0.017    0.637 ^ u_correlator_gate.u_cell/CLK (sg13g2_slgcp_1)
        1    0.017    0.124    0.235    0.872 ^ u_correlator_gate.u_cell/GCLK (sg13g2_slgcp_1)
                      0.124    0.001    0.873 ^ clkbuf_0__00488_/A (sg13g2_buf_16)
        5    0.189    0.096    0.191    1.064 ^ clkbuf_0__00488_/X (sg13g2_buf_16)
                      0.103    0.020    1.085 ^ clkbuf_2_2_0__00488_/A (sg13g2_buf_16)
        5    0.089    0.056    0.161    1.246 ^ clkbuf_2_2_0__00488_/X (sg13g2_buf_16)
                      0.057    0.007    1.253 ^ clkbuf_4_11__f__00488_/A (sg13g2_buf_8)
        7    0.102    0.098    0.168    1.421 ^ clkbuf_4_11__f__00488_/X (sg13g2_buf_8)
                      0.100    0.012    1.432 ^ clkbuf_leaf_78__00488_/A (sg13g2_buf_8)
        8    0.038    0.051    0.159    1.591 ^ clkbuf_leaf_78__00488_/X (sg13g2_buf_8)
                      0.051    0.002    1.592 ^ u_correlator.lag[0].u_lag.negate[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        5    0.036    0.136    0.459    2.052 v u_correlator.lag[0].u_lag.negate[6]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                      0.136    0.002    2.054 v _34281_/A (sg13g2_inv_1)
        8    0.044    0.283    0.296    2.350 ^ _34281_/Y (sg13g2_inv_1)
                      0.283    0.004    2.354 ^ _34280_/A (sg13g2_inv_2)
        7    0.036    0.166    0.220    2.574 v _34280_/Y (sg13g2_inv_2)
                      0.166    0.000    2.575 v _34359_/A1 (sg13g2_a22oi_1)
        2    0.005    0.149    0.185    2.760 ^ _34359_/Y (sg13g2_a22oi_1)
                      0.149    0.000    2.760 ^ _34366_/B_N (sg13g2_nor2b_1)
        2    0.009    0.149    0.256    3.016 ^ _34366_/Y (sg13g2_nor2b_1)
                      0.149    0.000    3.016 ^ _34391_/A_N (sg13g2_nand2b_1)
        1    0.007    0.078    0.173    3.189 ^ _34391_/Y (sg13g2_nand2b_1)
                      0.078    0.001    3.190 ^ _34392_/B (sg13g2_xnor2_1)
        2    0.010    0.178    0.190    3.380 ^ _34392_/Y (sg13g2_xnor2_1)
                      0.178    0.000    3.380 ^ _34398_/A (sg13g2_xor2_1)
        2    0.007    0.135    0.256    3.636 ^ _34398_/X (sg13g2_xor2_1)
                      0.135    0.000    3.636 ^ _34400_/A (sg13g2_nand3_1)
        2    0.008    0.164    0.197    3.833 v _34400_/Y (sg13g2_nand3_1)
                      0.164    0.000    3.834 v _34401_/B_N (sg13g2_nor2b_1)
        1    0.006    0.061    0.182    4.016 v _34401_/Y (sg13g2_nor2b_1)
                      0.061    0.000    4.016 v _34402_/B (sg13g2_xnor2_1)
        2    0.009    0.163    0.171    4.188 ^ _34402_/Y (sg13g2_xnor2_1)
                      0.163    0.000    4.188 ^ _34406_/A (sg13g2_nand2_1)
        2    0.009    0.121    0.164    4.352 v _34406_/Y (sg13g2_nand2_1)
                      0.121    0.001    4.352 v _34728_/B1 (sg13g2_a21oi_1)
        1    0.004    0.103    0.141    4.493 ^ _34728_/Y (sg13g2_a21oi_1)
                      0.103    0.000    4.493 ^ _34729_/B (sg13g2_nor2_1)
        2    0.009    0.073    0.102    4.595 v _34729_/Y (sg13g2_nor2_1)
                      0.073    0.000    4.595 v _34772_/B (sg13g2_or2_1)
        2    0.012    0.089    0.219    4.814 v _34772_/X (sg13g2_or2_1)
                      0.089    0.001    4.815 v _34943_/B1 (sg13g2_a21oi_1)
        1    0.004    0.100    0.131    4.946 ^ _34943_/Y (sg13g2_a21oi_1)
                      0.100    0.000    4.946 ^ _34944_/B (sg13g2_nor2_1)
        2    0.009    0.078    0.105    5.051 v _34944_/Y (sg13g2_nor2_1)
                      0.078    0.001    5.051 v _34945_/B1 (sg13g2_o21ai_1)
        1    0.004    0.129    0.082    5.134 ^ _34945_/Y (sg13g2_o21ai_1)
                      0.129    0.000    5.134 ^ _34947_/A (sg13g2_nand2_1)
        2    0.010    0.123    0.160    5.294 v _34947_/Y (sg13g2_nand2_1)
                      0.123    0.000    5.294 v _34960_/A1 (sg13g2_a21o_1)
        2    0.023    0.138    0.301    5.595 v _34960_/X (sg13g2_a21o_1)
                      0.138    0.002    5.597 v _34968_/A1 (sg13g2_a21oi_1)
        2    0.010    0.167    0.211    5.808 ^ _34968_/Y (sg13g2_a21oi_1)
                      0.167    0.001    5.809 ^ _34976_/A (sg13g2_nand2_1)
        1    0.003    0.075    0.113    5.922 v _34976_/Y (sg13g2_nand2_1)
                      0.075    0.000    5.922 v _34986_/A (sg13g2_nand2_1)
        2    0.010    0.092    0.104    6.025 ^ _34986_/Y (sg13g2_nand2_1)
                      0.092    0.001    6.026 ^ _35010_/A1 (sg13g2_a21oi_1)
        2    0.009    0.116    0.155    6.181 v _35010_/Y (sg13g2_a21oi_1)
                      0.116    0.000    6.182 v _35031_/A1 (sg13g2_a21oi_1)
        2    0.010    0.162    0.199    6.381 ^ _35031_/Y (sg13g2_a21oi_1)
                      0.162    0.001    6.381 ^ _35051_/A1 (sg13g2_a21oi_1)
        3    0.014    0.171    0.228    6.609 v _35051_/Y (sg13g2_a21oi_1)
                      0.171    0.001    6.610 v _35095_/A2 (sg13g2_o21ai_1)
        2    0.010    0.212    0.262    6.872 ^ _35095_/Y (sg13g2_o21ai_1)
                      0.212    0.000    6.872 ^ _35129_/B2 (sg13g2_a22oi_1)
        1    0.006    0.126    0.160    7.032 v _35129_/Y (sg13g2_a22oi_1)
                      0.126    0.000    7.032 v _35130_/B (sg13g2_xnor2_1)
        1    0.005    0.086    0.195    7.227 v _35130_/Y (sg13g2_xnor2_1)
                      0.086    0.000    7.227 v u_correlator.lag[0].u_lag.accumulator[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        7.227   data arrival time
   
                               7.500    7.500   clock core_clk (rise edge)
                               0.000    7.500   clock source latency
        1    0.057    0.112    0.063    7.563 ^ core_clk (in)
                      0.114    0.012    7.575 ^ clkbuf_0_core_clk/A (sg13g2_buf_16)
        1    0.089    0.053    0.146    7.721 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
                      0.072    0.023    7.744 ^ clkbuf_1_0__f_core_clk/A (sg13g2_buf_16)
        3    0.163    0.084    0.141    7.885 ^ clkbuf_1_0__f_core_clk/X (sg13g2_buf_16)
                      0.096    0.023    7.908 ^ clkbuf_leaf_1_core_clk/A (sg13g2_buf_16)
        4    0.176    0.085    0.153    8.061 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
                      0.092    0.015    8.076 ^ u_correlator_gate.u_cell/CLK (sg13g2_slgcp_1)
        1    0.017    0.124    0.212    8.289 ^ u_correlator_gate.u_cell/GCLK (sg13g2_slgcp_1)
                      0.124    0.001    8.290 ^ clkbuf_0__00488_/A (sg13g2_buf_16)
        5    0.189    0.096    0.173    8.463 ^ clkbuf_0__00488_/X (sg13g2_buf_16)
                      0.102    0.018    8.481 ^ clkbuf_2_1_0__00488_/A (sg13g2_buf_16)
        5    0.085    0.054    0.145    8.626 ^ clkbuf_2_1_0__00488_/X (sg13g2_buf_16)
                      0.056    0.006    8.632 ^ clkbuf_4_5__f__00488_/A (sg13g2_buf_8)
        7    0.092    0.090    0.149    8.781 ^ clkbuf_4_5__f__00488_/X (sg13g2_buf_8)
                      0.091    0.006    8.787 ^ clkbuf_leaf_34__00488_/A (sg13g2_buf_8)
        8    0.040    0.052    0.140    8.926 ^ clkbuf_leaf_34__00488_/X (sg13g2_buf_8)
                      0.052    0.003    8.930 ^ u_correlator.lag[0].u_lag.accumulator[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              -0.225    8.705   clock uncertainty
                               0.101    8.806   clock reconvergence pessimism
                              -0.353    8.453   library setup time
                                        8.453   data required time
   ---------------------------------------------------------------------------------
                                        8.453   data required time
                                       -7.227   data arrival time
   ---------------------------------------------------------------------------------
                                        1.226   slack (MET)
   
   

3 SRAM read path
================

The worst path from an SRAM into a landing register is from sample pair 2's
upper macro, whose register sits at its pin. It meets the period with
+1.558 ns, against the margin of 1.24 to 1.64 ns that section 8.3 derives.
The sum SRAMs' worst read path has +1.710 ns.

==================================================  ========  ==============
Step                                                Budget    Routed
==================================================  ========  ==============
``A_CLK`` to ``A_DOUT``, with 5% derate             5.57      5.456
Wire to the landing register                        0.10      0.000
Landing register setup                              0.37      0.326
SRAM clock lead and CRPR, gained                   0 to 0.4  0.065
Available, 7.5 ns less 0.225 ns uncertainty         7.28      7.275
Margin                                              1.24      1.558
                                                    to 1.64
==================================================  ========  ==============

::

   Startpoint: u_sample_store.pair[2].u_high.u_macro
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_sample_store.landing[322]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock core_clk (rise edge)
                               0.000    0.000   clock source latency
        1    0.057    0.112    0.070    0.070 ^ core_clk (in)
                      0.114    0.013    0.083 ^ clkbuf_0_core_clk/A (sg13g2_buf_16)
        1    0.089    0.053    0.162    0.244 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
                      0.072    0.025    0.269 ^ clkbuf_1_0__f_core_clk/A (sg13g2_buf_16)
        3    0.163    0.084    0.156    0.426 ^ clkbuf_1_0__f_core_clk/X (sg13g2_buf_16)
                      0.096    0.025    0.451 ^ clkbuf_leaf_1_core_clk/A (sg13g2_buf_16)
        4    0.176    0.085    0.170    0.620 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
                      0.110    0.036    0.656 ^ clkbuf_3_3_0_core_clk/A (sg13g2_buf_8)
        3    0.196    0.165    0.235    0.891 ^ clkbuf_3_3_0_core_clk/X (sg13g2_buf_8)
                      0.166    0.011    0.902 ^ clkbuf_4_5_0_core_clk/A (sg13g2_buf_16)
        5    0.254    0.100    0.204    1.106 ^ clkbuf_4_5_0_core_clk/X (sg13g2_buf_16)
                      0.236    0.111    1.217 ^ clkbuf_leaf_138_core_clk/A (sg13g2_buf_8)
        1    0.008    0.038    0.195    1.412 ^ clkbuf_leaf_138_core_clk/X (sg13g2_buf_8)
                      0.051    0.000    1.412 ^ u_sample_store.pair[2].u_high.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
        1    0.008    0.077    5.456    6.868 ^ u_sample_store.pair[2].u_high.u_macro/A_DOUT[2] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                      0.057    0.000    6.868 ^ u_sample_store.landing[322]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        6.868   data arrival time
   
                               7.500    7.500   clock core_clk (rise edge)
                               0.000    7.500   clock source latency
        1    0.057    0.112    0.063    7.563 ^ core_clk (in)
                      0.114    0.012    7.575 ^ clkbuf_0_core_clk/A (sg13g2_buf_16)
        1    0.089    0.053    0.146    7.721 ^ clkbuf_0_core_clk/X (sg13g2_buf_16)
                      0.072    0.023    7.744 ^ clkbuf_1_0__f_core_clk/A (sg13g2_buf_16)
        3    0.163    0.084    0.141    7.885 ^ clkbuf_1_0__f_core_clk/X (sg13g2_buf_16)
                      0.096    0.023    7.908 ^ clkbuf_leaf_1_core_clk/A (sg13g2_buf_16)
        4    0.176    0.085    0.153    8.061 ^ clkbuf_leaf_1_core_clk/X (sg13g2_buf_16)
                      0.124    0.043    8.104 ^ clkbuf_3_2_0_core_clk/A (sg13g2_buf_8)
        1    0.083    0.086    0.173    8.277 ^ clkbuf_3_2_0_core_clk/X (sg13g2_buf_8)
                      0.092    0.016    8.293 ^ clkbuf_4_3_0_core_clk/A (sg13g2_buf_8)
        1    0.045    0.055    0.141    8.434 ^ clkbuf_4_3_0_core_clk/X (sg13g2_buf_8)
                      0.057    0.007    8.442 ^ clkbuf_5_7_0_core_clk/A (sg13g2_buf_8)
        2    0.018    0.036    0.110    8.552 ^ clkbuf_5_7_0_core_clk/X (sg13g2_buf_8)
                      0.036    0.001    8.552 ^ clkbuf_6_9_0_core_clk/A (sg13g2_buf_8)
        1    0.023    0.039    0.101    8.653 ^ clkbuf_6_9_0_core_clk/X (sg13g2_buf_8)
                      0.039    0.002    8.655 ^ clkbuf_7_21__f_core_clk/A (sg13g2_buf_8)
        6    0.071    0.074    0.127    8.782 ^ clkbuf_7_21__f_core_clk/X (sg13g2_buf_8)
                      0.075    0.006    8.788 ^ clkbuf_leaf_116_core_clk/A (sg13g2_buf_8)
        7    0.034    0.047    0.128    8.917 ^ clkbuf_leaf_116_core_clk/X (sg13g2_buf_8)
                      0.047    0.001    8.918 ^ u_sample_store.landing[322]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              -0.225    8.693   clock uncertainty
                               0.059    8.752   clock reconvergence pessimism
                              -0.326    8.426   library setup time
                                        8.426   data required time
   ---------------------------------------------------------------------------------
                                        8.426   data required time
                                       -6.868   data arrival time
   ---------------------------------------------------------------------------------
                                        1.558   slack (MET)
   
   

4 Not checked
=============

Only the slow corner is printed here. The fast corner's hold on these paths
is in the whole sign-off run, which passed at every corner. The SRAM's
clock-to-output is the kit's Liberty figure, not a characterization of the
macro.
