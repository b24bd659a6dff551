==================================
First whole sign-off of the block
==================================

:Run: signoff_first
:Date: 2026-12-23
:Commit: the commit that adds this record
:Command: ``signoff run signoff/rdp.toml -j 8 --out build/signoff-full``

1 Result
========

The whole sign-off ran once on the first routed layout (``build/flow/final.def``,
``build/flow/rdp.gds`` and ``build/synth/rdp.v``), in 20 minutes. Its verdict
is SIGNOFF FAIL, with 26 checks passed, 4 failed and 4 not applicable::

   SIGNOFF FAIL rdp (not signed off): 26 passed; failed: bench, coverage, structure, record; not applicable: frozen, rebuilt, levels, faults

Every check of the timing, layout and decks groups passed, DRC and LVS
included. The failures lie in the function, logic and project groups. The
table below lists them by class with their counts.

===========  ===========  =====  ==========================================================
Class        Check        Count  Item and figure
===========  ===========  =====  ==========================================================
function     bench        1      ``run/test=registers``: watchdog, still going after 90,993
                                 core cycles
function     coverage     1      error, because the same bench run does not pass
logic        structure    3      latch (3 lockup latches ``scan_lockup_2`` to ``_4``),
                                 constant_output (11), unread_input (26)
project      record       1      error, ``runs/signoff.csv`` has no row for ``rdp``
===========  ===========  =====  ==========================================================

The 11 constant outputs are ``m_axis_tdata[25]`` to ``[31]``, ``s_axil_bresp``
and ``s_axil_rresp``, which the RTL ties. The 26 unread inputs are the two
low address bits of each AXI4-Lite channel, ``s_axil_wdata[31:12]`` and
``s_axil_wstrb[3:2]``. Each needs an ``[[allow]]`` entry with its reason.

2 Timing
========

Sign-off extracted the layout afresh and timed each mode at each corner.
The table below gives its figures from ``report.json``. TNS is zero
everywhere, since no endpoint fails.

=======  ===============  ============  ============  ==========
Mode     Corner           Setup WNS     TNS (ns)      Hold (ns)
                          (ns)
=======  ===============  ============  ============  ==========
func     slow_1p08V_125C  +1.089        0             +0.222
func     typ_1p20V_25C    +1.815        0             +0.114
func     fast_1p32V_m40C  +2.137        0             +0.047
shift    slow_1p08V_125C  +12.304       0             +0.222
shift    typ_1p20V_25C    +14.001       0             +0.114
shift    fast_1p32V_m40C  +14.975       0             +0.047
=======  ===============  ============  ============  ==========

The worst hold, +0.047 ns, is at the SRAM data inputs of
``u_sample_store.pair[0].u_high.u_macro``. The clock check reports a skew
of 0.188 ns, a latency of 1.679 ns, a port skew of 0.122 ns and a clock
slew of 42.7 ps. The mean register arrival is 1.518 ns on ``core_clk`` and
1.679 ns on ``axi_clk`` at the slow corner, and 0.655 and 0.711 ns at the
fast one.

3 Layout
========

The table below gives the layout figures of the run.

=====================================  ==================
Figure                                 Value
=====================================  ==================
Die, core (um)                         2,200 x 1,120, 2,159.5 x 1,077.3
Placed cells, cell area (um2)          32,914, 540,107
Utilization, cells and SRAMs           53.3%
Signal wire length (m)                 2.087
Metal1 / 2 / 3 / 4 / 5 (m)             0.069 / 0.503 / 0.718 / 0.382 / 0.416
Vias                                   237,036
Router violations                      0
DRC markers (main and extra rules)     0
Static IR drop                         1.42 mV (0.12%)
=====================================  ==================

The IR drop is static, with the supplies fed over their 30 VDD and 29 VSS
pin shapes on TopMetal1. DRC did not check density, and the SRAMs are black
boxes to DRC and LVS.

4 Power
=======

The power check ran the workload test on the final netlist, with 391.7 us
of simulated time. The table below splits the 59.8 mW that it reported.

==================  ==========
Part                mW
==================  ==========
Internal            43.25
Switching           16.53
Leakage             0.01
Clock network       11.71
Sequential          28.29
Combinational       12.92
SRAMs               6.87
==================  ==========

5 Next steps
============

The layout checks need no change. The structure check needs ``[[allow]]``
entries for the lockup latches, the tied outputs and the unread inputs of
the register port. The record check passes once a run with ``--record``
writes its row. The ``registers`` test of the testbench does not end and
stops the coverage check with it.

6 Later layout
==============

The run took the layout as it stood at 05:48. The flow has since rebuilt
the core reset net, stopped putting buffers on inputs that the logic never
reads, kept 0.25 ns of hold at the SRAM inputs on the global routes and
repaired with 10% margins (route_first). That layout was checked by parts
of the sign-off alone, as the table below gives. The structure check passes
there because ``signoff/rdp.toml`` now lists the latches, tied outputs and
unread inputs.

==================================================================  ==========================================
Checks (``--only``)                                                 Result on the later layout
==================================================================  ==========================================
slack, electrical, clocks                                           pass, setup +1.046 ns, hold +0.079 ns
placement, macros, grid, routing, antenna, equiv, structure         pass, wire 2.168 m
drc, lvs, ir, power                                                 pass, 0 DRC markers, IR 1.40 mV (0.12%)
                                                                    and 59.9 mW
==================================================================  ==========================================

The function checks (bench, coverage, mutants, gate simulation), the
crossings, the RTL comparison and the record were not run again on it.
