======================================
First routes of the block to GDS
======================================

:Run: route_first
:Date: 2026-12-23
:Commit: the commit that adds this record
:Command: ``make flow-route views``, then
          ``signoff run signoff/rdp.toml --only slack,electrical,clocks --out build/signoff-timing``

1 Result
========

The placed block routes on Metal1 to Metal5 with no router violation and no
antenna violation, and the sign-off timing, electrical and clock checks pass
on the final DEF with setup +1.046 ns and hold +0.079 ns. The flow from the
placed database to the GDS and the hand-off views takes under a minute. The
table below gives the figures of the last run at each stage, from
``build/flow/reports`` and the logs. Setup is the worst of both clocks at
the slow corner and hold the worst at the fast corner, both in the
functional mode. The shift mode met setup by more than 10 ns at every stage
and had the same hold.

=====================================  ==========  ==========  ==========  ==========
Figure                                 Stage 8     Stage 9     Stage 10    Final
                                       repair      global      detailed    extracted
=====================================  ==========  ==========  ==========  ==========
Setup WNS, slow corner (ns)            +1.057      +0.971                  +0.974
Hold, fast corner (ns)                 +0.050      +0.081                  +0.069
Gcell edges over adjusted capacity                 38
Gcell edges over real capacity                     0
Wire length (m)                                    2.79        2.17        2.17
Router violations                                              0           0
Antenna violations after repair                    0           0           0
Cells without fill                     32,722      33,189      33,204      33,204
Cells without buffers                  29,627      29,860      29,875      29,875
Standard-cell area (um2)               537,888     543,355     543,460     543,460
Utilization, cells and SRAMs           53.2%       53.5%       53.5%       53.5%
=====================================  ==========  ==========  ==========  ==========

The worst ``core_clk`` path of the final layout runs from
``u_combiner.control[28]`` to ``u_combiner.lane[1].u_lane.product_is[25]``
at +0.974 ns. The lag loop's worst routed path at the slow corner runs from
``u_correlator.window[112]`` to ``u_correlator.lag[0].u_lag.accumulator[16]``,
with 7.479 ns of arrival against 8.509 ns required (launch and capture
latencies included)::

   Startpoint: u_correlator.window[112]$_DFFE_PP_
   Endpoint: u_correlator.lag[0].u_lag.accumulator[16]$_DFF_P_
                                        1.029   slack (MET)

The SRAM read path from ``u_sample_store.pair[0].u_low.u_macro`` to
``u_sample_store.landing[24]`` meets by 1.066 ns.

2 Global routing capacity
=========================

The first global route reserved 65% of Metal2, 50% of Metal3 and 15% above
for detailed routing. It exceeded the adjusted capacity on 1,103 gcell edges
by 1,581 tracks, though every edge still had free tracks. The congestion
report put the worst edges in the read channel between sample rows 1 and 2
(y 900 to 915 um), on horizontal tracks carrying the landing registers of
pairs 1 and 2::

   violation type: Horizontal congestion
     srcs: net:_22121_ net:net1411 ... net:u_sample_store.landing\[10\] ...
     comment: capacity:20 usage:26 congestion:6
     bbox = (446.4000, 907.2000) - (453.6000, 914.4000) on Layer -

The read channel's buses run east and west on Metal3, the lowest
horizontal layer that the cells leave free, so Metal3 was given back
first. The table below gives the candidates, each read from the congestion
report and the timing at global route on the same placement.

======================================  ============  ===========  =========  ==================
Adjustment, Metal2 / 3 / 4 / 5          Edges over    Tracks over  Wire (m)   Tightest place
======================================  ============  ===========  =========  ==================
0.65 / 0.50 / 0.15 / 0.15               1,103         1,581        2.97       read channel
0.50 / 0.35 / 0.15 / 0.15               228           239          2.94       sum SRAM channel
0.30 / 0.30 / 0.30 / 0.30               467           513          2.96       sum SRAM channel
0.45 / 0.30 / 0.15 / 0.15               212           228          2.93       sum SRAM channel
======================================  ============  ===========  =========  ==================

The flow uses the last row. With the buffer trees of section 4 gone, the
same setting leaves 38 edges over, in the channel between the sum SRAMs
(x 187 to 216 um, y 720 to 749 um, 101% of what detailed routing can fill),
and detailed routing clears every violation within its first iterations.
Stage 9 stops before detailed routing if setup misses by more than 0.10 ns
or hold misses at all on the global routes. A run with a 5.5 ns clock
stopped there::

   FLOW-ERROR: global routes give setup -5.529 ns and hold 0.028 ns, short of -0.10 and 0

3 Hold after extraction
=======================

The first pass repaired hold after the tree with a margin of 0.03 ns and
did nothing on the global routes. Once extracted, hold at the fast corner
was -0.001 ns on ``core_clk`` and -0.027 ns on ``axi_clk``, on 4 endpoints
such as the path from ``scan_in[3]`` into ``u_axi_reset.first_stage``. The
repair after the tree now keeps 0.05 ns, and stage 9 repairs hold again on
the global routes with 0.08 ns.

The SRAM data inputs then came out tightest, at +0.007 ns in sign-off and
+0.012 ns in the flow, on ``u_sample_store.pair[0].u_high.u_macro``. One
path shows the cause. From global routes to extraction its launching
register's clock fell from 0.746 to 0.626 ns and the SRAM's clock only from
0.575 to 0.511 ns, because the register sits three levels deeper in the
tree than the early SRAM tap and the estimates price clock wires high. Its
hold fell from +0.159 to +0.012 ns. Stage 9 now keeps 0.25 ns at the SRAM
inputs, for 361 delay cells in that stage.

4 Electrical check, buffer trees and the shift mode
===================================================

The first sign-off timing check on a routed layout failed the electrical
check and the shift-mode hold::

   fail slew/func/slow_1p08V_125C: 74 pins over; worst u_sample_store.landing[53]$_DFF_P_/RESET_B 3.15 ns (at most 2.507)
   fail capacitance/shift/slow_1p08V_125C: 13 pins over; worst rebuffer1683/X 441.2 fF (at most 300)
   fail port_buffers: 105 ports meet logic with no buffer or pad between: axi_rst_n, irq, m_axis_tdata[0], ...
   fail hold/shift/fast_1p32V_m40C: -0.14298 ns (at least 0), scan_en to u_regs.s_axil_rdata[24]$_DFFE_PN0P_/SCE

The slew and load faults lie on nets that the functional SDC holds
constant. The reset pins of the flip-flops without a reset hang on one tie
cell from synthesis, and the placement repairs had buffered that net into a
tree of 713 buffers and inverters, with 0.5 pF on a single
``sg13g2_buf_1`` across two SRAM rows. The flow's timer gives a constant
net no slew of its own (it read 0.48 ns there), while sign-off read
3.18 ns. The ``scan_en`` tree is constant in the functional mode as well,
so neither its loads nor its hold in shift were repaired.

Stage 8 now removes the buffer tree from every tie net and gives each load
a tie cell nearby, puts a buffer on every port that the logic reads or
drives, and repairs with 10% margins on slew and load. Stages 8 to 11 time
the functional and the shift SDC together, each at the slow and the fast
corner, so that the repairs see the scan enable tree. A version of stage 8
without ``buffer_ports`` stopped at its own port check::

   FLOW-ERROR: 172 inputs without a port buffer, such as axi_rst_n m_axis_tready {s_axil_araddr[2]} ...

After that fix the worst path of one run, at +0.523 ns, was the core
reset's recovery path, through 44 buffers in a row from
``u_core_reset.u_bypass`` to ``u_sample_store.read_pair[4]``. The placement repairs had strung the
1,067 reset pins on 277 buffers up to 44 deep. Stage 8 strips those
buffers too and lets the electrical repair build the net again, which gives
208 buffers at most 26 deep and +1.62 ns on the recovery path.

The table below gives the sign-off timing check on each layout.

=================================  ==========  ===========  ==========  ==========
Layout                             Setup (ns)  Hold (ns)    Electrical  Clocks
=================================  ==========  ===========  ==========  ==========
Hold margins only                  +0.726      -0.143       13 of 19    16 of 16
Both modes, ties, port buffers     +1.099      +0.007       19 of 19    16 of 16
SRAM inputs 0.15 ns on the routes  +1.089      +0.047       19 of 19    16 of 16
Reset net, 0.25 ns, 10% margins    +1.046      +0.079       19 of 19    16 of 16
=================================  ==========  ===========  ==========  ==========

The third row is the layout of the whole sign-off run (signoff_first). In
between, one layout failed a single load check at 308.2 fF against 300 fF,
which the 10% margin cured.

5 Not checked
=============

The flow's own timing uses the platform's nominal extraction rules with
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and
sign-off extracts afresh. The reset tree is still deeper than a fanout of 8
needs. The typical corner was judged by sign-off alone.
