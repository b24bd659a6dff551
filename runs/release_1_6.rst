=====================================
Release 1.6, compact derivative
=====================================

:Run: release_1_6
:Date: 2026-12-25
:Commit: 7e12313
:Command: ``make release`` in a clean clone of 7e12313, with an empty
          build folder and an empty home (``env -i HOME=... PATH=...``)

Release run
===========

``make release`` ran uninterrupted in 114 min 42 s (6,882 s), beside a CI
run of the same commit for its first 17 min, and ended:

.. code-block:: text

   SIGNOFF PASS rdp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rdp_detect: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_meco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_compact: 31 passed; not applicable: rebuilt, levels, faults
   release: SIGNOFF PASS on the seven configurations, own checks, critical paths and views read back on 7e12313

The own checks passed on the seven layouts. On release 1.6 they are the
scan shift through the eight chains, the four-state runs of the RTL and
the final netlist, the layout and clock targets with utilization at
62.53% and its self-test, the south pins against release 1.5's abstract
(166 pins, 166 shapes) and its self-test, the spare plan's coverage rules
with their 16 self-test cases, and the run ``detected`` on the final
netlist from X, which the copies with DETECTED or its running flag
unreset fail. The release 1.6 views read back with 51 items passed. The
run built release 1.6's final DEF and netlist to the same digests as the
recorded sign-off run ``compact_signoff``, and every figure below equals
that run's.

CI (``.ci/run``) passed with "check: 20 passed, 0 failed" in 17 min 3 s
beside this release run. Alone on the machine, in a clean clone
of 7e12313 with an empty home, CI passed with the same line in 19 min
13 s (1,153 s), against 21 min 36 s for release 1.5 with four placement
flows. It now places five layouts; the lockstep runs of releases 1.3 and
1.5 moved to ``make signoff`` and ``make release``, where this run ran
them. The first CI run, on df51ca8, failed after 834 s: the source digest
check counted the model's bytecode as unlisted sources, fixed in 7e12313.

Releases 1.0 to 1.5 were rebuilt and checked against their digests on the
way, release 1.5's final DEF and netlist against
``compact/release_1_5.sha256`` in ``make compact-released``, whose
self-test also saw a wrong digest on each line fail. The derivative's
sources matched ``compact/sources.sha256`` before its first stage.

Release 1.5 against release 1.6
===============================

The table below compares the two releases, release 1.5 from its release
run (run record ``release_1_5``) and release 1.6 from this run. Power is
sign-off's split on the workload. TNS is 0 everywhere, and hold is the
same in both modes.

==========================================  ====================  ====================
Figure                                      Release 1.5           Release 1.6
==========================================  ====================  ====================
Die (um), area (um2)                        2,200 x 1,120,        2,100 x 1,000,
                                            2,464,000             2,100,000
Core (um), area (um2)                       2,159.52 x 1,077.30,  2,059.68 x 956.34,
                                            2,326,451             1,969,754
Utilization, placed (layout check)          52.86%                62.53%
Power, workload (mW)                        47.31                 47.27
Of it, clock network (mW)                   8.66                  8.78
Of it, sequential (mW)                      19.19                 19.17
Of it, combinational (mW)                   12.60                 12.46
Of it, SRAMs (mW)                           6.87                  6.86
``core_clk`` setup, ``func``, slow/typ/fast +0.435/+1.711/+2.371  +0.818/+2.191/+2.561
``axi_clk`` setup, ``func``, slow/typ/fast  +0.765/+1.498/+1.935  +0.826/+1.518/+1.925
``core_clk`` setup, ``shift``               +10.913/+12.999/      +10.771/+13.105/
                                            +14.222               +14.415
``axi_clk`` setup, ``shift``                +12.751/+14.157/      +12.340/+13.886/
                                            +14.982               +14.831
``core_clk`` hold, slow/typ/fast            +0.221/+0.121/+0.064  +0.276/+0.153/+0.074
``axi_clk`` hold, slow/typ/fast             +0.270/+0.138/+0.073  +0.281/+0.147/+0.080
Placed cells (spares)                       33,974 (432)          33,927 (468)
Cell area (um2)                             564,362               563,534
Wire (m)                                    2.223                 2.186
Vias                                        239,149               242,775
Clock tree: gates, buffers, wire            49, 868, 140.2 mm     49, 887, 138.9 mm
Static IR drop, VDD / VSS                   0.108% / 0.131%       0.132% / 0.116%
Scan chains                                 7 x 541 + 534         541, 542, 542, 542,
                                                                  541, 541, 541, 536
Spare groups, cells, area                   36, 432, 5,813 um2    36, 468, 6,401 um2
Spare groups with a delay cell              0                     36
Dwell overhead (cycles)                     583                   583
==========================================  ====================  ====================

The derivative's ``core_clk`` setup slack is higher than release 1.5's at
every corner. Its worst path is a product of a lane, where release 1.4's
and 1.5's worst path came through the repair buffers on
``u_combiner.control[27]``. Hold is a little higher on both clocks. The
clock tree has 19 more buffers for 1.3 mm less wire in the smaller core.

Open points
===========

- The global route before detailed routing ended with 11 tracks of
  overflow, within the gate's 40, but 2 of them lie in the sum register
  channel, outside the pair 0 mouths to which the gate limits it (run
  record ``compact_floorplan``). Detailed routing ended with 0 violations.
- The two ``axi_clk`` spare flip-flops keep 13.6 um of margin on the
  own-clock rule (run record ``compact_spares``).
- The block carries no fill, as every release, so the top must fill over
  it.
