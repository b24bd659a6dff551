==========================================
Equivalence of the synthesized netlist
==========================================

:Run: equiv_synth
:Date: 2026-12-23
:Commit: the commit that adds this record
:Command: ``make equivalence`` (``NETLIST`` defaults to ``build/synth/rdp.v``)

1 Set-up
========

The check compares the 8-lag synthesized netlist with a reference written
from the RTL file list. Both clocks are named, and ``scan_en`` is held at 0.
The scan outputs are tied low in the RTL and are driven by the chains after
layout, so they are removed from the reference and from a copy of the netlist.
The eight SRAMs are compared at their pins. Registers are matched freely, so
that merged or renamed registers need no list, and the synthesis stages guide
the search. With two clocks the check for glitches on clocks and resets is
turned off. Only an exit status of 0 counts as a pass.

2 Result
========

The netlist of this commit was proved equal to the RTL. The run record reads::

   exit 0 after 4 s

3 Seen to fail
==============

Two bad inputs were tried, and both failed the target. The table gives the
exit status and the time of each run.

=========================================================  ==========  =========
Candidate                                                  Exit        Time (s)
=========================================================  ==========  =========
This netlist                                               0 (equal)   4
This netlist with one ``xor2`` cell turned into ``xnor2``  1 (differ)  61
Netlist of an earlier RTL (first full synthesis)           1 (differ)  9
=========================================================  ==========  =========

With the changed cell the check reported the result output
``m_axis_tdata[13]``, which the changed gate reaches. The netlist of the
earlier RTL is a real difference. The register block changed between the two
versions (the ready outputs became combinational), and the check reported
``s_axil_arready``. An earlier try of the same
kind, before the RTL moved to one write-data register for all sample SRAMs,
reported the SRAM data pins instead, since the check compares macro pins in
every cycle.

4 Netlists from the router's database
=====================================

The placement flow hands netlists over as written by OpenROAD from its DEF.
The 8-lag netlist was read and written once by OpenROAD and proved equal to
the synthesis netlist, so that step is faithful. A netlist written from the
stitched DEF of an early flow run was refused, because the former tie buffers
of ``scan_out`` still drove nets named after the ports while the ports had
moved to the chain ends. The detailed-placement DEF had no such buffers.

5 Not checked
=============

Glitches on clocks and resets, the crossings between the clocks and the scan
mode are outside this check. The netlists of the size trials (4 and 16 lags)
were not checked. The placed netlist of the current RTL has not been checked
yet.
