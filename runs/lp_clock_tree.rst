======================================
Clock tree of the low-power derivative
======================================

:Run: lp_clock_tree
:Date: 2026-12-24
:Commit: e39b40a (46-gate patch of b485874, flow of 7643271)
:Command: ``make lp-route``, then ``make clock-tree-report FLOW_OUT=build/lp/flow``
          and ``FLOW_OUT=build/eco/detect/flow``; clock power from
          ``scripts/power_split.py`` on the power runs ``lp_power`` and
          ``power_split_1_1``; latencies from the flow's clock report at the
          slow corner

1 Tree
======

Before the tree is built, stage 7 moves each gate to the centre of the
registers that it clocks, inner gates first (``FLOW_GATE_CELLS``), so that
every new gate is the root of its own subtree and its leaf buffers lie
below it. The 22 gates of the combiner lanes and the peak unit sit below
the combiner's unit gate, and the unload gate below the correlator's. The
gates of the sample store, the sum store and the result FIFO take
``core_clk`` directly. The tree builder gave each gate a subtree of its own
with no leaf buffer shared with another root.

The table below compares the two releases.

======================================  ===========  ===================
Figure                                  Release 1.1  Release 1.3
======================================  ===========  ===================
Clock gates                             3            49 (3 unit, 46 new)
Clock buffers                           724          847
Routed clock wire (mm)                  97.8         134.8
Clock sinks                             4,283        4,297
Clock network power (mW)                12.02        8.15
Of it, core_clk leaf buffers (mW)       8.07         4.82
Of it, core_clk upper tree (mW)         3.55         2.79
Of it, gate cells (mW)                  0.02         0.16
core_clk register latency, mean (ns)    1.613        2.008
core_clk register latency, spread (ns)  0.288        0.222
axi_clk register latency, mean (ns)     1.792        2.114
======================================  ===========  ===================

The clock network takes 3.86 mW less, although it has 123 more buffers and
37 mm more wire. Below a closed gate nothing switches, and 7 of the 8
hypothesis subtrees of a lane, 15 of the 16 FIFO subtrees and most of the
landing, write data and unload subtrees are stopped at any edge.

The extra wire comes from subtrees that overlap. The eight hypothesis
subtrees of a lane each reach 44 registers spread over the whole lane,
about 1.5 mm of wire each where release 1.1's lane needed one subtree, and
the sample write data register is spread over the six SRAMs' data pins.
Clustering each gate's registers by a placement group would shorten them;
it was not tried, because the power goal was met with 4.5 mW to spare.

2 Subtrees
==========

The table below gives each kind of root with its buffers, routed wire and
sinks.

================================================  =====  =======  ============  ========
Root                                              Gates  Buffers  Wire (mm)     Sinks
================================================  =====  =======  ============  ========
core_clk port (ungated)                           1      121      25.8          315
Result FIFO slots, each                           16     5 to 7   0.36 to 0.88  27
Sum store landing and write data, each            3      6        0.44 to 0.76  34
Combiner unit gate (below it: 22 gates)           1      95       12.5          510
Hypothesis gates, each                            16     7 to 8   1.36 to 1.70  44
Segment sum gates, each                           2      6 to 8   0.68 to 0.72  34
Peak gates, each                                  4      7        0.51 to 0.61  43 or 44
Correlator unit gate (below it: the unload gate)  1      152      22.2          895
Unload gate                                       1      40       7.6           272
Capture unit gate                                 1      25       5.9           154
Sample landing gates, each                        3      21       3.79 to 3.91  128
Sample write data gate                            1      34       5.4           128
axi_clk port                                      0      42       2.7           159
================================================  =====  =======  ============  ========

3 Latency
=========

The mean register latency at the slow corner rose by 0.40 ns on
``core_clk``, because a register behind a new gate is two gate stages and
two subtrees below the port, and the tree builder balances the ungated
registers to them. ``axi_clk`` follows, since stage 7 delays it to the
mean ``core_clk`` latency for the crossings. The spread on ``core_clk``
fell from 0.288 to 0.222 ns. Sign-off's port checks read the new latencies
(run record ``release_1_3``), and the timing models carry them to the top
(integration notes, section 6).

4 Not checked
=============

Latencies are the flow's, with its own extraction. The tree was not tried
with placement groups for the gated registers, nor with a skew bound of its
own for the gated subtrees.
