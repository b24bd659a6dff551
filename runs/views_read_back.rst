=======================================
Read-back of the hand-off views
=======================================

:Run: views_read_back
:Date: 2026-12-23
:Commit: the commit that adds this record
:Views: ``build/views-b``, written by ``make views`` from ``build/flow-b``, a trial layout
:Command: ``make read-back-views VIEWS_DIR=build/views-b CHECKS_OUT=build/h-views``,
          then ``make read-back-views-selftest`` with the same settings

1 Result
========

Each hand-off view of the trial layout was read once with the tools that the
top uses, and every item read back as planned. OpenROAD read the LEF over the
kit's technology LEF and linked ``rdp_pg.v`` to the kit's cell and SRAM
abstracts. KLayout read the GDS with the platform's layer map. OpenSTA read
each timing model under a top of its own that instantiates ``rdp``, and read
the SPEF and both SDC files on ``rdp.v`` with the platform's Liberty. The
report ends with::

   READ BACK PASS on build/views-b (51 items)

The figures below are those of ``build/views-b``. The final views will be
read by the same target with the default ``VIEWS_DIR`` of ``build/views``,
which writes ``build/checks/read_back/read_back.rpt``, and the figures here
are then replaced by that run's.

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
Obstructions                   one rectangle over the whole outline on each of Metal1 to
                               TopMetal1, nothing on TopVia2 or TopMetal2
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
slow corner 1.150 to 1.654 ns on ``core_clk`` and 1.721 to 1.738 ns on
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
slow    ``s_axis_tdata[18]``  core        3.000  7.275      -0.325  +4.594  0.825 to 1.329   +2.940 to +3.444
slow    ``m_axis_tdata[5]``   core        3.750  7.275      2.631   +0.894  0.976 to 1.481   +2.044 to +2.549
slow    ``s_axil_awaddr[3]``  axi         8.250  14.550     -0.896  +7.191  0.825 to 0.841   +5.454 to +5.470
slow    ``s_axil_wdata[5]``   axi         8.250  14.550     -0.883  +7.179  0.838 to 0.854   +5.441 to +5.458
slow    ``s_axil_rdata[8]``   axi         8.250  14.550     2.536   +3.764  0.798 to 0.815   +5.485 to +5.502
slow    ``irq``               axi         8.250  14.550     2.422   +3.878  0.684 to 0.701   +5.599 to +5.616
slow    ``scan_in[2]``        core > axi  4.125  6.850      -0.325  +3.046  1.396 to 1.413   +1.308 to +1.325
slow    ``scan_out[7]``       core        4.125  7.275      2.696   +0.454  1.042 to 1.546   +1.604 to +2.108
fast    ``s_axis_tdata[18]``  core        3.000  7.275      -0.250  +4.523  0.251 to 0.474   +3.798 to +4.021
fast    ``m_axis_tdata[5]``   core        3.750  7.275      1.066   +2.459  0.342 to 0.565   +2.960 to +3.183
fast    ``s_axil_awaddr[4]``  axi         8.250  14.550     -0.405  +6.703  0.328 to 0.337   +5.961 to +5.970
fast    ``s_axil_wdata[5]``   axi         8.250  14.550     -0.402  +6.700  0.331 to 0.340   +5.958 to +5.967
fast    ``s_axil_rdata[8]``   axi         8.250  14.550     1.044   +5.256  0.302 to 0.311   +5.990 to +5.998
fast    ``irq``               axi         8.250  14.550     1.007   +5.293  0.265 to 0.274   +6.026 to +6.035
fast    ``scan_in[2]``        core > axi  4.125  6.850      -0.176  +2.900  0.557 to 0.565   +2.158 to +2.167
fast    ``scan_out[7]``       core        4.125  7.275      1.090   +2.060  0.366 to 0.589   +2.561 to +2.784
======  ====================  ==========  =====  =========  ======  ======  ===============  ================

Inputs give a setup figure and outputs a clock-to-output figure. The worst
``scan_in`` bit starts a chain of ``axi_clk`` flip-flops, so it is timed from
the ``core_clk`` budget to the next ``axi_clk`` edge, with the 0.65 ns of
uncertainty between the clocks. Every budget holds with the whole clock tree
path taken out either way. Measured from the clock pins instead, the raw
margins of the result stream and the scan outputs at the slow corner are
only +0.894 and +0.454 ns, because the raw clock-to-output figures still hold
the block's 1.15 to 1.65 ns of clock tree. The layout's own clock report
(``build/flow-b/reports/final.clocks_slow.rpt``, with derates and the input
driving cell) gives a mean ``core_clk`` register latency of 1.826 ns and a
mean ``axi_clk`` latency of 1.851 ns at the slow corner. That figure is not
in the model and was not read back.

4 Netlist, parasitics and constraints
=====================================

The table below gives what was read from the other views.

=============================  ============================================================
Item                           Read
=============================  ============================================================
``rdp_pg.v``                   read and linked to the kit's LEFs, 32,954 instances,
                               33,622 nets, no message beyond the note that the LEF
                               masters have no Liberty
Supplies                       every POWER pin of all 32,954 instances on VDD and every
                               GROUND pin on VSS (the SRAMs' ``VDD!`` and ``VDDARRAY!``
                               on VDD, ``VSS!`` on VSS)
Ports                          289, the 287 ports of ``rdp.v`` with VDD and VSS
Instances                      the same 32,954 instances, masters and signal
                               connections as ``rdp.v``
SPEF headers                   IEEE 1481-1999, design ``rdp``, ``*T_UNIT 1 NS``,
                               ``*R_UNIT 1 OHM``, ``*C_UNIT 1.12 PF`` (slow) and
                               ``0.88 PF`` (fast), the only line that sets the files apart
SPEF nets                      33,592 in each file against 33,620 in ``rdp.v``, the 28
                               others being nets with one pin
SPEF in the timer              read on ``rdp.v`` without a message, ``net7130`` at
                               0.4442 pF (slow) and 0.3490 pF (fast), equal to the file's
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
past its two neighbours, and reads it with the other views of
``build/views-b``. The read-back failed on the moved pin, as it must::

   lef  south_order   FAIL  ... 166 pins, order differs from s_axis_tdata[41],
                            worst x s_axis_tdata[40] +25.160 um; 1 beyond 0.5 um
   gds  label_places  FAIL  ... 288 of 289 on their pin; 1 elsewhere: s_axis_tdata[40]
   gds  pin_shapes    FAIL  ... shapes without a match: 2 on Metal2
   READ BACK FAIL on build/h-views/read_back/selftest/views: lef.south_order,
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
