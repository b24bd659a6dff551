=====================================
Synthesis of the low-power derivative
=====================================

:Run: lp_synth
:Date: 2026-12-24
:Commit: b485874 (46 gates); the 39-gate patch was a trial on 7643271
         that was not committed
:Command: ``make lp-synth``

1 Purpose
=========

The derivative is release 1.1's RTL with the power patch, synthesized anew
with release 1.1's script, views and constraints (7.5 ns for ``core_clk``,
15 ns for ``axi_clk``) and the derivative's own constraint files, whose body
equals release 1.1's. Release 1.1's fresh synthesis of 27,512 cells is the
reference.

2 Results
=========

The table gives the runs. Counts are standard cells without the eight SRAMs
(700,783 um2). The slack is the synthesis estimate of the layout (wires,
clock tree, port buffers) at 7.5 ns.

===========================  ======  ===============  ==========  =========  ================  =============
Run                          Cells   Without buffers  Area (um2)  Registers  Gates (new/unit)  Estimate (ns)
===========================  ======  ===============  ==========  =========  ================  =============
Release 1.1                  27,512  26,733           427,609     4,272      0 / 3             +0.07
Power patch, 39 gates        26,873  26,197           426,080     4,283      39 / 3            +0.07
Power patch, 46 gates, kept  26,769  26,152           425,289     4,285      46 / 3            +0.05
===========================  ======  ===============  ==========  =========  ================  =============

The kept netlist has 743 cells (2.7%) and 2,320 um2 (0.5%) less than release
1.1's. The shifting FIFO's per-entry multiplexers and the ring's wiring
give way to two 8:1 read selections per lane part, the slot decodes and
pointers, and 46 gate cells with their OR of ``scan_en``. The 13 more
registers are the FIFO's two 4-bit slots and the ``landed`` bits of the
three sample pairs and the two sum buffers. The detect bit now travels
inside each 27-bit entry, so the FIFO keeps release 1.1's 448 flip-flops.

Synthesis keeps every instantiated gate. It warns that the design holds 46
cells of ``sg13g2_lgcp_1`` and 3 of ``sg13g2_slgcp_1``, which are on its
list of cells not to use, because it must not infer gates of its own; the
gates stand in the RTL. The worst path of the estimate is the lag loop, as
in release 1.1. The paths into the new gates' ``GATE`` pins kept 6.5 to
6.7 ns of slack, except the head gate of the result FIFO, whose enable
includes ``m_axis_tready`` (about 2.6 ns after its 3.75 ns input delay).

3 Not checked
=============

Synthesis was run once at each patch, at the thread count of make. The
estimate is the synthesis's own and does not include the scan flip-flops
that the flow swaps in after the floorplan.
