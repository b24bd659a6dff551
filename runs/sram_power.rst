==========================================
Workload power with joint SRAM pin states
==========================================

:Run: sram_power
:Date: 2026-12-26
:Commit: 48b9414, on the layouts of releases 1.0 to 1.7 as make rebuilds
         them (every digest check of the chain passed)
:Command: ``signoff run signoff/NAME.toml --only power,slack`` for each of
          the eight configurations, then ``make sram-power`` and ``make
          sram-power-selftest`` with ``SRAM_POWER_RUNS`` on those runs

1 Cause
=======

The kit's SRAM views give the energy of a rising ``A_CLK`` edge for each of
the eight states of ``A_MEN``, ``A_WEN`` and ``A_REN``. At the typical
corner a 256x64 read takes 49.63 pJ and a write 63.44 pJ, a 256x48 read
37.82 pJ and a write 48.44 pJ, a 512x64 read 68.90 pJ and a 64x64 read
39.05 pJ, and an edge with ``A_MEN`` low almost nothing. Sign-off's power
analysis weighs each state by the product of the three pins' duties, as if
the pins were independent. A sample pair of release 1.6 is enabled in
45.7% of the workload's cycles and reads in 44.2%, always while enabled,
so the product counts its reads at 0.457 x 0.985 x 0.442 = 0.199 of the
edges instead of 0.442. The sum SRAMs, enabled in 23.5% and reading and
writing in 11.8% each, are counted at about a fifth of their accesses.

2 Correction
============

``make sram-power`` runs each sign-off configuration's workload on its
design file's RTL and bench, with a counter bound to every SRAM macro
that takes the three pins together at each rising clock edge and records
each pin's time high. ``scripts/sram_power.py`` then reads the sign-off
run's figures, ``power/instances.tsv`` and activity file, and for each
macro:

- fails unless the bench's clock edges and the three duties equal those
  of sign-off's activity (within 1% and 0.005) and the run lengths agree,
  so that the counts are the workload that sign-off analysed;
- computes the clock pin's energy from the duties as independent, which
  must not exceed sign-off's figure for the instance, and from the joint
  counts;
- replaces the first by the second in the instance's figure.

The corrected total is sign-off's total with each macro's correction. It
is held to the configuration's power goal, where it has one. The check
leaves the other pins' internal power, which carries the same assumption
on ``A_MEN`` but is small (0.02 to 0.07 mW a macro), as sign-off counts it.

3 Figures
=========

The table gives sign-off's figure and the corrected one for each release,
with the SRAMs' share of each.

=======  =========  =========  ===========  ===========  ===============
Release  Sign-off   Of it,     SRAMs,       Corrected    Goal
         (mW)       SRAMs      corrected    (mW)
=======  =========  =========  ===========  ===========  ===============
1.0      59.49      6.87       16.04        68.66        none
1.1      60.12      6.87       16.03        69.29        none
1.2      72.16      8.24       19.24        83.16        none
1.3      46.49      6.87       16.03        55.65        at most 51.0
1.4      47.33      6.87       16.03        56.49        at most 51.0
1.5      47.31      6.87       16.03        56.48        at most 51.0
1.6      47.27      6.86       16.03        56.44        at most 51.0
1.7      53.27      16.91      20.71        57.06        at most 51.0
=======  =========  =========  ===========  ===========  ===============

Releases 1.3 to 1.7 miss the goal by 4.65 to 6.06 mW. Release 1.6's
sample pairs 0 and 1 take 3.08 and 3.27 mW a macro, against sign-off's
1.42 and 1.60, and each sum SRAM 1.42 mW against 0.385. Release 1.7's pair
0 takes 8.74 mW a macro against 8.04, since its pins are enabled in 94.2%
of the edges and the product comes near the joint rate, so its correction
is the smallest.

Release 1.1's baseline, from which the goal was derived as 15% below
60.12 mW, is 69.29 mW when corrected. Release 1.3 lies 13.64 mW (19.7%)
below it, more than 15%, but the goal is the specification's absolute
51.0 mW and stays so. No layout of releases 1.3 to 1.6 was changed for
this run. The SRAMs' accesses follow from the function, since every beat
is written once and read again on each pass of the correlator. The largest
saving that a layout change found for the memory derivative, smaller
clock-tree leaves, was 1.49 mW (run record ``mem_closure``), against the
5.44 mW that release 1.6 would need.

The miss stands in ``signoff/pending`` under ``sram_power`` with a
``tool:`` cause, and ``make signoff`` and ``make release`` fail on it.

4 Self-test
===========

``make sram-power-selftest`` builds five bad inputs from release 1.1's
counts and sign-off run, and the check fails each:

- a macro left out of the counts ("no counts for the macros
  u_sample_store.pair[1].u_low.u_macro");
- a bench run of another length ("the bench ran 2391837.5 ns and
  sign-off's workload 391837.5 ns");
- an activity file whose ``A_REN`` duty for one macro is 0.2 ("duty
  0.4419 in the bench, 0.2000 in sign-off's activity");
- an instance figure halved below the clock pin's share ("not read as
  assumed");
- a goal of 1.0 mW (MISS).

The inputs as they stand pass a goal of 1,000 mW.
