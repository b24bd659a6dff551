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
on the final DEF. The whole flow from the netlist to the GDS and the
hand-off views takes about a minute. The table below gives the figures of
the last run at each stage, from ``build/flow/reports`` and the logs. Slack
is the worst over both clocks in the functional mode, and the shift mode
met by more than 12 ns throughout.

=====================================  ==========  ==========  ==========  ==========
Figure                                 Stage 8     Stage 9     Stage 10    Final
                                       repair      global      detailed    extracted
=====================================  ==========  ==========  ==========  ==========
Setup WNS, slow corner (ns)            +1.051      +1.059      ..          +1.032
Hold, fast corner (ns)                 +0.050      +0.080      ..          +0.050
Overflow over adjusted capacity,       ..          32 edges    ..          ..
gcell edges (real overflow)                        (0)
Wire length (m)                        ..          2.70        2.09        2.09
Router violations                      ..          ..          0           0
Antenna violations after repair        ..          0           0           0
Cells, no fill (without buffers)       32,633      32,912      32,917      32,917
                                       (29,573)    (29,672)    (29,677)    (29,677)
Standard-cell area (um2)               537,316     540,096     540,134     540,134
Utilization, cells and SRAMs           53.2%       53.3%       53.3%       53.3%
=====================================  ==========  ==========  ==========  ==========

Sign-off read the final DEF with setup +1.089 ns and hold +0.047 ns. The
worst hold is at ``A_DIN`` of ``u_sample_store.pair[0].u_high.u_macro``
at the fast corner, launched by ``u_sample_store.din[120]``.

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
horizontal layer that the cells do not block, so Metal3 was given back
first. The table below gives the candidates, each read from the
congestion report and the timing at global route on the same placement.

======================================  ============  ===========  =========  ==================
Adjustment, Metal2 / 3 / 4 / 5          Edges over    Tracks over  Wire (m)   Tightest place
======================================  ============  ===========  =========  ==================
0.65 / 0.50 / 0.15 / 0.15               1,103         1,581        2.97       read channel
0.50 / 0.35 / 0.15 / 0.15               228           239          2.94       sum SRAM channel
0.30 / 0.30 / 0.30 / 0.30               467           513          2.96       sum SRAM channel
0.45 / 0.30 / 0.15 / 0.15               212           228          2.93       sum SRAM channel
======================================  ============  ===========  =========  ==================

The flow uses the last row. Once the buffer tree of section 4 was gone, the
same setting left 32 edges over by 41 tracks, at the west side of the
channel between the sum SRAMs (x 144 to 173 um, y 706 to 734 um), and
detailed routing cleared every violation in its first iterations.

3 Hold after extraction
=======================

The first pass repaired hold after the tree with a margin of 0.03 ns and
did nothing at global routing. Once extracted, hold at the fast corner was
-0.001 ns on ``core_clk`` and -0.027 ns on ``axi_clk``, on 4 endpoints such
as the path from ``scan_in[3]`` into ``u_axi_reset.first_stage``. The repair
after the tree now keeps 0.05 ns, and stage 9 repairs hold again on the
global routes with 0.08 ns.

The sign-off check then found the SRAM data inputs tightest, at +0.007 ns.
They had been repaired to 0.10 ns on the global routes and lost 0.09 ns to
the detailed wires. Stage 9 now keeps 0.15 ns at the SRAM inputs, which gave
+0.047 ns at sign-off for 278 delay cells in that stage.

4 Electrical check and the shift mode
=====================================

The first sign-off timing check on a routed layout failed the electrical
check and the shift-mode hold::

   fail slew/func/slow_1p08V_125C: 74 pins over; worst u_sample_store.landing[53]$_DFF_P_/RESET_B 3.15 ns (at most 2.507)
   fail capacitance/shift/slow_1p08V_125C: 13 pins over; worst rebuffer1683/X 441.2 fF (at most 300)
   fail port_buffers: 105 ports meet logic with no buffer or pad between: axi_rst_n, irq, m_axis_tdata[0], ...
   fail hold/shift/fast_1p32V_m40C: -0.14298 ns (at least 0), scan_en to u_regs.s_axil_rdata[24]$_DFFE_PN0P_/SCE

All three come from nets that the functional SDC holds constant. The reset
pins of the flip-flops without a reset hang on one tie cell from synthesis,
and the placement repairs had buffered that net into a tree of 713 buffers
and inverters, with 0.5 pF on a single ``sg13g2_buf_1`` across two SRAM
rows. The flow's timer gives a constant net no slew of its own (it read
0.48 ns there), while sign-off read 3.18 ns. The ``scan_en`` tree is
constant in the functional mode as well, so neither its loads nor its hold
in shift were repaired.

The fix has three parts. Stage 8 removes the buffer tree from every tie
net and gives each load a tie cell nearby. Stage 8 puts a buffer on every
port that the logic reads or drives. Stages 8 to 11 time the functional and
the shift SDC together, each at the slow and the fast corner, so that the
repairs see the scan enable tree. The table below gives the sign-off timing
check before and after.

===========================  ======================  ======================
Check                        Before                  After
===========================  ======================  ======================
slack                        37 of 39, hold -0.143   39 of 39, hold +0.047
electrical                   13 of 19                19 of 19
clocks                       16 of 16                16 of 16
Setup, worst (ns)            +0.726                  +1.089
===========================  ======================  ======================

Setup gained 0.36 ns, because the repairs no longer worked around the tie
tree's cells in the read channel.

5 Not checked
=============

The flow's own timing uses the platform's nominal extraction rules with
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, and
sign-off extracts afresh. The final layout was not simulated at gate level
by the flow, and the typical corner was judged by sign-off alone.
