============
Release 1.0
============

:Run: release_1_0
:Date: 2026-12-23
:Commit: 3cbeed2 (tag ``v1.0``)
:Command: ``make release`` in a fresh clone with an empty build folder

1 Result
========

``make release`` rebuilt every result from the commit, wrote the views, ran
the sign-off command at its release bars, the project's own checks with
their self-tests, the critical-path report and the read-back of the views,
and passed. It took 7 minutes on four threads. The verdict line of the
sign-off reads::

   SIGNOFF PASS rdp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check ran, nothing is pending, and the ``record`` check found every
main figure within 2% of runs/signoff.csv, which the run ``closure_second``
wrote. The release layout is identical to that run's. The last line of the
target reads::

   release: SIGNOFF PASS, own checks, critical paths and views read back on 3cbeed2

2 Figures against the targets
=============================

The table below gives the specification's targets against the release
run. Slack is the worst of each clock in each mode, TNS is 0 everywhere.

======================================  ==========================  ==================================
Target                                  Specification               Release 1.0
======================================  ==========================  ==================================
``core_clk`` setup, ``func``            WNS >= 0 at 7.5 ns          slow +1.134, typ +2.073,
                                                                    fast +2.510 ns
``axi_clk`` setup, ``func``             WNS >= 0 at 15 ns           slow +0.891, typ +1.574,
                                                                    fast +1.975 ns
Hold, ``func``                          WNS >= 0                    ``core_clk`` +0.072, ``axi_clk``
                                                                    +0.069 ns (fast)
Setup, ``shift``                        WNS >= 0 at 40 ns           ``core_clk`` +11.948, ``axi_clk``
                                                                    +13.474 ns (slow)
Hold, ``shift``                         WNS >= 0                    ``core_clk`` +0.072, ``axi_clk``
                                                                    +0.069 ns (fast)
Lag loop, routed, slow                  positive slack              +1.226 ns (sign-off extraction)
SRAM read path, routed, slow            positive slack              +1.558 ns
Dwell overhead                          at most 700 cycles          583 (N = 16,967 at L = 8)
Static IR drop                          at most 3% per rail         VDD 0.133%, VSS 0.118%
Die                                     2,463,000 to 2,465,000 um2  2,464,000 um2 (2,200 x 1,120 um)
Synthesized cells                       at most 1.5 times planned   27,006
Placed cells, cell area                                             32,972, 542,729 um2
Power on the workload                   no limit                    59.49 mW
Signal wire                             no limit                    2.027 m
DRC, LVS                                clean                       0 markers, match
Coverage                                90% lines and branches      99.63%, 99.52%
Mutants (the design's own bench)        85% and 70%                 96.7% (29 of 30), 75% (15 of 20)
South pins                              as the order file           166 in order, worst 0.24 um off
======================================  ==========================  ==================================

The lag loop and the SRAM read path are printed in full in the run record
``lag_loop_release``. The mutant figures are those of the design's own
bench, which is what a release counts; CI, which also counts the extra
bench with the pin checks, gives 29 of 30 and 19 of 20.

3 South pins
============

The read-back of the LEF found the 166 south pins in the order of
flow/south_pins.txt, each within 0.24 um of its x in the file (track
snapping), and the floorplan check found the same on the placed design.
The order file equals the output of flow/make_south_pins.tcl, which writes
the specification's pin table (section 9.4: result stream from x 100 um,
sample stream from x 700 um, 10 um apart); ``tclsh flow/make_south_pins.tcl``
into a scratch file and ``cmp`` with the committed file gave no difference.

4 Views
=======

The table below gives the views that ``make views`` wrote in the release
clone, with their sizes. Each was read back (run record
``views_read_back``).

=====================  ==========  ==============================================
View                   Bytes       Contents
=====================  ==========  ==============================================
``rdp.gds``            42,680,258  layout with the kit's cell and SRAM layouts
``rdp.lef``            130,848     abstract, pins and TopMetal1 supply pins
``rdp.v``              4,078,088   final netlist
``rdp_pg.v``           5,067,762   final netlist with supplies, for LVS
``rdp_slow.lib``       879,755     timing model, slow_1p08V_125C
``rdp_fast.lib``       879,357     timing model, fast cells at -40 C, SRAMs -55 C
``rdp_slow.spef``      46,045,706  parasitics, slow corner
``rdp_fast.spef``      46,045,706  parasitics, fast corner
``rdp_func.sdc``       5,178       functional constraints
``rdp_shift.sdc``      4,401       scan-shift constraints
=====================  ==========  ==============================================

5 Not checked
=============

At a release of over 10,000 cells the sign-off command leaves out the kit's
extra DRC rules. They ran in the whole run ``closure_second`` on the same
layout and found nothing. Metal density was not checked, because the block
carries no fill. The SRAMs are black boxes in LVS. The hand-off SPEFs are
the router's extraction scaled by 1.12 and 0.88. The equivalence of the
final netlist with the RTL rests for 168 of 14,742 compare points on
20,000 random cycles. Mutant 93 survives, unproved. The 0.2 ns bound on the
skew between the clock pins is the top's check.
