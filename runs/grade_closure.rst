======================================
Closure of the 160 MHz grade by class
======================================

:Run: grade_closure
:Date: 2026-12-23
:Commit: 8a97cd3 (first layout), e01714d (reset arcs), 0c0b37f (input hold)
:Command: ``make grade-route``, ``make grade-classes`` with each stage and
          extraction, and the same report on release 1.1's layout with the
          grade's constraints

1 Method
========

``flow/report_classes.tcl`` reports, for each class that the grade must
close, the worst setup path at the slow corner and the worst hold path at
the fast corner, with the count of endpoints under 0.2 ns. It ran on four
layouts. Release 1.1's routed layout was timed with the grade's functional
constraints and the flow's own extraction, as the state before. The grade
was reported at global and detailed placement with the placement wire
estimate and ideal clocks, and routed with the extraction of the sign-off
run of the same layout. Placement has no hold figures, as the tree is not
yet built.

2 Release 1.1 at 6.25 ns
========================

Release 1.1's layout, timed with the grade's constraints at the slow corner,
has 91 failing endpoints. The table below groups them by start and end.

========================================================  =========  ==========
Start to end                                              Endpoints  Worst (ns)
========================================================  =========  ==========
``m_axis_tready`` to the result FIFO entries                     58     -0.276
Combiner control to the product registers                        18     -0.190
``s_axil_araddr`` to ``u_regs.s_axil_rdata``                     11     -0.125
Window to the lag accumulators, bits 15, 16 and 33                5     -0.059
Peak ``smaller_scaled[19]``                                       1     -0.019
========================================================  =========  ==========

The resets' paths through set and clear arcs (section 5) are not in this
count, because the timer leaves those arcs out by default. Timed, they give
-0.716 ns from the AXI reset and -0.411 ns from the core reset.

3 Setup by class
================

The table below gives the worst setup slack in ns at the slow corner, and
the endpoints under 0.2 ns in parentheses where there are any.

===================  ===============  ===============  ===============  ===============
Class                Release 1.1      Grade, global    Grade, detailed  Grade, routed
                     at 6.25 ns       placement        placement        (sign-off ext.)
===================  ===============  ===============  ===============  ===============
Lag loop             -0.059 (29)      -0.060 (7)       +0.500           +0.205
Combiner products    -0.190 (44)      +0.558           +0.347           +0.277
SRAM read            +0.350           +0.189 (68)      +0.189 (68)      +0.482
SRAM inputs          +2.601           +3.571           +3.437           +2.058
Result ready         -0.276 (355)     +0.299           +0.318           +0.283
Register read        -0.125 (11)      +2.242           +2.183           +1.650
Core to AXI          +0.872           +2.033           +1.951           +1.131
AXI to core          +0.885           +1.382           +1.366           +0.726
Reset pins           +2.317           +2.251           +2.250           +2.284
AXI reset arcs       -0.716           +0.161           -0.142           +0.445
Core reset arcs      -0.411           -0.802           -0.640           +1.035
===================  ===============  ===============  ===============  ===============

At global placement the worst ``core_clk`` path, at -0.984 ns, was none of
these classes. It ran from ``u_capture.write_valid`` to the sample SRAM
address register ``pair[2].address[6]``, through an ``sg13g2_inv_1`` that
drove a long net (2.06 ns). The repair at detailed placement buffered it.

The classes that the plan named closed with the new synthesis and
placement alone. The lag loop, at -0.060 ns on seven endpoints after global
placement, kept +0.500 ns after the repair at detailed placement and
+0.205 ns routed, which is also the worst setup path of the sign-off run. The combiner products, the result FIFO's ready fanout and
the register read path closed from the first placement. No unit region was
changed and no RTL change was made.

The routed SRAM read path, from ``A_DOUT[12]`` of the second sum SRAM to
``landing[46]``, takes 5.566 ns from ``A_CLK`` (derated), and its landing
register is clocked 0.230 ns after the macro (1.468 against 1.238 ns).
Without that lead it would keep about +0.25 ns. At placement, with ideal
clocks, the same class read +0.189 ns.

4 Hold by class
===============

The table below gives the worst hold slack in ns at the fast corner, with
the 0.25 ns of hold uncertainty on the crossings.

===================  ===============  ===============
Class                Release 1.1      Grade, routed
                     at 6.25 ns       (sign-off ext.)
===================  ===============  ===============
Lag loop             +0.336           +0.341
Combiner products    +0.277           +0.264
SRAM read            +1.500           +1.542
SRAM inputs          +0.133 (2)       +0.136 (40)
Result ready         +0.189 (1)       +0.181 (1)
Register read        +0.307           +0.234
Core to AXI          +0.060 (8)       +0.158 (1)
AXI to core          +0.267           +0.298
AXI reset arcs       +0.815           +0.697
Core reset arcs      +0.109           +0.232
===================  ===============  ===============

The project's clock target check on the routed grade gives the SRAM clocks
a lead of 0.360 ns at the slow corner and 0.142 ns at the fast one, and every
SRAM input at least +0.363 and +0.133 ns of hold (flow extraction).

5 Resets through set and clear arcs
===================================

A reset clears or sets registers whose outputs cross to the other clock,
and the other domain may be out of reset and sampling. These paths were
added as two classes after the design review of the grade. On the first
routed layout, with sign-off's extraction, the core reset reached
``u_regs.dwell_count[30]`` at -0.594 ns::

   8.210 v u_core_reset.second_stage$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   8.545 v u_core_reset.u_bypass/X (sg13g2_mux2_1)
  10.685 v load_slew12859/X (sg13g2_buf_1)         seven repeaters, 2.14 ns
  11.047 v u_ctrl.event_done$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  11.745 v hold15074/X (sg13g2_dlygate4sd3_1)
  13.893 ^ u_regs.dwell_count[30]$_DFFE_PN0P_/D

The reset tree, rebuilt by the electrical repair of stage 8, runs through
chains of ``sg13g2_buf_1`` repeaters to the far leaves. A first fix gave the
5 and 48 registers whose set or clear arc reaches the other clock a branch
of their own at the root. The electrical repair then strung repeaters on the
branch, and the AXI reset arcs fell to -0.553 ns (flow extraction). The fix
that was kept lets setup and hold repair of stage 8 time these arcs, and
leaves out the same paths into the reset's own domain, whose registers the
reset holds (1,149 of them fail at 6.25 ns and need not meet). The core
reset arcs went to +1.271 ns and the AXI reset arcs to +0.386 ns, and to
+1.035 and +0.445 ns on the final layout.

6 Port buffer of the core reset
===============================

The first sign-off trial of the timing groups (setup +0.328 ns, hold
+0.016 ns) failed its electrical check::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Setup repair under the 2.8125 ns reset bound had hung a second buffer on the
``core_rst_n`` net beside the synchronizer's first stage. The grade's stage 8
now holds the wire from each input to its buffer, and the electrical check
passed on every later layout.

Global routing of the kept layout ended with 46 tracks of overflow on
35 gcell edges, on Metal2, Metal4 and Metal5 where the landing registers of
``pair[0]`` meet the sample SRAMs' pins (x 338 to 382 um, y 648 to 662 um).
The router's own estimate put no part of the die above what detailed
routing can fill, and detailed routing ended with 0 violations. Release
1.0's global route ends the same way, with 34 tracks over. The layout went
on to detailed routing with placed timing at +0.189 ns, 3% of the period.

7 Hold at the inputs
====================

The sign-off run of the layout of e01714d passed with +0.015 ns of hold at
the fast corner, on ``s_axis_tdata[10]`` to ``u_capture.write_data[10]``,
and 72 sample data inputs under +0.05 ns, where the flow had repaired to
+0.08 ns. Sign-off sets each port's reference at the clock's mean arrival
of its own corner (``u_combiner.lane[1].u_lane.ring_i[82]`` at 0.659 ns on
the first layout), and the sample data registers on the capture gate's
branch are clocked at 0.731 ns. The flow's session with both corners loaded
chose another reference. The grade's hold repair now takes every timed
input 0.08 ns before the mean arrival. It added 244 hold buffers, and the
next sign-off run gave +0.034 ns as the worst hold, on ``scan_in[3]`` to the
first flip-flop of a chain, with every functional input at +0.05 ns or
more. Setup went from +0.194 to +0.206 ns.

8 Not run
=========

No gate-level simulation with delays was made of a reset at the arming edge.
The hold figures above are at the fast corner only; the typical corner is
in the sign-off run. The routed columns are those of the layout of 0c0b37f
with the extraction of its sign-off run, which the release rebuilds.
