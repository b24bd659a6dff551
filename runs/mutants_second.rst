===================================
Surviving mutants and the pin rules
===================================

:Run: m1, db, m2, m2x, meq, xb
:Date: 2026-12-23
:Commit: the commit that adds this record
:Command: ``signoff run signoff/rdp.toml --only bench,mutants`` (m1),
          ``--only design,bench`` (db) and ``--only bench,coverage,mutants``
          (m2); m2x as m2 on a configuration that adds the pin checkers as an
          extra bench; ``make mutant-equivalence`` (meq); xb as m2 with
          the extra bench committed in ``signoff/rdp.toml``, as CI runs it

1 Cause
=======

Run m1 repeated the draw of the run record ``mutants_first``, and the same six
mutants survived: 13, 90, 93, 94, 102 and 109. Four of them change only what
happens at the clock gates and SRAM pins (94 and 109 hold the correlator clock
open, 102 reads sum buffer 0 in every cycle, 90 lets the combiner clock run
for one edge of the power-up reset), and the bench saw only the ports. The
specification stated no rule for those pins, so there was nothing to test.

The rules are now sections 2.9 (when each gated clock runs), 2.10 (which edges
write and read each SRAM) and 6.6 (the state after reset) of the
specification. They are checked at the cells inside the wrapper instances
``u_capture_gate``, ``u_correlator_gate``, ``u_combiner_gate``,
``u_sample_store.pair[k].u_low`` and ``u_high``, and
``u_sum_store.buffer[m].u_macro``. Checkers bound to the kit cells file every
gated clock pulse and SRAM access, and the testbench judges each edge against
windows that it forms from the ports: arms, accepted beats, sum writes and
result words. The cells are used rather than the wrappers, because the
mutant build flattens the wrappers away and keeps only the cells.

2 What the sign-off accepts
===========================

The first try of run db put the checkers and their ``bind`` statements into
the bench files of ``design.json``. The design check refused it::

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 3 places where the bench reaches inside the
           design: tb/rdp_watch.sv:177 bind sg13g2_slgcp_1, ...

The sign-off bench therefore stays at the ports. The shared record of pulses
and accesses is the package in ``tb/rdp_pins.sv``, which is a bench file, and
the bound checkers are in ``tb/rdp_watch.sv``, which only the project's own
simulation compiles (``make sim``). Without the checkers the testbench judges
nothing and notes that the pins were not watched. Run db then passed::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 31 s

Run m2x used a configuration in the build folder that includes
``signoff/rdp.toml`` and adds the same testbench with ``tb/rdp_watch.sv`` as an
``[[extra_bench]]``. Its design check passed, so an extra bench may hold the
binds. The sign-off counts an extra bench for the mutant bars while work goes
on, but not at a release, and said so::

   note: all: 93.3% by the design's own bench alone, which is what binds at a release
   note: control: 75.0% by the design's own bench alone, which is what binds at a release

Run m2 had no such entry and gave the same figures as m1. The entry is now
committed in ``signoff/rdp.toml``, so CI counts the pin checks (run xb). A
release counts the design's own bench alone, which still meets both bars.

3 Before and after
==================

The table gives the figures of each run. Coverage was not part of m1, and the
figures in its column are those of run ``signoff-survivors-coverage`` in the
record ``mutants_first``.

==================================  ===================  ===================  ===================  ===================
Figure                              m1                   m2                   m2x                  xb
==================================  ===================  ===================  ===================  ===================
Mutants, all modules                96.7% (29 of 30)     96.7% (29 of 30)     96.7% (29 of 30)     96.7% (29 of 30)
Mutants, control logic              75% (15 of 20)       75% (15 of 20)       95% (19 of 20)       95% (19 of 20)
Survivors                           13, 90, 93, 94,      13, 90, 93, 94,      13, 93               13, 93
                                    102, 109             102, 109
Lines covered                       99.63% (536 of 538)  99.63% (536 of 538)  not run              99.63% (536 of 538)
Branches covered                    99.52% (207 of 208)  99.52% (207 of 208)  not run              99.52% (207 of 208)
Bench run time, all runs            2.47 s               3.35 s               2.79 s               not read
==================================  ===================  ===================  ===================  ===================

The bench run time is the sum of the 11 runs as the sign-off measured it,
and it varies by about a second with the load of the machine. In m2x the pin
checks also caught mutant 17 (capture clock gate held open),
which the sign-off had set aside as proved equivalent in m1 and m2, so its
draw took mutant 17 in place of mutant 31.

4 Each check seen to fail
=========================

The mutant bench was rebuilt in the build folder with the sign-off's own
command line for it (``build.log.cmd`` of run m1) and the two pin files added,
and every run was repeated with the arguments of each mutant's ``.log.cmd``,
from all ones. Without a mutant all 11 runs passed from zeros, from all ones
and from random values, and so did 24 further runs (random seeds 3 to 5,
``reset_both`` seeds 2 and 3 and others, in each start state). The faulty RTL
copies lie in the build folder only. The table gives the first failure of
each.

==============================================  ==========================================================
Bad input                                       First failure
==============================================  ==========================================================
Mutant 94, correlator enable stuck at 1         correlator clock pulsed at cycle 4, outside the mask
                                                forming and the passes
Mutant 109, mask timer bit 0 stuck at 1         correlator clock pulsed at cycle 107, outside the mask
                                                forming and the passes (workload)
Mutant 90, lane 0 ``valid_3`` without reset     combiner clock pulsed at cycle 2, outside the combining
                                                passes
Mutant 102, sum buffer 0 read enable stuck      sum buffer 0 reads address 0, which holds no new sum,
at 1                                            edge 15
Capture clock enable tied high                  capture clock pulsed at cycle 4, outside every capture
Pair 0 read enable stuck at 1                   pair 0 reads address 0 in the cycle after address 0,
                                                edge 16
Bench without the 256x64 binds                  3 clock gate and 2 SRAM checkers attached, 3 and 8
                                                expected
``valid_3`` without reset, four-state run       ``u_combiner_gate.u_cell`` GATE is x at 15 ns, XSTATE FAIL
==============================================  ==========================================================

Mutant 90 shows only from a start of all ones, which the mutant check uses.
From zeros the flop starts at its reset value. The four-state run
(``make check-four-state-rtl``) now also requires every gate enable and SRAM
control pin to be known once the reset has acted, and catches the same fault
from any start. It passed on the RTL and on the synthesized netlist. The
window edges were also moved by one edge each in a copy of the bench, and
every move of a start or of the capture and mask ends failed a run, so those
edges are exact. The end of a correlation window and of a combining window
is checked only from X and from D-1 on.

5 Equivalence of the rest
=========================

Mutants 13 and 93 are in the code generator, and no stated rule tells them
apart. Each was compared with the unit as written, at the unit's ports, from a
reset, by the equivalence check in ``tools/mutant_equivalence.mk``, once for
the code generator alone and once for the code generator with the
correlator on their shared clock (``tb/equivalence/rdp_correlation.sv``). A
control job without a mutant proved each unit against itself. The table
gives the verdicts of run meq.

======================  ====================  ======================================
Mutant                  Code generator alone  Code generator and correlator
======================  ====================  ======================================
none (control)          equivalent, 0 s       equivalent, 1 s
13                      differs (count[8])    equivalent, 17 s
93                      differs (chips)       no answer in 600 s
======================  ====================  ======================================

Mutant 13 changes the count of -1 chips between loads, but the correlator
reads the count exactly two edges after each load, when it holds its true
value. It is therefore an equivalent mutant at the correlator's ports, and
since nothing else reads the code generator, at the block's. Mutant 93 steps
the LFSR in cycles that use no chips, and each pass reloads the seed before
its first step. The check found no run in which the two differ, but found no
proof either, so 93 stays a survivor. A second try that let the unreset data
registers of both units start in any state gave no answer either.

6 Not checked and open
======================

- The sign-off's bench check refuses the pin checkers in the design's own
  bench, so they stand in an ``[[extra_bench]]``. CI counts it (run xb:
  96.7% and 95%), but a release counts the own bench alone (93.3% and 75%,
  both above the bars of 85% and 70%), where mutants 90, 94, 102 and 109
  count as survivors.
- Mutant 93 is not proved equivalent.
- The end of the correlator clock and of the combiner clock is bounded by X
  and by D-1 from the ports, while the specification gives the exact edge.
- Survivor 90 is caught by the bench only from a start of all ones.
- The pin checks were not run on a netlist.
