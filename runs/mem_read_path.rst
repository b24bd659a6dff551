=========================================
Pair 0's read path on each layout
=========================================

:Run: mem_read_path
:Date: 2026-12-25
:Commit: bbb9580 for the placement and L1; the layout is the commit that
         adds this record
:Command: the placement stage's ``reports/6_detail_place.sram_read.rpt``,
          ``make mem-classes MEM_CLASSES_STAGE=9_global_route`` and
          ``make mem-classes`` and ``make mem-paths`` on each routed
          layout (``MEM_FLOW=build/mem/tN`` for the trials)

1 Budget
========

Pair 0's read runs from a 512x64 macro's ``A_CLK`` through ``A_DOUT`` to a
landing flip-flop at the pin, in one ``core_clk`` period of 7.5 ns less
0.225 ns of setup uncertainty. The kit gives ``A_CLK`` to ``A_DOUT`` of
6.417 ns at the slow corner for the smallest clock slew and load, and the
constraints' 5% derate makes it about 6.74 ns; the landing
``sg13g2_sdfrbpq_1`` needs about 0.33 ns of setup. With aligned clocks
that leaves about +0.2 ns before the wire and the slower clock edge at
the macro (run record ``mem_memories``), so the path closes through the
SRAM clock lead: the tree taps each SRAM about 0.40 ns ahead of the
registers it exchanges data with. The plan expected about +0.42 ns.

2 By layout
===========

==================================================  =============  ==========  ===========  ==========
Layout and extraction                               A_CLK to       SRAM clock  Landing      Slack (ns)
                                                    A_DOUT (ns)    (ns)        clock (ns)
==================================================  =============  ==========  ===========  ==========
First placement, ideal clocks, estimates            6.763          0           0            +0.177
L1 after the tree and repair, estimates             --             --          --           +0.393
L1, flow extraction                                 6.774          1.513       1.740        +0.455
T1, flow extraction                                 6.779          1.483       1.690        +0.459
T2, flow extraction                                 --             --          --           +0.412
T3, flow extraction                                 --             --          --           +0.111
T4, flow extraction                                 --             --          --           +0.426
T5, flow extraction                                 --             --          --           +0.451
Layout (T1's settings), flow extraction             6.779          1.483       1.690        +0.459
==================================================  =============  ==========  ===========  ==========

The landing clock is the landing flip-flop's clock pin through pair 0's
landing gate. On the layout the worst path is
``u_sample_store.pair[0].macros.u_low.u_macro/A_DOUT[14]`` to
``u_sample_store.landing[14]``: the macro's clock arrives at 1.483 ns,
its output at 8.262 ns (6.779 ns of macro delay, no wire: the flip-flop
sits at the pin), and the flip-flop's clock at 9.190 ns, so the net lead
is 0.207 ns; with 0.225 ns of uncertainty, 0.080 ns of reconvergence
credit and 0.324 ns of setup the path keeps +0.459 ns. At the first
placement, with ideal clocks, the budget's +0.177 ns stood without the
lead.

Each landing register holds one flip-flop per ``A_DOUT`` pin with no
buffer between (the placement stage fixes each at its pin and fails
otherwise). The macro clocks of pair 0 lead by 0.364 (low) and 0.444 ns
(high) at the slow corner against their neighbours' mean, and the
landing gate adds about 0.2 ns to the flip-flops' own arrival, which the
lead takes back. T3, with ``sg13g2_buf_2`` allowed at the leaves, left
the path at +0.111 ns, 0.35 ns less than T1.

Sign-off's extraction of the layout is in run record ``release_1_7``.

3 Order of the classes
======================

On the layout pair 0's read (+0.459 ns) is ahead of the lag loop (+0.623
ns) but behind the products (+0.378 ns), whose worst startpoints are
release 1.6's; on L1 it was the tightest path of the block (+0.455
against products +0.481). The SRAM read class's worst hold, +1.563 ns at
the fast corner, is pair 1's.

4 Not done
==========

No attempt changed the lead itself: the path met its budget on every
layout but T3, whose leaves were not kept.
