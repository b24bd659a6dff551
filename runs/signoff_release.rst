=========================================
Whole sign-off from a clean checkout
=========================================

:Run: signoff_release
:Date: 2026-12-23
:Commit: 5aeb4d1
:Command: in a fresh clone with an empty build folder, ``make flow-route views``,
          then ``signoff run signoff/rdp.toml --record --out build/signoff/rdp``,
          then ``make check-own check-own-selftest``

1 Result
========

The block rebuilt from its committed files, from synthesis to the GDS and
the hand-off views, and the whole sign-off passed in both modes at every
corner. The rebuilt final DEF and netlist are identical, byte for byte, to
those of the working build. The verdict line reads::

   SIGNOFF PASS rdp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in this run because it wrote the figures into
``runs/signoff.csv``, which is committed with this record, so later runs
compare against them. The project's own checks then passed on the same
layout: the scan shift through all eight chains, the four-state runs on the
RTL and the synthesized netlist, and the layout and clock targets. Each of
their self-tests failed its faulty input, as it must.

2 Timing
========

The table below gives sign-off's slack from ``report.json``. TNS is zero in
every mode and corner.

=======  ===============  =============  ============
Mode     Corner           Setup (ns)     Hold (ns)
=======  ===============  =============  ============
func     slow_1p08V_125C  +1.046         +0.273
func     typ_1p20V_25C    +1.800         +0.144
func     fast_1p32V_m40C  +2.127         +0.079
shift    slow_1p08V_125C  +10.518        +0.273
shift    typ_1p20V_25C    +12.912        +0.144
shift    fast_1p32V_m40C  +14.261        +0.079
=======  ===============  =============  ============

The worst setup path is in the combiner's first product stage::

   Startpoint: u_combiner.control[28]$_DFF_PN0_
   Endpoint: u_combiner.lane[1].u_lane.product_is[25]$_DFF_P_
                                           1.0463   slack (MET)

The lag loop is not among sign-off's five worst ``core_clk`` paths, so its
routed slack at the slow corner is above +1.046 ns there. The flow's own
report on the final database, with its extraction, gives the lag loop's
worst routed path as::

   Startpoint: u_correlator.window[112]$_DFFE_PP_
   Endpoint: u_correlator.lag[0].u_lag.accumulator[16]$_DFF_P_
                                        7.479   data arrival time
                                        8.509   data required time
                                        1.029   slack (MET)

and the SRAM read path (``pair[0].u_low`` to ``landing[24]``) at +1.066 ns.
The clock check gives a register skew of 0.198 ns, a latency of 1.681 ns, a
port skew of 0.133 ns and a clock slew of 42.7 ps.

3 Layout and power
==================

The table below gives the layout and power figures.

=====================================  ==================
Figure                                 Value
=====================================  ==================
Placed cells, cell area (um2)          33,197, 543,398
Utilization with the tree (sign-off)   53.5%
Signal wire length (m)                 2.168
Vias                                   238,831
Router violations                      0
DRC markers                            0
LVS                                    match
Static IR drop, worst rail             0.12% (1.40 mV)
Power on the workload                  59.86 mW
Clock, sequential, macro power (mW)    11.71, 28.30, 6.88
=====================================  ==================

4 Not checked
=============

Metal density was not checked, because the block carries no fill and the
DRC deck ran without its density rules. The SRAMs are black boxes in LVS.
The equivalence of the final netlist with the RTL rests for 168 of 14,742
compare points (the combiner's product registers) on 20,000 random cycles,
as sign-off notes. The scan paths are compared with ``scan_en`` at 0 only,
and the scan shift simulation covers shifting, not capture.
