=================================
Clock tree of the spare-cell base
=================================

:Run: spare_clock_tree
:Date: 2026-12-24
:Commit: e159b03
:Command: ``make spare-views``, then ``make clock-tree-report
          FLOW_OUT=build/spare/flow`` and ``FLOW_OUT=build/lp/flow``;
          clock power from ``scripts/power_split.py`` on the power tables
          of the sign-off runs ``spare_signoff`` and ``lp_signoff``;
          latencies from the flow's clock report at the slow corner

The spare flip-flops take the clock port's net before the tree is built,
34 on ``core_clk`` and 2 on ``axi_clk``, so the tree builder adds them at
leaf level like every other sink. Release 1.3's gates, stages and
settings are unchanged. The table below compares the two trees.

======================================  ===========  ===========
Figure                                  Release 1.3  Release 1.4
======================================  ===========  ===========
Clock gates                             49           49
Clock buffers                           847          868
Routed clock wire (mm)                  134.8        140.2
Clock sinks                             4,297        4,333
Clock network power (mW)                8.15         8.66
Of it, core_clk leaf buffers (mW)       4.82         5.05
Of it, core_clk upper tree (mW)         2.79         3.07
core_clk register latency, mean (ns)    2.000        2.094
core_clk register latency, spread (ns)  0.388        0.363
axi_clk register latency, mean (ns)     2.110        2.208
======================================  ===========  ===========

The 36 spare flip-flops take 0.217 mW themselves, with a clock edge at
every cycle and no change at D. The clock network grew by 0.50 mW, more
than their share of the leaf buffers, because 11 of them have no other
flip-flop within 50 um (9 within 100 um): in the east corridor, in the
east of the band south of the SRAMs and in the south-west corner. The
tree reaches them
with 18 more buffers in its upper levels and 5.4 mm more wire, and the
register latency rose by about 0.1 ns on both clocks.

Not checked: a tree that stops the spare flip-flops' clock (a gate of
their own with its enable tied low) would save most of the 0.5 mW, but a
metal-only change could then not use a spare flip-flop without rewiring
that gate, so it was not tried.
