=================================================
Workload power of the low-power derivative
=================================================

:Run: lp_power
:Date: 2026-12-24
:Commit: b485874 (46 gates); the 39-gate patch was a trial on 7643271
         that was not committed
:Command: ``make lp-route``, then ``signoff run signoff/rdp_lp.toml --only
          power --out build/trial/lp_power1`` (39 gates) and
          ``build/trial/lp_power2`` (46 gates), then ``python3
          scripts/power_split.py`` on each table

1 Method
========

Power is judged on routed trial layouts with sign-off's power check, which
simulates the bench's ``workload`` run on the final netlist and reads the
check's own extraction at the typical corner. The flow itself has no
activity of the gate-level netlist before routing, and the power check
refuses a placed or clock-tree DEF ("extraction found no routed net", tried
on release 1.0's clock-tree stage), so placement and the clock tree were
judged by timing alone. Each routed trial took about one minute of layout
and three of the power check. The split uses the script and grouping of
the run record *Where the power of release 1.1 goes* (``power_split_1_1``).

2 Attempts
==========

The first attempt gated the five groups of the plan and the segment sums
(39 gates). It met the goal with 1.9 mW to spare. The measured table then
showed the peak pipeline, the sum store's landing registers and its write
data still clocked at every edge while their data is used at a few edges,
so a second patch gated them too (7 gates more). The table below gives both.

=============================  ==========  ===========  ===========
Group (mW)                     Release     39 gates     46 gates
                               1.1                      (kept)
=============================  ==========  ===========  ===========
Clock network                  12.017      8.770        8.155
Sequential                     28.530      19.951       18.899
Combinational                  12.709      13.476       12.567
SRAM macros                    6.866       6.867        6.866
Total                          60.123      49.063       46.488
Against 51.0 mW                +9.123      -1.937       -4.512
=============================  ==========  ===========  ===========

Both are below the goal. The combinational logic gained 0.77 mW with the
first patch, from the two 8:1 read selections of each lane part and the
FIFO's slot decodes, and lost it again once the peak pipeline's absolute
values and comparison stopped following the accumulators' read at every
edge.

3 Register groups
=================

The table below compares the gated groups and three needed groups of
release 1.1 with the kept derivative. *Leaf* is the power of the leaf
buffers that reach the group, shared among their sinks.

======================================  =====  ========  =========  ========  =========
Register group                          Flops  1.1 (mW)  1.1 leaf   1.3 (mW)  1.3 leaf
======================================  =====  ========  =========  ========  =========
Combiner accumulators (ring, in place)  704    5.722     1.317      2.092     0.265
Result FIFO entries                     416    2.397     0.860      0.023     0.087
Sample landing registers                384    2.536     0.888      1.429     0.288
Unload registers                        272    1.388     0.528      0.587     0.171
Peak pipeline                           174    1.271     0.331      0.196     0.042
Sample write data                       128    0.681     0.286      0.052     0.019
Segment sums                            68     0.330     0.131      0.119     0.030
Sum landing registers                   68     0.350     0.152      0.095     0.041
Sum write data                          34     0.224     0.082      0.091     0.030
Sample window (needed)                  256    2.544     0.506      2.551     0.534
Lag accumulators (needed)               272    1.957     0.534      1.979     0.551
Sample read data (needed)               128    1.342     0.292      1.982     0.383
All flip-flops                          4,272  28.523    8.235      18.888    4.973
======================================  =====  ========  =========  ========  =========

The derivative has 4,285 flip-flops. The FIFO row counts 1.1's 416 data
flip-flops and 1.3's 432, which hold the detect bit inside each entry; 1.1's 16 detect flip-flops took 0.09 mW more.
The gated groups fell from 14.90 to 4.68 mW and their leaf buffers from
4.58 to 0.98 mW. The accumulators keep 2.09 mW because each written pair
changes at half its bits, and the sample landing registers keep 1.43 mW,
because pairs 0 and 1 are read in 44% and 47% of the cycles. The sample
read data register rose by 0.64 mW at the same share of changes, because
its flip-flops now drive the wires to the window themselves (section 4).

4 Sample read data register
===========================

The sample read data register (``u_sample_store.read_data``) has not
changed. Both tables hold the same 128 flip-flops by name, clocked at every
edge of the ungated ``core_clk`` and loaded from the pair selection of the
landing registers. Every flip-flop's ``CLK``, ``D`` and ``Q`` toggle rates
are equal in the two runs (``Q`` 6.27e7 toggles/s on average, 0.471
changes per edge), and so are the rates of the 384 ``A_DOUT`` pins of the
sample SRAMs (2.09e7 toggles/s on average). ``scripts/power_split.py``
counts the same 128 flip-flops in both releases, and the tie cells that
carry the register's name (15 and 13) go to the tie cells, so the
published split is right.

The rise is switching power on the ``Q`` nets, which the power table books
to the cell that drives a net. In release 1.1, whose placement and repair
are release 1.0's, 65 of the ``Q`` nets drive repair buffers near the
flip-flops (68 buffers, 61 of them ``sg13g2_buf_2``), and the long wires
to the window hang from those buffers, which the split counts as
combinational. The derivative's repair sized 62 of the flip-flops up to
``sg13g2_sdfrbpq_2`` instead, most of them at detailed placement, and left
11 buffers, so the flip-flops drive the wires themselves. The capacitance
behind the register's outputs is about the same, 21.5 pF in release 1.1
and 20.8 pF in release 1.3, but the ``Q`` nets alone grew from 6.09 to
19.08 pF.

The table below compares the register and the buffers on its ``Q`` nets.
Release 1.1's figures come from ``signoff run signoff/rdp_detect.toml
--only power``, with an output folder of its own, on its final layout (60.12 mW,
the same power table as run ``power_split_1_1``), and release 1.3's from
the power table of run ``lp_signoff`` (46.49 mW, the same table as
``build/trial/lp_power2``), whose power figures equal the release run's.
Buffers and capacitances were read from each run's exported netlist
and typical SPEF by a scratch script, which is not part of
``power_split.py``.

=====================================  ===========  ===========
Figure                                 Release 1.1  Release 1.3
=====================================  ===========  ===========
Flip-flops, sdfrbpq_1 and sdfrbpq_2    121 and 7    66 and 62
Internal power (mW)                    1.035        1.085
Switching power (mW)                   0.307        0.897
Leakage power (mW)                     < 0.001      < 0.001
Register (mW)                          1.342        1.982
Q nets with a repair buffer            65           11
Capacitance of the Q nets (pF)         6.09         19.08
Buffers on the Q nets (mW)             0.748        0.090
Register and its buffers (mW)          2.090        2.072
Leaf buffers (mW)                      0.292        0.383
=====================================  ===========  ===========

Counted with its buffers, the read data path takes 0.02 mW less in the
derivative. The register's 0.64 mW more is offset by 0.66 mW less in the
buffers, which the split counts as combinational. The register's internal
power rose by 0.05 mW with the larger cells and a new scan order, in which
the scan data inputs toggle 5.7e7 times/s on average against 4.4e7.
The leaf buffers, which the split counts in the clock network, rose by
0.09 mW. In release 1.1 the register shared 55 leaf buffers with 212
sample landing, 48 write data and 7 other flip-flops. In the derivative
those registers sit behind gates of their own, and the register has 28
leaf buffers that reach only 4 other flip-flops.

5 Not checked
=============

Power was not judged before routing. Glitch power is left out, because the
power check's activity comes from a run without cell delays. The trials
used the flow's layouts of the day; the release figure comes from the
release run. Why the derivative's repair sized the read data flip-flops
up where release 1.0's buffered their nets was not examined.
