=======================================
Spare groups of the memory derivative
=======================================

:Run: mem_spares
:Date: 2026-12-25
:Commit: bbb9580 (the count with five step pairs: an uncommitted version
         of ``flow/mem_spare.tcl``)
:Command: ``make mem-place`` with five step pairs, then with the chosen
          pair alone; ``make mem-route``; ``make mem-spare-coverage
          mem-spare-coverage-selftest`` on the placed and the final DEF

1 Group
=======

The group is release 1.6's: release 1.4's 12 cells and a
``sg13g2_dlygate4sd3_1`` on its third row, 13 cells on three rows of at
most 16.8 um, 177.8 um2, one flip-flop and one clock a group. The budget
of 6,500 um2 allows 36 groups.

2 Count on the floorplan
========================

The spare stage ran on the derivative's floorplan with release 1.6's
five step pairs, places held 6 um inside the 200 um reach, judged on cell
places 24 um apart (``build/checks-mem/4_global_place_count.log``):

.. code-block:: text

   spare: 92860 cell places sampled in the free rows
   spare: points 360 um and rows 200 um apart, fewest groups so far 32
   spare: points 420 um and rows 170 um apart, fewest groups so far 28
   spare: points 400 um and rows 180 um apart, fewest groups so far 28
   spare: points 340 um and rows 210 um apart, fewest groups so far 28
   spare: points 300 um and rows 230 um apart, fewest groups so far 28
   spare: grid origin 157.50 0.00 um from the core corner, rows 170 um apart, points 420 um apart

The pair 420 x 170 um, release 1.6's, is kept and searched alone. On
places 3 um apart its plan has 31 groups: 17 at grid points and 14 for
places out of their reach (the stage's count of dropped points, 25,
includes points outside the core); eight of them stand in the read
channel, two a column, as in release 1.6. The stage's line with the added ``axi_clk`` group:

.. code-block:: text

   spare: 32 groups (17 at grid points, 15 for places out of their reach, 25 points dropped), 416 cells, 5690.0 um2

3 Clocks
========

The 155 ``axi_clk`` flip-flops of the placed design lie in the register
block, x 28.6 to 174.5 um and y 62.4 to 236.3 um, under the sum SRAMs'
halo. With every grid group on ``core_clk`` they had no spare flip-flop of
their clock. The place that minimizes the farthest of them is (82, 182) um,
136.5 um from the farthest; the plan adds one ``axi_clk`` group there,
which the stage puts at the free place nearest, with its centre at (81.84,
183.33) um. One group covers the block with about 44 um of margin, where
release 1.6 needed two for a block 120 um taller. ``mem/spare_plan.txt``
lists all 32 groups with their clocks, and the stage fails when its
groups differ from it.

4 Coverage
==========

``scripts/spare_coverage.py --plan mem/spare_plan.txt`` on the placed
and final DEFs of the layout (its clock-tree buffers are those of run
record ``mem_closure``; the first layout gave the same figures but
193.9 um to a delay cell):

=====================================================  ==========  ==========  ========
Rule                                                   Placed      Final       Margin
=====================================================  ==========  ==========  ========
Every cell to a complete group (centre)                191.0 um    191.0 um    9.0 um
``core_clk`` flip-flop to a ``core_clk`` spare flop    194.8 um    194.8 um    5.2 um
``axi_clk`` flip-flop to an ``axi_clk`` spare flop     156.0 um    156.0 um    44.0 um
Every cell to a delay cell                             193.6 um    193.6 um    6.4 um
=====================================================  ==========  ==========  ========

The worst ``core_clk`` flip-flop is ``u_sample_store.landing[14]``, a
landing register of pair 0 fixed under the low macro's pins, and the
worst cell to a delay cell ``u_result.entry[416]``.
32 complete groups, 416 spare cells, 5,690.0 um2, 0 used, miswired or
incomplete; every spare type within 200 um of every cell. The plan's
rules hold: 32 of 32 groups as planned, every flip-flop within reach of a
spare flip-flop of its own clock, every group's delay cell present. The
self-test builds its 16 bad inputs from this DEF and plan, among them
group 31's spare flip-flop, the only ``axi_clk`` one, moved to
``core_clk``; it refused all of them and passed the good DEF.

The map of the groups is ``build/mem/views/rdp_spare_map.txt`` (``make
mem-map``: 32 groups, 416 cells, 32 flip-flops, 0 used).

5 Not done
==========

The ``core_clk`` margin, 5.2 um, is smaller than release 1.6's 10.0 um; it
is set by a landing register fixed at pair 0's pins, which no later stage
moves. No second ``axi_clk`` group was tried: the 44 um margin is a
figure of this placement, and the register block's far corner (180, 20)
um lies 258 um from the spare flip-flop.
