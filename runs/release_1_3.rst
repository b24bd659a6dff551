===================================
Release 1.3, low-power derivative
===================================

:Run: release_1_3
:Date: 2026-12-24
:Commit: 26f132e
:Command: ``make release`` in a fresh clone of 26f132e, with an empty build
          folder and an empty home (45 min 23 s, beside a CI run for its
          first 25 minutes)

1 Result
========

``make release`` rebuilt release 1.0's database and release 1.1's ECO and
checked their final DEFs and netlist against the recorded digests, built
the 160 MHz grade and checked its final DEF and netlist against the digests
in ``lp/`` (and saw that check fail on a wrong digest), then applied the
power patch to a copy of release 1.1's RTL and synthesized, placed, routed
and wrote the views of the derivative. It ran the sign-off command at the
release bars on the four configurations, the project's own checks on the
four layouts, the critical and port paths and the closure classes with
sign-off's extraction, and read back the four sets of views. The verdict
lines were::

   SIGNOFF PASS rdp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rdp_detect: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_lp: 31 passed; not applicable: rebuilt, levels, faults
   release: SIGNOFF PASS on the four configurations, own checks, critical paths and views read back on 26f132e

Release 1.3 is therefore signed off, with a workload power of 46.49 mW
against the goal of at most 51.0 mW. Every figure of the four runs was
within the release bars' 2% of ``runs/signoff.csv``, and the derivative's
final DEF equals, byte for byte, the one signed off with ``--record`` in
the working build (run ``lp_signoff``). No ECO stage was run on the
derivative's routed database, because sign-off found no violation on it.

CI (``.ci/run`` in a fresh clone of 26f132e, empty home) printed "check: 14
passed, 0 failed" in 24 min 54 s, beside the release run. Its derivative
part ran the lockstep on the twelve runs of the bench with no difference,
saw the one-cycle TLAST copy fail it, ran the gate checker on the twelve
runs and the four-state bench, saw it fail on the six faulty enables and
the unreset one, and counted the derivative's mutants with the design's
bench alone: 29 of 30 and 16 of 20 in control logic, the count that the
release run gave. Alone on the machine, CI in a fresh clone of 0bfdcc2,
which differs from 26f132e in records and the README only, printed the
same line in 20 min 4 s.

2 Release 1.1 against release 1.3
=================================

The table below sets the derivative against release 1.1. Slack is the worst
of each clock's path group in ns, TNS 0 everywhere. Release 1.1's figures
are from its release run and from ``power_split_1_1``.

================================  ===========================================  ===========================================
Figure                            Release 1.1                                  Release 1.3
================================  ===========================================  ===========================================
Power, workload (mW)              60.12                                        46.49
Clock network (mW)                12.02                                        8.15
Sequential (mW)                   28.53                                        18.90
Combinational (mW)                12.71                                        12.57
SRAM macros (mW)                  6.87                                         6.87
core_clk setup, func (ns)         slow +0.970, typical +1.947, fast +2.492     slow +0.930, typical +1.963, fast +2.509
axi_clk setup, func (ns)          slow +0.891, typical +1.573, fast +1.975     slow +0.849, typical +1.545, fast +1.958
core_clk setup, shift (ns)        slow +10.671, typical +13.100, fast +14.448  slow +10.945, typical +13.040, fast +14.305
axi_clk setup, shift (ns)         slow +12.046, typical +13.820, fast +14.858  slow +13.163, typical +14.446, fast +15.202
Hold, func and shift (ns)         core_clk +0.077, axi_clk +0.061 (fast)       core_clk +0.076, axi_clk +0.077 (fast)
Lag loop, slow (ns)               +1.226 (release 1.0)                         +0.940
SRAM read, slow (ns)              +1.558 (release 1.0)                         +1.676
Static IR drop                    VDD 0.133%, VSS 0.118%                       VDD 0.120%, VSS 0.147%
Wire length (m)                   2.103                                        2.148
Cells, synthesized                27,512                                       26,769
Cells, placed                     33,599                                       33,591
Cell area, placed (um2)           553,301                                      559,178
Scan chains                       538 (six), 529, 518                          536 (seven), 533; 4 lockup latches
Clock gates, buffers, clock wire  3, 724, 97.8 mm                              49, 847, 134.8 mm
Dwell overhead (cycles)           583                                          583
Coverage, lines and branches      99.64%, 99.56%                               99.65%, 99.56%
Mutants, design bench             29 of 30, 15 of 20                           29 of 30, 16 of 20
================================  ===========================================  ===========================================

The worst ``axi_clk`` setup path of both is a scan path, from ``scan_in``
to the scan data pin of a register-port flip-flop, which ``func`` times
although ``scan_en`` is held low. The worst hold path of the derivative is
a scan path too, from ``u_capture.write_data[88]`` to the scan data pin of
``u_correlator.unload[200]``. The clock network lost 32% of its power and
the flip-flops 34%, with 743 fewer synthesized cells and 1.1% more cell
area after repair (54.2% utilization).

3 Power by register group
=========================

The table below gives the groups that the patch gated and the three largest
groups that stay clocked, with release 1.1's power (run
``power_split_1_1``) against the derivative's (run ``lp_power``, the same
layout as the release). *Leaf* is the power of the leaf buffers that reach
a group, shared among their sinks.

=========================  =============  ========  ========  ========  ========
Register group             Flops          1.1 (mW)  1.3 (mW)  1.1 leaf  1.3 leaf
=========================  =============  ========  ========  ========  ========
Combiner accumulators      704            5.722     2.092     1.317     0.265
Result FIFO entries        416 / 432      2.397     0.023     0.860     0.087
Sample landing registers   384            2.536     1.429     0.888     0.288
Unload registers           272            1.388     0.587     0.528     0.171
Peak pipeline              174            1.271     0.196     0.331     0.042
Sample write data          128            0.681     0.052     0.286     0.019
Segment sums               68             0.330     0.119     0.131     0.030
Sum landing registers      68             0.350     0.095     0.152     0.041
Sum write data             34             0.224     0.091     0.082     0.030
Sample window (needed)     256            2.544     2.551     0.506     0.534
Lag accumulators (needed)  272            1.957     1.979     0.534     0.551
Sample read data (needed)  128            1.342     1.982     0.292     0.383
All flip-flops             4,272 / 4,285  28.523    18.888    8.235     4.973
=========================  =============  ========  ========  ========  ========

The gated groups fell from 14.90 to 4.68 mW, and their leaf buffers from
4.58 to 0.98 mW. The FIFO keeps release 1.1's 448 flip-flops, with the
detect bit inside each 27-bit entry.

4 Paths with sign-off's extraction
==================================

The table below gives the closure classes of the derivative at the slow
corner (setup) and the fast corner (hold), read by ``make lp-classes`` with
the release run's extraction, at 7.5 ns and 15 ns.

=================  ===========  ==========
Class              Setup, slow  Hold, fast
=================  ===========  ==========
Lag loop           +0.940       +0.339
Combiner products  +0.930       +0.253
SRAM read          +1.676       +1.586
SRAM inputs        +3.578       +0.179
Result ready       +1.019       +0.187
Register read      +3.500       +0.230
Core to AXI        +1.040       +0.174
AXI to core        +2.057       +0.311
Reset pins         +2.832
AXI reset arcs     +1.034       +0.737
Core reset arcs    +0.341       +0.220
=================  ===========  ==========

The result ready class now ends at the FIFO's write slot and occupancy
bits, through the enable of the head's gate. Four endpoints keep less
than 0.2 ns of hold at the fast corner (one SRAM address, ``occupied[0]``
from ``m_axis_tready`` and two crossing endpoints), all positive. The
reset arcs are timed by the class report alone, since sign-off leaves
them out.

5 Own checks and views
======================

Scan shift passed through the eight chains of the derivative (seven of 536
flip-flops and one of 533, with four lockup latches), the four-state reset
runs passed on its RTL and synthesized netlist with the gate checker bound
(46 gates attached, every enable known), and the layout and clock targets
passed. The derivative's abstract equals release 1.1's in size, pins,
directions, uses and shapes (289 pins, 346 shapes), and each self-test
failed its faulty input. The derivative's views read back with READ BACK
PASS (51 items) against its own constraints.

6 Open
======

- Mutants that survive the design's bench, which is locked: 14 (bit 8 of
  the code generator's segment count inverted), 90 (``valid_3`` of lane 0
  without reset), 93 (the code generator's step stuck at 1, undecided by
  the equivalence checker since release 1.0), 94 (``pass_valid`` stuck at
  1 in the correlator clock's enable) and 104 (sum buffer 0's read request
  stuck at 1). With the pin and gate checkers of the extra bench only 14
  and 93 survive (run ``lp_signoff``). The bars hold (29 of 30, 16 of 20),
  so no pending row can stand, and no better test is possible while the
  bench is locked.
- The lockstep runs on the RTL only. No netlist was run beside release
  1.1, and the mutant runs never see the lockstep (review row P7).
- The gate checker's rules carry the derivative's pipeline delays (5, 6,
  7, 17 edges) and must follow any change of that pipeline.
- Power was judged on routed layouts only, since the power check refuses
  a layout without routes and the flow has no gate-level activity before
  routing.
- The hypothesis subtrees overlap, so the clock wire grew by 37 mm; no
  placement groups for the gated registers were tried.
- The open points of releases 1.0 and 1.1 in the README stand for the
  derivative too: metal density is unchecked, the hand-off parasitics are
  the router's extraction scaled, the clock-pin skew is the top's check,
  and mutant 93 survives.
