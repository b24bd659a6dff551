=================================================
Release run with the reset-arc and power checks
=================================================

:Run: release_checks
:Date: 2026-12-26
:Commit: e006766
:Command: ``make release`` in a clean clone with an empty build folder and
          an empty home (``env -i HOME=... PATH=...``), and ``.ci/run`` in
          another clean clone beside it

Verdict
=======

The run rebuilt releases 1.0 to 1.7, checked each against its digests, ran
sign-off at the release bars on the eight configurations and the project's
own checks on the eight layouts, read back the eight sets of views, and
then ran the two checks of every release that this commit adds. It ended
in 220 min 43 s with:

.. code-block:: text

   SIGNOFF PASS rdp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rdp_detect: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_160: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_meco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rdp_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL rdp_mem (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
   READ BACK PASS on build/mem/views (51 items)
   reset-arcs-released: setup and hold met at both corners on every release
   sram_power rdp_lp signoff 46.49 corrected 55.65 mW (SRAMs +9.16) against at most 51.0 MISS
   sram_power rdp_compact signoff 47.27 corrected 56.44 mW (SRAMs +9.16) against at most 51.0 MISS
   sram_power rdp_mem signoff 53.27 corrected 57.06 mW (SRAMs +3.80) against at most 51.0 MISS
   sram-power: FAIL, a release misses its goal or could not be judged
   release: not released, failed: release-run-mem sram-power on e006766

Every own check passed, ``check-own-mem`` included. The reset-arc
figures of all 64 lines (eight releases, two classes, setup and hold, two
corners) and the eight power figures equal those of the run records
``reset_arcs`` and ``sram_power``, and both self-tests passed. The
release fails on the two open items, release 1.7's power goal in sign-off
and the workload power with joint SRAM states of releases 1.3 to 1.7,
both listed in ``signoff/pending``.

Each layout was built once. Before this commit the floorplan checks of
releases 1.2 and 1.3 rebuilt their placement from release 1.0's netlist,
and the next target rebuilt the layout again. The run took 220 min 43 s
against release 1.7's 168 min 28 s; CI ran beside it for its first 20
minutes, and the time of each step was not compared with that run.

CI
==

``.ci/run`` on e006766, beside the release run: "check: 13 passed, 0
failed" in 20 min 15 s.
