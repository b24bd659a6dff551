=====================================
Release 1.7, memory derivative
=====================================

:Run: release_1_7
:Date: 2026-12-25
:Commit: d1f6e43 for the release run; 36447ec for the recorded sign-off run, whose layout d1f6e43 builds
:Command: ``signoff run signoff/rdp_mem.toml --record`` on the layout
          (run ``mem_signoff``), ``make check-own-mem``, ``make
          read-back-views`` with the derivative's settings, CI (``.ci/run``)
          and ``make release`` in clean clones with an empty build folder
          and an empty home (``env -i HOME=... PATH=...``)

Verdict
=======

Release 1.7 is not signed off. Its sign-off passes every check but the
power goal, which stays open in ``signoff/pending``:

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail power_mw: 53.265 (at most 51) [open: 53.27 mW on the workload against at most 51.0: ...]
   SIGNOFF OPEN rdp_mem (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The workload power was 54.71 mW on the first layout and 53.27 mW on the
layout after three attempts (run record ``mem_closure``); pair 0's two
512x64 macros take 16.08 mW of it.

Release run
===========

``make release`` in a clean clone of d1f6e43, with an empty build folder
and an empty home, ran uninterrupted in 168 min 28 s (10,108 s), alone on
the machine, and ended:

.. code-block:: text

   SIGNOFF PASS rdp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rdp_detect: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_meco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL rdp_mem (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
   release: not released, failed: release-run-mem on d1f6e43

At the release bars nothing may be open, so ``rdp_mem``'s open power goal
fails there; its ``record`` check passed, every figure within 2% of the
recorded run. Every other step ran: the own checks on the eight layouts,
``make check-own-mem`` included, the critical paths and the eight sets of
views read back (51 items each). Releases 1.0 to 1.6 were rebuilt and
checked against their digests on the way, release 1.6's final DEF and
netlist against ``mem/release_1_6.sha256``, and the derivative's sources
against ``mem/sources.sha256``. The run built the derivative's final DEF
and netlist to the same digests as the layout of the recorded sign-off
run.

Own checks
==========

``make check-own-mem`` passed on the layout: the scan shift through the
eight chains (spare flip-flops included), the four-state runs of the RTL
and the final netlist with the derivative's copy of the four-state bench
(9 cells watched), the layout and clock targets with utilization at
61.26% (61.7% +/- 1.0) and the aspect at 2.39 (2.3 to 2.5), each with its
self-test, the south pins against release 1.6's abstract (166 pins, 166
shapes) and its self-test, the spare plan's coverage rules with their 16
self-test cases, the run ``detected`` on the final netlist from X, which
the copies with DETECTED or its running flag unreset fail, the lockstep
against release 1.5's RTL (21 runs, 13 ports equal at every edge) and its
self-test, and the locked checkers of release 1.5 on the derivative, which
fail every run for the recorded causes (run record ``mem_bench``). The
views read back with 51 items passed (``READ BACK PASS``), among them the
result stream's budget with +1.031 ns read from the pin and ``scan_out``'s
with -0.047 ns read from the pin and +1.201 ns from the registers at the
slow corner. The placed and final netlists are equal to the derivative's
RTL (the equivalence check; sign-off's ``equiv`` and ``rtl``).

CI
==

CI (``.ci/run``) passed with "check: 13 passed, 0 failed" in 16 min 42 s
(1,002 s) alone on the machine, in a clean clone of dc071fb with an empty
home; the commits after it change documents and records alone. On
ca5adf3, with sign-off's bench group on ``rdp_mem`` in CI and the
placement flows of releases 1.2 to 1.4 still there, CI passed with
"check: 20 passed, 0 failed" in 36 min 3 s (2,163 s) alone: the bench
group took 10 min 14 s, building the design file's 12 runs and the extra
bench's 20 one by one, and the mutants of the changed RTL 6 min at 12
jobs. Sign-off's bench group on ``rdp_mem`` then moved to ``make
signoff`` and ``make release``, CI runs the same 20 extra-bench runs as
``make mem-bench`` at 14 jobs, and the flows through placement, placed
equivalence and early sign-off runs of releases 1.2, 1.3, 1.4 and 1.6,
release 1.3's bench and coverage groups and release 1.5's mapping
self-test moved into the build targets of ``make signoff`` and ``make
release``.

Release 1.6 against release 1.7
===============================

The table below compares the two releases, release 1.6 from its release
run (run record ``release_1_6``) and release 1.7 from the recorded
sign-off run of its layout (``mem_signoff``). Power is sign-off's split on
the workload. TNS is 0 everywhere, and hold is the same in both modes.

==============================================  ======================  ======================
Figure                                          Release 1.6             Release 1.7
==============================================  ======================  ======================
Die (um), area (um2)                            2,100 x 1,000,          2,100 x 880,
                                                2,100,000               1,848,000
Core (um), area (um2)                           2,059.68 x 956.34,      2,059.68 x 835.38,
                                                1,969,754               1,720,615
Sample macros, all macros (um2)                 559,083, 700,783        401,183, 542,883
Utilization, placed (layout check)              62.53%                  61.26%
Power, workload (mW)                            47.27                   53.27 (goal 51.0)
Of it, clock network (mW)                       8.78                    6.83
Of it, sequential (mW)                          19.17                   17.96
Of it, combinational (mW)                       12.46                   11.57
Of it, SRAMs (mW)                               6.86                    16.91
``core_clk`` setup, ``func``, slow/typ/fast     +0.818/+2.191/+2.561    +0.437/+1.941/+2.494
``axi_clk`` setup, ``func``, slow/typ/fast      +0.826/+1.518/+1.925    +0.864/+1.548/+1.957
``core_clk`` setup, ``shift``, slow/typ/fast    +10.771/+13.105/        +7.571/+10.959/
                                                +14.415                 +12.965
``axi_clk`` setup, ``shift``, slow/typ/fast     +12.340/+13.886/        +12.137/+13.749/
                                                +14.831                 +14.698
``core_clk`` hold, slow/typ/fast                +0.276/+0.153/+0.074    +0.275/+0.171/+0.089
``axi_clk`` hold, slow/typ/fast                 +0.281/+0.147/+0.080    +0.285/+0.151/+0.083
SRAM read path, slow (ns)                       +1.744 (sum SRAM)       +0.452 (pair 0)
Lag loop, slow (ns)                             +0.847                  +0.685
Placed cells (spares)                           33,927 (468)            32,868 (416)
Cell area (um2)                                 563,534                 541,978
Wire (m)                                        2.186                   1.800
Vias                                            242,775                 232,594
Clock tree: gates, buffers, wire                49, 887, 138.9 mm       48, 859, 137.5 mm
Static IR drop, VDD / VSS                       0.132% / 0.116%         0.090% / 0.097%
Scan chains                                     541, 542, 542, 542,     522, 523, 521, 522,
                                                541, 541, 541, 536      522, 522, 522, 521
Spare groups, cells, area                       36, 468, 6,401 um2      32, 416, 5,690 um2
Dwell overhead (cycles)                         583                     583
==============================================  ======================  ======================

The worst ``core_clk`` setup path at the slow corner, +0.437 ns, runs from
a hypothesis register of the combiner's lane 1 into the peak unit; pair
0's read follows at +0.452 ns and the combiner products at +0.475 ns (the
class report with sign-off's extraction). Sign-off's coverage of the
derivative's RTL is 99.66% of lines and 99.57% of branches, and its
mutants 29 of 30 and 19 of 20 in control logic.

Open
====

The power goal, as above. The outline's aspect of 2.39 against the
requirements' 2:1, one ``axi_clk`` spare group whose margin holds for this
placement, and the open points of the earlier releases, as the README
lists them.
