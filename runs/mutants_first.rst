==================================
Mutants and coverage of the bench
==================================

:Run: signoff-survivors, signoff-survivors-coverage
:Date: 2026-12-23
:Commit: the commit that adds this record
:Command: ``signoff run signoff/rdp.toml --only bench,mutants`` and ``--only coverage``

1 Result
========

The bench catches 29 of 30 mutants over all modules (96.7% against a bar of
85%) and 15 of 20 in control logic (75% against 70%), and covers 99.63% of the
RTL's lines (536 of 538) and 99.52% of its branches (207 of 208). The two
uncovered lines are the default arm of the correlator-control state machine,
which no input reaches. Both checks pass and run in CI.

2 Survivors
===========

Six mutants survive. Each was run again on 16 more bench runs (random seeds
3 to 5, ``reset_both`` seeds 2 and 3, ``reset_core``, ``extreme`` and
``stalls``, each from all ones and from random start values), and all 96 ended
in BENCH PASS. A directed section was added to the ``registers`` run for the
rules next to survivors 93, 94 and 109 (a code write and a CONTINUOUS clear
at the re-arm edge). It catches a bench model that is one edge off, but none
of the six. The reasoning below is from the RTL and was not proved by a tool,
so the six stay listed as survivors.

====  =====================================================  ==================
No.   Mutant                                                 Effect at the ports
====  =====================================================  ==================
13    bit 8 of the code generator's -1 count inverted on     none seen: the bit
      each step                                              is read two edges
                                                             after each load,
                                                             when it holds its
                                                             true value
90    lane 0 ``valid_3`` loses its reset                     none seen: it holds
                                                             the combiner clock
                                                             open and clears at
                                                             the first reset edge
93    code generator step enable stuck at 1                  none seen: each pass
                                                             reloads the seed
                                                             before its first step
94    correlator clock-gate enable stuck at 1                power only
102   sum buffer 0 read enable stuck at 1                    none seen: the extra
                                                             reads are never
                                                             selected
109   mask timer bit 0 stuck at 1                            power only, as 94
====  =====================================================  ==================

Survivors 94 and 109 hold the correlator clock gate open. The extra edges
reach only registers that have their own enables or are cleared before use,
so they cost power and change no result. No port test can catch them.
