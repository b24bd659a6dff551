===============================================
Metal-only change: STATUS.DETECTED from spares
===============================================

:Run: meco_change
:Date: 2026-12-24
:Commit: 57984a1
:Command: ``make meco-flow meco-views``, then ``make meco-wires``,
          ``make meco-coverage`` and ``make meco-selftest``

Release 1.5 takes release 1.4's routed database, rebuilt by make and
checked against the digest ``meco/release_1_4.sha256``, and wires fourteen
spare cells of groups 1, 13 and 14 into it as ``meco/mapping.txt`` names
them. No cell is added, removed, moved or resized. The change stage
refuses the mapping when a named cell is missing, of another master or
already used (``make meco-selftest``, three refusals seen).

Mapping
=======

The cells used and their functions are listed below, as the spare map
``build/meco/views/rdp_spare_map.txt`` marks them.

=====  =================  ================  ====================================
Group  Instance           Cell              Function
=====  =================  ================  ====================================
1      spare_1_flop_0     sg13g2_sdfrbpq_1  running flag
1      spare_1_nor_0      sg13g2_nor2_1     running flag or DETECT, low
1      spare_1_inv_0      sg13g2_inv_1      running flag or DETECT
1      spare_1_nand_0     sg13g2_nand2_1    TLAST word accepted, low
1      spare_1_inv_1      sg13g2_inv_1      TLAST word accepted
1      spare_1_aoi_0      sg13g2_a21oi_1    running flag unless TLAST
1      spare_1_mux_0      sg13g2_mux2_1     running flag next state
14     spare_14_flop_0    sg13g2_sdfrbpq_1  DETECTED
14     spare_14_mux_0     sg13g2_mux2_1     DETECTED next state
13     spare_13_nand_0    sg13g2_nand2_1    STATUS read accepted, low
13     spare_13_inv_0     sg13g2_inv_1      DETECTED, low
13     spare_13_inv_1     sg13g2_inv_1      DETECTED, held back for hold
13     spare_13_buf_0     sg13g2_buf_4      DETECTED, held back for hold
13     spare_13_mux_0     sg13g2_mux2_1     read data bit 4 next state
=====  =================  ================  ====================================

Groups 1 and 14 are ``core_clk`` groups, at about 230 um and 190 um from the
result FIFO's accepted-word gate, and group 13 is the ``axi_clk`` group
at the register block. Group 13's inverter pair and buffer delay DETECTED
into the read data register, for hold on the new crossing (run record
``meco_paths``). Group 1 keeps its buffer, its o21ai and its three ties
unused, group 14 ten cells and group 13 seven, and the other 33 groups
stay complete and unused.

Nets and taps
=============

Twenty-seven nets changed, all named by the mapping or tie nets of the
three groups. Twelve are new, eight were routed anew (the seven tie nets
that lost loads, one of which keeps only its tie cell, and the read data
register's D net ``_00899_``, whose driver is now the group 13
multiplexer), and seven gained loads and kept every
wiring element of release 1.4. The taps are listed below.

==================  =====================================  =====  =====
Net                 Signal                                  Pins   Pins
                                                            1.4    1.5
==================  =====================================  =====  =====
``_00618_``         accepted result word (TVALID and        5      7
                    TREADY)
``net13668``        head word's TLAST bit                   5      6
``net13659``        head word's DETECT bit                  4      5
``_00826_``         read accepted                           6      7
``_00833_``         read address is STATUS                  5      6
``spare_1_flop_q``  running flag, and its scan link         2      4
``spare_14_flop_q`` DETECTED, and its scan link             2      4
==================  =====================================  =====  =====

The TLAST net keeps its Metal5 segment (x 334.6 to 391.2 um) and both
Via4. Its branch leaves its Metal3 stub at the pin near (391.2, 55.0) um.

Layers
======

The comparison of the final DEF with release 1.4's
(``build/meco/flow/reports/meco_wires.rpt``) finds the components, pins
and supply wiring unchanged and only the 27 nets above changed. The
shapes per layer are given below.

==========  ============  ==============  =============  ===============
Layer       Shapes added  Shapes removed  Wire added um  Wire removed um
==========  ============  ==============  =============  ===============
Metal1      52            43              0.0            4.2
Via1        51            36
Metal2      197           113             318.3          79.3
Via2        56            22
Metal3      152           37              628.5          51.8
Via3        30            0
Metal4      55            0               1,520.2        0.0
Via4        0             0               0.0            0.0
Metal5      0             0               0.0            0.0
==========  ============  ==============  =============  ===============

The change needs the Metal1 to Metal4 and Via1 to Via3 masks. The GDS
comparison with release 1.4's (``make meco-masks``) finds only the
drawing layers of Metal1 to Metal4 and Via1 to Via3 changed and every
other layer, base layers, pins, Metal5 and above included, identical; it
fails, as it must, on a copy with a box added on Activ and on Metal5. The
masks of release 1.4 therefore serve the base layers, and sign-off's frozen
check holds placement, base layers, clock tree, Metal5, Via4, TopVia1 and
TopMetal1 (run ``meco_signoff``).

Coverage after the change
=========================

The coverage check takes groups 1, 13 and 14 as used and passes with the
other 33 groups complete, unused and rightly wired. Its figures on
release 1.4 and 1.5 are compared below.

========================================  ===========  ===========
Figure                                    Release 1.4  Release 1.5
========================================  ===========  ===========
Complete, unused groups                   36           33
Cells beyond 200 um of such a group       0            3,171
Worst distance (um)                       194.4        381.5
core_clk flip-flops beyond 200 um of a    262          596
spare flip-flop of their clock
axi_clk flip-flops beyond 200 um of a     2            51
spare flip-flop of their clock
========================================  ===========  ===========

``runs/img/meco_groups.png`` (``make meco-picture``) draws the three
used groups in blue and the reach of the 33 groups left. The worst cells
lie around group 13 in the west of the register block,
which group 13 alone reached. The check's self-test on release 1.5
refuses seven bad inputs, among them a mapping that names unused group 0
as used.

Failed attempts
===============

Each attempt below was stopped or changed for the reason given.

1. The whole design routed again after the edit, with the top layer at
   Metal4. The router routed every net anew and stopped with 1,084
   violations. Stopped after one run.
2. Release 1.4's wires loaded as they are. The router spliced the new
   branch onto the DETECT net, but moved a Metal3 segment of ``net2703``
   and rerouted a tie net of group 1 that the change had not named.
3. Every wire held fixed, DETECTED in group 8 and the top layer at
   Metal5. The nets from group 1 to group 8 crossed the combiner's lane 1
   on Metal5 (two Metal5 segments and four Via4), 50 Metal1 spacing
   violations were left, and the router put metal patches on the pins of
   26 nets that the change does not name.
4. The same with the top layer at Metal4. Metal5 stayed clear, but the
   router took the TLAST net's Metal5 segment for wire above its top
   layer and rebuilt the connection on Metal3 beside it, a ring. One
   violation was left in group 8, where the multiplexer's output can only
   be reached by a Via1 on the cell edge, against the unused buffer's
   output.
5. Only the changed nets' routes were put back into release 1.4's DEF.
   The router's check then found only the group 8 violation, so the
   patches on other nets had not been needed.

The kept method holds every wire fixed with Metal5 as the top layer, so
that the TLAST net's Metal5 segment counts as connected, gives a net that
gains two loads one load in each of two routing rounds, so that no ring
can form, takes DETECTED from group 14, and puts only the changed nets'
routes into release 1.4's DEF. Both rounds end with no violation, no
wiring fault and no antenna violation.

Not checked: the DRC deck and LVS on release 1.5 run in the sign-off
alone, and the metal density of the changed layers is not checked, as
for every release.
