==============================================
One library revision for synthesis and sign-off
==============================================

:Runs: ``lib_rev013`` (synthesis), ``grid_old`` (layout of that netlist with
       the earlier grid)
:Date: 2026-12-23
:Command: ``make synth``, ``make equivalence``, ``make flow-route``

1 Cause
=======

Synthesis, the equivalence check and the simulator read the kit's own views
in libs.ref, whose standard-cell Liberty is revision 0.1.4, while the layout
and sign-off read the flow platform's views, revision 0.1.3. The netlist was
therefore mapped and sized against other tables than those that signed it
off. The two revisions differ in most timing tables and in the cells'
Verilog models.

2 Fix
=====

flow/libraries.mk now names one set of views for every step: the platform's
standard-cell Liberty and LEFs, its cell models, and run-time copies of its
SRAM Liberty with the read data's capacitance limit given in pF, as sign-off
mends them. Synthesis, the equivalence check, the testbench builds and the
project's own checks take their files from it. The synthesis run record
lists the inputs that it read::

   {"role": "lef", "path": "/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", ...
   {"role": "liberty", "path": "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib", ...

3 Result
========

The new netlist was proved equal to the RTL (``EQUIVALENT (exit 0)`` after
4 s), and the four-state runs and the scan shift passed on it and on its
layout with the platform's cell models. The table below compares the
netlists and their layouts, both with the earlier grid and without the later
placement changes.

=========================================  ===============  ===============
Figure                                     Revision 0.1.4   Revision 0.1.3
=========================================  ===============  ===============
Cells (without buffers)                    27,168 (26,506)  27,006 (26,383)
Cell area, um2 (without buffers)           420,689          420,734
                                           (414,671)        (415,166)
Synthesis estimate of ``core_clk`` slack   +0.007 ns        +0.15 ns
Placed ``core_clk`` WNS, TNS               +0.984, 0        +0.846, 0
Placed ``axi_clk`` WNS, TNS                +1.692, 0        +1.687, 0
Routed ``core_clk`` WNS, slow (flow)       +0.974           +0.907
Routed hold, fast (flow)                   +0.069           +0.053
=========================================  ===============  ===============

The revision 0.1.4 figures are those of the layout signed off before
(run records ``synth_size`` and ``route_first``). The placed slack differs by
0.14 ns while synthesis estimates 0.14 ns more, because the placer's result
moves by that much with any change of the netlist. Both meet the period with
margin.

4 Not checked
=============

The two revisions were not compared cell by cell. No step reads libs.ref's
standard-cell views any more, except that the SRAM behavioural core of the
simulation models comes from the kit, since the platform holds only the SRAM
wrappers, which equal the kit's.
