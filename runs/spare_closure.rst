=====================================
Timing closure of the spare-cell base
=====================================

:Run: spare_closure
:Date: 2026-12-24
:Commit: e159b03
:Command: ``make spare-views``, ``make signoff-run-spare
          SIGNOFF_FLAGS=--record`` (run ``spare_signoff``), then ``make
          spare-classes`` and ``make lp-classes`` with each sign-off run's
          extraction (``SPARE_SPEF_slow``, ``LP_SPEF_slow`` and the fast
          ones)

1 Result
========

The base was laid out once with release 1.3's stages and settings and the
spare step. Sign-off found no violation on the routed database, so no ECO
stage ran, and every closure class keeps positive slack at both corners.
The flow's own final slack of ``core_clk`` at the slow corner was +0.354 ns
against sign-off's +0.435 ns.

.. code-block:: text

   SIGNOFF PASS rdp_spare: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=47.33 period_ns=7.5 setup_slack_ns=0.43462 hold_slack_ns=0.06397 ...

The table below gives each class's worst slack with sign-off's extraction,
release 1.3 from run ``lp_signoff`` and release 1.4 from run
``spare_signoff``.

================  ==============  ==============  ==============  ==============
Class             1.3 setup (ns)  1.4 setup (ns)  1.3 hold (ns)   1.4 hold (ns)
================  ==============  ==============  ==============  ==============
lag_loop          +0.940          +0.619          +0.339          +0.341
products          +0.930          +0.434          +0.253          +0.225
sram_read         +1.676          +1.714          +1.586          +1.595
sram_inputs       +3.578          +3.230          +0.179          +0.197
result_ready      +1.019          +0.886          +0.187          +0.203
register_read     +3.500          +3.424          +0.230          +0.237
core_to_axi       +1.040          +1.335          +0.174          +0.195
axi_to_core       +2.057          +1.582          +0.311          +0.341
reset_pins        +2.832          +2.739          -               -
axi_reset_arcs    +1.034          +0.433          +0.737          +0.706
core_reset_arcs   +0.341          +0.403          +0.220          +0.203
================  ==============  ==============  ==============  ==============

2 Where the slack went
======================

The base lost up to 0.5 ns of setup slack on three classes, although no
path of the function changed. The placement differs, since the 36 fixed
groups stand where release 1.3 had logic, and the clock tree is about
0.1 ns longer (run record ``spare_clock_tree``).

- Products: the worst path now starts at ``u_combiner.control[27]``, whose
  net reaches the multipliers of a lane through two ``sg13g2_buf_1``
  repair buffers of fanout 7 and 8 (slews of 0.26 ns), where release 1.3's
  worst path started at a lane's own ``sum_i`` register. Its data path is
  6.36 ns against 5.95 ns.
- Lag loop: the data path grew from 5.95 to 6.21 ns and the launching
  clock arrives 0.10 ns later, partly made up by 0.06 ns at the capture.
- AXI reset arcs: the path into ``u_result.threshold_armed[10]`` through
  its set arc.

The repair behind the clock tree works on setup paths below its margin
of 0.10 ns, so a path with 0.4 ns in hand is left as placed. No further
repair or ECO was run, because every class and the release bars are met at
every corner.

3 Not checked
=============

Whether another placement seed or tighter repair margins would give back
the 0.5 ns was not tried.
