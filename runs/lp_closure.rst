===================================
Closure of the low-power derivative
===================================

:Run: lp_closure
:Date: 2026-12-24
:Commit: 7643271 (flow), b485874 (46-gate patch)
:Command: ``make lp-place``, ``make lp-route``, then ``signoff run
          signoff/rdp_lp.toml --out build/trial/lp_full1`` (whole check)

1 Flow
======

The derivative ran release 1.1's stages with the derivative's netlist and
constraints and one setting of its own, ``FLOW_GATE_CELLS``, which moves the
46 new gates to the centre of their loads before the unit gates. The
floorplan is release 1.0's, and no region was changed: the placed report
showed no class of path that a region would shorten.

Two runs stopped before routing and were mended at their cause.

- The scan swap stopped on its first run: "clock gate
  u_capture_gate.u_cell has SCE on _00631_, not scan_en". ``scan_en`` now
  also feeds the 46 OR gates of the new gates' enables, so synthesis put a
  ``sg13g2_buf_4`` between the port and the unit gates' test pins. The
  stage's check now follows the test enable up through buffers to the port.
  Releases 1.0, 1.1 and 1.2 rebuilt to their digests after the change.
- Sign-off's coverage and mutant checks failed on the first whole run,
  because the gate checker of the extra bench failed every run in which a
  gate never pulsed, and no single run uses all 15 FIFO storage entries.
  The extra bench now lists a run's idle gates, and make's own run of the
  checker requires every gate to pulse in one of its runs.

2 Timing by stage
=================

The table below gives the worst slack of each stage in ``func``, with TNS
0 throughout. The placed ``core_clk`` slack was well inside the 5% of the
period that routing asks for, so the layout went on to routing unchanged.

================================  ===================  ==================  =======================  ==============================
Stage                             core_clk setup (ns)  axi_clk setup (ns)  Hold, fast (ns)          Note
================================  ===================  ==================  =======================  ==============================
Detailed placement, ideal clocks  +1.126               +1.993                                       53% utilization
Clock tree and repair, slow       +0.905               +1.317
Clock tree and repair, fast       +2.176               +2.027              +0.051 core, +0.059 axi
Global route, slow                +0.859               +0.861                                       overflow 40 tracks on 31 edges
Final, slow (flow extraction)     +0.849               +0.910
Final, fast (flow extraction)     +2.515               +1.974              +0.070 core, +0.076 axi  router violations 0
Sign-off trial, slow              +0.849
Sign-off trial, fast              +1.958                                   +0.077
================================  ===================  ==================  =======================  ==============================

The worst path of the final layout is the core reset's recovery path from
its synchronizer's second stage to a sample pair's new ``landed`` bit
(+0.849 ns), through the buffers that repair strings along the reset net to
the far end of the sample store. The lag loop follows at +0.861 ns and the
SRAM read path at +1.679 ns, with the flow's extraction. The release run
gives the classes with sign-off's extraction (run record ``release_1_3``). No new
gate's enable came within 2 ns of the period: the worst, the result head's
from ``m_axis_tready``, is a port path and was reported by sign-off's port
checks. Global routing ended with 40 tracks over the router's adjusted
capacity at the mouths of the first SRAM pair's landing registers, as in
release 1.2 (46) and release 1.0 (34), and detailed routing ended with no
violation.

3 Sign-off
==========

The first whole sign-off of the routed layout passed 28 checks and failed
three: coverage and mutants (the gate checker's idle rule, section 1) and
record (no row for ``rdp_lp`` in the record of figures yet). Timing,
electrical rules, DRC (0 markers), LVS, antennas, IR drop, the frozen slot
comparison, equivalence of the synthesized and final netlists with the RTL,
and the power goal (46.49 mW) passed. With no violation on the routed
database there was no class to close and nothing for an ECO stage to mend,
so none ran.

4 Not checked
=============

No run was made with the gates' registers clustered by placement groups,
and the residual global-route overflow was not chased, since detailed
routing cleared it.
