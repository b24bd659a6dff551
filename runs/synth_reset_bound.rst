=====================================
Reset bound through the test bypass
=====================================

:Run: synth_reset_bound
:Date: 2026-12-23
:Commit: the commit that adds this record
:Command: ``make synth synth-size``

1 Failure
=========

The RTL made the test bypass of each reset synchronizer a multiplexer cell, so
that the reset cannot glitch when ``test_mode`` and the pin change together.
The next synthesis missed ``core_clk`` by 0.59 ns by its own estimate, at every
size, and used 1,642 buffers against 649 after the fix. Its worst paths all
started at a reset pin and ended at an AXI4-Lite ready output.

=====================================  ===========  ===========  ==========
Path (8 lags)                          Arrival      Required     Slack
                                       (ns)         (ns)         (ns)
=====================================  ===========  ===========  ==========
``axi_rst_n`` to ``s_axil_awready``         11.248       10.658      -0.590
``axi_rst_n`` to ``s_axil_wready``          11.247       10.658      -0.589
``axi_rst_n`` to ``s_axil_arready``         11.128       10.669      -0.460
=====================================  ===========  ===========  ==========

Each path runs from the pin through the bypass cell (``u_axi_reset.u_bypass``),
the whole reset net of the register block and one gate to the port. The ready
outputs are held low during an AXI reset, so they read the internal reset.

2 Cause
=======

The reset pins had a maximum delay from the pin with no end given, so the
bound also covered the paths to output ports. In functional mode the bypass
is held off by ``test_mode`` and the sign-off timer cuts the path, but
synthesis still timed the bypass cell as a live path, and that one path
relaxed the whole clock. In shift mode the bypass is live, and the path from
the pin to the ready outputs is a test-mode feed-through that no tester
times.

3 Fix
=====

In both mode constraints the reset bound now ends at registers
(``-to [all_registers]``). The synchronizer's first stage and, in shift mode,
the reset pins of the flip-flops keep the bound. The paths from a reset pin
to an output port are left untimed, which the early sign-off run accepts
(lock, constrained, exceptions and sdc pass in both modes).

The RTL was changed as well. Logic that reads a reset as data now takes the
synchronizer output, which is a register, so in the RTL of this commit no
functional path starts at a reset pin. The narrowed bound is kept, so that a
later path through the bypass cannot reach an output port.

4 Before and after
==================

The table gives the 8-lag synthesis before and after the change of the
constraints, both on the RTL of that time.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
Cells                       27,367       27,031
Without buffers             25,725       26,382
Buffers                      1,642          649
Area (um2)                 427,347      420,380
Estimated slack (ns)         -0.59        +0.01
Worst path             reset pin    lag loop
=====================  ===========  ===========

At 4 and 16 lags the estimate moved from -0.64 ns to +0.02 ns and +0.11 ns.

5 Not checked
=============

The shift-mode paths from a reset pin to the ready outputs are not timed by
design. Placed timing of the fixed netlist is left to the placement flow.
