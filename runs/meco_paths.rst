=================================================
Timing of the metal-only change's paths
=================================================

:Run: meco_paths
:Date: 2026-12-24
:Commit: 57984a1
:Command: ``make signoff-run-meco SIGNOFF_FLAGS=--record`` (run
          ``meco_signoff``), then ``make meco-paths``, which times the
          final database at each corner with that run's extraction, and
          ``make meco-taps`` with the flow's own extraction

The change loads three registers: the running flag (``spare_1_flop_0``),
DETECTED (``spare_14_flop_0``) and read data bit 4
(``u_regs.s_axil_rdata[4]``). The worst setup and hold slack into each,
in ``func`` with sign-off's extraction, is given below.

================  =======  ==========  =============================  =========
Register          Corner   Setup (ns)  Setup from                     Hold (ns)
================  =======  ==========  =============================  =========
running flag      slow     +0.794      ``m_axis_tready``              +0.719
running flag      typical  +1.969      ``m_axis_tready``              +0.423
running flag      fast     +2.573      ``m_axis_tready``              +0.260
DETECTED          slow     +0.948      ``m_axis_tready``              +0.945
DETECTED          typical  +2.059      ``m_axis_tready``              +0.554
DETECTED          fast     +2.624      ``m_axis_tready``              +0.333
read data bit 4   slow     +3.429      ``s_axil_araddr[4]``           +0.709
read data bit 4   typical  +4.583      ``s_axil_araddr[4]``           +0.341
read data bit 4   fast     +5.202      ``s_axil_araddr[4]``           +0.113
================  =======  ==========  =============================  =========

Every hold path above starts at a spare flip-flop. The one new crossing,
DETECTED into read data bit 4 (``core_clk`` to ``axi_clk``), has +5.251,
+5.875 and +6.227 ns of setup at the slow, typical and fast corners and
+0.709, +0.341 and +0.113 ns of hold, with the constraints' 0.25 ns hold
uncertainty on the crossing. Without group 13's inverter pair and
buffer the same path had +0.041 ns at the fast corner (sign-off's
extraction of the first layout, which took DETECTED straight to the
multiplexer), so the pair and the buffer were added to the mapping. The
0.20 ns that the flow keeps on crossings in its own hold repair is not
reached with the spare cells and is not a sign-off bar.

The five nets that the change taps gain loads and a branch each. Their
worst paths on release 1.4 and 1.5 at the slow corner, with the flow's
extraction, are compared below.

=============  =========================  ===============  ===============
Net            Worst setup endpoint       Release 1.4 (ns) Release 1.5 (ns)
=============  =========================  ===============  ===============
``_00618_``    ``u_result.write_slot[3]`` +0.763           +0.455
``net13668``   ``m_axis_tlast``           +2.657           +2.604
``net13659``   ``m_axis_tdata[25]``       +2.805           +2.749
``_00826_``    read data register         +4.211           +3.454
``_00833_``    ``u_regs.s_axil_rdata[0]`` +3.390           +3.076
=============  =========================  ===============  ===============

The accepted-word net ``_00618_`` loses 0.31 ns, because its branch to
group 1 is about 230 um long. The path stays above the block's worst
``core_clk`` slack at the slow corner (+0.435 ns, unchanged), but it
lowers the worst ``core_clk`` setup slack at the typical and fast corners
from +1.891 to +1.711 ns and from +2.476 to +2.371 ns. Hold through the
five nets is +0.163 ns or more at the fast corner.

Sign-off's verdict on the same layout is SIGNOFF PASS, 30 checks passed,
with TNS 0 in both modes at every corner.
