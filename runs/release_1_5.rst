==================================================
Release 1.5: metal-only change, STATUS.DETECTED
==================================================

:Run: release_1_5
:Date: 2026-12-25
:Commit: 8511485
:Command: ``make release`` in a clean clone of 8511485, with an empty build
          folder and an empty home, beside a CI run of the same commit for
          its first 24 minutes

The run rebuilt releases 1.0 to 1.4 from committed files and checked them
against their recorded digests (release 1.4's final DEF against
``meco/release_1_4.sha256`` before the change's first stage), applied the
change's mapping to release 1.4's routed database, and signed off all six
configurations at the release bars:

.. code-block:: text

    SIGNOFF PASS rdp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rdp_detect: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rdp_160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rdp_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rdp_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rdp_meco: 31 passed; not applicable: rebuilt, levels, faults

It then ran the own checks of all six layouts and read back the six view
sets. Release 1.5's own checks gave:

.. code-block:: text

    check-scan-shift: SCAN SHIFT PASS (build/checks-meco/scan/shift.log)
    check-four-state-netlist: XSTATE PASS (build/checks-meco/xstate/netlist.log)
    LAYOUT TARGETS PASS on build/meco/flow/final.def, placed design build/spare/flow/6_detail_place.def
    spare_coverage: PASS, 36 complete groups, 3 used as the mapping names (1 13 14), ...
    meco-coverage-selftest: a mapping that names a cell of an unused group fails
    meco_wires: PASS, only the named nets changed, and each net that gained loads kept its wiring
    compare_masks: PASS, only Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 may differ, and no other layer does
    meco-liberty: PASS, the same pins and arcs at both corners, and a changed arc fails
    meco-selftest-route: DETECTED in group 8 stops the change's route on a router violation
    meco-lockstep: PASS, 12 runs of meco/design.json with release 1.4 in lockstep
    meco-lockstep-selftest: each fault of the read data fails the lockstep
    meco-mutants: 14 of 14 mutants killed, survivors: none
    meco-gate-level: PASS, run detected on the final netlist from X, and each unreset spare flip-flop fails it
    meco-locked-bench: 4 of 12 runs pass, 8 stop at a STATUS read that differs in bit 4 alone
    READ BACK PASS on build/meco/views (51 items), and on the five other view sets
    release: SIGNOFF PASS on the six configurations, own checks, critical paths and views read back on 8511485

The whole target took 110 min 18 s. The four-state run takes release 1.5's
final netlist, and the timing-model comparison, the group-8 route and the
run on the final netlist are the checks added for the review findings (run
record ``meco_review``).

The same target ran once more, uninterrupted, in a clean clone of e5f4047,
before those checks were added: the same six verdicts and own checks, in
97 min 58 s, ending "release: SIGNOFF PASS on the six configurations, own
checks, critical paths and views read back on e5f4047". The two runs built
release 1.5's final DEF and netlist to the same digests, their GDS files
differ in no shape on any layer (layer-by-layer comparison), and every
sign-off figure of the six configurations is the same. Commit e5f4047's
layout inputs are those of f4b9f6c, on which the first release run had
been split: ``make release`` of 092cdfe stopped at release 1.5's own checks,
because the scan chain list was not a prerequisite of ``meco-build``, and
the rest of the target ran in the same clone on f4b9f6c.

Release 1.4 against release 1.5
===============================

The figures of the two releases, from the sign-off runs of this release
run, are compared below. Power is sign-off's split on the workload.

==========================================  ====================  ====================
Figure                                      Release 1.4           Release 1.5
==========================================  ====================  ====================
Power, workload (mW)                        47.33                 47.31
Of it, clock network (mW)                   8.66                  8.66
Of it, sequential (mW)                      19.21                 19.19
Of it, combinational (mW)                   12.60                 12.60
Of it, SRAMs (mW)                           6.87                  6.87
``core_clk`` setup, ``func``, slow/typ/fast +0.435/+1.891/+2.476  +0.435/+1.711/+2.371
``axi_clk`` setup, ``func``, slow/typ/fast  +0.763/+1.497/+1.935  +0.765/+1.498/+1.935
``core_clk`` setup, ``shift``               +10.919/+13.002/      +10.913/+12.999/
                                            +14.223               +14.222
``axi_clk`` setup, ``shift``                +12.757/+14.161/      +12.751/+14.157/
                                            +14.985               +14.982
``core_clk`` hold, slow/typ/fast            +0.221/+0.121/+0.064  +0.221/+0.121/+0.064
``axi_clk`` hold, slow/typ/fast             +0.270/+0.138/+0.073  +0.270/+0.138/+0.073
Placed cells (spares)                       33,974 (432)          33,974 (432, 14 used)
Cell area (um2)                             564,362               564,362
Wire (m)                                    2.221                 2.223
Vias                                        239,070               239,149
Static IR drop, VDD / VSS                   0.108% / 0.131%       0.108% / 0.131%
Scan chains                                 7 x 541 + 534         7 x 541 + 534
Complete, unused spare groups               36                    33
Cells beyond 200 um of such a group         0                     3,171 (worst 381.5 um)
Masks changed against release 1.4           (none)                Metal1 to Metal4,
                                                                  Via1 to Via3
==========================================  ====================  ====================

Hold slacks are the same in both modes. TNS is 0 everywhere. The
``core_clk`` setup slack at the typical and fast corners fell by 0.18 and
0.11 ns on the accepted-word net's paths, whose branch to group 1 is about
230 um long (run record ``meco_paths``); the slow corner's worst path is
release 1.4's. The new crossing, DETECTED into read data bit 4, keeps
+0.113 ns of hold at the fast corner. Sign-off's frozen check held ports,
pins, pin order, outline, placement, base layers, clock tree and the
Metal5, Via4, TopVia1 and TopMetal1 layers against release 1.4's final
DEF, and counted 0 cells added, removed, moved or resized and 27 nets
rerouted.

The kit's density rules fail on the GDS of release 1.5, which carries no
fill, as every release (run record ``meco_review``); sign-off runs without
them. The timing models have the same 287 pins and 522 arcs as release
1.4's. CI took 20 min 54 s alone on e5f4047, at its landing, and 24 min
20 s on 8511485 beside this release run, whose lockstep run ``detected``
now holds the reset sweep. Alone, in a clean clone of fecf438 (records
only after 8511485) with an empty home, CI took 21 min 36 s.
