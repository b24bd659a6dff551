==================================================
Release 1.5: metal-only change, STATUS.DETECTED
==================================================

:Run: release_1_5
:Date: 2026-12-24
:Commit: 092cdfe, then f4b9f6c
:Command: ``make release`` in a clean clone of 092cdfe, with an empty build
          folder and an empty home, beside a CI run for its first 23
          minutes; after it stopped, the rest of the release target in the
          same clone on f4b9f6c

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

The run then passed the own checks of releases 1.0 to 1.4 and stopped at
release 1.5's: ``check-scan-shift: FAIL, cannot read
build/meco/flow/scan_chains.txt``, after 73 min 38 s. The chain list is
made by ``meco-flow`` but was not a prerequisite of ``meco-build``, which
the release target builds. Commit f4b9f6c adds it and changes nothing
else. The clone was moved to f4b9f6c, whose layout inputs equal 092cdfe's,
and the recipe lines of the release target from release 1.5's own checks
to its end ran there:

.. code-block:: text

    check-scan-shift: SCAN SHIFT PASS (build/checks-meco/scan/shift.log)
    check-four-state-rtl: XSTATE PASS (build/checks-meco/xstate/rtl.log)
    check-four-state-netlist: XSTATE PASS (build/checks-meco/xstate/netlist.log)
    LAYOUT TARGETS PASS on build/meco/flow/final.def, placed design build/spare/flow/6_detail_place.def
    spare_coverage: PASS, 36 complete groups, 3 used as the mapping names (1 13 14), ...
    meco_wires: PASS, only the named nets changed, and each net that gained loads kept its wiring
    compare_masks: PASS, only Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 may differ, and no other layer does
    meco-lockstep: PASS, 12 runs of meco/design.json with release 1.4 in lockstep
    meco-lockstep-selftest: each fault of the read data fails the lockstep
    meco-mutants: 14 of 14 mutants killed, survivors: none
    meco-locked-bench: 4 of 12 runs pass, 8 stop at a STATUS read that differs in bit 4 alone
    meco_paths fast    read_data_bit_4  setup   5.202 ns ...  hold   0.113 ns from spare_14_flop_0/Q
    READ BACK PASS on build/meco/views (51 items), and on the five other view sets
    release: SIGNOFF PASS on the six configurations, own checks, critical paths and views read back on f4b9f6c

The rest took 20 min 47 s.

A single uninterrupted ``make release`` of f4b9f6c has not been run.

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

Not checked: metal density (no fill, as in every release); Liberty arcs
arc by arc against release 1.4's; the CI time of this commit alone (CI
took 22 min 36 s beside this release run, and 29 min 38 s alone on
commit 7f460a2, before the change's sign-off bench left CI).
