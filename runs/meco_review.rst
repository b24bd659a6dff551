==================================================
Release 1.5: checks added for the review findings
==================================================

:Run: meco_review
:Date: 2026-12-24
:Commit: ec6a228 (74d8857 for the make include)
:Command: ``make meco-lockstep meco-lockstep-selftest meco-mutants
          meco-gate-level meco-liberty meco-selftest-route meco-coverage
          meco-coverage-selftest``, ``make check-four-state
          check-four-state-selftest`` with release 1.5's settings, and
          ``make density-probe``, in the working build

The review of section 15 of the specification left five findings open or
fixed in part (rows R3, R4, R5, R7 and R10 of the design review). Each now
has a check, run on release 1.5's layout as built from release 1.4's
routed database. Nothing in the layout changed: the checks read the final
DEF, netlist, GDS and views of release 1.5, and the bench change is in the
test bench alone.

Reset sweeps around the TLAST edge
==================================

The bench case ``detected_reset_sweep`` was written from the interface
document alone and joins the combined run ``detected``. At each parity of
the edge that accepts the word of bin 255 it enters a core reset at each
of six edges from two before that edge to three after it, once after a
dwell with a detection and once after one without, and places an AXI reset
at six points. It checks the edge and value of every STATUS read, the
first read after each reset, the delivery of the word, DONE and
DWELL_COUNT. The combined run grew from 32 to 68 dwells.

.. code-block:: text

    summary: run detected, 68 dwells captured, 58 delivered, 10 lost to resets, ... 17243 words checked, 95 detected
    detected: 42 dwell summaries read, 29 with DETECTED 1, 16 cut by a core reset, 0 missed
    BENCH PASS

The case fails on release 1.4's RTL (31 failures) and on three copies of
the result block's RTL made for the purpose: DETECTED without its core
reset (137 failures), DETECTED updated a core cycle late (18, at the points
where the word is accepted between axi edges) and DETECTED cleared a
cycle after the reset enters (4, at the interface row of a core reset
between the accepting edge and DONE's axi edge). The seven earlier cases
pass on the last copy. The case showed that the interface row gave no
readable window when the reset enters at the accepting edge, and the row
now says so. BUSY and ARMED are not checked around the edge.

Lockstep allowance narrowed
===========================

Inside the allowance of review row M3 the lockstep now requires release 1.4
to read 0 in bit 4, and release 1.5 the dwell summary that it follows at
the result stream's ports, or one value for the whole window where the
summary moved at the accepting edge. Two first tries failed on correct
designs and were changed:

1. Closing the window when the AXI reset pin is seen low failed the runs
   ``threshold`` and ``detected``, because the register block's reset acts
   two edges after the pin and the read data still hold bit 4 there. A
   window that sees the pin low now keeps only the allowance.
2. Clearing the summary at the first core edge that sees the reset pin low
   failed the sweep twice: a read at that edge still returns DETECTED, and
   a word of bin 255 can still be accepted there. The summary is now
   cleared at the second edge, where the block's synchronized reset acts.

.. code-block:: text

    run                    verdict  core_edges  axi_edges  windows  allowed  checked  seconds
    threshold              PASS         252962     126481       12   180948   180928       24
    detected               PASS        1193124     596562       82   330483   330473      102
    meco-lockstep: PASS, 12 runs of meco/design.json with release 1.4 in lockstep
    stuck_bit4, extreme: LOCKSTEP FAIL s_axil_rdata[4] at the core_clk rising edge at 132161.250 ns
        inside a STATUS read's window: release 1.5 reads 0, the summary 1
    meco-lockstep-selftest: each fault of the read data fails the lockstep

The self-test's new fault, a STATUS read with bit 4 at 0 as release 1.4
reads it, passed the old allowance and fails the new check alone.
Sign-off's own bench build, which is optimized, ran the 12 runs of the
design file in 16.4 s together (``detected`` 6.5 s), inside its 40 s
budget, and ``signoff run signoff/rdp_meco.toml --only bench`` passed 16
of 16 items with the sweep in the extra bench as well. The other
three faults fail as before. With the sweep the run ``detected`` takes
102 s in the lockstep's build, which is not optimized, against 55 s
before. The mutants of the changed RTL are still 14 of 14 killed, and
``regs_ungated`` still by ``detected`` alone.

Final netlist from X
====================

The four-state run of the project's own checks now takes release 1.5's
final netlist, which alone holds the two used spare flip-flops, in place of
the synthesized reference. ``make meco-gate-level`` runs the combined run
``detected`` on the same netlist in four states from X, and cuts the reset
of each used spare flip-flop in a copy:

.. code-block:: text

    check-four-state-netlist: XSTATE PASS (build/checks-meco/xstate/netlist.log)
    detected: 42 dwell summaries read, 29 with DETECTED 1, 16 cut by a core reset, 0 missed
    spare_14_flop_q unreset: BENCH FAIL read of 0x04 accepted at cycle 34 returned 000000X0, expected 00000000
    spare_1_flop_q unreset: BENCH FAIL read of 0x04 accepted at cycle 294896 returned 00000010, expected 00000000
    meco-gate-level: PASS, run detected on the final netlist from X, and each unreset spare flip-flop fails it

The unreset running flag shows only after a core reset cuts a dwell that
had set it, which the case ``detected_reset_core`` does.

Timing models arc by arc
========================

``make meco-liberty`` compares release 1.5's models with release 1.4's:
the same 287 pins and 522 arcs at both corners. Tables whose breakpoints
differ are listed and their values not compared (12 at the slow corner,
6 at the fast corner: ``m_axis_tdata[25]``, ``m_axis_tlast`` and
``s_axil_araddr[3:2]``). The largest changes are the setup times of the
inputs whose nets the change loads:

=============================  ==============  ==============
Arc                            Slow (ns)       Fast (ns)
=============================  ==============  ==============
``s_axil_arvalid`` setup       up to +0.84     up to +0.26
``s_axil_araddr[7:4]`` setup   up to +0.32     up to +0.09
``m_axis_tready`` setup        up to +0.31     up to +0.10
=============================  ==============  ==============

The setup of ``s_axil_arvalid`` at the smallest slews goes from -0.20 to
+0.64 ns at the slow corner, as the read-accepted net ``_00826_`` now also
drives group 13's NAND gate. Sign-off's port timing of release 1.5 still
passes with the SDC's input delays. The self-test gives the first arc of
``s_axil_rdata[4]`` another related pin, and the comparison fails on it.

Route of a mapping into group 8
===============================

``make meco-selftest-route`` maps DETECTED into group 8, as first tried
(run record ``meco_change``), and routes it by the kept method. The route
stops as it must:

.. code-block:: text

    meco_2_route_1 router violations 1
    violation type: Metal Spacing  srcs: net:eco_detected_next iterm:spare_8_buf_0/X  on Layer Metal1
    meco-selftest-route: DETECTED in group 8 stops the change's route on a router violation

Spare coverage by cell type
===========================

The coverage check reports, as a figure, the cells beyond 200 um of the
nearest free cell of each type, with every cell of a complete group that
the mapping does not name counted as free:

==================  ==========  ===============  ==========  ===============
Cell type           Free, 1.4   Beyond, 1.4      Free, 1.5   Beyond, 1.5
==================  ==========  ===============  ==========  ===============
``sdfrbpq_1``       36          0                34          2,791
``mux2_1``          36          0                33          3,084
``nand2_1``         36          1                34          986
``inv_1``           72          0                68          946
``nor2_1``          36          0                35          661
``a21oi_1``         36          0                35          619
``buf_4``           36          0                35          339
``o21ai_1``         36          0                36          0
``tielo``           108         0                108         0
==================  ==========  ===============  ==========  ===============

A mapping that names ``spare_0_flop_0``, a cell of an unused group, is
refused. The group table of the report now marks groups 1, 13 and 14 as
used, where it printed them as incomplete although the verdict counted
them right.

Metal density
=============

``make density-probe`` runs sign-off's DRC on release 1.5's GDS from a
copy of ``rdp_meco``'s configuration with the kit's density rules turned
on. It is a measurement and stays out of sign-off and the release, since
the block carries no fill in any release. 13 density rules fail, every one
a minimum: global density and the 800 x 800 um window coverage. No
maximum is exceeded.

==========  ==========  ================
Layer       Density     Kit's range
==========  ==========  ================
Activ       30.85%      35% to 55%
GatPoly     22.23%      at least 15%
Metal1      26.06%      35% to 60%
Metal2      15.37%      35% to 60%
Metal3      17.72%      35% to 60%
Metal4      16.98%      35% to 60%
Metal5      11.26%      35% to 60%
TopMetal1   5.55%       25% to 70%
TopMetal2   0.00%       25% to 70%
==========  ==========  ================

The windows below 25% number 3 on Metal1, 10 on Metal2, 8 on Metal3, 9 on
Metal4 and 10 on Metal5. Release 1.4's GDS differs from release 1.5's on
Metal1 to Metal4 alone, by 2,467 um of added wire, so its densities are
the same to within a few hundredths of a percent; it was not run. The top
must fill Activ, GatPoly is met, and every metal needs fill over the
block's area, which the integration notes state. Adding fill inside the
block would change the base masks that release 1.5 keeps.

The density run took 20 minutes with 4 cores beside a release run.
