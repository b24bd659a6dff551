==========================================
Where the power of release 1.1 goes
==========================================

:Run: power_split_1_1
:Date: 2026-12-24
:Commit: 97b3d57 (checkout in which both commands ran), layout of
         ``build/eco/detect/flow``
:Command: ``signoff run signoff/rdp_detect.toml --only power --out
          build/trial/detect_power``, then ``python3 scripts/power_split.py
          --activity build/trial/detect_power/activity --csv
          register_groups.csv`` in a scratch folder

1 Method
========

The figures are sign-off's power check on the final layout of release 1.1
(the detection-flag ECO): the bench's ``workload`` run on the final netlist
(``+test=workload +cases=build/eco/detect/src/tests/cases/``), 391.8 us of
simulated time with 52,244 ``core_clk`` cycles at 7.5 ns and 26,122
``axi_clk`` cycles at 15 ns, mode ``func``, typical corner
(``typ_1p20V_25C``), with the check's own extracted parasitics. The check
reported 60.12 mW, with 100% of 116,220 pins annotated from the run. Its
table ``power/instances.tsv`` gives the power of each of the 111,460
instances, and ``activity/activity.tcl`` gives the toggle rate and the
share of time high of every pin that the run watched.

``scripts/power_split.py`` reads the table and the final netlist
(``final.v``). Every row of the table must be a cell of the netlist. The
77,853 fillers are the exception: they are physical cells, absent from any
netlist, so they are looked up in ``final.def`` instead. The clock network
was found by connectivity. Every clock pin (``CLK`` of the flip-flops and
the three ``sg13g2_slgcp_1``, ``GATE_N`` of the three lockup latches,
``A_CLK`` of the eight SRAMs) was traced back through buffers, inverters,
delay cells and the gates' ``CLK`` inputs. Every trace ended at a port,
4,128 sinks at ``core_clk`` and 158 at ``axi_clk``. The network holds 670
``sg13g2_buf_8``, 42 ``sg13g2_buf_16``, the 12 ``sg13g2_buf_2`` that
delay ``axi_clk`` at its port and the three gates, and no inverter or
delay cell. The cell nearest to a sink is its leaf buffer. Register
groups are the flip-flops' names with every index and the synthesis suffix
removed (``u_combiner.lane[1].u_lane.ring_i[100]$_DFF_P_`` goes to
``u_combiner.lane[].u_lane.ring_i[]``).

Two figures come from the activity. *Clocked* is the clock edges at a
group's flip-flops per cycle of their root clock. *Changed* is the toggles
of ``Q`` per clock edge at the flip-flop. Scan enable was low for the
whole run, so ``Q`` changes at an edge exactly when ``D`` differs from
``Q``, and *changed* is the share of edges at which the register takes new
data.

2 Power by group
================

The table below gives the power by group. The total equals the table's
total, and the four main groups agree with the check's own clock,
sequential, combinational and macro figures to the last digit printed.

==============================================  =======  =======  ======
Group                                           Cells    mW       Share
==============================================  =======  =======  ======
Clock network                                   727      12.017   20.0%
Clock: ``core_clk`` leaf buffers                534      8.074    13.4%
Clock: ``core_clk`` upper tree                  143      3.547    5.9%
Clock: ``axi_clk`` tree and port delay buffers  39       0.281    0.5%
Clock: SRAM clock taps                          8        0.098    0.2%
Clock: gates (``sg13g2_slgcp_1``)               3        0.017    0.0%
Sequential (4,272 flip-flops, 3 latches)        4,275    28.530   47.5%
Combinational                                   26,552   12.709   21.1%
SRAM macros                                     8        6.866    11.4%
Others: fillers                                 77,853   0.000    0.0%
Others: tie cells                               2,041    < 0.001  0.0%
Others: antenna diodes                          4        < 0.001  0.0%
Total                                           111,460  60.123   100.0%
==============================================  =======  =======  ======

The six sample SRAMs take 6.10 mW and the two sum SRAMs 0.77 mW.

3 Power by register group
=========================

The table below gives the 25 register groups that take the most power.
*Leaf* is the power of the leaf buffers that reach the group, each
buffer's power shared equally among its sinks. The correlator's and the
combiner's gates were open in 94.4% and 94.3% of the cycles, and the
capture gate in 3.1%. The sample store, the sum store and the result FIFO
run on the ungated clock.

==========================================  =====  ======  =========  =======  =======  =========
Register group                              Flops  mW      uW a flop  Clocked  Changed  Leaf (mW)
==========================================  =====  ======  =========  =======  =======  =========
``u_combiner.lane[].u_lane.ring_i[]``       352    2.862   8.13       0.943    0.436    0.659
``u_combiner.lane[].u_lane.ring_q[]``       352    2.860   8.12       0.943    0.437    0.658
``u_correlator.window[]``                   256    2.544   9.94       0.944    0.499    0.506
``u_sample_store.landing[]``                384    2.536   6.60       1.000    0.157    0.888
``u_result.entry[]``                        416    2.397   5.76       1.000    < 0.001  0.860
``u_correlator.lag[].u_lag.accumulator[]``  272    1.957   7.20       0.944    0.332    0.534
``u_correlator.unload[]``                   272    1.388   5.10       0.944    0.070    0.528
``u_sample_store.read_data[]``              128    1.342   10.49      1.000    0.471    0.292
``u_sample_store.din[]``                    128    0.681   5.32       1.000    0.016    0.286
``u_correlator.lag[].u_lag.negate[]``       56     0.526   9.40       0.944    0.498    0.110
``u_combiner.lane[].u_lane.product_is[]``   54     0.471   8.73       0.943    0.474    0.104
``u_combiner.lane[].u_lane.product_qs[]``   54     0.471   8.71       0.943    0.474    0.103
``u_codegen.mask[]``                        96     0.453   4.72       0.944    < 0.001  0.184
``u_combiner.lane[].u_lane.product_qc[]``   54     0.440   8.14       0.943    0.409    0.103
``u_combiner.lane[].u_lane.product_ic[]``   54     0.437   8.09       0.943    0.410    0.102
``u_sum_store.landing[]``                   68     0.350   5.15       1.000    0.059    0.152
``u_combiner.lane[].u_lane.term_q[]``       38     0.344   9.06       0.943    0.494    0.071
``u_combiner.lane[].u_lane.term_i[]``       38     0.344   9.04       0.943    0.494    0.072
``u_peak.lane[].absolute_q[]``              44     0.332   7.55       0.943    0.267    0.084
``u_peak.lane[].absolute_i[]``              44     0.326   7.41       0.943    0.268    0.083
``u_peak.lane[].larger[]``                  44     0.319   7.26       0.943    0.274    0.085
``u_peak.lane[].smaller_scaled[]``          42     0.293   6.98       0.943    0.232    0.080
``u_combiner.control_first[]``              27     0.245   9.08       0.943    0.398    0.052
``u_correlator.stage_slot[]``               40     0.241   6.03       0.944    0.199    0.076
``u_combiner.control[]``                    27     0.234   8.65       0.943    0.398    0.052
The other 123 groups                        932    4.129   4.43                         1.511
All flip-flops                              4,272  28.523  6.68                         8.235
==========================================  =====  ======  =========  =======  =======  =========

A flip-flop that holds costs 4.5 to 5.8 uW on the ungated clock (the
third sample pair's landing registers 4.52 uW, the FIFO entries 5.76 uW),
and one that changes on every other edge costs 9 to 10 uW. A least-squares
fit over the 4,091 ``sg13g2_sdfrbpq_1``, made in a scratch script and not
part of ``power_split.py``, gives 5.23 uW for a flip-flop clocked in every
cycle plus 8.47 uW per change per cycle, with 0.81 uW rms error. Most of a
register's power is its clock.

4 Registers that hold or move unneeded data
===========================================

The RTL of release 1.1 (``build/eco/detect/src/rtl``) explains why the
following groups are clocked in cycles in which nothing needs their data.
The estimates take a flip-flop behind a closed gate at nothing and one
behind an open gate at its measured power. Where a group is open in part
of the cycles, the held flip-flops are taken at the power of the group's
own most-held part, as noted.

- **Combiner accumulators** (``ring_i``, ``ring_q``). Each lane's eight
  hypothesis accumulators form a ring that turns on every edge, so all
  eight entries move while one is added to. Written in place through one
  gate per hypothesis and lane, 7 of 8 are closed in every cycle.
- **Result FIFO entries** (``u_result.entry``). Every entry is clocked in
  every cycle and shifts on every transfer. In the workload the stream's
  consumer takes every word at once, so entries 1 to 15 never changed and
  only entry 0, the output register, did (0.7% of edges). With entries
  written in place, each behind its own gate, the 390 flip-flops of entries
  1 to 15 are taken as saved and entry 0 is kept as it is.
- **Peak pipeline** (``absolute_i``, ``absolute_q``, ``larger``,
  ``smaller_scaled``). These load the ring's exit on every edge and change
  at a quarter of the edges, but the peak search uses them only for the
  last segment of a bin, 8 of every 128 cycles (``valid_1`` high 5.9% of
  the run). Gated with the valid bits of their stage, 15 of 16 open cycles
  close.
- **Sample landing registers** (``u_sample_store.landing``). All three
  pairs load their SRAM outputs on every edge, while one pair is read at a
  time (pair read strobes high 44.2%, 47.0% and 3.0% of the run). Held
  flip-flops make up 263 of the 384 on average and are taken at the third
  pair's 4.52 uW.
- **Unload registers** (``u_correlator.unload``). They are loaded and then
  shifted in 9 of every 32 cycles of a pass (``capture`` 2.9% and
  ``writing`` 23.5% of the run) and hold otherwise. Held cycles are taken at
  the 4.74 uW of ``unload[7]``, which changes at 1.5% of edges.
- **Sample write data** (``u_sample_store.din``). The one register that
  drives the data pins of all six macros is clocked in every cycle and loads
  only while a dwell is captured (``write_valid`` high 3.1%).
- **Code generator masks** (``u_codegen.mask``, ``seed_shadow``). The masks
  settle seven cycles after an arm and then hold for the whole dwell.
- **Sum landing registers** (``u_sum_store.landing``). Each buffer's
  landing register loads on every edge, and its macro is read in 11.8% of
  the cycles.
- **Segment sums** (``u_lane.sum_i``, ``sum_q``). They load in one cycle of
  eight (``control.load``) and hold in the other seven.
- **Peak best** (``best``, ``best_hypothesis``) and **result thresholds**
  (``threshold_armed``, ``threshold_dwell``). They change at 1% of edges
  or less and load on a valid larger magnitude, an arm or bin 0 only.

The table below gives the estimates. *Leaves* is the group's share of its
leaf buffers times the closed share, which stops when each new gate gets
leaves of its own from the tree builder. *Own leaves* counts only the
leaves of the present tree that drive the group alone.

=============================  =====  ========  ======  =================  ===========  ===============
Group                          Flops  Now (mW)  Closed  Saved, flops (mW)  Leaves (mW)  Own leaves (mW)
=============================  =====  ========  ======  =================  ===========  ===============
Combiner accumulators          704    5.722     7/8     5.01               1.15         0.72
Result FIFO entries            416    2.397     15/16   2.25               0.81         0.57
Peak pipeline                  174    1.271     15/16   1.19               0.31         0.03
Sample landing registers       384    2.536     0.69    1.19               0.61         0.11
Unload registers               272    1.388     23/32   0.93               0.38         0.05
Sample write data              128    0.681     0.97    0.66               0.28         0.02
Code generator masks and seed  108    0.509     1       0.51               0.21         0.09
Sum landing registers          68     0.350     0.88    0.31               0.13         0.07
Segment sums                   68     0.330     7/8     0.29               0.11         0.00
Peak best                      50     0.237     1       0.24               0.10         0.02
Result thresholds              44     0.220     1       0.22               0.11         0.05
Total                          2,416  15.64             12.8               4.2          1.7
=============================  =====  ========  ======  =================  ===========  ===============

The flip-flops give about 12.8 mW and the leaf buffers 1.7 to 4.2 mW more.
With the gates at the roots of their subtrees, the share of the whole clock
path above these groups would be 6.1 mW instead of 4.2 mW. The five groups
that section 2 of *Bourget-RDP Low-Power Derivative: Release 1.3* names
(accumulators, FIFO, landing, unload, write data) give 10.0 mW and 3.2 mW
of leaves. The peak pipeline, which it does not name, gives 1.5 mW with
its leaves. The cost of the change is not
in these figures: about 40 gates at the 5.6 uW that each present
``sg13g2_slgcp_1`` takes, their enables, and the read multiplexers and
pointers of the in-place accumulators and FIFO.

The sample window, the lag accumulators and chip copies, the products,
terms and controls of the lanes and the sample read data change at 20% to
50% of edges and are needed in every cycle of a pass.

5 Self-test
===========

``python3 scripts/power_split.py --selftest`` runs the split on four
copies of the table, each with one flip-flop row changed, and passed when
all four were refused::

   selftest: a flip-flop's total power not a number: failed as it must: ...:105140: power not a number: [...]
   selftest: a missing column: failed as it must: ...:105140: 5 columns, expected 6
   selftest: an unknown cell: failed as it must: ...:105140: unknown cell kind sg13g2_dfxyz_1
   selftest: an instance not in the netlist: failed as it must: ...: u_nowhere.reg$_DFF_P_ (sg13g2_sdfrbpq_1) is not in build/eco/detect/flow/final.v
   selftest: PASS, 4 of 4 bad tables refused

A copy of the table with ``total_w`` of line 105,140 set to ``9.3e-6?``,
given with ``--instances``, stopped the script with exit status 1::

   power_split: .../instances_bad.tsv:105140: power not a number: [...]

A missing netlist and a missing activity file also gave exit status 1.

6 Not checked
=============

The savings are estimates from release 1.1's per-instance power. No gated
RTL was written, synthesized or simulated, and sign-off was not run on
one. The FIFO figure holds for a consumer that keeps TREADY high, as the
workload's does. Leaf savings assume that the tree builder gives each new
gate leaves of its own. The combinational logic (12.71 mW) and the SRAMs
(6.87 mW) were not split further. The run counts a pin's value once
simulated time moves on, and the power check used that activity, so
glitches within a cycle are not in these figures.
