======================================================
Closure, clock tree and power of the memory derivative
======================================================

:Run: mem_closure
:Date: 2026-12-25
:Commit: bbb9580 for the first layouts; the trials ran on uncommitted
         versions of ``flow/7_clock_tree.tcl`` and
         ``flow/8_cts_repair.tcl`` with the parameters named below; the
         layout is the commit that adds this record
:Command: ``make mem-route`` (with ``MEM_FLOW=build/mem/tN`` for each
          trial), ``make mem-classes``, ``make mem-paths``, ``make
          mem-do-clock-tree-report``, and ``signoff run
          signoff/rdp_mem.toml`` whole on the first layout and ``--only
          power -D flow_out=build/mem/tN`` on each trial

1 Layouts
=========

=======  ==============================================  ==========  ===========  =========  ========
Layout   What changed                                    Route       Setup,       Pair 0     Power
                                                                     slow         read       (mW)
=======  ==============================================  ==========  ===========  =========  ========
L0       first floorplan, Metal5 straps one row up       8 faults    --           --         --
L1       straps five rows up (``FLOW_M5_OFFSET_ROWS``)   clean       +0.455       +0.455     54.71
T1       L1, tree buffers ``sg13g2_buf_4/8/16``          clean       +0.352       +0.459     53.27
T2       L1, tree buffers ``sg13g2_buf_4/8``             clean       +0.246       +0.412     53.26
T3       L1, tree buffers ``sg13g2_buf_2/4/8/16``        clean       +0.111       +0.111     53.26
T4       T2 with power recovery on spare setup slack     clean       +0.263       +0.426     53.23
T5       T1 with power recovery on spare setup slack     clean       +0.236       +0.451     53.23
Layout   T1's settings, committed                        clean       +0.352       +0.459     53.27
=======  ==============================================  ==========  ===========  =========  ========

Setup is the flow's extraction at the slow corner (``11_final slack``),
the read path that of ``make mem-classes``, power sign-off's on the
workload at the typical corner. L0's route stopped on 8 cut shorts of
TopVia1 between the core grid's and the sum SRAMs' grid's via stacks
(run record ``mem_floorplan``, section 4).

2 Classes
=========

On L1's global route the class report, which times a stage's database
with placement wire estimates, gave the ``axi_clk`` reset arcs into
``core_clk`` (from ``u_axi_reset.second_stage`` through the clear arc of
``u_regs.pending`` to ``u_codegen.mask[0]``) -0.306 ns, against +0.775 ns
after the repair behind the tree. The global route's own repair had added
two delay cells for hold on that register's crossing. With the global
route's parasitics the same arcs gave +0.32 ns (a session that loaded the
stage, set the arcs as the repair does and estimated from the routes), and
after routing +1.105 ns on L1 and +0.798 ns on the layout. A run that
also timed the arcs in the global route's repair
(``FLOW_ROUTE_RESET_CROSSING``, uncommitted) changed nothing and was
dropped. The class report on a routed stage therefore reads with caution
where placement estimates and routes differ by up to 1 ns on long
crossings.

The layout's classes with the flow's extraction, worst path and the count
of endpoints under 0.2 ns:

=================  ============  ==========  ============  ==========
Class              Setup, slow   Below 0.2   Hold, fast    Below 0.2
=================  ============  ==========  ============  ==========
lag loop           +0.623        0           +0.336        0
products           +0.378        0           +0.258        0
SRAM read          +0.459        0           +1.563        0
SRAM inputs        +3.531        0           +0.179        2
result ready       +0.962        0           +0.271        0
register read      +3.688        0           +0.270        0
core to axi        +1.362        0           +0.096        5
axi to core        +2.225        0           +0.290        0
reset pins         +2.362        0           (setup only)
axi reset arcs     +0.798        --          +0.794        --
core reset arcs    +1.274        --          +0.096        --
=================  ============  ==========  ============  ==========

Pair 0's read is the SRAM read class's worst path and the block's
tightest but the products, as the plan expected (run record
``mem_read_path``). The products class keeps release 1.6's worst
startpoints. The hold figures under 0.2 ns are the flow's extraction;
sign-off's follow in section 5. No class missed, so no ECO stage ran.

3 Clock tree
============

``make mem-do-clock-tree-report`` on the layout: 48 gates (45
``sg13g2_lgcp_1`` of release 1.3's power patch, one landing gate fewer,
and 3 ``sg13g2_slgcp_1``), 859 buffers, 137,509 um of routed clock wire,
4,185 sinks; release 1.6 had 49 gates, 887 buffers and 138.9 mm. The
leaves are 427 ``sg13g2_buf_4``, 341 ``sg13g2_buf_8`` and 78
``sg13g2_buf_16`` (the builder's choice from the list), against 693
``sg13g2_buf_8`` and 100 ``sg13g2_buf_16`` on L1.

At the slow corner the registers' latency is 1.762 to 2.061 ns on
``core_clk`` (mean 1.851, skew 0.299 ns) and 1.959 to 1.973 ns on
``axi_clk``. The SRAM clocks lead the registers they exchange data with
by 0.364 and 0.444 ns (pair 0), 0.367 and 0.440 ns (pair 1) and 0.497 and
0.501 ns (sum SRAMs), against the target of 0.40 ns.

4 Power
=======

Sign-off's workload power on L1 was 54.71 mW against the goal of at most
51.0 mW:

==============  ===========  ===========  ===========
Group (mW)      Release 1.6  L1           Layout
==============  ===========  ===========  ===========
Clock           8.78         8.32         6.83
Sequential      19.17        17.98        17.96
Combinational   12.46        11.50        11.57
SRAMs           6.86         16.91        16.91
Total           47.27        54.71        53.27
==============  ===========  ===========  ===========

The SRAMs' rise is pair 0's: each 512x64 macro takes 8.04 mW, each 64x64
0.03 mW and each sum SRAM 0.385 mW (``power/instances.tsv`` of the run).
The workload holds pair 0 enabled 94.2% of the time and reading 91.2%
(the run's activity file): a pass reads 512 plus the refill words in
consecutive cycles, and all but 32 of the 544 words are pair 0's. A
512x64 read takes 68.9 pJ at the typical corner against 49.6 pJ for the
256x64 and 39.1 pJ for the 64x64.

Release 1.6's pairs 0 and 1 were each enabled 45.7% and 48.5% of the time
and took 1.42 and 1.60 mW a macro. The power analysis takes a macro's
enable, read and write probabilities as independent: for a read it
multiplies P(A_MEN) P(not A_WEN) P(A_REN), 0.457 x 0.985 x 0.442 = 0.199
for release 1.6's pair 0, about half the 0.442 at which it reads, while
for pair 0 here 0.942 x 0.971 x 0.912 = 0.834 is near its 0.912.
Release 1.6's 6.86 mW thus holds its sample SRAMs at about half their
read power, and the derivative's figure is close to the full one. This
is a weakness of release 1.6's power figure, listed with its open points;
no check of the project stands in for the analysis.

Three attempts aimed at the parts that the layout can change:

1. Clock-tree leaves on smaller buffers (T1, T2): a ``sg13g2_buf_4``
   takes about half a ``sg13g2_buf_8``'s energy a transition. With
   ``sg13g2_buf_4`` in the builder's list the clock group fell from 8.32
   to 6.83 mW (-1.49 mW), and setup stayed met (+0.352 ns with
   ``sg13g2_buf_16`` in the list, +0.246 ns without).
2. Power recovery on spare setup slack after the setup repair (T4, T5,
   ``repair_timing -recover_power 100``): 641 and 343 cells sized down,
   -0.04 mW, with 0.09 to 0.12 ns of setup given away. Most cells are the
   library's smallest already.
3. ``sg13g2_buf_2`` also allowed at the leaves (T3): no further saving,
   and pair 0's landing registers, now on weaker leaves, lost 0.35 ns
   (+0.111 ns).

The layout keeps T1's list (``FLOW_CTS_BUFFERS``). The best figure, 53.27
mW, is 2.27 mW over the goal with the SRAMs at 16.91 mW; the rest would
have to fall to 34.09 mW from 36.36 (-6.2%), with the sequential group
mostly the flip-flops' clock pins and the combinational group of
minimum-size cells. In release 1.6's function and with the plan's
memories no lever of the layout reaches it; the goal stays open in
``signoff/pending`` with this figure, and release 1.7 is not signed off.

5 Sign-off figures
==================

The recorded sign-off run of the layout (run ``mem_signoff``,
``signoff run signoff/rdp_mem.toml --record``) gave SIGNOFF OPEN with 29
checks passed and the power goal open: setup ``core_clk``
+0.437/+1.941/+2.494 ns and ``axi_clk`` +0.864/+1.548/+1.957 ns at the
slow, typical and fast corners in ``func``, hold +0.275/+0.171/+0.089 and
+0.285/+0.151/+0.083 ns, IR drop 0.090% on VDD (1.08 mV) and 0.097% on
VSS (1.16 mV) over the grid of section 4 of run record ``mem_floorplan``,
DRC and LVS clean. The class report with sign-off's extraction gives pair
0's read +0.452 ns, the products +0.475 ns and the lag loop +0.685 ns; the
worst ``core_clk`` path, +0.437 ns, runs from the combiner's lane 1 into
the peak unit. On L1 sign-off had given setup +0.450/+1.578/+1.976 ns and
hold +0.215/+0.119/+0.061 ns, IR drop 0.10% (VDD) and 0.09% (VSS), and
failed only the power goal and its first ``[frozen]`` comparison, which
could not read release 1.6's layout until the configuration named release
1.6's sample macro.

6 Not done
==========

No functional change was tried for power: the store's map and the
correlator's reads are release 1.6's function. The flip-flops' clock power
was not attacked beyond the tree's leaves.
