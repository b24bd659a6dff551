===============================================
Detection-flag ECO on the release 1.0 database
===============================================

:Run: eco_detect
:Date: 2026-12-23
:Commit: f170c65, then 4053e96
:Command: in a fresh clone of f170c65 with an empty build folder,
          ``make signoff SIGNOFF_FLAGS=--record``, which rebuilds release
          1.0, applies the patch, derives and implements the ECO and runs
          ``signoff run`` on ``signoff/rdp.toml`` and
          ``signoff/rdp_detect.toml`` with ``--record``. The second run
          failed (section 6), and after the fix of 4053e96 the same clone ran
          ``make signoff-run-detect SIGNOFF_FLAGS=--record``, then the own
          checks on both layouts. The ECO's own figures are from
          ``make eco-report`` and ``make eco-picture`` on the same layout.

1 Result
========

The ECO took the routed database of release 1.0 to the detection flag of
section 11 of the specification. Both configurations were signed off in
the same run::

   SIGNOFF PASS rdp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rdp_detect: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable because the run wrote runs/signoff.csv, which
now holds rows for both names. The own checks passed on both layouts, and each self-test failed its faulty
input: scan shift through all eight chains (1.1 lengths 538, 537, 537, 537,
538, 538, 529 and 518 bits as the shift bench counts them, none wrong), four-state reset on the patched RTL and its
synthesized netlist, and layout and clock targets. The ECO's final netlist
is equal to the patched RTL (equivalence tool, EQUIVALENT, exit 0, 7 s).

2 Netlist change
================

``scripts/eco_derive.py`` compared the routed 1.0 netlist with a synthesis
of the patched RTL by simulating both on 16,384 random register and port
values. It found 93 new registers, 22 changed read-data inputs
(``u_regs.s_axil_rdata[21:0]``) and one changed output
(``m_axis_tdata[25]``), and no other register or output changed. It copied
411 gates and read 213 nets of 1.0, and 70 cells of 1.0 then drove nothing:
32 ``a22oi``, 14 inverters, 9 ``nand2`` and 15 others of the old read
multiplexer and the tie of bit 25.

The table below gives the cells that the ECO added, by kind, as
``make eco-picture`` counts them from the two DEFs.

========================================  =====
Kind                                      Cells
========================================  =====
New scan flip-flops                       93
Gates copied from the patched netlist     404
Clock leaf buffers                        12
Reset buffers                             6
Scan-enable buffers                       12
Input buffers (write data 21:12, strobe)  11
Fanout and capacitance repair             69
Setup repair (53 buffers, 15 remapped)    68
Hold buffers                              22
Total                                     697
========================================  =====

Setup repair replaced 7 of the 411 copied gates, hence 404. The sign-off's
frozen check counts 697 cells added, 70 removed, none resized and none
moved, and 1,395 nets rerouted. Of the hold buffers, 21 stand on the
THRESHOLD-to-arm-copy crossing and one on a new scan link. The picture
``runs/img/eco_cells.png`` shows where they were placed: in the register
block at the west edge and in the result FIFO south of the combiner.

The first sign-off of the ECO failed its bound on rerouted nets, 1,395
against 1,300. The bound had been derived from the estimate of 390 cells,
and it was derived again from the change as built (section 11.6 of the
specification), at 1,850.

3 Placement, clocks and chains
==============================

The released cells were locked and the fillers taken out. The new cells
started at the mean of their neighbours and were legalized on free sites.
34 of them moved up to 108 um, in the register block, where no free site
was nearer. No 1.0 cell moved.

The table below gives the clock arrival at the new registers and at their
released neighbours, from ``make eco-report`` with the flow's extraction.

==========================================  =====  ==============  ==============
Sinks                                       Count  Slow mean (ns)  Fast mean (ns)
==========================================  =====  ==============  ==============
New write data [21:12] and strobe 2         11     1.797           0.763
Released write data [11:0] and strobes      14     1.797           0.760
New THRESHOLD                               22     1.832           0.780
New arm copy                                22     1.702           0.717
New dwell copy                              22     1.694           0.711
New DETECT bits                             16     1.693           0.711
New DETECT bit of entry 0 (port register)   1      1.719           0.721
Released entry 0, bits 24:0                 25     1.678           0.706
==========================================  =====  ==============  ==============

The new port registers sit within 22 ps of their neighbours at the slow
corner. Four new ``axi_clk`` leaves and eight ``core_clk`` leaves were fed
from nets one level above the leaves, each driving 4 to 8 flip-flops, and
three ``axi_clk`` flip-flops joined released leaves with a free slot. The
reset trees had too few free slots for the AXI reset's four new buffers,
so those hang under one more buffer. Every net keeps a fanout of 8 or
less (sign-off's electrical check). The mean clock arrival over all
registers moved from 1.520 to 1.530 ns on ``core_clk`` and from 1.670 to
1.695 ns on ``axi_clk`` at the slow corner.

The chains grew from 523, 524, 524, 524, 523, 523, 523 and 518 cells to
538, 538, 538, 538, 538, 538, 529 and 518, within the cap of the mean
plus three (section 11.6). No lockup latch was added.

4 Timing
========

The table below compares the worst slack of each clock's path group in
sign-off's reports of release 1.0 and of the ECO (``rdp`` and
``rdp_detect`` of this run, ``scripts/signoff_slack_table.py``). TNS is zero
everywhere.

=====  ===============  ========  ===========  ===========  ==========  ==========
Mode   Corner           Clock     Setup 1.0    Setup 1.1    Hold 1.0    Hold 1.1
=====  ===============  ========  ===========  ===========  ==========  ==========
func   slow_1p08V_125C  core_clk  +1.134       +0.970       +0.252      +0.264
func   slow_1p08V_125C  axi_clk   +0.891       +0.891       +0.265      +0.243
func   typ_1p20V_25C    core_clk  +2.073       +1.947       +0.136      +0.144
func   typ_1p20V_25C    axi_clk   +1.574       +1.573       +0.140      +0.126
func   fast_1p32V_m40C  core_clk  +2.510       +2.492       +0.072      +0.077
func   fast_1p32V_m40C  axi_clk   +1.975       +1.975       +0.069      +0.061
shift  slow_1p08V_125C  core_clk  +11.948      +10.671      +0.252      +0.264
shift  slow_1p08V_125C  axi_clk   +13.474      +12.046      +0.265      +0.243
shift  typ_1p20V_25C    core_clk  +13.838      +13.100      +0.136      +0.144
shift  typ_1p20V_25C    axi_clk   +14.629      +13.820      +0.140      +0.126
shift  fast_1p32V_m40C  core_clk  +14.870      +14.448      +0.072      +0.077
shift  fast_1p32V_m40C  axi_clk   +15.320      +14.858      +0.069      +0.061
=====  ===============  ========  ===========  ===========  ==========  ==========

The worst ``axi_clk`` path is the same in both releases, from ``scan_in[1]``
to the scan data pin of ``u_regs.s_axil_rdata[21]``, which ``func`` times
although ``scan_en`` is low there. The ``core_clk`` setup of 1.1 is set by
the new DETECT bits on the FIFO's shift path from ``m_axis_tready``. The
``shift`` setup fell by up to 1.4 ns, on the scan-enable paths through the
new buffers, with more than 10 ns left.

The new paths, from ``make eco-report`` with the flow's extraction, are
given below.

===================================================  ===========  ==========
Path                                                 Setup slow   Hold fast
===================================================  ===========  ==========
Into the new registers (DETECT bit 6, from           +0.966       +0.100
``m_axis_tready``)
Out of the new registers                             +2.281       +0.148
THRESHOLD to the arm copy (crossing)                 +4.538       +0.315
DETECT of entry 0 to ``m_axis_tdata[25]``            +2.479       +0.209
AXI reset through THRESHOLD's set arcs to the arm    +2.827       +0.815
copy (set and reset arcs enabled)
===================================================  ===========  ==========

In the first trials, without setup repair and then with 0.5 ns of setup
margin, the comparator path, from the bin count through the bin 0 decode,
the threshold select and the 22-bit comparator into DETECT bit 0, took
6.26 ns from the bin count's clock pin and kept +0.615 and +0.626 ns at the
slow corner after routing, against about 2.5 ns
estimated before the patch (section 11.5). Synthesis builds the comparator
as a ripple of about 15 levels, and the ``nor4`` of the bin 0 decode drove
42 fF with a 1.13 ns slew after legalization. The global routes read the
path about 0.4 ns faster, so the repair saw nothing to mend there. With the
margin at 1.2 ns the repair rebuffered it, and the worst path into the new
registers is now the FIFO's shift path at +0.966 ns.

5 Layout, power and size
========================

The table below compares the two releases, from the sign-off figures of
this run.

===========================  =============  =============
Figure                       Release 1.0    Release 1.1
===========================  =============  =============
Placed cells                 32,972         33,599
Cell area (um2)              542,729        553,301
Registers                    4,179          4,272
Scan chain cells             4,182          4,275
Wire (m)                     2.027          2.103
Vias                         225,207        232,573
Power, workload (mW)         59.49          60.12
Clock power (mW)             11.78          12.02
IR drop VDD                  0.133%         0.133%
IR drop VSS                  0.118%         0.118%
Router violations, DRC       0, 0           0, 0
LVS                          match          match
Clock skew (ns)              0.274          0.271
Port skew (ns)               0.215          0.208
===========================  =============  =============

6 On the way
============

- The first trial named the new flip-flops without the escaped brackets
  that the released names carry. The extraction then wrote their pins in a
  form that the timer could not read back from the DEF, and the clock
  target check failed on 315 partly annotated drivers. The stage now
  escapes the names as synthesis did.
- The scan chains of 1.0 pass through inverter pairs that timing repair
  put on some links, so the first chain trace broke. The trace now follows
  buffers, delay cells and inverter pairs, and fails on an odd number of
  inversions.
- The AXI reset tree had too few free slots for the new buffers, and the
  stage stopped as designed. One more level of buffering was then allowed
  for reset and scan-enable nets, not for clocks.
- The bound of 1,300 rerouted nets failed, as section 2 describes.
- The first whole run of ``rdp_detect`` in the clone failed power and ir
  with a configuration error: its power workload named the run
  ``test=workload``, but the patched bench's runs carry ``+cases`` as well.
  The workload now names the whole run, and the rerun passed.
- Mutants on the patched RTL: 29 of 30 and 19 of 20 in control logic with
  the pin checks, and 29 of 30 and 15 of 20 with the design's own bench,
  which binds at a release. The survivors are mutants of release 1.0's
  units: 13, which was proved equivalent on the unchanged code generator,
  and 93, and with the design's own bench 90, 94, 102 and 109. The one
  mutant that the draw puts in the new logic, an inverted DETECT shift in
  the FIFO, is caught.

Unchecked: metal density, as in release 1.0. The sweep of the AXI reset's
entry edge around an automatic re-arm (review row E3) was not run on the
bench, and only its path was timed. The 1.0 DEF that make rebuilds was
compared with the digest recorded in this session, not with the files of
the release 1.0 run, which were not kept.
