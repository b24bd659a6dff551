==========================================
Second closure, whole sign-off from a clone
==========================================

:Run: closure_second
:Date: 2026-12-23
:Commit: 1551105
:Command: in a fresh clone with an empty build folder,
          ``make signoff SIGNOFF_FLAGS=--record``, which rebuilds every
          result and the views, runs ``signoff run signoff/rdp.toml --record``
          and then ``make check-own check-own-selftest``

1 Result
========

The frozen RTL was synthesized on the platform's views (run record
``library_revision``), laid out with the Metal5 core straps (run record
``power_grid_metal5``) and with the landing registers at their SRAM pins
(run record ``placement_units``), and signed off in both modes at every
corner. The verdict line reads::

   SIGNOFF PASS rdp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because this run wrote runs/signoff.csv, which is
committed with this record. The project's own checks then passed on the same
layout (scan shift through all eight chains with 843 bits each and none
wrong, four-state runs on the RTL and the synthesized netlist, layout and
clock targets), and each self-test failed its faulty input. The rebuilt
final DEF is identical to that of the working build.

2 Timing
========

The table below gives the worst slack of each clock's path group in sign-off's
reports (``scripts/signoff_slack_table.py`` on the run folder). TNS is zero
in every mode and corner, because no path has negative slack.

=====  ===============  ========  ==========  =========
Mode   Corner           Clock     Setup (ns)  Hold (ns)
=====  ===============  ========  ==========  =========
func   slow_1p08V_125C  core_clk  +1.134      +0.252
func   slow_1p08V_125C  axi_clk   +0.891      +0.265
func   typ_1p20V_25C    core_clk  +2.073      +0.136
func   typ_1p20V_25C    axi_clk   +1.574      +0.140
func   fast_1p32V_m40C  core_clk  +2.510      +0.072
func   fast_1p32V_m40C  axi_clk   +1.975      +0.069
shift  slow_1p08V_125C  core_clk  +11.948     +0.252
shift  slow_1p08V_125C  axi_clk   +13.474     +0.265
shift  typ_1p20V_25C    core_clk  +13.838     +0.136
shift  typ_1p20V_25C    axi_clk   +14.629     +0.140
shift  fast_1p32V_m40C  core_clk  +14.870     +0.072
shift  fast_1p32V_m40C  axi_clk   +15.320     +0.069
=====  ===============  ========  ==========  =========

The worst setup path is a scan input into the register block in ``func``,
timed from ``core_clk`` at 4.125 ns into an ``axi_clk`` flop with the
crossing's 0.65 ns uncertainty::

   axi_clk 0.8912 scan_in[1] u_regs.s_axil_rdata[21]$_DFFE_PN0P_
   core_clk 1.1344 u_combiner.control[30]$_DFF_PN0_ u_combiner.lane[1].u_lane.product_is[25]$_DFF_P_

The worst hold path is the crossing from ``u_ctrl.event_done`` into the
dwell counter of the register block (+0.069 ns at the fast corner), which
the flow now repairs with 0.20 ns in hand. With sign-off's extraction the
lag loop's worst path has +1.226 ns at the slow corner and the SRAM read path
+1.558 ns (``make critical-paths``). The SRAM inputs keep at least +0.133 ns
of hold at the fast corner (``A_DIN``, 452 pins) and the SRAM clocks lead
the registers by 0.132 ns there and 0.333 ns at the slow corner.

3 Layout and power
==================

The table below compares the figures with the earlier whole run
``signoff_release`` of commit 5aeb4d1.

=====================================  ==================  ==================
Figure                                 ``signoff_release``  ``closure_second``
=====================================  ==================  ==================
Synthesized cells                      27,168              27,006
Placed cells, cell area (um2)          33,197, 543,398     32,972, 542,729
Worst setup, worst hold (ns)           +1.046, +0.079      +0.891, +0.069
Signal wire length (m)                 2.168               2.027
Vias                                   238,831             225,207
Router violations, DRC markers         0, 0                0, 0
LVS                                    match               match
IR drop VDD, VSS                       0.12%, 0.10%        0.133%, 0.118%
Power on the workload (mW)             59.86               59.49
Clock skew, latency (ns)               0.198, 1.681        0.274, 1.670
Mutants, all and control               29 of 30, 15 of 20  29 of 30, 19 of 20
=====================================  ==================  ==================

The worst setup slack fell by 0.155 ns, within 2% of the period, because the
hold margin on the crossings adds delay to the scan paths into the register
block. ``core_clk`` alone gained 0.088 ns. The hold buffers and the denser
band under sample row 3, where the landing registers now sit, put the worst
drop there on both rails.

4 Not checked
=============

Metal density was not checked, because the block carries no fill and the
DRC deck ran without its density rules. The SRAMs are black boxes in LVS.
The equivalence of the final netlist with the RTL rests for 168 of 14,742
compare points (the combiner's product registers) on 20,000 random cycles,
as sign-off notes. The scan paths are compared with ``scan_en`` at 0 only,
and the scan shift simulation covers shifting, not capture.
