==================================
Release 1.2, 160 MHz grade
==================================

:Run: release_1_2
:Date: 2026-12-24
:Commit: a1976cd
:Command: ``make release`` in a fresh clone of a1976cd, with an empty build
          folder and an empty home (30 min 32 s)

1 Result
========

``make release`` rebuilt release 1.0's database, checked its final DEF
against its digest, built release 1.1's ECO and checked its final DEF and
netlist against the digests in ``grade/160/``, then synthesized, placed,
routed and wrote the views of the 160 MHz grade. It ran the sign-off
command at the release bars on the three configurations, the project's own
checks on the three layouts, the critical and port paths and the closure
classes of the grade with sign-off's extraction, and read back the three
sets of views. The verdict lines were::

   SIGNOFF PASS rdp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rdp_detect: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_160: 30 passed; not applicable: rebuilt, levels, faults

Release 1.2 is therefore signed off. Every figure of the three runs was
within the release bars' 2% of ``runs/signoff.csv``. No ECO stage was run on
the grade's routed database, because sign-off found no violation on it.

``make signoff`` from a fresh clone of 19b1252, which differs from a1976cd
in documents and records only, gave the same three verdicts (rdp 30 passed,
rdp_detect 31, rdp_160 31) and passed the own checks on the three layouts,
in 68 min 49 s beside a CI run.

2 Release 1.1 against release 1.2
=================================

The table below sets the grade against release 1.1. Slack is the worst of
each clock's path group in ns, TNS 0 everywhere.

==============================  ==========================  ==========================
Figure                          Release 1.1 (7.5 / 15 ns)   Release 1.2 (6.25 / 12.5 ns)
==============================  ==========================  ==========================
``core_clk`` setup, ``func``    slow +0.970, typical        slow +0.206, typical
                                +1.947, fast +2.492         +1.046, fast +1.486
``axi_clk`` setup, ``func``     slow +0.891, typical        slow +1.009, typical
                                +1.573, fast +1.975         +1.458, fast +1.727
Worst register-port path        +2.351 (``araddr[7]``)      +1.650 (``araddr[3]``)
``core_clk`` setup, ``shift``   slow +10.671, typical       slow +12.710, typical
                                +13.100, fast +14.448       +14.192, fast +15.060
``axi_clk`` setup, ``shift``    slow +12.046, typical       slow +14.045, typical
                                +13.820, fast +14.858       +14.940, fast +15.460
Hold, fast corner               ``core_clk`` +0.077,        ``core_clk`` +0.072,
                                ``axi_clk`` +0.061          ``axi_clk`` +0.034
Lag loop, slow corner           +1.226 (release 1.0)        +0.205
SRAM read, slow corner          +1.558 (release 1.0)        +0.482
Static IR drop                  VDD 0.133%, VSS 0.118%      VDD 0.141%, VSS 0.157%
Power, workload                 60.12 mW                    72.16 mW
Wire length                     2.103 m                     2.093 m
Cells, synthesized              27,512                      28,028
Cells, placed                   33,599                      34,246
Cell area, placed               553,301 um2                 559,180 um2
Scan chains                     538 (six), 529, 518         534 (eight), 4 lockup
                                                            latches
==============================  ==========================  ==========================

The worst ``axi_clk`` setup path of both is a scan path, from ``scan_in``
to the scan data pin of a register-port flip-flop, which ``func`` times
although ``scan_en`` is held low. The worst hold path of the grade,
+0.034 ns, is also a scan path (``scan_in[3]`` to the first flip-flop of
a chain); every functional input keeps +0.05 ns or more. The grade's power
is 20% higher at 20% shorter periods. Both releases hold the dwell
overhead at 583 cycles, coverage at 99.64% of lines and 99.56% of
branches, and mutants at 29 of 30, and 15 of 20 in control logic with the
design's own bench (75%), since the grade runs release 1.1's RTL and bench.
The equivalence tool proved the grade's final netlist equal to its RTL
(exit 0 after 7 s).

3 Grade paths with sign-off's extraction
========================================

The table below gives the closure classes of the grade at the slow corner
(setup) and the fast corner (hold), read by ``make grade-classes`` with the
release run's extraction. The record ``grade_closure`` sets them against
release 1.1 and the placement.

===================  ==========  ==========
Class                Setup       Hold
===================  ==========  ==========
Lag loop             +0.205      +0.341
Combiner products    +0.277      +0.264
SRAM read            +0.482      +1.542
SRAM inputs          +2.058      +0.136
Result ready         +0.283      +0.181
Register read        +1.650      +0.234
Core to AXI          +1.131      +0.158
AXI to core          +0.726      +0.298
Reset pins           +2.284
AXI reset arcs       +0.445      +0.697
Core reset arcs      +1.035      +0.232
===================  ==========  ==========

4 Own checks and views
======================

Scan shift passed through the eight chains of 534 flip-flops, the
four-state reset runs passed on the grade's RTL and netlist, and the layout
and clock targets passed: utilization 52.83%, the south pin order, the SRAM
clock lead of 0.360 ns (slow) and 0.142 ns (fast), and SRAM input hold of at
least +0.363 and +0.133 ns. The grade's abstract equals release 1.1's in
size, pins, directions, uses and shapes (289 pins, 346 shapes), and each
self-test failed its faulty input. The grade's views read back with READ
BACK PASS (51 items), against its own constraints and section 12.1 of the
specification.

5 Open
======

- No gate-level run with delays of a reset at the arming edge, and no
  sweep of the skew between the two reset pins, was made (review rows G8
  and G16).
- The read path's +0.482 ns includes 0.230 ns by which its landing
  register is clocked after the macro; without it the path would keep
  about +0.25 ns (section 12.2.2 of the specification).
- The open points of releases 1.0 and 1.1 in the README stand for the grade
  too: metal density is unchecked, the hand-off parasitics are the router's
  extraction scaled, the clock-pin skew is the top's check, and mutant 93
  survives.
