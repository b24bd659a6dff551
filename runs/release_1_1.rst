============
Release 1.1
============

:Run: release_1_1
:Date: 2026-12-23
:Commit: d44466e
:Command: ``make release`` in a fresh clone with an empty build folder

1 Result
========

``make release`` rebuilt release 1.0's database from the commit, checked
its final DEF against the digest of release 1.0, applied the patch, built
the ECO and both sets of views, ran the sign-off command at its release
bars on both configurations, the own checks with their self-tests on both
layouts, the critical paths of 1.0, the port paths of both, the ECO report
and the read-back of both sets of views, and passed. It took 19 minutes.
The verdict lines read::

   SIGNOFF PASS rdp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rdp_detect: 31 passed; not applicable: rebuilt, levels, faults

Every check ran on both, nothing is pending, and the ``record`` check found
every main figure within 2% of runs/signoff.csv, which the run
``eco_detect`` wrote for both names. The last line of the target reads::

   release: SIGNOFF PASS on both configurations, own checks, critical paths and views read back on d44466e

The rebuilt 1.0 DEF has the digest that ``eco/detect/base_def.sha256``
records, and the ECO's final DEF is identical to that of ``eco_detect``.
The ECO's final netlist is equal to the patched RTL (EQUIVALENT, exit 0,
8 s).

2 Figures against the targets
=============================

The table below gives the targets against the release run, for release 1.1
beside release 1.0. Slack is the worst of each clock in each mode at the
corner named, and TNS is 0 everywhere.

======================================  ==========================  ========================  ========================
Target                                  Specification               Release 1.0               Release 1.1
======================================  ==========================  ========================  ========================
``core_clk`` setup, ``func``            WNS >= 0 at 7.5 ns          slow +1.134, typ +2.073,  slow +0.970, typ +1.947,
                                                                    fast +2.510 ns            fast +2.492 ns
``axi_clk`` setup, ``func``             WNS >= 0 at 15 ns           slow +0.891, typ +1.574,  slow +0.891, typ +1.573,
                                                                    fast +1.975 ns            fast +1.975 ns
Worst functional register-port path     WNS >= 0                    +3.662 ns                 +2.351 ns
Hold, ``func`` and ``shift``            WNS >= 0                    +0.072, +0.069 ns (fast)  +0.077, +0.061 ns (fast)
Setup, ``shift``, slow                  WNS >= 0 at 40 ns           +11.948, +13.474 ns       +10.671, +12.046 ns
Dwell overhead                          at most 700 cycles          583                       583
Static IR drop                          at most 3% per rail         VDD 0.133%, VSS 0.118%    VDD 0.133%, VSS 0.118%
Die                                     2,463,000 to 2,465,000 um2  2,464,000 um2             2,464,000 um2
Placed cells, cell area                                             32,972, 542,729 um2       33,599, 553,301 um2
Power on the workload                   no limit                    59.49 mW                  60.12 mW
Signal wire, vias                       no limit                    2.027 m, 225,207          2.103 m, 232,573
DRC, LVS                                clean                       0 markers, match          0 markers, match
Coverage                                90% lines and branches      99.63%, 99.52%            99.64%, 99.56%
Mutants (the design's own bench)        85% and 70%                 96.7%, 75%                96.7%, 75%
ECO: cells moved, added, nets rerouted  0, at most 780, 1,850                                 0, 697 (70 removed), 1,395
======================================  ==========================  ========================  ========================

Hold and ``shift`` setup are given as ``core_clk``, ``axi_clk``. The
``axi_clk`` setup of both releases is the path from ``scan_in[1]`` to the
scan data pin of ``u_regs.s_axil_rdata[21]``, which ``func`` times although
``scan_en`` is low there. The worst functional register-port path, from
``make port-paths`` with this run's extraction at the slow corner, runs
from ``s_axil_araddr[5]`` to ``u_regs.s_axil_rdata[5]`` in 1.0 and from
``s_axil_araddr[7]`` to ``u_regs.s_axil_rdata[21]``, through the copied read
multiplexer, in 1.1.

The new paths of 1.1 with this run's extraction: into the new registers
+0.998 ns (DETECT bit 6, from ``m_axis_tready``), out of them +2.335 ns, and
``m_axis_tdata[25]`` +2.485 ns at the slow corner. The lag loop of 1.0 kept
+1.226 ns and the SRAM read path +1.558 ns, as in ``release_1_0``.

3 Views
=======

The ten views of release 1.1 are in ``build/eco/detect/views`` and those of
release 1.0 in ``build/views``. Both sets were read back as the top would
read them (READ BACK PASS, 51 items each), with the 166 south pins in the
order file. The changes between them are listed in the integration notes,
section 4.

4 Not checked
=============

Metal density is not checked on either release, and the hand-off
parasitics are the router's extraction scaled by 1.12 and 0.88, as in
release 1.0. The sweep of the AXI reset's entry edge around an automatic
re-arm was not run on the bench (review row E3).
