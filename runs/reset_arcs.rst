===========================================
Resets through set and clear arcs, releases
===========================================

:Run: reset_arcs
:Date: 2026-12-26
:Commit: 48b9414, on the layouts of releases 1.0 to 1.7 as make rebuilds
         them (every digest check of the chain passed)
:Command: ``signoff run signoff/NAME.toml --only power,slack`` for each of
          the eight configurations, for the sign-off extraction, then
          ``make reset-arcs-released`` with ``RESET_ARCS_RUNS`` on those
          runs

1 Check
=======

Each reset clears or sets flip-flops of its own domain whose outputs cross
to the other clock, so the second synchronizer stage reaches the other
domain's data pins through the reset and set pins as a single-cycle path.
Sign-off leaves those arcs out. Until this run only the class report of
releases 1.2, 1.3, 1.4, 1.6 and 1.7 printed the paths, and nothing failed
on a negative slack; releases 1.0, 1.1 and 1.5 had no class run.

``flow/report_reset_arcs.tcl`` now times, for each class, the paths from
the second stage through the ``RESET_B`` and ``SET_B`` pins of the
domain's flip-flops to the ``D`` pins of the other domain's flip-flops,
setup and hold, at the slow corner with the slow extraction and at the
fast corner with the fast one, and fails on a negative slack at either.
The old class also held the direct crossings from the second stage, such
as the core reset into ``u_regs.core_reset_seen``; sign-off times those,
and they gave the old class's hold figures (release 1.2: +0.232 ns,
release 1.3: +0.220 ns at the fast corner).

2 Figures
=========

The table gives the worst slack of each class on each released layout with
the sign-off run's extraction.

=======  ===============  ==========  ==========  ==========  ==========
Release  Class            Setup,      Setup,      Hold,       Hold,
                          slow (ns)   fast (ns)   slow (ns)   fast (ns)
=======  ===============  ==========  ==========  ==========  ==========
1.0      axi_reset_arcs       +1.166      +4.785      +2.333      +0.760
1.0      core_reset_arcs      +1.386      +4.653      +2.185      +0.746
1.1      axi_reset_arcs       +0.547      +4.607      +2.495      +0.802
1.1      core_reset_arcs      +0.796      +4.554      +2.167      +0.739
1.2      axi_reset_arcs       +0.445      +3.800      +2.193      +0.697
1.2      core_reset_arcs      +1.035      +3.783      +2.027      +0.691
1.3      axi_reset_arcs       +1.034      +4.711      +2.241      +0.737
1.3      core_reset_arcs      +0.341      +4.192      +2.265      +0.778
1.4      axi_reset_arcs       +0.433      +4.482      +2.224      +0.706
1.4      core_reset_arcs      +0.403      +4.209      +2.444      +0.811
1.5      axi_reset_arcs       +0.432      +4.481      +2.225      +0.707
1.5      core_reset_arcs      +0.403      +4.209      +2.451      +0.813
1.6      axi_reset_arcs       +1.305      +4.856      +2.293      +0.723
1.6      core_reset_arcs      +1.149      +4.499      +2.058      +0.686
1.7      axi_reset_arcs       +0.864      +4.620      +2.455      +0.786
1.7      core_reset_arcs      +1.298      +4.573      +2.126      +0.715
=======  ===============  ==========  ==========  ==========  ==========

Every release meets both classes, so no layout changes and no row stands
in ``signoff/pending``. The worst setup paths end at ``THRESHOLD``'s arm
copy ``u_result.threshold_armed`` or ``u_codegen`` (AXI reset) and at
``u_regs.dwell_count`` or ``u_regs.s_axil_rdata`` (core reset). Release
1.5's STATUS.DETECTED flip-flop, spare cell ``spare_14_flop_0``, reaches
``u_regs.s_axil_rdata[4]`` through its clear arc at +3.317 ns of setup
(slow) and +0.823 ns of hold (fast), timed on its own with
``-through spare_14_flop_0/RESET_B``.

3 Self-test
===========

On release 1.0's layout, a copy of the SDC with 20 ns of setup and hold
uncertainty from ``axi_clk`` to ``core_clk`` fails ``axi_reset_arcs``
setup and hold at both corners (setup -18.409 ns at the slow corner) and
leaves ``core_reset_arcs`` passing; the copy for the other direction does
the reverse. The figures in section 2 are those of the check as committed;
the release run repeats them.
