==================================
Bourget-RDP integration notes
==================================

1. Block
========

The ``rdp`` block is delivered as one flat, signed-off level in IHP SG13G2.
Its die is 2,200 x 1,120 um with the long edges north and south. Signals use
Metal1 to Metal5, the supply grid ends on vertical TopMetal1 straps that are
the block's VDD and VSS pins, and TopMetal2 is left free for the top. The
ports, registers and handshakes are given in the Bourget-RDP interface, and
the function in the Bourget-RDP specification.

2. Views
========

``make views`` writes the hand-off views into ``build/views``. The table
below lists them.

=======================  ==================================================
File                     Contents
=======================  ==================================================
``rdp.gds``              layout, with the kit's cell and SRAM layouts merged
``rdp.lef``              abstract with pins, obstructions and supply straps
``rdp.v``                final netlist after routing, without supply pins
``rdp_slow.lib``         timing model at slow_1p08V_125C
``rdp_fast.lib``         timing model at fast_1p32V_m40C
``rdp_slow.spef``        parasitics extracted at the slow corner (max RC)
``rdp_fast.spef``        parasitics extracted at the fast corner (min RC)
``rdp_func.sdc``         functional constraints
``rdp_shift.sdc``        scan-shift constraints
=======================  ==================================================

Each timing model is written in a session with its own corner alone, from
the functional constraints without driving cells, so that the fast model
keeps the fast clock-to-output times. The models hold port arcs only. Paths
between registers inside the block, including the crossings between the
two clocks, are closed inside the block and are not visible to the top.

3. Requirements on the top
==========================

3.1 Clocks
----------

``axi_clk`` must be divided from the source of ``core_clk`` with every
``axi_clk`` rising edge on a ``core_clk`` rising edge. The two clock pins
must arrive within 0.2 ns of each other at the block boundary, at every
corner. The block's constraints add this 0.2 ns to the setup and hold
uncertainty of every path between the clocks, so a larger pin skew is not
covered by the block's sign-off and the top must check it. The block's own
insertion delay at the slow corner is about 1.52 ns on ``core_clk`` and
1.68 ns on ``axi_clk`` at the registers, and about 0.66 and 0.71 ns at the
fast corner (first whole sign-off run).

3.2 Resets and test controls
----------------------------

Both clocks must run while either reset is asserted, and each reset must be
held for at least 4 ``axi_clk`` cycles (60 ns). ``test_mode`` and
``scan_en`` must be held low in functional operation. In scan shift both
clocks run at 25 MHz with ``test_mode`` high.

3.3 Port timing
---------------

The port budgets are fractions of the port clock's period, measured from the
mean clock arrival at the block's registers. The sample stream has 40%, the
result stream 50%, and the register port, interrupt and scan ports 55%. Every
input is driven by ``sg13g2_buf_4`` and every output drives 20 fF.

3.4 Supply
----------

The static IR drop limit of 3% is shared between the levels of the
hierarchy, because their drops add. The block's own drop, fed over all of its
TopMetal1 pin shapes, is 0.12% (1.4 mV) at 59.8 mW on the functional
workload (first whole sign-off run), so the top's grid may take the rest of
the 3%.

3.5 Pins
--------

The south edge carries the result stream from x 100 to 440 um and the sample
stream from x 700 to 2,000 um, at a 10 um pitch, in the neighbour's order.
The west edge carries the other 121 pins between y 40 and 460 um, with both
clock pins near y 250 um. The north and east edges carry no pins.
