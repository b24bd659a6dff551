=====================================
Release 1.4, spare-cell base
=====================================

:Run: release_1_4
:Date: 2026-12-24
:Commit: fc85061
:Command: ``make release`` in a fresh clone of fc85061, with an empty build
          folder and an empty home (63 min 16 s, beside a CI run for its
          first 25 minutes)

1 Result
========

``make release`` rebuilt releases 1.0 to 1.2 and checked their final
layouts and netlists against the recorded digests, rebuilt release 1.3 and
checked its synthesized netlist and final DEF against the digests in
``spare/``, then laid out the spare-cell base from release 1.3's netlist
with the spare step and wrote its views and spare map. It ran the sign-off
command at the release bars on the five configurations, the project's own
checks on the five layouts (among them the spare coverage and wiring check
with its self-test), the derivative's mutant run with the design's bench
alone (29 of 30, survivors 14, 90, 93, 94 and 104), the critical and port paths and the closure classes with sign-off's
extraction, and read back the five sets of views. The verdict lines were::

   SIGNOFF PASS rdp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rdp_detect: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_spare: 31 passed; not applicable: rebuilt, levels, faults
   release: SIGNOFF PASS on the five configurations, own checks, critical paths and views read back on fc85061

Release 1.4 is therefore signed off, with a workload power of 47.33 mW
against the goal of at most 51.0 mW. The base's final DEF equals, byte for
byte, the one signed off with ``--record`` in the working build (run
``spare_signoff``), and release 1.3's synthesized netlist and final DEF
rebuilt to the digests of ``spare/release_1_3.sha256``. No ECO stage ran
on the base's routed database, because sign-off found no violation on it
(run record ``spare_closure``).

The coverage and wiring check on the final DEF found 36 of 36 groups
complete and unused, every spare flip-flop on the clock, reset and scan
enable of its place, and no cell beyond 200 um of a group (worst
194.4 um); its self-test refused its seven bad DEFs. The scan shift
simulation passed through all eight chains, spare flip-flops included.

CI (``.ci/run`` in a fresh clone of fc85061, empty home) printed "check: 16
passed, 0 failed" in 25 min 15 s, beside the release run.

2 Release 1.3 against release 1.4
=================================

The table below sets the base against release 1.3. Slack is the worst of
each clock's path group in ns at the slow, typical and fast corners, TNS 0
everywhere. Release 1.3's figures are from its release run and from the
sign-off run ``lp_signoff`` of the same layout.

=================================  =========================================  =========================================
Figure                             Release 1.3                                Release 1.4
=================================  =========================================  =========================================
Power, workload (mW)               46.49                                      47.33
Clock network (mW)                 8.15                                       8.66
Sequential (mW)                    18.90                                      19.21
Combinational (mW)                 12.57                                      12.60
SRAM macros (mW)                   6.87                                       6.87
core_clk setup, func (ns)          +0.930, +1.963, +2.509                     +0.435, +1.891, +2.476
axi_clk setup, func (ns)           +0.849, +1.545, +1.958                     +0.763, +1.497, +1.935
core_clk setup, shift (ns)         +10.945, +13.040, +14.305                  +10.919, +13.002, +14.223
axi_clk setup, shift (ns)          +13.163, +14.446, +15.202                  +12.757, +14.161, +14.985
core_clk hold, func and shift      +0.266, +0.148, +0.076                     +0.221, +0.121, +0.064
axi_clk hold, func and shift       +0.287, +0.148, +0.077                     +0.270, +0.138, +0.073
Lag loop, SRAM read, slow (ns)     +0.940, +1.676                             +0.619, +1.714
Static IR drop                     VDD 0.120%, VSS 0.147%                     VDD 0.108%, VSS 0.131%
Wire length (m)                    2.148                                      2.221
Cells, synthesized                 26,769                                     26,769 (release 1.3's netlist)
Cells, placed                      33,591                                     33,974 (432 spare cells)
Cell area, placed (um2)            559,178                                    564,362 (5,813 spare)
Utilization, detailed placement    52.62%                                     52.86%
Scan chains                        536 (seven), 533; 4 lockup latches         541 (seven), 534; 4 lockup latches
Clock gates, buffers, clock wire   49, 847, 134.8 mm                          49, 868, 140.2 mm
Dwell overhead (cycles)            583                                        583
Coverage, lines and branches       99.65%, 99.56%                             99.65%, 99.56%
=================================  =========================================  =========================================

Release 1.3's hold figures here are sign-off's per corner. The worst
``core_clk`` setup path of the base is in the products class, from the
combiner's control register into a lane's product register, 0.5 ns worse
than release 1.3's worst (run record ``spare_closure``).

3 Power by register group
=========================

The table below gives the largest register groups with release 1.3's
power (run ``lp_signoff``) against the base's (run ``spare_signoff``, the
same layout as the release), split by ``scripts/power_split.py``. *Leaf* is
the power of the leaf buffers that reach a group, shared among their
sinks.

=========================  =====  ========  ========  ========  ========
Register group             Flops  1.3 (mW)  1.4 (mW)  1.3 leaf  1.4 leaf
=========================  =====  ========  ========  ========  ========
Combiner accumulators      704    2.092     2.086     0.265     0.264
Sample window              256    2.551     2.576     0.534     0.537
Sample read data           128    1.982     2.008     0.383     0.402
Lag accumulators           272    1.979     1.980     0.551     0.544
Sample landing registers   384    1.429     1.443     0.288     0.292
Unload registers           272    0.587     0.585     0.171     0.167
Result FIFO entries        432    0.023     0.023     0.087     0.072
Spare flip-flops           36     -         0.217     -         0.252
=========================  =====  ========  ========  ========  ========

The base takes 0.84 mW more than release 1.3. The spare flip-flops take
0.217 mW and their share of the leaf buffers 0.252 mW, and the upper
levels of the ``core_clk`` tree 0.28 mW more, to reach the 11 spare
flip-flops with no other flip-flop within 50 um (run record
``spare_clock_tree``). The function's register groups are within 0.03 mW
of release 1.3's. The spare gates draw leakage alone, under 1 uW.

4 Open
======

- 262 of 4,130 ``core_clk`` flip-flops and 2 of 155 ``axi_clk``
  flip-flops have no spare flip-flop of their own clock within 200 um
  (review row S6).
- No delay cell is in a group, so a metal-only hold fix has only the
  group's inverters and buffer (review row S10).
- No metal-only change has been made, so the configuration that a change
  would be signed off with, freezing placement against this release, has
  not been run (review row S8).
- The derivative's open points hold for the base: mutants 14, 90, 93, 94
  and 104 survive the design's bench (29 of 30, 16 of 20), and the
  lockstep runs on the RTL only.
