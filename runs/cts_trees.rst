====================================
Clock trees of the placed block
====================================

:Run: cts_trees
:Date: 2026-12-23
:Commit: the commit that adds this record
:Command: ``make flow-cts``, then ``make flow-route``

1 Result
========

Stage 7 builds one tree for ``core_clk``, through the three clock gates, and
one for ``axi_clk``. The gates are placed at the centres of their loads
first. After the tree each SRAM clock pin is moved to an earlier tap, and
the ``axi_clk`` tree is delayed at its root to the mean ``core_clk``
latency. Every leaf drives 8 sinks at most. The table below gives the
register clock latency of each tree, late rise with the 5% derates, from
``reports/*.clocks_CORNER.rpt``. Stage 7 uses placement estimates and the
final database uses its extraction.

==========  =======  ==========  ===========  ==========  ===========
Tree        Corner   Stage 7     Stage 7      Final       Final
                     mean (ns)   skew (ns)    mean (ns)   skew (ns)
==========  =======  ==========  ===========  ==========  ===========
core_clk    slow     1.687       0.118        1.629       0.212
core_clk    fast     0.830       0.116        0.702       0.124
axi_clk     slow     1.766       0.003        1.775       0.008
axi_clk     fast     0.769       0.004        0.750       0.004
==========  =======  ==========  ===========  ==========  ===========

The ``core_clk`` tree has 4,057 register sinks, 8 SRAM clock pins and 683
buffers of ``sg13g2_buf_8`` and ``sg13g2_buf_16``, 10 to 12 levels deep. The
``axi_clk`` tree has 122 registers and 3 lockup latches behind 12
``sg13g2_buf_2`` at the port. The sign-off clock check passes on the final
layout (``build/signoff-timing``, 16 of 16 items).

2 Clock gates
=============

Each ``sg13g2_slgcp_1`` was moved from where global placement had left it to
the mean position of the registers on its ``GCLK`` net, and legalized there.
The table below gives the moves.

=============================  ======  ============  ==================
Gate                           Loads   Move (um)     New place (um)
=============================  ======  ============  ==================
``u_capture_gate.u_cell``      154     457.7         1,256.2, 151.6
``u_combiner_gate.u_cell``     1,456   285.1         606.8, 282.8
``u_correlator_gate.u_cell``   1,167   314.6         1,221.2, 385.5
=============================  ======  ============  ==================

3 Skew bound
============

Without a skew bound the tree builder spent skew on timing. Its first tree
had 632 ps of skew, with latencies from 0.89 to 1.53 ns, and it clocked the
sum SRAMs 1.1 ns ahead of the latest registers. The port registers must stay
near the mean clock arrival, so the tree is built with a bound of 0.10 ns.
The table below gives the trials that led to the settings, all on the same
placement (``CTS-0901`` lines of the log).

================================================  ==============  ========  ==========
Settings, cluster size 8                          Latency (ns)    Skew      Worst leaf
                                                                  (ps)      slew (ps)
================================================  ==============  ========  ==========
no skew bound                                     0.894-1.527     632       100
``-max_skew 0.1``                                 1.671-1.770     99        93
``-max_skew 0.1``, buffers of 8 and 16            1.542-1.645     103       73
``-max_skew 0.1``, 300 um between buffers         2.333-2.382     49        91
``-max_skew 0.1``, clusters of 100 um at most     1.783-1.847     63        101
================================================  ==============  ========  ==========

The stage uses the third row. A buffer spacing of 300 um built a tree of 24
levels, and the smaller clusters cost 0.2 ns of latency.

4 SRAM taps
===========

The SRAM inputs hold for up to 1.04 ns at the slow corner. After the tree
each SRAM has a leaf buffer of its own, and that buffer's input is moved up
its branch, one tap at a time, to the tap that clocks the SRAM closest to
0.4 ns ahead of the mean of the registers on its input and output paths
(139 for a sample SRAM, 79 for a sum SRAM). The table below gives the
lead of each SRAM over those registers.

==========================================  ==========  ==========  ==========
SRAM                                        Slow, st.7  Slow,       Fast,
                                            (ns)        final (ns)  final (ns)
==========================================  ==========  ==========  ==========
``u_sample_store.pair[0].u_high.u_macro``   0.447       0.440       0.179
``u_sample_store.pair[0].u_low.u_macro``    0.443       0.443       0.197
``u_sample_store.pair[1].u_high.u_macro``   0.417       0.417       0.175
``u_sample_store.pair[1].u_low.u_macro``    0.417       0.383       0.139
``u_sample_store.pair[2].u_high.u_macro``   0.417       0.414       0.173
``u_sample_store.pair[2].u_low.u_macro``    0.420       0.387       0.141
``u_sum_store.buffer[0].u_macro.u_macro``   0.365       0.364       0.128
``u_sum_store.buffer[1].u_macro.u_macro``   0.375       0.375       0.135
==========================================  ==========  ==========  ==========

Before the move each SRAM was clocked with the registers, at 1.62 to 1.66 ns
against targets of 1.27 to 1.31 ns. The sum SRAMs end 0.03 to 0.05 ns
short of their targets, because the next tap up lay further from them. With the
early clocks the worst hold of the block went from -1.14 ns (first trial
tree, SRAMs on the registers' leaves) to -0.18 ns after stage 7, before any
hold repair. The repairs of stages 8 and 9 then added 99 and 361 delay
cells, most of them at the SRAM inputs.

5 Balance of the two trees
==========================

The ``axi_clk`` tree reached its registers at 0.45 ns against about 1.69 ns
for ``core_clk`` at the slow corner. Every crossing is a single-cycle path,
so a late capture on ``core_clk`` would eat the hold of every ``axi_clk`` to
``core_clk`` path. Buffers go in at the ``axi_clk`` port, one at a time,
until its mean latency reaches that of ``core_clk`` less 0.04 ns. Twelve
``sg13g2_buf_2`` were needed. The buffers track the ``core_clk`` tree
across corners only roughly, as the table in section 1 shows: on the final
layout ``axi_clk`` is 0.15 ns later than ``core_clk`` at the slow corner
and 0.05 ns later at the fast one. The inter-clock hold uncertainty of the
SDC (0.25 ns) holds at both.

6 Not checked
=============

Skew and latency here are those of the flow's own timer, from its estimates
and its extraction. The sign-off clock check passed, and it does not report
these figures by tree. The gated branches were not examined one by one.
