=========================================
Spare groups of the compact derivative
=========================================

:Run: compact_spares
:Date: 2026-12-25
:Commit: 4075317 (grid trials: uncommitted settings of the spare stage)
:Command: ``make compact-place`` with the grid search widened to five step
          pairs, then with the chosen pair alone, ``make compact-route``,
          and ``python3 scripts/spare_coverage.py --plan
          compact/spare_plan.txt`` on the placed and final DEFs

1 Group
=======

A group is release 1.4's 12 cells with a ``sg13g2_dlygate4sd3_1`` added on
its third row, its input on the group's third tie net and its output
open: 13 cells on three rows of at most 16.8 um, 177.8 um2. The budget is
6,500 um2, 36 groups.

2 Count before the content was fixed
====================================

The spare stage ran on the derivative's first floorplan with five step
pairs and counted the groups that each needs, judged on cell places 24 um
apart. With places held 2 um inside the 200 um reach, as in release 1.4,
the counts (fewest so far, in the order tried) were:

.. code-block:: text

   spare: points 360 um and rows 203 um apart, fewest groups so far 36
   spare: points 300 um and rows 230 um apart, fewest groups so far 33
   spare: points 320 um and rows 220 um apart, fewest groups so far 32
   spare: points 400 um and rows 190 um apart, fewest groups so far 32
   spare: points 440 um and rows 170 um apart, fewest groups so far 31
   spare: points 340 um and rows 210 um apart, fewest groups so far 31

Reach to a flip-flop is measured to the spare flip-flop, which sits
3.78 um below its group's centre, so the places were then held 6 um inside
the reach, and the pairs were chosen to keep a staggered grid's farthest
place within 194 um:

.. code-block:: text

   spare: points 360 um and rows 200 um apart, fewest groups so far 37
   spare: points 420 um and rows 170 um apart, fewest groups so far 34
   spare: points 400 um and rows 180 um apart, fewest groups so far 34
   spare: points 340 um and rows 210 um apart, fewest groups so far 34
   spare: points 300 um and rows 230 um apart, fewest groups so far 34

The pair 420 x 170 um is kept, and the stage searches it alone. On the
first floorplan its plan on places 3 um apart had 31 groups. The 90 um
read channel of the final floorplan needs two groups a column in it, one
above the other, since a group at the channel's middle reaches only
161 um along it at the channel's edges. The final floorplan has 34 grid
groups, 10 of them in and at the end of the read channel.

3 Clocks
========

Every grid group is on ``core_clk``. The ``axi_clk`` flip-flops are the
register block's 155, which the first placement spread from x 20 to 431 um
and y 128 to 336 um: the seed and tap registers sit east of the block, by
the code generator that reads them. One added group at the block's centre
left 67 of them beyond 200 um (worst 364.4 um), and two groups at
(100, 240) and (400, 240) um still left one at 204.5 um between them. The
two groups were then placed where the largest distance from an
``axi_clk`` flip-flop to the nearer of their spare flip-flops was least on
that placement, 134 um, at (54.96, 168.21) and (315.12, 251.37) um. The
total is 36 groups, 468 cells, 6,401.2 um2.

Moving the sample rows 12 um east instead of 10 for the west column gave 35
grid groups, 37 in all, above the budget. The spare budget thus bounds the
floorplan there (run record ``compact_floorplan``).

4 Coverage
==========

The table below gives the three rules of the plan on the layout's placed
and final DEFs.

==========================================  ===============  ===============
Figure                                      Placed           Final
==========================================  ===============  ===============
Groups as planned, complete and unused      36 of 36         36 of 36
Cells checked                               32,161           33,930
Rule 1, worst distance to a group           190.1 um         190.1 um
Rule 2, ``core_clk`` (4,132 flip-flops)     190.1 um         190.0 um
Rule 2, ``axi_clk`` (155 flip-flops)        184.2 um         186.4 um
Rule 3, worst distance to a delay cell      193.6 um         193.4 um
Beyond 200 um, each rule                    0                0
==========================================  ===============  ===============

The ``axi_clk`` figure moved from 134 um on the placement that chose the
groups to 184.2 and 186.4 um on the layout, because the placement differs
with the groups in their final places. Only 13.6 um remain, and the check
on every placed DEF in CI and on the final DEF at sign-off is what holds
it. Rule 3 is measured to the delay cell itself, and rule 2 to the spare
flip-flop. The self-test fails each of its 16 cases as required on both
DEFs, among them a flip-flop 199 um from a group's centre and 202.5 um
from the nearest spare flip-flop of its clock, and a cell 199 um from a
centre and 201.3 um from every delay cell.

.. image:: img/compact_spare_groups.png
   :width: 100%

5 Weaknesses
============

- The read channel takes 10 of the 36 groups for about 8% of the cells,
  because of its height. A cover with one group a column at a smaller
  spacing was not tried.
- Only two ``axi_clk`` spare flip-flops exist, and a change like release
  1.5's that takes one leaves the other alone for the register block.
- Group 20 lies beside the pair 0 mouths, where global route overflows.
