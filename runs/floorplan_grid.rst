=====================================
Floorplan and power grid of the block
=====================================

:Run: floorplan_grid
:Date: 2026-12-23
:Commit: the commit that adds this record
:Command: ``make flow-power``, then ``make flow-images``

1 Result
========

The eight SRAMs are placed and turned as the Bourget-RDP specification,
section 9.3, gives, and the grid passes the power-grid check on VDD and VSS.
The stage gave the same floorplan and grid for each of the three 8-lag
netlists of the placement record (place_trial). The die is
2,200 x 1,120 um. The rows snap the core to (20.16, 22.68) to (2,179.68,
1,099.98) um, so that both cell pitches (0.48 and 0.42 um) fall on the rows,
and the macros sit flush with that core top. The table below gives the placed
macros.

===================================  ======  ======================  ======  =====
Macro                                Role    Lower-left corner (um)  Orient  Pins
===================================  ======  ======================  ======  =====
``u_sum_store.buffer[0]``            SUM_A   40.000, 503.500         R90     east
``u_sum_store.buffer[1]``            SUM_B   218.780, 503.500        R270    west
``u_sample_store.pair[1].u_low``     row 1   380.000, 981.200        R0      south
``u_sample_store.pair[1].u_high``    row 1   1,164.480, 981.200      R0      south
``u_sample_store.pair[2].u_low``     row 2   380.000, 782.420        MX      north
``u_sample_store.pair[2].u_high``    row 2   1,164.480, 782.420      MX      north
``u_sample_store.pair[0].u_low``     row 3   380.000, 653.640        R0      south
``u_sample_store.pair[0].u_high``    row 3   1,164.480, 653.640      R0      south
===================================  ======  ======================  ======  =====

The pin side of each macro is taken from its placed pin shapes, not from the
orientation name, and the stage fails if it differs from the plan. Halos are
placement blockages of 20 um, 10 um on the sides that face the read channel
and the channel between the sum SRAMs, and none at the core edge. The 2.4 um
gaps left between SUM_B's halo and those of the three sample rows are closed,
so that no sliver of rows remains there.

2 Grid
======

Metal1 rails follow the rows. TopMetal1 straps of 2.2 um, a VDD and a VSS
strap every 75.6 um, are the block's supply pins. Their offset puts a VDD
strap at x 150.0 and 225.6 um, inside the 38.8 um band on the pin side of
each turned sum SRAM where its VDD! pins run, and a further VDD strap over
each one's VDDARRAY! band. The sum SRAMs' horizontal Metal4 pins are reached
from those straps by via stacks. The sample SRAMs get horizontal Metal5 straps
every 10 um, which cross their upright Metal4 pins and are joined to the
TopMetal1 straps. TopMetal2 carries nothing.

The first try gave the sum SRAMs TopMetal1 straps of their own. These lay over
the block's straps, and the check failed with 504 unconnected shapes, such as::

   [WARNING PSM-0038] Unconnected shape on net VDD at (40.000um, 507.760um)
     - (113.315um, 510.570um), layer: Metal4.

The block's straps alone now reach those pins. With the strap offset first
taken to a strap edge instead of its centre, a VSS strap lay on SUM_B's east
edge and 52 vias were not made (PDN-0110). Both were seen on a netlist with
the same SRAMs and ports before the full netlist existed.

======================================  ======================  ===========
Grid                                    Power-grid check        Failed vias
======================================  ======================  ===========
Own TopMetal1 straps over sum SRAMs     fails (504 shapes)      0
Block straps, offset to strap edge      passes                  52
Block straps, offset to strap centre    passes                  0
======================================  ======================  ===========

3 Checks seen to fail
=====================

Each check of the flow was given one bad input, on the 8-lag netlist of
27,255 cells. The table below gives the stage that stopped and its message.

=======================================  ==========  ==================================================
Bad input                                Stage       Message
=======================================  ==========  ==================================================
Sample-stream input delays removed       4           128 unconstrained endpoints or unclocked registers
A false path from a port that is absent  4           2 constraints ... match nothing
Row 3 moved 20 um up, over row 2         1           macros sample 0 hi and sample 2 hi overlap
No connection to the sum SRAMs' pins     2           power grid check failed on VDD: PSM-0069
=======================================  ==========  ==================================================

The region check also failed once on the plan itself. The east corridor had
been taken from y 20, over the capture region. It now starts at y 140, above
that region.

4 Not checked
=============

IR drop was not analysed. The grid is checked for connection only.
