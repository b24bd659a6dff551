=======================================
Closure of the compact derivative
=======================================

:Run: compact_closure
:Date: 2026-12-25
:Commit: 4075317 (first layout), 7db83ac (layout with the reset arcs
         timed in the repair)
:Command: ``make compact-route``, ``make signoff-run-compact`` (the second
          with ``SIGNOFF_FLAGS=--record``), ``make compact-classes`` at the
          repair stage and on the final layout with sign-off's extraction,
          ``make clock-tree-report FLOW_OUT=build/compact/flow``

1 First layout
==============

The first routed layout (attempt 5 of run record ``compact_floorplan``)
ended detailed routing with 0 violations, and its whole sign-off run
passed every check but the record, which needs the configuration's first
row:

.. code-block:: text

   SIGNOFF FAIL rdp_compact (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   figures: ... power_mw=47.387 period_ns=7.5 setup_slack_ns=0.85329 hold_slack_ns=0.077122 ...

Release 1.4's worst ``core_clk`` class was the combiner products through
two repair buffers on ``u_combiner.control[27]`` (run record
``spare_closure``). Read on the layout after the repair behind the clock
tree, with estimated wires, the products class starts at
``u_combiner.control_first[9]`` with +0.970 ns, and ``control[27]`` leads
no worst path of the class. That class does not return.

The class report showed one class missed. The core reset's arcs, from the
core reset synchronizer through the clear arcs of core registers into
``axi_clk`` registers, had -0.487 ns at the repair stage and -0.551 ns on
the final layout with sign-off's extraction (release 1.4: +0.403 ns).
Sign-off leaves set and clear arcs out, so its timing passed. The path
runs through 13 ``load_slew`` buffers of the repair in series, mostly
``sg13g2_buf_1``, on the reset net from ``u_core_reset.u_bypass`` to
``u_ctrl.event_done``, 3.7 ns of the 7.5 ns:

.. code-block:: text

   0.193    9.994 v u_core_reset.u_bypass/X (sg13g2_mux2_1)
   0.126   10.119 v load_slew13986/X (sg13g2_buf_1)
   ...
   0.407   13.074 v load_slew14185/X (sg13g2_buf_1)
   0.194   13.536 v load_slew14874/X (sg13g2_buf_8)
   0.273   13.809 v u_ctrl.event_done$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

2 Fix
=====

The repair behind the clock tree times these arcs when
``FLOW_RESET_CROSSING`` is set, as for the 160 MHz grade, with the same
arcs into the reset's own domain left out. The derivative now sets it.
The layout was rebuilt from the repair stage on, and detailed routing
again ended with 0 violations. No violation was left for an ECO stage on
the routed database, so none was run.

3 Result
========

The table below gives each class's worst slack on the final layouts with
sign-off's extraction, setup at the slow corner and hold at the fast one.

================  ===============  ===============  ===============
Class             First layout     Layout, setup    Layout, hold
================  ===============  ===============  ===============
lag_loop          +0.952           +0.847           +0.332
products          +0.928           +0.818           +0.249
sram_read         +1.756           +1.744           +1.600
sram_inputs       +3.258           +3.463           +0.180
result_ready      +1.266           +1.460           +0.145
register_read     +3.672           +3.042           +0.310
core_to_axi       +2.249           +1.608           +0.133
axi_to_core       +1.950           +2.446           +0.278
reset_pins        +2.300           +2.251           -
axi_reset_arcs    +0.671           +1.305           +0.723
core_reset_arcs   -0.551           +1.149           +0.319
================  ===============  ===============  ===============

The second sign-off run passed and recorded the configuration's figures
in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rdp_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=47.274 period_ns=7.5 setup_slack_ns=0.81812 hold_slack_ns=0.073612 ...

The worst ``core_clk`` setup path is now a product of a lane, +0.818 ns
at the slow corner, and the lag loop keeps +0.847 ns. Hold is +0.074 ns
on ``core_clk`` and +0.080 ns on ``axi_clk`` at the fast corner.

4 Clock tree
============

The tree builder put each of the 49 clock gates at the root of its
subtree, as in release 1.4. The table below compares the trees from the
final databases, latency and skew from sign-off's clocks figures
(release 1.5 from its last sign-off run in this build folder).

=================================  ============  ============
Figure                             Release 1.5   Release 1.6
=================================  ============  ============
Clock gates                        49            49
Clock buffers                      868           887
Routed clock wire                  140.2 mm      138.9 mm
Sinks                              4,333         4,334
Latency, slow corner (sign-off)    2.087 ns      1.823 ns
Skew at the registers (sign-off)   0.344 ns      0.227 ns
=================================  ============  ============

The derivative has two more flip-flops than release 1.5's base, DETECTED
and its running flag in the RTL, and one lockup latch fewer.
