========================================
Floorplan of the compact derivative
========================================

:Run: compact_floorplan
:Date: 2026-12-25
:Commit: 4075317 (attempts 1 to 4 and the withdrawn trials: uncommitted
         versions of ``flow/compact_plan.tcl`` and of the spare plan)
:Command: ``make compact-channel-demand-1-5`` on release 1.5 before the
          floorplan was fixed, then ``make compact-global-route`` and
          ``make compact-channel-demand`` for each attempt, and
          ``make compact-route`` on the chosen one

1 Measurement on release 1.5
============================

Release 1.5's global route is release 1.4's, which the metal-only change
kept except for its 27 nets. The read channel between sample rows 1 and 2
(x 380 to 1,948.96 um, y 901.2 to 981.2 um) holds the landing and write
registers of pairs 1 and 2, whose nets can leave it only at its ends,
since over the SRAMs only Metal5 is free and runs horizontally.

.. code-block:: text

   Leaving nets by guides (build/spare/flow/9_global_route.guide)
     east                                            206   clock    6
     east, edge gcells                                16   clock    0
     west                                            210   clock    1
     west, edge gcells                                11   clock    0
     total                                           443

The routed wires of release 1.5 put 216 nets at the west end, 220 at the
east end and 7 over the SRAMs on Metal5. The table below gives the
vertical tracks that each end offers, counted on release 1.5's DEF less
the tracks that supply vias block, and for the derivative by a plain count
with the same blocked share.

======================================  ======  ===============  =============
Column                                  Width   Metal2 / Metal4  Free a layer
======================================  ======  ===============  =============
East, halo to core edge, release 1.5    210.7   440 each         414
East, halo to core edge, derivative     100.9   211 each         196
West, between the macros                42.4    88 each          78
======================================  ======  ===============  =============

Release 1.5's east traffic stays within the first 111 um of its corridor:
beside the sample rows Metal4 is 43.5% used there and 2.4% beyond, so the
narrower corridor of the derivative keeps the same use. The west column is
full already: Metal2 49% and Metal4 72% beside the rows, against the
router's capacity after its layer adjustments of 55% and 85%. Release
1.5's global route ended with 45 tracks of overflow, 24 at the pair 0
landing-register mouths, 7 at the read channel's west end and 14 in the
sum register channel.

2 Outline
=========

The die is 2,100 x 1,000 um (2,100,000 um2), the core 2,059.68 x
956.34 um (253 rows, 1,969,754 um2) from (20.16, 22.68) um. With release
1.4's placed standard-cell area of about 529,000 um2, 590 um2 of delay
cells and 700,783 um2 of SRAMs the core places at 62.5%, which the
floorplan and layout checks hold to within 1.0 point. Release 1.5's
arrangement is kept, and the height comes out of the band under the
macros (611 to 480 um) and the width out of the east corridor (210.7 to
100.9 um).

3 Global-route attempts
=======================

Each attempt ran the flow through global route on the new outline. The
table below gives the final overflow after the repair's incremental
route, by place, from ``scripts/channel_demand.py`` on the stage's
congestion report.

==============================================  =====  ====  ====  ======  ===
Attempt                                         Total  East  West  Mouths  Sum
==============================================  =====  ====  ====  ======  ===
Release 1.5 (release 1.4's global route)        45     0     7     24      14
1: release 1.5's arrangement, 80 um channel     49     30    6     9       4
2: 90 um channel, sample rows 10 um east        48     0     30    14      4
3: gaps under 25 um closed                      21     0     1     19      1
4: ``axi_clk`` spare groups moved               19     0     5     11      3
Trial: Metal2 region adjustment in the column   35     0     8     7       8
5: rows of the west column removed              15     0     2     13      0
Trial: sum SRAMs 5 um west                      25     0     0     8       17
Layout: 5 with the reset arcs timed in repair   11     0     0     9       2
==============================================  =====  ====  ====  ======  ===

Attempt 1 overflowed horizontally in the last 80 um of the read channel,
where 240 nets turn east. The channel's horizontal capacity is about 3.7
tracks a micron on Metal3 and Metal5 after the adjustments, so 80 um
carried no more than about 295 tracks, and the channel was made 90 um.
The band loses the 10 um.

Attempt 2 moved the congestion to the west end. The sample rows stood
10 um further east, and the 12.4 um gap between ``SUM_B``'s halo and the
sample rows' west halo was then wider than the 10 um at which gaps are
closed, so the placer put 117 cells into the column that carries the west
end down to the band. Gaps under 25 um are now closed.

Attempt 4 kept attempt 3's floorplan, and moving the two ``axi_clk`` spare
groups changed the placement. It showed the limit of the west column: its
gcells under the TopMetal1 straps at x 339.0 and 376.8 um had 13 and 15
tracks against 20 in the others, because the rails of the column's empty
rows stand under the straps with a via stack at every row. Attempt 5
removes the rows of the column above the band, which lie wholly under the
halos and the closed gap, and those gcells then have 20.

Two trials were withdrawn. A region adjustment of 0.15 on Metal2 over the
column lowered its capacity further (from 20 to 18 tracks a gcell), since
the router takes the region's figure on top of the layer's, and gave 35
tracks. Moving the sum SRAMs 5 um west, which keeps a VDD strap on each
SRAM's supply band, cleared the west end but gave 17 tracks in the sum
register channel after the repair. Moving the sample rows 12 or 16 um
east would widen the west column further, but the spare stage then needs
a 35th grid group for the narrower east corridor and 37 in all, above the
6,500 um2 budget (run record ``compact_spares``).

4 The layout's global route
===========================

The layout is attempt 5's floorplan. After the first sign-off run the
repair behind the clock tree was set to time the reset arcs (run record
``compact_closure``), which changed the repair's buffers and the global
route:

.. code-block:: text

   Global-route overflow: 11 tracks on 11 gcell edges (build/compact/flow/logs/9_global_route.log)
     pair0_mouths              9
     read_west_end             0
     read_east_end             0
     sum_channel               2

The 2 tracks outside the mouths are one track on each of two gcell edges
beside ``SUM_A``'s pins, at (165.6, 669.6) um with 21 of 20 tracks and at
(172.8, 669.6) um with 14 of 13. Attempt 5 had its 2 tracks at the read
channel's west end instead, at (374.4, 756.0) um and (388.8, 763.2) um.
The gate of the specification, at most 40 tracks and only at the pair 0
mouths, is met for the total and missed by these 2 tracks. Detailed
routing ended with 0 violations and the final check with 0 violations and
0 antenna violations. The table below gives the routing use on attempt
5's global route, in per cent of the track length and as tracks in use.

====================  ============  ============  ============  ============
Region                Metal2        Metal3        Metal4        Metal5
====================  ============  ============  ============  ============
Band                  28.5 (1221)   45.3 (517)    25.8 (1105)   24.3 (278)
Lag array             34.6 (720)    59.0 (248)    31.6 (659)    34.6 (146)
Combiner              32.8 (629)    42.7 (208)    27.2 (522)    24.4 (119)
Register block        33.0 (110)    49.0 (282)    33.5 (111)    21.9 (126)
Read channel          25.4 (830)    49.7 (106)    10.5 (342)    43.4 (93)
Sum register channel  51.0 (64)     37.3 (529)    50.4 (63)     15.2 (215)
West column           33.7 (37)     15.0 (213)    51.2 (56)     20.4 (290)
East corridor, rows   30.8 (65)     8.5 (73)      44.6 (94)     9.4 (80)
Under the sample rows 0.6 to 1.3    0 to 0.9      0 to 0.1      0 to 2.7
Under the sum SRAMs   0 to 1.2      0.1 to 0.9    0 to 0.9      5.5 to 14.1
====================  ============  ============  ============  ============

452 nets leave the read channel, 244 at the east end and 206 at the west
end. The east corridor's Metal4 use beside the rows, 44.6%, is release
1.5's 43.5% in its first 111 um.

5 Placement density
===================

The free rows, the rows less the placement blockages of the halos and
closed gaps, total 1,111,212 um2 against release 1.5's 1,472,067. Each
free row segment is counted in the part that holds its centre: the band
(y 22 to 505 um) 940,455 um2, the read channel (x 390 to 1,960 um, y 770
to 861 um) 110,674, the east corridor (x from 1,960 um, y 505 to 980 um)
41,183 and the sum register channel (x 158 to 220 um, y from 360 um)
18,900. On the layout the band holds 476,441 um2 of cells at
placement (50.7%), 501,375 after the tree and repair (53.3%) and 506,648
routed (53.9%). The placer's target of 0.65 keeps about 12 points above the
band's average after repair for the lag array and the repair buffers.

.. image:: img/compact_placed.png
   :width: 100%

.. image:: img/compact_final.png
   :width: 100%

6 Not done
==========

The pre-route gate is missed by 2 tracks outside the mouths, as above, and
the overflow moved between the west end and the sum register channel with
each change of the repair, within one track a gcell. No
other macro arrangement than release 1.5's, with the changes of this
record, was placed: the measurements gave no end that could not be served.
