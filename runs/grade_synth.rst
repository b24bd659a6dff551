=====================================
Synthesis of the 160 MHz grade
=====================================

:Run: grade_synth
:Date: 2026-12-23
:Commit: 59a922a (synthesis settings), 8a97cd3 (grade build)
:Command: ``make grade-synth``, and three trials of the same script with
          other estimate settings in a scratch folder

1 Purpose
=========

The grade is release 1.1's RTL (release 1.0's sources with the
detection-flag patch) synthesized anew for 6.25 ns and 12.5 ns with the
grade's functional constraints. Release 1.1's netlist, synthesized for
7.5 ns, is the reference for the cell count. Every run used the slow-corner
Liberty of the cells and SRAMs, the technology LEF for wires, and the
register policy of release 1.0 (registers keep their names and polarity).

2 Results
=========

The table gives the runs. Counts are standard cells, without the eight
SRAMs (700,783 um2). The slack is the synthesis estimate of the layout
(wires, clock tree, port buffers) against the period and the aim.

==========================  =======  ==========  ==========  ============  =========================
Run                         Cells    Without     Area (um2)  Estimate      Worst path of the estimate
                                     buffers                 (ns)
==========================  =======  ==========  ==========  ============  =========================
Release 1.1, 7.5 ns         27,512   26,733      427,609     +0.07         lag loop
Plain, 6.25 ns              27,992   27,414      432,297     +0.01         lag loop
Derate 5%, 6.25 ns          27,976   27,464      432,658     -0.02         sum SRAM read
Derate 5%, aim 95% (kept)   28,028   27,579      433,719     +0.24 (aim)   crossing
==========================  =======  ==========  ==========  ============  =========================

The plain run built the lag loop to 5.90 ns by its estimate, against 6.06 ns
available, with neither the SDC's 5% derate nor the scan flip-flops that the
flow swaps in after the floorplan. The estimate leaves the derate out unless
it is given. With the derate alone the worst path became the sum SRAM read,
which no synthesis can shorten (the macro's output arrives at 5.58 ns after
derate), and the logic was built no faster. The kept run also aims at 95%
of the period, for the 0.18 ns that a scan flip-flop adds to a path; its
worst path by the estimate is the ``event_done`` to ``dwell_count``
crossing, with 0.28 ns of what the aim leaves.

A run at high effort gave the same netlist, byte for byte, as the kept
settings, because the synthesis kept its medium-effort build.

The grade has 516 cells (1.9%) and 6,110 um2 (1.4%) more than release 1.1's
fresh synthesis, and the same 4,272 registers. At the grade's period the
kept netlist reads::

   cells                  28028
   cells_no_buffers       27579
   buffers                449
   registers              4272
   area_um2               433718.9
   area_no_buffers        429587.5

3 What the layout then showed
=============================

The placed and routed figures of this netlist are in run record
``grade_closure``. No class needed an RTL change.
