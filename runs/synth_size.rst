===================================
Size parameter from trial synthesis
===================================

:Run: synth_size
:Date: 2026-12-23
:Commit: the commit that adds this record
:Command: ``make synth synth-size``

1 Purpose
=========

The number of parallel lags (``LAGS``) was to be set once a synthesis of the
whole design had counted its cells. The specification plans about 30,000
standard cells and allows 4, 8 or 16 lags. The first full synthesis ran at the
RTL default of 8. Trials at 4 and 16 then gave ``LAGS`` on the synthesis
command line, so the RTL default was left as it is.

Every run used the functional-mode constraints, the slow-corner Liberty
(1.08 V, 125 C) of the cells and of both SRAMs, and the technology LEF for
wire loads. Registers keep their RTL names and polarity. The counts below are
standard cells only. The eight SRAM macros (700,783 um2) are left out, and
"without buffers" also leaves out the buffer cells, since the layout builds its
own buffer trees.

2 Results
=========

The table gives the three sizes on the RTL of this commit.

======  =======  ================  =========  ==============  ==================  ================
LAGS    Cells    Without buffers   Flops      Area (um2)      Area without        Estimated slack
                                                              buffers (um2)       (ns)
======  =======  ================  =========  ==============  ==================  ================
4        16,102            15,626      2,959         268,018             263,633             +0.04
8        27,168            26,506      4,179         420,689             414,671             +0.007
16       50,054            48,742      6,757         740,194             728,290             +0.15
======  =======  ================  =========  ==============  ==================  ================

The slack is the synthesis estimate of the worst ``core_clk`` path, with its
own model of wires, clock tree and port buffers. At 8 lags the worst path is
the lag loop, which ends at a lag's accumulator. The summary of the 8-lag run
reads::

   cells                  27168
   cells_no_buffers       26506
   buffers                662
   registers              4179
   area_um2               420689.4
   area_no_buffers        414671.1
   estimate_slack_ns      0.007

3 Choice
========

``LAGS`` = 8 comes nearest the planned 30,000 cells. It is 2,832 cells below
(3,494 without buffers), against 13,898 below at 4 lags and 20,054 above at 16.
Both counts give the same choice, and 8 is already the RTL default, so the RTL
needs no change.

The area also fits the plan. The scan flop (63.5 um2) is 14.5 um2 larger than
the plain one, so the swap adds about 60,700 um2 to the 420,689 um2 at 8 lags.
With 9,300 um2 of hold delay cells this gives about 491,000 um2, under the
520,000 um2 from which the floorplan was sized.

4 Before and after
==================

The first full synthesis of 8 lags ran on an earlier RTL, in which each SRAM
pair and each sum buffer had its own write-data register. The RTL then moved
to one write-data register for all six sample SRAMs and one for both sum
SRAMs, which removed 290 flops, and the register block and the arming logic
changed. The reset bound in the constraints was also narrowed to end at
registers (run record ``synth_reset_bound``). The table compares the two 8-lag
runs.

=====================  ===========  ===========
Figure                 First run    This commit
=====================  ===========  ===========
Cells                       28,046       27,168
Without buffers             27,315       26,506
Flops                        4,475        4,179
Area (um2)                 439,796      420,689
Estimated slack (ns)         +0.02       +0.007
=====================  ===========  ===========

5 Not checked
=============

The counts are taken before the scan swap, the clock tree and timing repair,
which all add cells. Hold is not timed by synthesis. Only the 8-lag netlist
was proved equal to the RTL (run record ``equiv_synth``) and taken on to placement.
The 4-lag and 16-lag netlists were neither proved nor placed.
