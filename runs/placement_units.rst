=======================
Placement of the units
=======================

:Runs: ``place_unfenced``, ``place_fence_lag``, ``place_fence_fifo_capture``,
       ``place_fence_landing``, ``place_fence_fifo``, ``place_landing_pinned``,
       ``place_landing_pinned_fifo``, each taken to global route
:Date: 2026-12-23
:Command: ``make flow-global-route`` in a folder of its own, then
          ``make unit-placement`` on its detailed-placement DEF

1 Where the units went
======================

Global placement has no fences, so the region table of the specification
(section 9.3) was not held by anything. scripts/report_unit_placement.py now
reports each unit's cell area, box, central 90% and centroid on a DEF. It
names registers by their hierarchical names and gives each unnamed logic
cell the unit of the registers it connects to within six levels, which
placed 97% of the cells of ``place_unfenced``. scripts/draw_unit_placement.py
draws the units in colour (runs/img/unit_placement.png).

On ``place_unfenced`` the register block and the peak sat in their regions
(96% and 74%), but the result FIFO sat wholly east of its region, 300 to
600 um from the result pins, less than 1% of the code generator and control
lay in its region, the lag array reached 250 um below its region, and the
capture spread from the sample pins up to the write registers under sample
row 3.

2 Trials
========

Each trial moved one thing, and all were judged at global route with the
flow's slack at the slow corner. The table below gives them. The last
columns are the worst paths into the result pins (out), from the sample
pins (in), of the lag loop, and from the sample and sum SRAMs.

===============================  ========  ========  ======  =====  =====  =====  =====  =====
Run                              core_clk  axi_clk   Wire m  Out    In     Lag    SRAM   Sum
===============================  ========  ========  ======  =====  =====  =====  =====  =====
``place_unfenced``               +0.968    +1.261    2.708   2.231  1.583  1.013  1.457  1.587
``place_fence_lag``              +0.272    +1.232    2.843   2.500  1.016  0.709  0.231  1.203
``place_fence_fifo_capture``     +0.428    +1.333    2.754   2.482  1.611  0.850  0.436  1.006
``place_fence_landing``          failed    failed    4.000
``place_fence_fifo``             +0.850    +1.322    2.764   2.430  1.311  0.881  0.883  1.438
``place_landing_pinned``         +1.168    +1.306    2.588   2.076  1.759  1.216  1.537  1.594
``place_landing_pinned_fifo``    +1.041    +1.323    2.639   2.481  1.726  1.090  1.767  1.791
===============================  ========  ========  ======  =====  =====  =====  =====  =====

The fences were regions with a group of the unit's registers and the logic
whose loads all lay in the fence. The placer keeps every other cell out of
such a region. The lag array's planned box (y 400 to 633) then took the band
under sample row 3, and the pair 0 landing registers were pushed below the
lags, 250 um from their pins. The read path fell to +0.231 ns. Fences on the
result FIFO and the capture moved the rest of the block enough to lose 0.12
to 0.54 ns on ``core_clk``, mostly again on the SRAM read path, which shows
how much that path depends on where the placer happens to put the landing
registers. Fencing the landing registers themselves kept the SRAM pin ties
out of the read channel, and global routing failed with 1,372 nets across
the channel's ends::

   [WARNING GRT-1285] 1372 nets must cross the edge of the area from (0.0, 892.8) to (1936.8, 1120.0) um

The cause is the landing registers' freedom, so the flow now places each one
at its SRAM's ``A_DOUT`` pin before global placement and fixes it there
(``place_landing_pinned``). That gained 0.20 ns on ``core_clk``, 0.20 ns on
the lag loop and 4.4% of wire, and no path got worse by more than the
result outputs' 0.16 ns, which keep 2.08 ns. A fence on the result FIFO on
top of that still cost 0.13 ns and 2% of wire, so the FIFO stays where the
placer puts it, between the peak unit and the pins.

3 Result
========

The signed-off layout is ``place_landing_pinned`` with the hold margin on
the crossings described in run record ``closure_second``. Its units' places
are in the specification's section 9.3.

The hatched grey strip over the east of the routed picture is the filler
cells of the east corridor, x 1,969 to 2,180 um. East of x 1,969 um the
final DEF holds 15,855 filler cells on 98.5% of the area and 43 buffers. No
script blocks the corridor. The placer leaves it empty because nothing there
pulls cells (no pins, the sample rows end at x 1,949 um) and its target
density of 0.6 is met further west. OpenROAD draws every filler's outline,
which at the picture's scale is a hatch.

4 Not checked
=============

Trials were judged at global route, not routed. The connectivity assignment
of unnamed cells is a heuristic, and 2% of the cells stayed unassigned.
