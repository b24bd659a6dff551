==================================
Metal5 straps over the whole core
==================================

:Runs: ``grid_old`` and ``grid_metal5`` (the netlist of ``lib_rev013`` laid
       out with each grid, before the landing registers were placed at
       their pins), ``grid_short`` (the first try of the new grid)
:Date: 2026-12-23
:Command: ``make flow-route``, then ``signoff run signoff/rdp.toml --only ir``
          on each layout

1 Cause and fix
===============

The specification puts the grid on Metal5 and TopMetal1, but over the
standard cells the Metal1 rails were tied straight to the TopMetal1 straps,
and Metal5 straps existed only over the sample SRAMs. The core now has a
VDD and a VSS strap of 2.0 um on Metal5 every 75.6 um, tied to the TopMetal1
straps at every crossing, with the rails still tied to TopMetal1 through
their stacks. Each strap lies over a rail of its own net, so that the stacks
under it land on it. The specification's section 9.5 derives the sizes.

The grid builder takes horizontal straps over horizontal rails as
unconnected channels and stops (PDN-0179), so the Metal5 straps form a grid
of their own on the same TopMetal1 straps.

The first try (``grid_short``) put the VSS strap half a pitch, 10 rows,
above the VDD strap, which is a VDD rail. Every VDD stack there met the VSS
strap, and detailed routing ended with the shorts left and only a warning::

   Violations left: 244 Short on Metal5.
   [WARNING DRT-9910] 244 violations are left after 9 rounds; this layout does not close.

The VSS strap now lies 9 rows above the VDD strap. The routing stage and the
final stage now fail on any violation that the router leaves or that its
check finds, and on the first try's grid the flow stops with::

   FLOW-ERROR: 244 router violations left, see reports/10_detail_route.drc.rpt

2 Result
========

The table below compares the two grids on the same netlist and placement.
Slack is the flow's, at the slow corner for setup and the fast corner for
hold, with TNS 0 in every case. The drop is sign-off's, on the workload.

=========================================  ==============  ==============
Figure                                     ``grid_old``    ``grid_metal5``
=========================================  ==============  ==============
Metal5 tracks for routing (global route)   605,898         575,704
Metal5 use (global route)                  16.14%          15.71%
Metal5 use in the read channel             44.3%           40.5%
Overflow after repair, edges and tracks    29, 35          29, 36
Metal5 overflow                            0               0
``core_clk`` WNS, global route             +0.980          +0.968
``axi_clk`` WNS, global route              +1.113          +1.253
Hold, fast, global route                   +0.081          +0.081
``core_clk`` WNS, routed                   +0.907          +0.910
``axi_clk`` WNS, routed                    +1.078          +1.244
Hold, fast, routed                         +0.053          +0.055
Routed wire (m), of it Metal5              2.106, 0.433    2.111, 0.415
TopVia1 cuts VDD, VSS                      3,434, 3,316    3,717, 3,574
IR drop VDD                                0.116% 1.39 mV  0.110% 1.31 mV
IR drop VSS                                0.089% 1.06 mV  0.097% 1.17 mV
=========================================  ==============  ==============

The straps take 5% of Metal5's tracks, and the read channel's buses, which
use Metal5 most, moved part of their wire to Metal3. Slack and wire length
are unchanged within the noise of routing. The drop stays near 0.1% on both
rails, as the derivation expects, because it is set by the rails and their
via stacks. The small rise on VSS comes with a change in the routing near
the worst cell, which is the same buffer in the read channel in both runs.

3 Not checked
=============

Electromigration on the straps and stacks was not analysed. The current per
via cut is estimated in the specification, not measured.
