==================================
Bourget-RDP integration notes
==================================

1. Block
========

The ``rdp`` block is delivered as one flat, signed-off level in IHP SG13G2.
Its die is 2,200 x 1,120 um with the long edges north and south. Signals use
Metal1 to Metal5, the supply grid ends on vertical TopMetal1 straps that are
the block's VDD and VSS pins, and TopMetal2 is left free for the top. The
ports, registers and handshakes are given in the Bourget-RDP interface, and
the function in the Bourget-RDP specification.

2. Views
========

``make views`` writes the hand-off views into ``build/views``. The table
below lists them.

=======================  ==================================================
File                     Contents
=======================  ==================================================
``rdp.gds``              layout, with the kit's cell and SRAM layouts merged
``rdp.lef``              abstract with pins, obstructions and supply straps
``rdp.v``                final netlist after routing, without supply pins
``rdp_pg.v``             final netlist with the supply pins of every cell,
                         fill cells left out, for the top's LVS
``rdp_slow.lib``         timing model at slow_1p08V_125C
``rdp_fast.lib``         timing model with the kit's fast_1p32V_m40C cells
                         and its fast_1p32V_m55C SRAM views
``rdp_slow.spef``        parasitics extracted at the slow corner (max RC)
``rdp_fast.spef``        parasitics extracted at the fast corner (min RC)
``rdp_func.sdc``         functional constraints
``rdp_shift.sdc``        scan-shift constraints
=======================  ==================================================

Each timing model is written in a session with its own corner alone, from
the functional constraints without driving cells, so that the fast model
keeps the fast clock-to-output times. The models hold port arcs only. Paths
between registers inside the block, including the crossings between the
two clocks, are closed inside the block and are not visible to the top.
The kit has no SRAM view at -40 C, only at -55 C (and at 25 and 125 C), so
the fast model, like the block's own fast-corner sign-off, joins the cells
at -40 C with the SRAMs at -55 C. The SRAMs are slightly faster at -55 C,
which keeps the fast model on the side of short delays that hold needs.
Each view was read back once as the top would read it (run record
``views_read_back``).

3. Requirements on the top
==========================

3.1 Clocks
----------

``axi_clk`` must be divided from the source of ``core_clk`` with every
``axi_clk`` rising edge on a ``core_clk`` rising edge. The two clock pins
must arrive within 0.2 ns of each other at the block boundary, at every
corner. The block's constraints add this 0.2 ns to the setup and hold
uncertainty of every path between the clocks, so a larger pin skew is not
covered by the block's sign-off and the top must check it. The block's own
insertion delay, the mean clock arrival at its registers, is 1.520 ns on
``core_clk`` and 1.670 ns on ``axi_clk`` at the slow corner, and 0.653 and
0.711 ns at the fast corner (release run ``release_1_0``).

3.2 Resets and test controls
----------------------------

Both clocks must run while either reset is asserted, and each reset must be
held for at least 4 ``axi_clk`` cycles (60 ns). ``test_mode`` and
``scan_en`` must be held low in functional operation. In scan shift both
clocks run at 25 MHz with ``test_mode`` high.

3.3 Port timing
---------------

The port budgets are fractions of the port clock's period, measured from the
mean clock arrival at the block's registers. The sample stream has 40%, the
result stream 50%, and the register port, interrupt and scan ports 55%. Every
input is driven by ``sg13g2_buf_4`` and every output drives 20 fF.
The timing models count from the clock pins, so their output delays
include the block's clock insertion delay. Read from the pin, the result
stream keeps +0.90 ns and ``scan_out`` +0.43 ns of its budget at the slow
corner, and from the mean register arrival +1.86 and +1.39 ns (run record
``views_read_back``).

3.4 Supply
----------

The static IR drop limit of 3% is shared between the levels of the
hierarchy, because their drops add. The block's own drop, fed over all of its
TopMetal1 pin shapes, is 0.133% (1.59 mV) on VDD and 0.118% (1.41 mV) on
VSS at 59.5 mW on the functional workload (release run
``release_1_0``), so the top's grid may take the rest of
the 3%. That power is sign-off's, which counts the SRAMs' accesses at a
fraction of their rate. With their joint pin states the workload takes
68.66 mW (Bourget-RDP specification, section 13.9). No drop analysis was
run at that figure; in proportion the drop would be about 0.15%.

3.5 Pins
--------

The south edge carries the result stream from x 100 to 440 um and the sample
stream from x 700 to 2,000 um, at a 10 um pitch, in the neighbour's order.
The west edge carries the other 121 pins between y 40 and 460 um, with both
clock pins near y 250 um. The north and east edges carry no pins.

4. Release 1.1
==============

Release 1.1 adds the detection flag: bit 25 of each result word is DETECT,
and the register THRESHOLD at 0x20 sets the threshold of the next dwell to
arm (Bourget-RDP interface, sections 3 and 4.3). It was built as an ECO on
the routed database of release 1.0, so every release 1.0 cell keeps its
place (Bourget-RDP specification, section 11.6). The table below gives what
changes for the top between the views of the two releases.

========================  ====================================================
View or rule              Release 1.1 against release 1.0
========================  ====================================================
Ports, pins, outline      unchanged: the same ports, pin shapes, pin order and
                          die, and no new clock
``rdp.lef``               the same pins and outline; obstructions follow the
                          new routes
``rdp.v``, ``rdp_pg.v``   697 cells added and 70 removed, none moved
``rdp.gds``               new cells and routes inside the core
Timing models             ``m_axis_tdata[25]`` gets a clock-to-output arc,
                          and ``s_axil_wdata[21:12]`` and ``s_axil_wstrb[2]``
                          get setup and hold arcs, since the block now reads
                          them
``rdp_*.spef``            extraction of the changed layout
SDC                       unchanged
Scan chains               the same eight chains and ports, 4,275 cells in all
                          in place of 4,182, so test patterns must be made
                          again from the 1.1 netlist
Software                  THRESHOLD reads 0x003F_FFFF after reset in 1.1 and
                          0 in 1.0, which tells the releases apart. A write
                          takes effect from the next arm, also in continuous
                          mode.
========================  ====================================================

5. Release 1.2 (160 MHz grade)
==============================

Release 1.2 is a faster speed grade of release 1.1, with ``core_clk`` at
6.25 ns (160 MHz) and ``axi_clk`` at 12.5 ns (80 MHz). It has the function of
release 1.1 and is implemented anew from synthesis to GDS for the shorter
periods (Bourget-RDP specification, section 12). ``make grade-views`` writes
its views into ``build/grade160/views`` under the names of section 2, from
the grade's build. The table below gives what changes for the top
between the views of the two releases.

========================  ====================================================
View or rule              Release 1.2 against release 1.1
========================  ====================================================
Ports, pins, outline      unchanged: the same ports, pin shapes, pin order and
                          die, so the block drops into release 1.1's slot
``rdp.lef``               the same footprint, pins and pin order, with
                          obstructions from the new layout
``rdp.v``, ``rdp_pg.v``   a new netlist, synthesized, placed and routed for
                          6.25 ns, with no cell kept from release 1.1
``rdp.gds``               a new layout inside the same outline
Timing models             new ``rdp_slow.lib`` and ``rdp_fast.lib`` with the
                          same port arcs, made as in section 2
``rdp_*.spef``            extraction of the new layout
SDC                       ``rdp_func.sdc`` at the grade's periods and
                          uncertainties, ``rdp_shift.sdc`` unchanged at 40 ns
Clocks                    ``core_clk`` at 6.25 ns and ``axi_clk`` at 12.5 ns,
                          divided by two at the top, synchronous and
                          edge-aligned
Clock insertion           new, and included in the timing models' output
                          delays. The figures of section 3.1 are release
                          1.0's.
Port timing               the delays outside the block that the top was given
                          for release 1.0 stand in nanoseconds and are the
                          grade's port delays (3.0 ns on the sample stream,
                          3.75 ns on the result stream, 8.25 ns on the
                          register port and ``irq``). The scan ports stay at
                          55% of the ``core_clk`` period in ``func``.
Resets                    at least 4 ``axi_clk`` cycles (50 ns) at the pin,
                          with both clocks running and the two pins falling
                          within 3.4 ns of each other; release 1.1's 60 ns
                          allows 13.4 ns. Inside the block each pin reaches
                          its synchronizer within 2.8125 ns, 45% of the
                          ``core_clk`` period.
Scan chains               the same eight chains and ports, stitched anew to
                          534 flip-flops each with 4 lockup latches, so test
                          patterns must be made from the 1.2 netlist
Software                  unchanged. No register tells release 1.2 from
                          release 1.1, and a dwell at L = 8 takes about
                          106 us in place of 127 us.
========================  ====================================================

The 0.2 ns bound on the skew between the ``core_clk`` and ``axi_clk`` pins
stays a required check at the top, at the slow and fast corners
(section 3.1). The grade's constraints add it to the uncertainty of every
crossing, as for releases 1.0 and 1.1, and the timing models still cannot
show it. The port budgets of section 3.3 are fractions of the 7.5 ns and
15 ns periods and do not apply to release 1.2, whose port delays keep the
same nanoseconds at the shorter periods.

The drop-in covers the footprint and the pins. The top must still time and
check its side again with the grade's views:

* timing at the slow and fast corners with the new periods and timing
  models, including every neighbour's side of the port delays at 160 MHz
  and 80 MHz and the divider of ``axi_clk``;
* clock balancing, since the grade's clock insertion delays and clock pin
  loads differ from release 1.1's;
* the 0.2 ns skew between the clock pins, as above;
* antennas with the grade's abstract, whose antenna figures are new;
* static IR drop and current density with the grade's power, which is
  higher at the shorter periods (sign-off figures in the run record of
  release 1.2).

6. Release 1.3 (low-power derivative)
=====================================

Release 1.3 is a low-power derivative of release 1.1, with the function,
clocks and limits of release 1.1 and a workload power of at most 51.0 mW
against release 1.1's 60.12 mW. Register groups that hold or move data that
nothing needs sit behind clock gates, and the block is implemented anew from
synthesis to GDS (Bourget-RDP specification, section 13). ``make lp-views``
writes its views into ``build/lp/views`` under the names of section 2, from
the derivative's build. The table below gives what changes for the top
between the views of the two releases.

========================  ====================================================
View or rule              Release 1.3 against release 1.1
========================  ====================================================
Ports, pins, outline      unchanged: the same ports, pin shapes, pin order and
                          die, so the block drops into release 1.1's slot
``rdp.lef``               the same footprint, pins and pin order, with
                          obstructions from the new layout
``rdp.v``, ``rdp_pg.v``   a new netlist, synthesized, placed and routed at
                          release 1.1's periods, with 46 register group clock
                          gates (``sg13g2_lgcp_1``) beside the three unit
                          gates, and no cell kept from release 1.1
``rdp.gds``               a new layout inside the same outline
Timing models             new ``rdp_slow.lib`` and ``rdp_fast.lib`` with the
                          same port arcs, made as in section 2, with values
                          from the new layout
Power                     55.65 mW on the workload at the typical corner
                          with the SRAMs' joint pin states, against the
                          goal of at most 51.0 mW, which is missed
                          (Bourget-RDP specification, section 13.9).
                          Sign-off's own 46.49 mW counts the SRAMs'
                          accesses at a fraction of their rate. The timing
                          models carry no power, so the top takes the
                          corrected figure
``rdp_*.spef``            extraction of the new layout
SDC                       ``rdp_func.sdc`` and ``rdp_shift.sdc`` with release
                          1.1's content
Clocks                    unchanged: ``core_clk`` at 7.5 ns, ``axi_clk`` at
                          15 ns and both at 40 ns in scan shift
Clock insertion           new, and included in the timing models' output
                          delays. The figures of section 3.1 are release
                          1.0's.
Port timing               unchanged, the budgets of section 3.3
Resets                    unchanged, at least 4 ``axi_clk`` cycles (60 ns)
                          with both clocks running
Scan chains               the same eight chains and ports, stitched anew, so
                          test patterns must be made from the 1.3 netlist.
                          ``scan_en`` opens every new gate, so scan shift
                          clocks every flip-flop as in release 1.1.
Software                  unchanged. No register tells release 1.3 from
                          release 1.1.
========================  ====================================================

The drop-in covers the footprint, the pins and the constraints. The top must
still time and check its side again with the derivative's views:

* timing at the slow and fast corners with the new timing models, at release
  1.1's periods and port delays, since every port arc takes its values from
  the new layout;
* clock balancing, since the clock insertion delays and clock pin loads
  differ from release 1.1's;
* the 0.2 ns skew between the clock pins (section 3.1);
* antennas with the new abstract, whose antenna figures are new;
* static IR drop and current density with the derivative's power;
* test patterns, made again from the release 1.3 netlist.

7. Release 1.4 (spare-cell base)
================================

Release 1.4 is release 1.3 implemented anew with groups of spare cells, so
that a later fix can be made in the metal masks alone. It has the function,
clocks, constraints and limits of release 1.3 (Bourget-RDP specification,
section 14). ``make spare-views`` writes its views into
``build/spare/views`` under the names of section 2, from the base's build,
and ``make spare-map`` writes the spare map ``rdp_spare_map.txt`` beside
them from the final database. The table below gives what changes for the
top between the views of releases 1.3 and 1.4.

========================  ====================================================
View or rule              Release 1.4 against release 1.3
========================  ====================================================
Ports, pins, outline      unchanged: the same ports, pin shapes, pin order and
                          die as releases 1.1 and 1.3, so the block drops
                          into the same slot
``rdp.lef``               the same footprint, pins and pin order, with
                          obstructions from the new layout
``rdp.v``, ``rdp_pg.v``   release 1.3's synthesized netlist, placed and routed
                          anew with 36 spare groups of 12 cells (432 cells).
                          Every spare instance and net is named
                          ``spare_<n>_...``, where n is the group, every
                          spare gate output is unconnected, and the spare
                          inputs are tied low by the groups' own
                          ``sg13g2_tielo`` cells
``rdp.gds``               a new layout inside the same outline
Timing models             new ``rdp_slow.lib`` and ``rdp_fast.lib`` with the
                          same port arcs, made as in section 2, with values
                          from the new layout
Power                     56.49 mW on the workload at the typical corner
                          with the SRAMs' joint pin states, against the
                          goal of at most 51.0 mW, which is missed
                          (sign-off's own figure 47.33 mW; Bourget-RDP
                          specification, section 13.9). The spare
                          flip-flops take 0.217 mW and the clock network
                          0.50 mW more than in release 1.3 (run record
                          ``spare_clock_tree``)
``rdp_*.spef``            extraction of the new layout
SDC                       ``rdp_func.sdc`` and ``rdp_shift.sdc`` with release
                          1.3's content
Clock insertion           new, and included in the timing models' output
                          delays. The mean register latency at the slow
                          corner is about 0.1 ns longer than in release 1.3
                          on both clocks (run record ``spare_clock_tree``).
Port timing, resets       unchanged
Scan chains               the same eight chains and ports, balanced and
                          stitched anew with the 36 spare flip-flops: seven
                          chains of 541 flip-flops and one of 534, with 4
                          lockup latches (the base's scan chain listing).
                          Test patterns must be generated from the 1.4
                          netlist.
Test coverage             the stuck-at faults of the spare gates cannot be
                          tested, because their inputs are tied and their
                          outputs open, and are listed as untestable. The
                          spare flip-flops are tested by scan shift.
Software                  unchanged. No register tells release 1.4 from
                          release 1.3.
========================  ====================================================

The drop-in covers the footprint, the pins and the constraints. As for
release 1.3, the top must still time and check its side again with the new
views (section 6).

The spares are not part of the function. The top's lint must accept the
unconnected spare outputs, the tie cells and the spare flip-flops whose Q
feeds only the scan chain. A top-level equivalence check must accept the
spare flip-flops as registers without a counterpart in the RTL, which with
``scan_en`` held low drive no compared point.

The spare map lists every spare cell, one line each, in the columns below.
Places are the lower-left corners in um.

============  ============================================================
Column        Contents
============  ============================================================
group         the group's number n
instance      ``spare_<n>_<name>``
cell          the kit cell
x_um, y_um    lower-left corner of the cell
orient        orientation of the cell
wiring        for a flip-flop its clock (``core_clk`` or ``axi_clk``),
              reset source, scan-enable source and scan-out net, and for a
              tie cell its net
============  ============================================================

The base holds 36 spare flip-flops, 34 on ``core_clk`` and 2 on
``axi_clk``. A metal-only change at the top picks the spares from the map by
name and place, within reach of the logic that it changes, and takes a
flip-flop whose clock and reset in the map are those the function needs.
The change may cut spare inputs from their tie nets, connect spare outputs
and rewire a flip-flop's D and Q, and must add, move, remove or resize no
cell (Bourget-RDP specification, section 14.8). It may alter Metal1 to
Metal5 and Via1 to Via4 only. TopVia1 and TopMetal1, which carry the supply
grid, stay as they are, and TopMetal2 stays free for the top.

After a change the block's views are written again from the changed
database, new Liberty models, netlists and SPEF among them, and the top
checks its side with them as for any new release of the block.

8. Release 1.5 (detection summary, metal-only change)
=====================================================

Release 1.5 is release 1.4 changed in the metal and via layers alone. It
adds the field STATUS.DETECTED at offset 0x04, bit 4, which is 1 when at
least one result word of the last finished dwell carried DETECT at 1
(Bourget-RDP interface, section 4.3). The field is built from 14 spare cells
of groups 1, 13 and 14, and every cell of release 1.4 keeps its master,
place and orientation (Bourget-RDP specification, section 15). ``make
meco-views`` writes the views into ``build/meco/views`` under the names of
section 2, with the spare map ``rdp_spare_map.txt`` beside them. The table
below gives each view and rule of release 1.5 against release 1.4.

========================  ====================================================
View or rule              Release 1.5 against release 1.4
========================  ====================================================
Ports, pins, outline      unchanged: the same ports, pin shapes, pin order and
                          die, so the block stays in release 1.4's slot
``rdp.gds``               changed. Release 1.4's layout with new routes, which
                          need new masks for Metal1 to Metal4 and Via1 to Via3
                          only. A layer-by-layer comparison with release
                          1.4's GDS finds every other layer identical: the
                          base layers, Metal5, Via4, TopVia1, TopMetal1, the
                          pin and text layers and the boundary. TopMetal2
                          stays free for the top. The block has no fill, as
                          in every release, and the kit's density rules
                          fail on it: Activ 30.85% and Metal1 to Metal5
                          11.26% to 26.06% against a minimum of 35%, so the
                          top's fill must cover the block's area (run
                          record ``meco_review``)
``rdp.lef``               unchanged pins and outline, checked against release
                          1.4's LEF in ``make release``
``rdp.v``, ``rdp_pg.v``   changed. The same cells as release 1.4, none added,
                          removed, moved or resized. 14 spare cells of groups
                          1, 13 and 14 are connected, and one gate of the
                          read data path drives a new net
Timing models             changed. ``rdp_slow.lib`` and ``rdp_fast.lib`` have
                          the same 287 pins and 522 arcs as release 1.4's,
                          compared arc by arc by ``make meco-liberty``, with
                          values from the changed layout. The setup time of
                          ``s_axil_arvalid`` grows by up to 0.84 ns at the
                          slow corner and 0.26 ns at the fast corner, that of
                          ``s_axil_araddr[7:2]`` by up to 0.32 ns and that of
                          ``m_axis_tready`` by up to 0.31 ns, since the
                          change loads their nets
``rdp_*.spef``            changed, extraction of the changed layout
SDC                       unchanged, ``rdp_func.sdc`` and ``rdp_shift.sdc``
                          with release 1.4's content
``rdp_spare_map.txt``     changed. Every spare cell as for release 1.4, and a
                          used cell ends with ``used``, its function and the
                          nets of its pins, as the change's mapping gives them
Power                     56.48 mW on the workload at the typical corner
                          with the SRAMs' joint pin states, against the
                          goal of at most 51.0 mW, which is missed
                          (sign-off's own figure 47.31 mW; Bourget-RDP
                          specification, section 13.9)
Clock insertion           unchanged, the clock tree is release 1.4's
Port timing, resets       unchanged
Scan chains               release 1.4's chains, order and ports. The two used
                          spare flip-flops stay links of their chains
Scan patterns             must be generated again from the release 1.5
                          netlist. The used spare flip-flops and read data
                          bit 4 capture other values than in release 1.4, so
                          release 1.4's patterns do not apply
Software                  STATUS.DETECTED at bit 4, which reads 0 in release
                          1.4. No register tells the releases apart until a
                          dwell with a detection has finished.
========================  ====================================================

The drop-in covers the footprint, the pins, the constraints and the base
masks. The top must still time and check its side again with the new
netlist, SPEF and timing models, as for release 1.4 (section 6). A
top-level equivalence check must match ``spare_1_flop_0`` and
``spare_14_flop_0`` with the running flag and DETECTED of the RTL's result
block. The other spare flip-flops stay registers without a counterpart in
the RTL, as in section 7.

A further metal-only change takes its spares from the release 1.5 map and
leaves the cells marked used. Groups 1, 13 and 14 no longer count for the
reach of section 14.5 of the Bourget-RDP specification, so 3,171 cells have
no complete and unused group within 200 um, the farthest at 381.5 um. Group
13 held one of the two ``axi_clk`` spare flip-flops, and 51 ``axi_clk``
flip-flops now have no spare flip-flop of their clock within 200 um. The
free cells of groups 1, 13 and 14 stay unconnected with their inputs tied
and can still be used. The coverage check's rule does not count them, but
its figures by cell type do (Bourget-RDP specification, section 15.7).

9. Release 1.6 (compact derivative)
===================================

Release 1.6 has the function of release 1.5 in a smaller outline, for a
second slot: a die of 2,100 x 1,000 um in place of 2,200 x 1,120 um, with
the long edges north and south. It is implemented anew from synthesis to
GDS, with a spare-cell base of its own (Bourget-RDP specification, section
16). ``make compact-views`` writes its
views into ``build/compact/views`` under the names of section 2, and
``make compact-map`` writes the spare map ``rdp_spare_map.txt`` beside them
from the final database. Releases 1.0 to 1.5 do not change.

The function, register map, clocks, port budgets, resets, modes and scan of
release 1.5 do not change. STATUS.DETECTED works as in release 1.5
(Bourget-RDP interface, section 4.3), and no register tells the two
releases apart. The requirements on the top of sections 3.1 to 3.4 hold,
with the block's own insertion delays and IR drop taken from release 1.6's
sign-off figures. The table below gives what changes for the top.

========================  ====================================================
View or rule              Release 1.6 against release 1.5
========================  ====================================================
Outline                   die 2,100 x 1,000 um, core from (20.16, 22.68) to
                          (2,079.84, 979.02) um, 253 rows. The core's
                          lower-left corner is release 1.5's
South pins                unchanged: the 166 pins in the same order, at the
                          same x places (x 100 to 440 um and 700 to
                          2,000 um, 10 um pitch) and on Metal2, so the
                          channel below and the neighbour's pins do not
                          change
West pins                 moved: the 121 pins keep their order on Metal3,
                          from y 40 to 340 um at a 2.5 um pitch in place of
                          y 40 to 460 um at 3.5 um, below the sum SRAMs'
                          halo. ``core_clk`` is at y 187.32 um and
                          ``axi_clk`` at y 189.84 um, mid-span
North and east edges      no pins, as before
``rdp.lef``               a new footprint, pins and obstructions. The
                          TopMetal1 supply straps keep release 1.5's x places
                          (VDD at x = 150 + 75.6k um, VSS 37.8 um east of
                          each) within the narrower outline
``rdp.v``, ``rdp_pg.v``   a new netlist: release 1.5's patched RTL synthesized
                          with release 1.3's settings (26,834 cells), placed
                          and routed anew with 36 spare groups of 13 cells
                          (468 cells). No cell is kept from release 1.5
``rdp.gds``               a new layout in the new outline. TopMetal2 stays
                          free for the top. The block has no fill, as in
                          every release, so the top's fill must cover its
                          area for the kit's density rules (section 8)
Timing models             new ``rdp_slow.lib`` and ``rdp_fast.lib`` for the
                          same ports, made as in section 2, with values from
                          the new layout
``rdp_*.spef``            extraction of the new layout
SDC                       ``rdp_func.sdc`` and ``rdp_shift.sdc`` with release
                          1.5's content
Power                     56.44 mW on the workload at the typical corner
                          with the SRAMs' joint pin states, against the
                          goal of at most 51.0 mW, which is missed
                          (sign-off's own figure 47.27 mW; Bourget-RDP
                          specification, section 13.9). The timing models
                          carry no power
Clock insertion           new, and included in the timing models' output
                          delays
``rdp_spare_map.txt``     new: 36 groups, each with a delay cell, 34 spare
                          flip-flops on ``core_clk`` and 2 on ``axi_clk``
Scan chains               the same eight chains and ports, stitched anew: 541,
                          542, 542, 542, 541, 541, 541 and 536 cells, which
                          hold 4,323 flip-flops, the 36 spare flip-flops
                          included. Test patterns must be generated from
                          the 1.6 netlist
Test coverage             as in release 1.4, the stuck-at faults of the
                          spare gates and delay cells are listed as
                          untestable
Software                  unchanged
========================  ====================================================

The table below gives the figures that the top takes from the block, from
the derivative's recorded sign-off run and the read-back of its views, with
release 1.5's (run records ``compact_closure`` and ``release_1_6``).

==========================================  ====================  ====================
Figure                                      Release 1.5           Release 1.6
==========================================  ====================  ====================
Power, workload, joint SRAM states (mW)     56.48                 56.44
Power, workload, sign-off (mW)              47.31                 47.27
Of it, clock network / sequential (mW)      8.66 / 19.19          8.78 / 19.17
Of it, combinational / SRAMs (mW)           12.60 / 6.87          12.46 / 6.86
Static IR drop, VDD                         0.108% (1.30 mV)      0.132% (1.59 mV)
Static IR drop, VSS                         0.131% (1.57 mV)      0.116% (1.39 mV)
Clock arrival, slow, ``core_clk``           1.99 ns               1.79 ns
Clock arrival, slow, ``axi_clk``            2.09 ns               1.82 ns
Result stream, slow, from the pin           +0.923 ns             +0.645 ns
Result stream, slow, from the registers     +2.402 ns             +1.911 ns
``scan_out``, slow, from the pin            -0.549 ns             -0.106 ns
``scan_out``, slow, from the registers      +0.930 ns             +1.160 ns
==========================================  ====================  ====================

The port budgets of section 3.3 count from the mean clock arrival at the
registers, as for every release, so ``scan_out`` meets its budget although
read from the pin it is 0.106 ns short at the slow corner. The block's own
static drop is its share of the 3% limit of section 3.4, and the top's
grid may take the rest.

The west pins keep release 1.5's order from south to north. Pin k, from
``scan_in[0]`` at k = 0 to ``irq`` at k = 120, lies at 40 + 2.5k um
snapped to the nearest 0.42 um track, so ``core_clk`` is pin 59 at
y 187.32 um and ``axi_clk`` pin 60 at y 189.84 um. The south pins'
shapes equal release 1.5's, as the project's slot check on the abstracts
shows. The top's routes from the register interconnect must
reach this shorter span. The south edge is release 1.5's, so the capture
path and the baseband interconnect in the channel below need no change.

The top must time and check its side again with the new views, as for
release 1.3 (section 6), and check the new slot: the outline, the west pin
span, the supply straps and antennas with the new abstract.

The spare map has the columns of section 7. Each group holds one more cell
than in release 1.4, ``spare_<n>_dly_0`` (``sg13g2_dlygate4sd3_1``), with
its input tied on ``spare_<n>_low_2`` and its output open, so a metal-only
change can fix hold with it. Each group has one clock, which the map gives
with its flip-flop. Groups 34 and 35 are on ``axi_clk``, for the register
block, and the other 34 on ``core_clk``. Every standard cell lies
within 200 um of a complete and unused group that holds its delay cell,
and every flip-flop within 200 um of a spare flip-flop of its own clock
(Bourget-RDP specification, section 16.7). A metal-only change keeps the
rules of section 14.8 of the specification, and the lint and equivalence
notes of section 7 apply to the spares as before, the delay cells included.

10. Release 1.7 (memory derivative)
===================================

Release 1.7 has the function of release 1.6 with its sample store on four
SRAM macros instead of six, in a smaller outline: a die of 2,100 x 880 um
in place of 2,100 x 1,000 um, with the long edges north and south. It is
implemented anew from synthesis to GDS, with a spare-cell base of its own
(Bourget-RDP specification, section 17). ``make mem-views`` writes its
views into ``build/mem/views`` under the names of section 2, and ``make
mem-map`` writes the spare map ``rdp_spare_map.txt`` beside them from the
final database. Releases 1.0 to 1.6 do not change.

The function, register map, clocks, port budgets, resets, modes and the
eight scan chains of release 1.6 do not change. The sample store is
internal, every output port carries release 1.5's values at every edge, and
no register tells releases 1.6 and 1.7 apart. The requirements on the top
of sections 3.1 to 3.4 hold, with the block's own insertion delays and IR
drop taken from release 1.7's sign-off figures. The table below gives what
changes for the top.

========================  ====================================================
View or rule              Release 1.7 against release 1.6
========================  ====================================================
Outline                   die 2,100 x 880 um, core from (20.16, 22.68) to
                          (2,079.84, 858.06) um, 221 rows. The core's
                          lower-left corner is release 1.6's. The aspect is
                          2.39, where the requirements ask for about 2:1
South pins                unchanged: the 166 pins in the same order, at the
                          same x places (x 100 to 440 um and 700 to
                          2,000 um, 10 um pitch) and on Metal2, so the
                          channel below and the neighbour's pins do not
                          change
West pins                 moved: the 121 pins keep their order on Metal3,
                          from y 29.82 to 231.42 um at a 1.68 um pitch in
                          place of y 40 to 340 um at 2.5 um, below the sum
                          SRAMs' halo. ``core_clk`` is at y 128.94 um and
                          ``axi_clk`` at y 130.62 um, mid-span
North and east edges      no pins, as before
``rdp.lef``               a new footprint of 2,100 x 880 um, pins and
                          obstructions, with 289 pins: 166 on Metal2, 121 on
                          Metal3, and VDD and VSS on TopMetal1. The
                          TopMetal1 supply straps keep release 1.6's x
                          places (VDD at x = 150 + 75.6k um, VSS 37.8 um
                          east of each) within the lower outline
SRAM macros               two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and two
                          ``RM_IHPSG13_1P_64x64_c2_bm_bist`` in place of six
                          ``RM_IHPSG13_1P_256x64_c2_bm_bist``. The two
                          256x48 sum SRAMs stay. The top's LVS must read the
                          kit's netlists of the two new types
``rdp.v``, ``rdp_pg.v``   a new netlist: release 1.5's patched RTL with the
                          derivative's sample store, synthesized with release
                          1.3's settings (26,542 cells), placed and routed
                          anew with 32 spare groups of 13 cells (416 cells).
                          No cell is kept from release 1.6
``rdp.gds``               a new layout in the new outline, with the kit's
                          layouts of the new macros merged. TopMetal2 stays
                          free for the top. The block has no fill, as in
                          every release, so the top's fill must cover its
                          area (section 8)
Timing models             new ``rdp_slow.lib`` and ``rdp_fast.lib`` for the
                          same 287 pins and 522 arcs, made as in section 2,
                          with values from the new layout
``rdp_*.spef``            extraction of the new layout
SDC                       ``rdp_func.sdc`` and ``rdp_shift.sdc`` with release
                          1.6's content
Power                     57.06 mW on the workload at the typical corner
                          with the SRAMs' joint pin states, against the
                          goal of at most 51.0 mW, which is missed
                          (sign-off's own figure 53.27 mW; see below). The
                          timing models carry no power
Clock insertion           new, and included in the timing models' output
                          delays
``rdp_spare_map.txt``     new: 32 groups, each with a delay cell, 31 spare
                          flip-flops on ``core_clk`` and 1 on ``axi_clk``
Scan chains               the same eight chains and ports, stitched anew
                          with the 32 spare flip-flops: 522, 523, 521, 522,
                          522, 522, 522 and 521 flip-flops, 4,175 in all,
                          and 4 lockup latches. Test
                          patterns must be generated from the 1.7 netlist
Test coverage             as in release 1.4, the stuck-at faults of the
                          spare gates and delay cells are listed as
                          untestable
Software                  unchanged
========================  ====================================================

The table below gives the figures that the top takes from the block, from
release 1.7's recorded sign-off run and the read-back of its views, with
release 1.6's (run records ``release_1_7`` and ``release_1_6``).

==========================================  ====================  ====================
Figure                                      Release 1.6           Release 1.7
==========================================  ====================  ====================
Power, workload, joint SRAM states (mW)     56.44                 57.06
Power, workload, sign-off (mW)              47.27                 53.27
Of it, clock network / sequential (mW)      8.78 / 19.17          6.83 / 17.96
Of it, combinational / SRAMs (mW)           12.46 / 6.86          11.57 / 16.91
Static IR drop, VDD                         0.132% (1.59 mV)      0.090% (1.08 mV)
Static IR drop, VSS                         0.116% (1.39 mV)      0.097% (1.16 mV)
Clock arrival, slow, ``core_clk``           1.79 ns               1.76 ns
Clock arrival, slow, ``axi_clk``            1.82 ns               1.85 ns
Result stream, slow, from the pin           +0.645 ns             +1.031 ns
Result stream, slow, from the registers     +1.911 ns             +2.278 ns
``scan_out``, slow, from the pin            -0.106 ns             -0.047 ns
``scan_out``, slow, from the registers      +1.160 ns             +1.201 ns
==========================================  ====================  ====================

Sign-off's power analysis takes each SRAM's enable, read and write
probabilities as independent. It therefore counts the reads of release
1.6's sample pairs 0 and 1, enabled in 45.7% and 48.5% of the workload,
at about half their rate, and those of release 1.7's pair 0, enabled in
94.2% of it, at nearly theirs. The first row of the table takes the
macros' joint pin states instead (Bourget-RDP specification, section
13.9), and the top should take it for its power budget. By either figure
release 1.7 is above the goal of 51.0 mW, and it is not signed off
(Bourget-RDP specification, sections 17.2 and 17.12).

The block's own static drop in the table above is its share of the 3%
limit of section 3.4, and the top's grid may take the rest.
The port budgets of section 3.3 count from the mean clock arrival at the
registers, as for every release.

The west pins keep release 1.5's order from south to north. Pin k, from
``scan_in[0]`` at k = 0 to ``irq`` at k = 120, lies at 30 + 1.68k um
snapped to the nearest 0.42 um track, which is 29.82 + 1.68k um, so
``core_clk`` is pin 59 at y 128.94 um and ``axi_clk`` pin 60 at
y 130.62 um. The pins are four Metal3 tracks apart over a span of
201.6 um, against 300.3 um in release 1.6, and the top's routes from the
register interconnect must reach this shorter span. The south pins'
shapes equal release 1.6's, as the project's slot check on the abstracts
shows, so the capture path and the baseband interconnect in the channel
below need no change.

The top must time and check its side again with the new views, as for
release 1.3 (section 6), and check the new slot: the outline, the west pin
span, the supply straps and antennas with the new abstract, and the two
new macro types in its LVS.

The spare map has the columns of section 7, and each group holds release
1.6's 13 cells with its delay cell ``spare_<n>_dly_0`` (section 9). Each
group has one clock, which the map gives with its flip-flop. Group 31 is on
``axi_clk``, at the register block, and the other 31 on ``core_clk``. Every
standard cell lies within 200 um of a complete and unused group that holds
its delay cell, and every flip-flop within 200 um of a spare flip-flop of
its own clock (Bourget-RDP specification, section 17.8). A metal-only
change keeps the rules of section 14.8 of the specification, and the lint
and equivalence notes of section 7 apply to the spares as before.
