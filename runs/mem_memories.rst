==========================================
Memory choice of the memory derivative
==========================================

:Run: mem_memories
:Date: 2026-12-25
:Commit: the commit that adds this record
:Command: ``make mem-memories``

1 Figures read
==============

The choice of the sample macros rests on the kit's own views of five
single-port SRAMs: the sample candidates ``RM_IHPSG13_1P_64x64_c2_bm_bist``,
``256x64``, ``512x64`` and ``1024x64``, and the sum SRAM
``RM_IHPSG13_1P_256x48_c2_bm_bist`` for reference. For each macro
``scripts/sram_figures.py`` read the Liberty at the slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -55 C) corners and the LEF, and the
setup of the landing flip-flop ``sg13g2_sdfrbpq_1`` from the standard-cell
Liberty of the slow corner. Nothing was placed or timed. Every delay
below comes from the macros' Liberty tables and is an estimate until pair
0's read path is read on the first placement.

The ``A_CLK`` to ``A_DOUT`` tables are indexed by clock slew (0.008 to
0.5952 ns) and output load (0.8 to 64 fF). The setup and hold tables are
indexed by clock and data slew (0.008 to 0.5952 ns). The script prints
each delay table's range, its range over the loads at the fastest clock
edge and its value at the first index point, and for each constraint the
largest value of the rise and fall tables with the first-point value in
parentheses. The output of ``make mem-memories`` follows, with the
self-test at its end.

.. code-block:: text

   python3 scripts/sram_figures.py --platform /opt/orfs/flow/platforms/ihp-sg13g2 > build/checks-mem/memories.txt
   -----------------------------------------------------------------------------------------------------------------------------------------------
   Figure                                          64x64              256x64             512x64             1024x64            256x48
   -----------------------------------------------------------------------------------------------------------------------------------------------
   LEF size, width x height (um)                   784.48 x 64.36     784.48 x 118.78    784.48 x 191.34    784.48 x 336.46    596.48 x 118.78
   LEF area (um2)                                  50,489.13          93,180.53          150,102.40         263,946.14         70,849.89
   Liberty area (um2)                              50,489.13          93,180.53          150,102.40         263,946.14         70,849.89

   A_CLK to A_DOUT rise, slow, all (ns)            5.1522 to 5.4644   5.1510 to 5.4600   6.4165 to 6.7252   7.2744 to 7.5803   5.2586 to 5.5676
   A_CLK to A_DOUT fall, slow, all (ns)            5.0425 to 5.3259   5.0408 to 5.3242   6.3067 to 6.5867   7.1646 to 7.4417   5.1484 to 5.4318
   A_CLK to A_DOUT rise, typ, all (ns)             3.0718 to 3.2719   3.0715 to 3.2707   3.8266 to 4.0264   4.3438 to 4.5488   3.1242 to 3.3241
   A_CLK to A_DOUT fall, typ, all (ns)             3.0115 to 3.1924   3.0108 to 3.1924   3.7663 to 3.9469   4.2835 to 4.4693   3.0631 to 3.2444
   A_CLK to A_DOUT rise, fast, all (ns)            1.8820 to 2.0077   1.8838 to 2.0095   2.3501 to 2.4765   2.6722 to 2.7959   1.9203 to 2.0461
   A_CLK to A_DOUT fall, fast, all (ns)            1.8477 to 1.9610   1.8495 to 1.9627   2.3160 to 2.4300   2.6379 to 2.7491   1.8860 to 1.9993
   A_CLK to A_DOUT rise, slow, fastest clock (ns)  5.1522 to 5.2921   5.1510 to 5.2877   6.4165 to 6.5564   7.2744 to 7.4142   5.2586 to 5.3953
   A_CLK to A_DOUT fall, slow, fastest clock (ns)  5.0425 to 5.1535   5.0408 to 5.1519   6.3067 to 6.4178   7.1646 to 7.2757   5.1484 to 5.2595
   A_CLK to A_DOUT rise, slow, first (ns)          5.1522             5.1510             6.4165             7.2744             5.2586
   A_CLK to A_DOUT fall, slow, first (ns)          5.0425             5.0408             6.3067             7.1646             5.1484

   Setup A_ADDR, slow (ns)                         -0.0730 (-0.5926)  -0.0730 (-0.5926)  -0.0730 (-0.5926)  -0.0730 (-0.5926)  -0.0730 (-0.5926)
   Setup A_DIN, slow (ns)                          -0.3082 (-0.8228)  -0.3076 (-0.8222)  -0.3076 (-0.8222)  -0.3076 (-0.8223)  -0.3926 (-0.9063)
   Setup A_MEN, slow (ns)                          0.9738 (0.4582)    0.9738 (0.4582)    0.9738 (0.4582)    0.9738 (0.4582)    0.9738 (0.4582)
   Setup A_WEN, slow (ns)                          0.9699 (0.4504)    0.9699 (0.4504)    0.9699 (0.4504)    0.9699 (0.4504)    0.9699 (0.4504)
   Setup A_REN, slow (ns)                          0.6457 (0.1262)    0.6457 (0.1262)    0.6457 (0.1262)    0.6457 (0.1262)    0.6457 (0.1262)
   Setup A_BM, slow (ns)                           -0.3082 (-0.8228)  -0.3076 (-0.8222)  -0.3076 (-0.8222)  -0.3076 (-0.8223)  -0.3926 (-0.9063)
   Setup A_ADDR, fast (ns)                         0.1145 (-0.1785)   0.1145 (-0.1785)   0.1145 (-0.1785)   0.1145 (-0.1785)   0.1145 (-0.1785)
   Setup A_DIN, fast (ns)                          0.0249 (-0.2612)   0.0250 (-0.2612)   0.0250 (-0.2611)   0.0250 (-0.2611)   -0.0015 (-0.2925)
   Setup A_MEN, fast (ns)                          0.5051 (0.2082)    0.5051 (0.2082)    0.5051 (0.2082)    0.5051 (0.2082)    0.5051 (0.2082)
   Setup A_WEN, fast (ns)                          0.5012 (0.2082)    0.5012 (0.2082)    0.5012 (0.2082)    0.5012 (0.2082)    0.5012 (0.2082)
   Setup A_REN, fast (ns)                          0.3801 (0.0832)    0.3801 (0.0832)    0.3801 (0.0832)    0.3801 (0.0832)    0.3801 (0.0832)
   Setup A_BM, fast (ns)                           0.0249 (-0.2612)   0.0250 (-0.2612)   0.0250 (-0.2611)   0.0250 (-0.2611)   -0.0015 (-0.2925)
   Hold A_ADDR, slow (ns)                          1.3801 (0.8488)    1.3801 (0.8488)    1.3801 (0.8488)    1.3801 (0.8488)    1.3801 (0.8488)
   Hold A_DIN, slow (ns)                           1.2191 (1.0519)    1.2185 (1.0513)    1.2178 (1.0513)    1.2178 (1.0513)    1.2464 (1.0792)
   Hold A_MEN, slow (ns)                           0.9074 (0.3762)    0.9074 (0.3762)    0.9074 (0.3762)    0.9074 (0.3762)    0.9074 (0.3762)
   Hold A_WEN, slow (ns)                           0.9113 (0.3762)    0.9113 (0.3762)    0.9113 (0.3762)    0.9113 (0.3762)    0.9113 (0.3762)
   Hold A_REN, slow (ns)                           0.9387 (0.4152)    0.9387 (0.4152)    0.9387 (0.4152)    0.9387 (0.4152)    0.9387 (0.4152)
   Hold A_BM, slow (ns)                            1.2191 (1.0519)    1.2185 (1.0513)    1.2178 (1.0513)    1.2178 (1.0513)    1.2464 (1.0792)
   Hold A_ADDR, fast (ns)                          0.6418 (0.3410)    0.6418 (0.3410)    0.6418 (0.3410)    0.6418 (0.3410)    0.6418 (0.3410)
   Hold A_DIN, fast (ns)                           0.4791 (0.4106)    0.4790 (0.4105)    0.4790 (0.4105)    0.4790 (0.4105)    0.4896 (0.4211)
   Hold A_MEN, fast (ns)                           0.4816 (0.1770)    0.4816 (0.1770)    0.4816 (0.1770)    0.4816 (0.1770)    0.4816 (0.1770)
   Hold A_WEN, fast (ns)                           0.4816 (0.1770)    0.4816 (0.1770)    0.4816 (0.1770)    0.4816 (0.1770)    0.4816 (0.1770)
   Hold A_REN, fast (ns)                           0.4934 (0.1887)    0.4934 (0.1887)    0.4934 (0.1887)    0.4934 (0.1887)    0.4934 (0.1887)
   Hold A_BM, fast (ns)                            0.4791 (0.4106)    0.4790 (0.4105)    0.4790 (0.4105)    0.4790 (0.4105)    0.4896 (0.4211)

   A_CLK min period, slow (ns)                     not given          not given          not given          not given          not given
   A_CLK min pulse width, slow (ns)                0.400 high         0.400 high         0.400 high         0.400 high         0.400 high
   A_CLK min period, fast (ns)                     not given          not given          not given          not given          not given
   A_CLK min pulse width, fast (ns)                0.120 high         0.120 high         0.120 high         0.120 high         0.120 high

   Read: 1.05 x first + setup (ns)                 5.7521             5.7509             7.0797             7.9804             5.8639
   Margin against 7.275 ns                         +1.5229            +1.5241            +0.1953            -0.7054            +1.4111
   -----------------------------------------------------------------------------------------------------------------------------------------------
   Macros are RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist.
   First: the table's value at the smallest index point, input_net_transition 0.008, total_output_net_capacitance 0.0008.
   All: smallest to largest value of the table over every index point.
   Fastest clock: smallest to largest value over the loads at the smallest input_net_transition.
   Setup and hold: largest value of the rise and fall constraint tables of the pin against A_CLK,
     and in parentheses the larger of the two at the tables' smallest index point.

   Landing flip-flop sg13g2_sdfrbpq_1, D setup against CLK, slow (sg13g2_stdcell_slow_1p08V_125C.lib)
     rise 0.3179 ns, fall 0.3423 ns at constrained_pin_transition 0.0186, related_pin_transition 0.0186
     rise 0.1303 to 0.7385 ns, fall -0.0504 to 0.7817 ns over the table
     the read rows above add 0.3423 ns and compare with 7.5 ns less 0.225 ns uncertainty

   -----------------------------------------------------------------------------------------------------------------------------------------------
   Macro area sum                                   LEF (um2)       Liberty (um2)
   -----------------------------------------------------------------------------------------------------------------------------------------------
   Release 1.6 sample store, 6 x 256x64             559,083.2       559,083.2
   Derivative sample store, 2 x 512x64 + 2 x 64x64  401,183.1       401,183.1
   Two pairs of 512x64, 4 x 512x64                  600,409.6       600,409.6
   One pair of 1024x64, 2 x 1024x64                 527,892.3       527,892.3
   Release 1.6 all macros, + 2 x 256x48             700,783.0       700,783.0
   Derivative all macros, + 2 x 256x48              542,882.9       542,882.9
   Sample store saving                              157,900.1       28.2% of release 1.6
   -----------------------------------------------------------------------------------------------------------------------------------------------
   python3 scripts/sram_figures.py --platform /opt/orfs/flow/platforms/ihp-sg13g2 --selftest --scratch build/checks-mem/memories_selftest
   sram_figures selftest: unchanged copy passes
   sram_figures selftest: A_CLK to A_DOUT arc removed fails: sram_figures: FAIL, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib: no cell_rise table of A_DOUT rising_edge against A_CLK
   sram_figures selftest: LEF without SIZE fails: sram_figures: FAIL, build/checks-mem/memories_selftest/no_size/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef: 0 SIZE statements in MACRO RM_IHPSG13_1P_512x64_c2_bm_bist
   sram_figures selftest: PASS, each bad copy fails

The self-test ran the script on a copy of the slow 512x64 Liberty without
its ``A_CLK`` to ``A_DOUT`` arc and on a copy of the 512x64 LEF without
SIZE, and both runs stopped with exit code 1 and the messages above.

2 The choice
============

2.1 One pair of 1024x64
-----------------------

One pair of 1024x64 macros would hold the 544 beats of a dwell in two
macros, but its read cannot land in a register within one period. The
table below adds the 5% derate of the constraints and the landing
flip-flop's setup to the macro's fastest figure, the first point of its
rise table (0.008 ns clock slew, 0.8 fF).

=====================================================  ==========
Step                                                   ns
=====================================================  ==========
``A_CLK`` to ``A_DOUT``, 1024x64, slow, first point    7.274
Same, times 1.05                                       7.638
``sg13g2_sdfrbpq_1`` D setup, slow                     0.342
Sum                                                    7.980
Available, 7.5 ns less 0.225 ns uncertainty            7.275
Margin                                                 -0.705
=====================================================  ==========

The setup is the fall constraint at the first point of the flip-flop's
table (0.0186 ns data and clock slew). The rise constraint there is
0.318 ns and gives a margin of -0.681 ns. The macro's delay alone, without
derate and setup, leaves 0.001 ns. The sum holds no wire, a first-point
clock slew and a nearly unloaded output, so a placed path can only be
slower. The SRAM clock lead of about 0.4 ns (the Bourget-RDP
specification, section 8.4) does not cover 0.705 ns.

2.2 Two pairs of 512x64
-----------------------

Four 512x64 macros take 600,409.6 um2, which is 41,326.4 um2 more than the
559,083.2 um2 of release 1.6's six 256x64. They would give the derivative
more macro area than the release that it is meant to shrink.

2.3 Pair 0 on 512x64 and pair 1 on 64x64
----------------------------------------

Two 512x64 and two 64x64 macros take 401,183.1 um2, 157,900.1 um2 (28.2%)
less than release 1.6's sample macros, and with the two 256x48 sum SRAMs
all macros take 542,882.9 um2 against 700,783.0 um2. The LEF and Liberty
areas are equal for every macro.

Pair 0's read is the one that tightens. The 512x64's first point is
6.417 ns, 1.266 ns above the 256x64's 5.151 ns and 1.329 ns with the
derate. Release 1.6's worst SRAM read path kept +1.756 ns at the slow
corner (run record ``compact_closure``), which leaves about +0.43 ns for
pair 0 if the wire, the landing place and the clock lead stay as they are.
The table's own sum, with no wire and no lead, gives +0.195 ns for the
512x64 against +1.524 ns for the 256x64. Pair 1's 64x64 reads within
5 ps of the 256x64 in every figure shown, so pair 1 keeps release 1.6's
read timing.

2.4 SRAM inputs
---------------

At both corners the four sample macros have the same setup and hold, to
the fourth decimal, at ``A_ADDR``, ``A_MEN``, ``A_WEN`` and ``A_REN``.
At ``A_DIN`` and ``A_BM`` they differ by at most 1.3 ps, and the hold of
the 256x48 sum SRAM stays above all of them (hold at
``A_DIN`` 1.079 ns slow and 0.421 ns fast at the first point). The hold
needs of the specification's section 12.2.3 take the larger of the sample
and sum macros, so the delay cells at the SRAM inputs and the early SRAM
clock carry over unchanged.

3 Check of the plan's figures
=============================

The table below sets each figure of *Bourget-RDP Memory Derivative:
Release 1.7*, sections 2 and 3, against the output above.

=============================================  ===============  =========================================
Figure                                         Plan             ``make mem-memories``
=============================================  ===============  =========================================
512x64 size (um)                               784.48 x 191.34  784.48 x 191.34
64x64 size (um)                                784.48 x 64.36   784.48 x 64.36
Release 1.6 sample macros (um2)                559,082          559,083.2
Derivative sample macros (um2)                 401,183          401,183.1
Saving (um2)                                   157,899 (28%)    157,900.1 (28.2%)
All macros, derivative / release 1.6 (um2)     542,883 /        542,882.9 / 700,783.0
                                               700,783
Two pairs of 512x64 (um2)                      600,410          600,409.6
256x64 and 64x64 delay, slow (ns)              5.15 to 5.29     5.151 to 5.292, rise at 0.008 ns slew
512x64 delay, slow (ns)                        6.42 to 6.56     6.417 to 6.556, rise at 0.008 ns slew
1024x64 delay, slow (ns)                       7.27 to 7.41     7.274 to 7.414, rise at 0.008 ns slew
Landing flip-flop setup, slow (ns)             about 0.335      0.318 rise, 0.342 fall, first point
``A_DIN`` hold, slow / fast (ns)               1.05 / 0.41      1.051 / 0.411, first point
Pair 0 read against 256x64 (ns)                1.27, 1.33       1.266, 1.329 with derate
                                               with derate
=============================================  ===============  =========================================

Three figures differ. Release 1.6's six 256x64 take 6 x 93,180.5344 =
559,083.2 um2 in the kit, so the plan's 559,082 um2 and its saving of
157,899 um2 are about 1 um2 low, and its own total of 700,783 um2 already
uses the kit's figure. The plan's delay ranges are the rise table at the
fastest clock edge over all loads. Over the whole tables the slow rise
delays reach 5.464 ns (64x64), 6.725 ns (512x64) and 7.580 ns (1024x64),
and the fall delays are 0.11 to 0.14 ns lower. The plan's ``A_DIN`` hold
figures are first-point values, and the largest values of the tables are
1.218 to 1.219 ns slow and 0.479 ns fast. The flip-flop's setup of about
0.335 ns lies between the rise and fall constraints. None of these
changes the choice.

4 Not checked
=============

- The delays are the kit's Liberty tables without wire, without the
  landing register's clock arrival and without extraction. Pair 0's read
  path is measured on the first placement and on every layout after.
- No macro has an ``A_CLK`` minimum period in its Liberty. The minimum
  high pulse is 0.400 ns slow and 0.120 ns fast, and no low pulse is
  given.
- The typical corner was read but does not enter the choice.
- Read energy and leakage of the new macros, on which the plan's power
  paragraph rests, were not read here.
