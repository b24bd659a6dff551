==========================================
Placement of the trial netlist at 7.5 ns
==========================================

:Run: place_trial
:Date: 2026-12-23
:Commit: the commit that adds this record
:Command: ``make flow-place check-floorplan``

1 Result
========

The 8-lag netlist places at the slow corner with positive slack on both
clocks, and the floorplan check passes. Timing uses the functional SDC with
the scan flip-flops, the clock gates, 5% derates, the specification's
uncertainty and ideal clocks. The wire estimates are the kit's per-micron fit
for OpenROAD. The table below gives the figures of the last netlist (27,168
cells, 4,179 flip-flops) after global placement with electrical repair
(stage 4) and after detailed placement with setup repair (stage 6).

===========================================  ============  ============
Figure                                       Stage 4       Stage 6
===========================================  ============  ============
Cells (without buffers)                      32,007        31,471
                                             (29,268)      (29,057)
Cell area, um2 (without buffers)             517,610       512,272
                                             (495,752)     (493,624)
Utilization, cells and SRAMs over core       52.4%         52.1%
``core_clk`` WNS / TNS, ns                   +0.591 / 0    +0.677 / 0
``axi_clk`` WNS / TNS, ns                    +2.187 / 0    +1.839 / 0
``core_clk`` hold, ideal clocks, ns          -0.366        -0.356
Global-route overflow, gcell edges           58            0
Global-route usage, Metal2 to Metal5         13.2%         13.1%
Wire length after global route, m            2.73          2.77
===========================================  ============  ============

The hold figure is at the SRAM inputs, whose 1.0 ns hold the early SRAM clock
tap and the delay cells are to cover behind the clock tree. The setup repair
adds a few hold buffers of its own, and hold is otherwise left for the stage
after the tree.

2 Runs
======

The RTL changed three times during the run, and each netlist was placed with
the same scripts. The table below gives the detailed-placement figures of each.
Repeat runs of one netlist differ by about 0.01 ns.

==================  ======  ======  ==========  ==========  ========  ===========
Netlist             Cells   Flops   core WNS    axi WNS     Util      Overflow
                                    (ns)        (ns)                  stage 4 / 6
==================  ======  ======  ==========  ==========  ========  ===========
04:28, 28,046       32,152  4,475   +0.999      +2.101      53.2%     0 / 0
04:39, 27,255       31,650  4,185   +1.177      +2.031      52.3%     203 / 0
04:50, 27,367       31,640  4,179   +0.480      +2.272      52.3%     154 / 0
05:00, 27,168       31,471  4,179   +0.677      +1.839      52.1%     58 / 0
==================  ======  ======  ==========  ==========  ========  ===========

3 Worst paths
=============

In the last netlist the worst ``core_clk`` path is the lag loop, followed by
the combiner's first product stage and the SRAM read path, all with margin,
so no RTL change is asked for. In the netlist of 04:50 the combiner came
first at +0.480 ns. The lines below are from the stage 6 reports::

   0.677 u_correlator.lag[1].u_lag.negate[4] -> u_correlator.lag[1].u_lag.accumulator[33]
   0.763 u_combiner.control[28] -> u_combiner.lane[1].u_lane.product_is[25]
   0.803 u_sample_store.pair[0].u_high.u_macro/A_DOUT[14] -> u_sample_store.landing[78]

The lag loop path arrives at 6.24 ns against 6.92 ns required. The SRAM read
path is 5.47 ns from the clock to ``A_DOUT`` and one buffer on a 0.29 pF wire
to a landing register, which the placer has pulled away from the pins.

4 Global placement
==================

Straight after global placement, ``core_clk`` read -7.4 ns on paths into the
address registers of pairs 1 and 2 in the read channel. Their nets cross the
sample rows with no buffer yet, such as::

   5    0.389    2.500    2.990    3.941 ^ _46852_/Y (sg13g2_inv_1)
   8    0.691    4.325    3.052    7.683 ^ rebuffer4189/X (sg13g2_buf_1)

Stage 4 now ends with an electrical repair. It then read between -3.8 and
+0.73 ns over the runs, the misses on one or two of these endpoints, and the
setup repair of stage 6 closed them each time.

The overflow after global placement lies over sample rows 2 and 3 and in the
42 um gap between SUM_B and the sample rows, on Metal2 and Metal4. These are
the nets between the read channel and the logic south of row 3. It is gone
after detailed placement, where the tightest spot is the channel between the
sum SRAMs at 117% of what detailed routing can fill.

5 Region fences
===============

The placer puts the capture registers and the result FIFO 400 to 700 um from
their pins, and pulls some of pair 2's landing registers south of row 3.
Fences from the region table were tried, each over three placements of the
04:28 netlist, and judged by stage 6 slack and wire length. The tables below
give the figures of each placement.

Capture, result FIFO and register block fenced (inclusive regions):

===========  =================  =================  ==============  ==============
Placement    core WNS free      core WNS fenced    Wire free (m)   Wire fenced (m)
===========  =================  =================  ==============  ==============
1            +0.837             +0.961             2.757           2.933
2            +0.878             +0.728             2.762           2.893
3            +0.933             +0.833             2.748           2.906
===========  =================  =================  ==============  ==============

Read channel fenced for the registers of pairs 1 and 2:

===========  =================  =================  ==============  ==============
Placement    core WNS free      core WNS fenced    Wire free (m)   Wire fenced (m)
===========  =================  =================  ==============  ==============
1            +0.721             +1.001             2.754           4.000
2            +0.900             +0.777             2.763           4.047
3            +0.917             +0.603             2.749           4.057
===========  =================  =================  ==============  ==============

The two trials ran with the scripts of their time, so their free placements
differ. Neither fence gained slack beyond the spread of the placements, and
they cost 5% and 46% of wire. In the read channel the fence packed the landing registers
towards its middle, away from their macro pins. The flow therefore uses no
fence. In the last netlist every port path meets its budget without one
(sample stream inputs +1.30 ns, result stream outputs +2.46 ns, reset pins
+2.77 ns).

6 Scan
======

All 4,179 flip-flops are scan flip-flops on eight chains of 518 to 524
cells. Each chain starts with the ``axi_clk`` flops of its stripe, which lie
at the west edge, and four chains then pass one lockup latch into
``core_clk``. Each reset synchronizer's second stage follows its first stage
on the chain. The chain list is ``build/flow/scan_chains.txt``. The first
stitch left the former tie buffers of ``scan_out`` driving nets named after
the ports, which the equivalence check refused. The stitch stage now removes
the tie and the buffers behind it.

7 Floorplan check
=================

The check passes on each run. Its table for the last netlist reads::

   utilization      pass   52.1% (cells 512272 um2, SRAMs 700783 um2, core 2326451 um2; range 45% to 60%)
   macros           pass   8 placed, oriented and facing as planned
   keep_outs        pass   no cell inside a macro halo
   south_order      pass   166 pins in the file's order, each within 0.5 um
   scan_chains      pass   8 chains of 523, 524, 524, 524, 524, 523, 523, 518 cells hold all 4179 flops

``make check-floorplan-selftest`` gives it four bad copies of that DEF, and
each fails on the item that it breaks.

=======================================  ============  ==========================================
Bad copy                                 Item          Message
=======================================  ============  ==========================================
``m_axis_tdata[0]`` and ``[1]`` swapped  south_order   m_axis_tdata[1] where the file has [0]
A row 1 SRAM mirrored in place           macros        sample 1 hi is MX, planned R0
One flip-flop in the read channel halo   keep_outs     1 cells in halos
A lockup latch bypassed                  scan_chains   chain 1 splits or stops after 2 cells
=======================================  ============  ==========================================

8 Not checked
=============

Nothing is routed, so there are no DRC figures. The clocks are ideal. No
clock tree, hold repair, shift-mode timing, fast corner or extraction was run,
and the scan chains were not simulated.
