=======================================
Spare groups of the spare-cell base
=======================================

:Run: spare_placement
:Date: 2026-12-24
:Commit: e159b03 (trials: uncommitted versions of the stage on release
         1.3's scan-swapped database)
:Command: ``make spare-place``, ``make spare-views``, then
          ``python3 scripts/spare_coverage.py`` on the placed and final
          DEFs, ``make check-own-spare`` for the utilization and
          ``python3 scripts/draw_spare_groups.py`` for the picture

1 Result
========

The spare step of the global placement stage placed 36 groups of 12 cells
(432 cells, 5,813.3 um2) after the 452 landing registers and before global
placement. 28 groups sit at grid points on free rows, and 8 cover places
that no point reached: five in the read channel between the first and
second sample SRAM rows, one in the sum register channel, and two in the
east corridor. The 27 points that fell on a macro, a halo or outside the
core were dropped. The stage sampled 130,507 places along the free rows,
3 um apart, and reached every one within 198 um.

.. code-block:: text

   spare: points 360 um and rows 203 um apart, fewest groups so far 37
   spare: grid origin 0.00 0.00 um from the core corner, rows 203 um apart, points 360 um apart
   spare: 36 groups (28 at grid points, 8 for places out of their reach, 27 points dropped), 432 cells, 5813.3 um2

The table below gives the coverage and utilization on the base's layout.

=========================================  ====================  ====================
Figure                                     Release 1.3           Release 1.4
=========================================  ====================  ====================
Spare groups, cells, area                  none                  36, 432, 5,813 um2
Placed utilization (project layout check)  52.62%                52.86%
Cells checked for reach (placed / final)   -                     31,920 / 33,975
Worst distance to a group (placed)         -                     193.4 um
Worst distance to a group (final)          -                     194.4 um (``load_slew14563``)
Coverage self-test (interior group 17)     -                     3,086 cells beyond 200 um: fails as it must
=========================================  ====================  ====================

The coverage script found all 36 groups complete and unused on the final
DEF, every spare flip-flop wired to the clock, reset and scan enable of its
place, and reported the reach of spare flip-flops of each clock::

   spare_coverage: clocks core_clk 34 spare flip-flops, 4130 flip-flops, 262 beyond 200 um, worst 375.1 um at u_result.threshold_armed\[15\]$_DFFE_PN1P_; axi_clk 2 spare flip-flops, 155 flip-flops, 2 beyond 200 um, worst 203.8 um at u_regs.s_axil_rdata\[24\]$_DFFE_PN0P_

The 262 ``core_clk`` flip-flops lie around the register block, where the
two groups (7 and 13) are on ``axi_clk``. Covering both clocks there would
take two more groups, 38 in all and 6,136 um2, above the budget, so this
is left open.

Both groups in the sum register channel sit where only one column of
landing registers runs: group 20 at (199.9, 633.2) beside the column of
``SUM_A``, whose registers span y 480 to 920 um, and group 28 at (182.2,
943.1) beside the column of ``SUM_B`` (y 640 to 1,100 um). Where both
columns run side by side (y 640 to 920 um) only 5.8 um of row is free.

.. image:: img/spare_groups.png

2 Attempts
==========

The first trials used the plan's 15-cell group in two rows of 26 um on
the plan's grid, with points 400 um apart in rows 200 um apart. They
failed for two causes, both seen in the list of places out of reach:

- A grid of Manhattan diamonds of 200 um on those points tiles the plane
  exactly, so a group that sits even 2 um from its point, as every group
  must on the row and site grid, leaves places near the diamonds' corners
  beyond 200 um. The trial added 20 groups for them and still left 1,408
  places out of reach.
- The 26 um group did not fit in the sum register channel, where the free
  side beside one column of landing registers is 22.6 um wide, so the top
  of the channel was 600 um from the nearest group.

The group was then laid out in three rows of 16.8 um, and the stage was
made to search the grid's origin. The table below gives the trials in
order.

====================================================  ======  ==========
Trial                                                 Groups  Spare area
====================================================  ======  ==========
15 cells, two rows, 400 x 200 um grid                 57      failed
15 cells, two rows, best of 400 x 200/190/180 um      43      8,192 um2
15 cells, three rows, best of 400 x 190, 360 x 203    40      7,621 um2
12 cells, moved points placed first                   38      6,136 um2
12 cells, open places covered from the west           36      5,813 um2
====================================================  ======  ==========

Rows 203 um apart with points 360 um apart give a covering radius of
191.5 um, which leaves room for a group's offset from its point. With
every grid tried, the read channel took most of the extra groups: a group
placed at a moved point's projection left slivers between groups, up to
eight groups for a channel that five cover. Covering from the west, each
new group reaching the westernmost open place and as many others as
possible, took five. Even so, 36 groups of the plan's 190.5 um2 would
take 6,858 um2, above the 6,000 um2 budget, so the group lost its
``sg13g2_xor2_1`` and its second NAND2 and NOR2 (specification, section
14.6).

3 Not checked
=============

- The grid search judges a plan on places 24 um apart, and only the
  chosen plan on places 3 um apart. A plan rejected on the coarse places
  could need one group fewer on the fine ones.
- The east of the core holds few cells in this placement. Counted by
  lower-left corner, groups 6, 12, 19, 26 and 35 have 2 to 5 cells other
  than fill within 200 um, and groups 5, 27 and 34 have 38 to 54. They
  are kept, because the rule covers every free row and the placer may
  put cells there after a change of the netlist.
