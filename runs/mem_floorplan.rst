=====================================
Floorplan of the memory derivative
=====================================

:Run: mem_floorplan
:Date: 2026-12-25
:Commit: bbb9580 (floorplan, spare plan, first layout); the first route
         ran on an uncommitted version with the Metal5 straps one row up;
         the layout's clock-tree buffers are those of run record
         ``mem_closure``
:Command: ``make mem-channel-exits-1-6`` on release 1.6 before the
          floorplan was fixed, ``make mem-place`` and the spare stage's
          count, ``make mem-global-route``, ``make mem-channel-demand``,
          ``make mem-band`` and ``make mem-route``

1 Measurement on release 1.6
============================

Release 1.6's read channel (x 390 to 1,958.96 um, y 770.24 to 860.24 um)
lies between sample rows 1 and 2 and holds the landing and write registers
of pairs 1 and 2. Its nets can leave only at its ends, since over the
SRAMs only Metal5 is free. ``scripts/channel_demand.py`` counts the nets
with pins inside and outside the channel on release 1.6's global route,
and with ``--group`` it gives each net to the first group whose cells the
net reaches through buffers, inverters and delay cells: the ports (clocks,
resets, scan enable), the write data register, the select and its output
register, then each pair's landing register (flattened as
``landing[128p .. 128p+127]``) and pin registers.

.. code-block:: text

   Leaving nets by guides (build/compact/flow/9_global_route.guide)
     east                                            226   clock    5
     east, edge gcells                                14   clock    0
     west                                            196   clock    3
     west, edge gcells                                14   clock    0
     otherwise: no crossing                            1   clock    0
     total                                           451

   group        east   east, edge   west   west, edge   other   total
   ports           5            0      9            0       0      14
   write_data     65            1     68            5       1     140
   read_data     100            8     39            1       0     148
   pair_0         41            4     49            7       0     101
   pair_1          2            0      4            1       0       7
   pair_2          2            0      5            0       0       7
   other          11            1     22            0       0      34

Pairs 1 and 2 themselves send almost nothing out: their landing registers
and the three-way select sit in the channel, so pair 0's landing data
come up into it (101 nets) and the select's 128-bit output goes down to
the correlator (148 nets with the select's own buffers). The write data
(140) leave for pair 0's macros.

The derivative's channel holds pair 1 alone. Pair 0's landing registers
stand at its pins on the lag array, and the select and its register go
with them, so pair 0's 101 nets and the select's 148 leave the channel's
count and pair 1's 128 landing outputs join it. That gives about 451 -
101 - 148 - 7 + 128 = 323 nets, 72% of release 1.6's, and at release
1.6's use of the channel's horizontal tracks a channel of 90 x 0.72 =
65 um.

2 Outline
=========

The die is 2,100 x 880 um (1,848,000 um2), the width kept so that the
south pins keep release 1.5's x places. With release 1.6's margins the
core snaps to (20.16, 22.68) to (2,079.84, 858.06) um: 2,059.68 x
835.38 um, 221 rows of 3.78 um, 1,720,615 um2.

The utilization figure was derived before the first placement. Release
1.6's placed standard-cell area was 530,993 um2 with 36 spare groups.
The derivative's synthesis gives 417,802 um2 against release 1.5's
426,121 (one 128-bit landing register, its clock gate and the wider
select gone), 8,319 um2 less, and the two macros fewer take about 150
SRAM input delay cells of 17.2 um2 away, about 2,580 um2. That leaves
about 520,000 um2 of cells and 542,883 um2 of macros,
(520,000 + 542,883) / 1,720,615 = 61.8%, which the floorplan and layout
checks hold as 61.7% +/- 1.0 point, the plan's figure. The first
placement came in at 61.2% (510,418 um2 of cells with 32 spare groups;
``make mem-do-check-floorplan``).

3 Macros, regions and pins
==========================

==================  ==========================  ==================  ======  =====  ==================
Macro               Type                        Place (um)          Orient  Pins   Halo S/N/W/E (um)
==================  ==========================  ==================  ======  =====  ==================
pair 1, low         64x64 (784.48 x 64.36)      390.00, 793.70      R0      south  10 / 0 / 20 / 20
pair 1, high        64x64                       1,174.48, 793.70    R0      south  10 / 0 / 20 / 20
pair 0, low         512x64 (784.48 x 191.34)    390.00, 537.36      R0      south  20 / 10 / 20 / 20
pair 0, high        512x64                      1,174.48, 537.36    R0      south  20 / 10 / 20 / 20
sum 0               256x48, turned              40.00, 261.58       R90     east   20 / 0 / 20 / 10
sum 1               256x48, turned              218.78, 261.58      R270    west   20 / 0 / 10 / 20
==================  ==========================  ==================  ======  =====  ==================

Pair 1 is flush with the core top. The read channel runs from pair 0's top
at 728.70 um to pair 1's bottom at 793.70 um, 65 um. The band under pair
0's south halo runs from the core bottom to 517.36 um, 494.7 um tall
against release 1.6's 480. The sum SRAMs end their south halo at 241.58
um. Gaps between halos under 25 um are closed (two gaps), and the rows of
the west column between sum SRAM 1 and the sample rows above the band are
removed, as in release 1.6.

The region table (``flow/mem_plan.tcl``) names the read channel, lag array
(x 700 to 1,700, y 340 to 517.36), correlator west (x 390 to 700), combiner
(x 340 to 1,100, y 120 to 340), register block (x 20 to 180, y 20 to 238),
result FIFO, capture, open area and east corridor. The register block lies
under the sum SRAMs' halo and sets the clock of the spare groups near it.

The 166 south pins keep release 1.5's order and x places. The 121 west
pins keep their order at 1.68 um pitch (four Metal3 tracks) from y 30 um,
each snapped to the 0.42 um track grid, so that they stand at y 29.82 +
1.68k um up to 231.42 um, with ``core_clk`` at 128.94 um and ``axi_clk``
at 130.62 um, mid span. The floorplan check passed on the first placed
DEF (31 spare groups): macros, keep-outs, pin sides, south order, west
order (121 pins from y 30 to 232, clocks near 131), routing layers and
eight scan chains of 520 to 523 flip-flops with all 4,174. The layout,
with 32 groups, has 4,175 flip-flops in chains of 521 to 523 and 4
lockup latches.

4 Grid over the macro rows
==========================

The core grid is release 1.6's: Metal1 rails, TopMetal1 straps every 75.6
um and Metal5 straps 20 rows apart with VSS 9 rows above VDD. The kit's
64x64, 256x64 and 512x64 macros share their pin pattern, with the VDD!
band from the pin edge to 38.8 um and VDDARRAY! from 45.5 um to the far
edge on Metal4, so the sample-macro grid of release 1.6 (Metal5 straps 2
um wide at 9 um from the macro's edge and every 10 um after, VDD and VSS
in turn) serves both new types. From ``build/mem/flow/2_power.def``:

===============  ========================================  ====================
Row              VDD straps, um above the macro's edge     VSS straps
===============  ========================================  ====================
pair 1, 64x64    9, 29 (VDD! band), 49 (VDDARRAY! band)    19, 39, 59
pair 0, 512x64   9, 29 (VDD!), 49 to 189 every 20          19 to 179 every 20
                 (VDDARRAY!)
===============  ========================================  ====================

The first route of this floorplan started the core Metal5 straps one row
up, as release 1.6 does. In the 880 um die that put a VDD strap at y
253.26 um, where the sum SRAMs' grid ends its TopMetal1 straps, and one on
the core's top edge at 858.06 um, and the detailed router left 8 cut
shorts on TopVia1 between the two grids' via stacks. The straps now start
five rows up (``FLOW_M5_OFFSET_ROWS=5``, an odd count so that VDD straps
stay over VDD rails), at y 41.58 um and every 75.6 um, and the route had
no violation. IR drop per rail is given in the closure record.

5 Spare count
=============

The spare stage counted grid places on this floorplan for the five step
pairs of release 1.6's search, judged on cell places 24 um apart: 360 x
200 um needed 32 and 420 x 170 um, release 1.6's pair, 28, which none of
400 x 180, 340 x 210 and 300 x 230 um bettered (the stage prints the
fewest so far). The pair 420 x 170 um is kept. With the groups that the stage adds for places out of
reach the plan has 31 ``core_clk`` groups, and one ``axi_clk`` group is
added at the register block (run record ``mem_spares``).

6 Global route and routing use
==============================

The first global route (Metal5 straps one row up) ended with 1 track of
overflow, at pair 0's west mouth, and the first full layout (straps five
rows up) with 5, all there. The layout's, with the clock-tree leaves of
run record ``mem_closure``:

.. code-block:: text

   Global-route overflow: 3 tracks on 3 gcell edges (build/mem/flow/logs/9_global_route.log)
     pair0_mouths_west         3
     pair0_mouths_east         0
     read_west_end             0
     read_east_end             0
     sum_channel               0
     elsewhere                 0

The three gcells lie at x 360 to 396 um, y 532.8 to 540 um, where pair
1's landing data come down the west column past pair 0's landing
registers, one track over on each. A gcell counts in the region that
holds its centre; the mouth boxes end on gcell boundaries (7.2 um), at y
550.8 um. No overflow lies outside the mouths, against at most 2 allowed,
and the total is within 40. 280 nets leave the read channel, 139 at the
east end and 141 at the west end (the plan estimated about 280, the
estimate above 323): pair 1's landing data 135, write data 129, ports 10,
select 3, pair 0 1, others 2.

====================  ============  ============  ============  ============
Region                Metal2        Metal3        Metal4        Metal5
====================  ============  ============  ============  ============
Band                  28.3 (1214)   44.9 (528)    25.3 (1087)   22.5 (264)
Lag array             34.2 (712)    60.2 (254)    30.6 (638)    36.3 (153)
Combiner              36.5 (577)    47.9 (251)    29.2 (462)    24.4 (128)
Register block        29.3 (98)     36.3 (186)    21.6 (72)     15.1 (77)
Read channel          11.5 (375)    28.7 (44)     5.1 (166)     30.1 (46)
Sum register channel  34.1 (43)     29.5 (419)    30.2 (38)     6.6 (93)
West column           25.9 (28)     10.0 (141)    39.8 (43)     14.1 (201)
East corridor, rows   14.6 (31)     4.0 (26)      21.5 (45)     3.3 (21)
Row 1 (pair 1)        1.6           0             0.4           2.9
Row 2 (pair 0)        0.3           0             0.1           0
====================  ============  ============  ============  ============

Use is in per cent of track length, with the tracks in use in brackets,
from ``make mem-channel-demand``. The read channel is at 29% to 30% on
its horizontal layers against 48% and 43% in release 1.6's 90 um channel.
Detailed routing ended with 0 violations and the final check with 0
antenna violations.

7 Placement density
===================

The placer's target stays release 1.6's 0.65. The band under row 2's halo
has 930,062 um2 of free rows against release 1.6's 940,455 and holds
488,233 um2 of cells at placement (52.5%, release 1.6 50.7%), 510,596
after the tree and repair (54.9%) and 516,759 routed (55.6%), from ``make
mem-band``. The target keeps about 10 points above the band's average
after repair.

.. image:: img/mem_placed.png
   :width: 100%

.. image:: img/mem_final.png
   :width: 100%

8 Not done
==========

No other arrangement was placed: the measured exits and the first global
route left no end short of tracks. The channel was not made narrower than
65 um, although it uses 29% of its horizontal tracks; the band would gain
at most a few rows. The west pins at 1.68 um pitch were judged at global
route only (no overflow at the west edge); they have no bad-input case of
their own beyond the floorplan check's west order item.
