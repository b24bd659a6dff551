==============================================
First run of the scan, reset and target checks
==============================================

:Run: check_own_first
:Date: 2026-12-23
:Commit: the commit that adds this record
:Command: ``make check-own check-own-selftest``

1 Result
========

The scan shift simulation, the four-state reset simulation and the target
checks pass on the first routed layout of the 8-lag netlist. Each check was
also seen to fail on a known bad input (section 5). The table below gives the
inputs of the run. The layout files are those that the flow wrote at 05:28,
from the netlist synthesized at 05:03.

============================  ====================================  =====
Check                         Input                                 Result
============================  ====================================  =====
``check-scan-shift``          ``build/flow/final.v``,               pass
                              ``build/flow/scan_chains.txt``
``check-four-state-rtl``      ``rtl/files.f``                       pass
``check-four-state-netlist``  ``build/synth/rdp.v``                 pass
``check-targets``             ``build/flow/final.def``,             pass
                              ``6_detail_place.def``,
                              ``final_slow.spef``,
                              ``final_fast.spef``
============================  ====================================  =====

2 Scan shift
============

The testbench holds ``test_mode`` and ``scan_en`` high and both resets
released, and runs both clock pins at the 40 ns shift period on the same
edges. Each chain receives 843 bits, which is the longest chain plus 320: 64
alternating bits, a walking one over 128 bits, a walking zero over 128 bits,
and a pseudo-random run. The sequences differ between chains. Every bit must
reach ``scan_out`` exactly as many rising edges after it was driven as its
chain has flip-flops. A lockup latch opens while its launching clock is low
and adds no edge, so only the flip-flops of the chain listing are counted.
The simulator runs the kit's cell models in four states with their specify
blocks off. The table below gives the chains.

=====  ===========  ==============  =============
Chain  Flip-flops   Lockup latches  Wrong bits
=====  ===========  ==============  =============
0      523          0               0
1      523          0               0
2      523          1               0
3      523          1               0
4      523          1               0
5      523          0               0
6      523          0               0
7      518          0               0
=====  ===========  ==============  =============

The routed netlist carries 683 clock tree cells, and no bit was lost behind
them in the zero-delay run. The same pass was seen on the netlists of
detailed placement (05:12) and of repair after the tree (05:18).

3 Four-state reset
==================

The simulation starts from X with every input known, holds both resets for
their minimum length of 4 ``axi_clk`` cycles (60 ns) and releases them between
edges. From the release on, the nine control outputs are sampled at every
falling ``core_clk`` edge. The testbench then reads CONFIG, STATUS,
CODE_TAPS, CODE_SEED, IRQ_ENABLE and IRQ_STATUS, writes IRQ_ENABLE and
CTRL.START, and offers 32 beats on the sample stream. The lines below are from
the netlist run, and the RTL and the routed netlist print the same::

   60.00 ns: resets released after 4 axi_clk cycles
   125 samples of 9 control outputs, 9 responses, 0 unknown
   2 samples with unknown outputs before the release
   s_axis_tready high in 59 samples
   XSTATE PASS

Only the two resets released together were run. A reset of one domain alone
is left to the testbench of the design.

4 Targets
=========

4.1 Layout
----------

Utilization is taken from the placed DEF before the clock tree, and the
aspect and the south-pin order from the final DEF. The utilization is only
reported until RTL freeze, and from then on it is held to 52% +/- 1.0 points,
because rounding the core to about 10 um moves it by up to 0.7 points. The
table below gives the figures.

============  ==========================  =======================================
Target        Limit                       Measured
============  ==========================  =======================================
Utilization   52% +/- 1.0 after freeze    52.43% (518,895 um2 of cells,
                                          700,783 um2 of SRAMs, 2,326,451 um2
                                          of core), reported
Aspect        1.8 to 2.2                  1.964 (die 2,200 x 1,120 um)
South pins    order of south_pins.txt     166 pins in order, each within 0.5 um
============  ==========================  =======================================

The floorplan check stops in its routing-layer section on a routed DEF
(``check_floorplan.tcl``, line 204), so the target script compares the south
pins with the order file itself.

4.2 Clock trees
---------------

The clock figures come from one timing session per corner with the router's
SPEF of that corner. Insertion delay is the rising clock arrival at each sink,
measured from the port, with the constraints' 5% derates removed. The
flow's own clock report gives 1.613 ns for the ``core_clk`` registers at the
slow corner with the late derate, which is 1.05 times the figure below. The
table below gives the figures in ns.

===================================  ==========  ==========
Figure                               Slow        Fast
===================================  ==========  ==========
``core_clk`` registers, mean         1.536       0.662
``core_clk`` registers, spread       0.153       0.081
``core_clk`` SRAM clock pins, mean   1.149       0.504
SRAM clock lead on ``core_clk``      0.388       0.158
``axi_clk`` registers, mean          1.676       0.710
``axi_clk`` registers, spread        0.010       0.004
``axi_clk`` less ``core_clk`` mean   0.139       0.048
===================================  ==========  ==========

The SRAM clock pins lead their registers by about the 0.4 ns and 0.16 ns of
the Bourget-RDP specification, section 8.4. The specification sets no limit
on these figures, and they are reported only.

4.3 SRAM input hold
-------------------

Hold slack is taken as the constraints time it, with uncertainty and derates,
at every SRAM input pin. The 28 unused top bits of the two sum SRAMs are tied
and have no path. The table below gives the worst slack in ns.

========  =====  ==========  ==========
Pins      Count  Slow        Fast
========  =====  ==========  ==========
A_DIN     452    0.129       0.020
A_ADDR    64     0.291       0.088
A_WEN     8      0.355       0.097
A_MEN     8      0.396       0.106
A_REN     8      0.375       0.103
========  =====  ==========  ==========

No pin is negative. The fast corner's ``A_DIN`` margin of 20 ps is the
smallest. The limit on hold itself is that of sign-off, so this check only
reports the margin.

5 Selftests
===========

Each check was run on one known bad input and failed with its own message.
The table below gives the faults and what the checks printed.

=====================  =========================================  =========================================
Check                  Fault                                      Output
=====================  =========================================  =========================================
Scan shift             The first lockup latch of the listing      ``chain 2: 524 flops, 844 bits shifted,
                       (chain 2) entered as a flip-flop           342 wrong``, ``SCAN SHIFT FAIL: 1 of 8
                                                                  chains``
Four-state reset       ``RESET_B`` of the ``s_axil_rvalid``       ``60.00 ns: s_axil_rvalid is x``, then
                       flip-flop tied high in the netlist         ``XSTATE FAIL: read of 0x1c not
                                                                  answered``
Targets, layout        ``m_axis_tdata[0]`` and ``[1]`` swapped    ``south_order FAIL ... m_axis_tdata[1]
                       in a copy of the placed DEF                where the file has m_axis_tdata[0]``
Targets, clocks        The placed DEF given as the final one      ``4065 of 4065 core_clk sinks hang on
                                                                  the port or a clock gate, so ... has no
                                                                  clock tree``
=====================  =========================================  =========================================

A missing input stops each check with its name (``check-scan-shift: FAIL,
cannot read build/flow/nonexistent.v``), and a routed DEF without its SPEF
stops the clock figures. An extraction inside the check's own session was
tried first and dropped, because it gave 1.03 ns of ``core_clk`` insertion
delay against 1.54 ns from the router's SPEF.

6 Not checked
=============

The utilization is not held, since the RTL is not frozen. The SPEFs are the
router's extraction, scaled by 1.12 and 0.88 for the two corners, and not
sign-off's own. The scan simulation has no delays, so shift timing rests on
sign-off's ``shift`` mode. Scan capture was not simulated.
