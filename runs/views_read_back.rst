=======================================
Read-back of the hand-off views
=======================================

:Run: views_read_back, in the release run ``release_1_0``
:Date: 2026-12-23
:Commit: 3cbeed2
:Views: ``build/views`` of the release clone, written by ``make views`` from
        the release layout
:Command: ``make release``, whose last step is ``make read-back-views``, and
          ``make read-back-views-selftest`` on the same views

1 Result
========

Each hand-off view of release 1.0 was read once with the tools that the top
uses, and every item read back as planned. OpenROAD read the LEF over the
kit's technology LEF and linked ``rdp_pg.v`` to the kit's cell and SRAM
abstracts. KLayout read the GDS with the platform's layer map. OpenSTA read
each timing model under a top of its own that instantiates ``rdp``, and read
the SPEF and both SDC files on ``rdp.v`` with the platform's Liberty. The
report ends with::

   READ BACK PASS on build/views (51 items)

The views and their sizes are listed in the run record ``release_1_0``.

2 Abstract and layout
=====================

The table below gives what was read from the LEF and the GDS.

=============================  ============================================================
Item                           Read
=============================  ============================================================
Macro                          ``rdp``, class BLOCK, 2,200 x 1,120 um, equal to the die
Signal pins                    287, equal to the ports of ``rdp.v`` with their directions
Sides                          166 south, 121 west, none north or east
South order                    166 pins in the order of ``flow/south_pins.txt``, worst x
                               +0.240 um (``m_axis_tdata[5]``), each pin snapped to a track
West order                     121 pins in the order of the floorplan's west list,
                               y 39.9 to 459.9 um, ``core_clk`` at 246.54 um,
                               ``axi_clk`` at 249.9 um
Pin layers                     Metal2 for the south pins, Metal3 for the west pins
Supply pins                    VDD (POWER) in 30 and VSS (GROUND) in 29 TopMetal1 shapes
Obstructions                   six rectangles, one over the whole outline on each of
                               Metal1 to TopMetal1, nothing on TopVia2 or TopMetal2
GDS top cell                   ``rdp``, the only top cell
GDS outline                    bounding box and ``prBoundary.boundary`` (189/4) both
                               (0, 0) to (2,200, 1,120) um
GDS labels                     289 (166 on Metal2.text, 121 on Metal3.text, 2 on
                               TopMetal1.text), one for each LEF pin, each on a LEF shape
                               of its own pin
GDS pin shapes                 166 Metal2.pin, 121 Metal3.pin and 59 TopMetal1.pin shapes,
                               equal to the LEF pin shapes
=============================  ============================================================

The obstructions cover the pin shapes too, so the top's router must reach the
signal pins from outside the outline, where they end.

3 Timing models
===============

Both models were read by OpenSTA without a message, with the cell ``rdp``,
287 pins equal to the ports of ``rdp.v``, and the supply pins VDD and VSS.
``rdp_slow.lib`` states 1.08 V and 125 C and ``rdp_fast.lib`` 1.32 V and
-40 C. The fast model combines the kit's -40 C standard-cell views
(``sg13g2_stdcell_fast_1p32V_m40C``) with its -55 C SRAM views
(``fast_1p32V_m55C``), because the kit ships no -40 C SRAM view. The
platform's ``lib/`` folder holds the 256x64 and 256x48 SRAMs at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m55C`` only, and the
kit's own SRAM Liberty folder holds the same three corners.

The top drove every data input with ``sg13g2_buf_4``, loaded every output
with 20 fF, and took the clocks, the setup uncertainties and the port delays
from ``constraints/rdp_func.sdc``. The read-back holds these to the port
budgets of the Bourget-RDP specification (section 8.1) and to its
uncertainty table (section 4). The worst pin of each set was found at each
corner.

The model's times count from its clock pins, while the budgets count from
the mean clock arrival at the block's registers. The model states that
arrival only as a clock tree path per clock, a minimum and a maximum (at the
slow corner 0.960 to 1.616 ns on ``core_clk`` and 1.633 to 1.652 ns on
``axi_clk``, at a clock edge of zero slew). The record therefore gives each
figure twice. The raw figure is the model's arc as written. The figure at
the registers takes out the clock tree path, once with its minimum and once
with its maximum, and the margin against the budget is given for both ends.
The mean arrival lies between the two, so the lower margin is the one that
holds. OpenSTA itself, with ideal clocks, takes out the maximum at a launch
and the minimum at a capture, and gave exactly the lower end of each range.

The table below gives the figures in ns. Available is the period between the
launching and the capturing edge less the setup uncertainty, and an input's
margin also takes the 0.002 to 0.006 ns of its driving cell.

======  ====================  ==========  =====  =========  ======  ======  ===============  ================
Corner  Pin                   Clocks      Delay  Available  Raw     Raw     At the           Margin at the
                                                            figure  margin  registers        registers
======  ====================  ==========  =====  =========  ======  ======  ===============  ================
slow    ``s_axis_tdata[38]``  core        3.000  7.275      -0.175  +4.433  0.784 to 1.440   +2.817 to +3.473
slow    ``m_axis_tdata[12]``  core        3.750  7.275      2.628   +0.897  1.012 to 1.668   +1.857 to +2.513
slow    ``s_axil_awaddr[5]``  axi         8.250  14.550     -0.811  +7.107  0.822 to 0.841   +5.454 to +5.473
slow    ``s_axil_wdata[3]``   axi         8.250  14.550     -0.827  +7.115  0.806 to 0.825   +5.463 to +5.482
slow    ``s_axil_rdata[6]``   axi         8.250  14.550     2.405   +3.895  0.752 to 0.772   +5.528 to +5.548
slow    ``irq``               axi         8.250  14.550     2.272   +4.028  0.619 to 0.639   +5.661 to +5.681
slow    ``scan_in[1]``        core > axi  4.125  6.850      0.265   +2.454  1.898 to 1.917   +0.801 to +0.820
slow    ``scan_out[7]``       core        4.125  7.275      2.717   +0.433  1.101 to 1.757   +1.393 to +2.049
fast    ``s_axis_tdata[38]``  core        3.000  7.275      -0.185  +4.454  0.260 to 0.549   +3.719 to +4.009
fast    ``m_axis_tdata[12]``  core        3.750  7.275      1.052   +2.473  0.317 to 0.607   +2.918 to +3.208
fast    ``s_axil_awaddr[5]``  axi         8.250  14.550     -0.371  +6.669  0.327 to 0.336   +5.963 to +5.972
fast    ``s_axil_wdata[3]``   axi         8.250  14.550     -0.376  +6.672  0.321 to 0.330   +5.965 to +5.974
fast    ``s_axil_rdata[6]``   axi         8.250  14.550     0.999   +5.301  0.292 to 0.301   +5.999 to +6.008
fast    ``irq``               axi         8.250  14.550     0.949   +5.351  0.243 to 0.252   +6.048 to +6.057
fast    ``scan_in[1]``        core > axi  4.125  6.850      0.072   +2.650  0.770 to 0.779   +1.944 to +1.953
fast    ``scan_out[7]``       core        4.125  7.275      1.109   +2.041  0.374 to 0.664   +2.486 to +2.776
======  ====================  ==========  =====  =========  ======  ======  ===============  ================

Inputs give a setup figure and outputs a clock-to-output figure. The worst
``scan_in`` bit starts a chain of ``axi_clk`` flip-flops, so it is timed from
the ``core_clk`` budget to the next ``axi_clk`` edge, with the 0.65 ns of
uncertainty between the clocks. Every budget holds with the whole clock tree
path taken out either way. Measured from the clock pins instead, the raw
margins of the result stream and the scan outputs at the slow corner are
only +0.897 and +0.433 ns, because the raw clock-to-output figures still hold
the block's 0.96 to 1.62 ns of clock tree. Sign-off gives the mean register
arrival at the slow corner as 1.520 ns on ``core_clk`` and 1.670 ns on
``axi_clk`` (run ``release_1_0``). That figure is not in the model and was
not read back.

4 Netlist, parasitics and constraints
=====================================

The table below gives what was read from the other views.

=============================  ============================================================
Item                           Read
=============================  ============================================================
``rdp_pg.v``                   read and linked to the kit's LEFs, 32,980 instances,
                               33,652 nets, no message beyond the note that the LEF
                               masters have no Liberty
Supplies                       every POWER pin of all 32,980 instances on VDD and every
                               GROUND pin on VSS (the SRAMs' ``VDD!`` and ``VDDARRAY!``
                               on VDD, ``VSS!`` on VSS)
Ports                          289, the 287 ports of ``rdp.v`` with VDD and VSS
Instances                      the same 32,980 instances, masters and signal
                               connections as ``rdp.v``
SPEF headers                   IEEE 1481-1999, design ``rdp``, ``*T_UNIT 1 NS``,
                               ``*R_UNIT 1 OHM``, ``*C_UNIT 1.12 PF`` (slow) and
                               ``0.88 PF`` (fast), the only line that sets the files apart
SPEF nets                      33,622 in each file against 33,650 in ``rdp.v``, the 28
                               others being nets with one pin
SPEF in the timer              read on ``rdp.v`` without a message, ``net4013`` at
                               0.3825 pF (slow) and 0.3005 pF (fast), equal to the file's
                               figure times its capacitance unit
``rdp_func.sdc``               read on ``rdp.v`` without a message, clocks ``axi_clk``
                               and ``core_clk``
``rdp_shift.sdc``              read on ``rdp.v`` without a message, clocks ``axi_clk``
                               and ``core_clk``
=============================  ============================================================

Both SDC files are byte for byte those of ``constraints/``. They were read
with the routed netlist's clock tree, so that each port budget finds its
reference register as it does in sign-off. ``rdp_pg.v`` is linked without
Liberty on purpose, because with Liberty loaded the timer's cells have no
supply ports and the link drops every supply connection with a warning.

5 Bad input
===========

The self-test moves ``s_axis_tdata[40]`` 25 um east in a copy of the LEF,
past its two neighbours, and reads it with the other release views. The
read-back failed on the moved pin, as it must::

   lef  south_order   FAIL  ... 166 pins, order differs from s_axis_tdata[41],
                            worst x s_axis_tdata[40] +25.160 um; 1 beyond 0.5 um
   gds  label_places  FAIL  ... 288 of 289 on their pin; 1 elsewhere: s_axis_tdata[40]
   gds  pin_shapes    FAIL  ... shapes without a match: 2 on Metal2
   READ BACK FAIL on build/checks/read_back/selftest/views: lef.south_order,
   gds.label_places, gds.pin_shapes

6 Not read back
===============

The GDS was not compared with the final DEF or netlist, and the cells below
its top were taken as merged, because sign-off's DRC and LVS cover the layout
content. The LEF's antenna figures were read by OpenROAD but compared with
nothing. The models' hold, minimum period and pulse width arcs were read by
the timer and set against no budget, and the shift-mode budgets were not set
against the models, which are written in the functional mode. The model
figures were not recomputed from the netlist and SPEF. Of the SPEF values,
only the capacitance of one net was compared with the timer. ``rdp_pg.v``
was not compared with the GDS, which is the top's LVS, and the 0.2 ns bound
on the skew between the two clock pins remains the top's check.
