==========
RTL freeze
==========

:Run: rtl_freeze
:Date: 2026-12-23
:Frozen commit: 7f268f4 (the last commit that changes rtl/)
:Runs read: ``signoff-full`` (first whole sign-off), ``signoff-fix``, layout-target check of ``check_own_first``

1 Decision
==========

The RTL is frozen at commit 7f268f4. From here on a change to rtl/ needs a
reason from a report, a review or a failing test, and is made as a patch
that the build applies to a copy.

The first whole sign-off run on this RTL met setup and hold in both modes at
every corner, passed DRC and LVS, and failed only on items outside the RTL:
a bench run that was being edited while the run read it, the structure
allowances that were not yet listed, and the missing record of figures. No
report, review row or test asked for an RTL change, so none was made after
the first full synthesis except the three changes of that commit (the lane
accumulators as rings, one write-data register a store, and the reset bypass
as an instantiated multiplexer), each of which came from synthesis reports
of the trial netlist.

2 Outline
=========

The placed standard cells before the clock tree take 518,895 um2 and the
SRAMs 700,783 um2. At 52% utilization the core would be 2,345,535 um2, or
2,166 x 1,083 um at 2:1. The floorplan keeps the plan's die, whose rows give
the core below, because it lies within half a point of the target and keeps
the pin spans and the region table unchanged.

===================  ======================  ==============
Figure               Value                   Source
===================  ======================  ==============
Die                  2,200.00 x 1,120.00 um  floorplan
Die area             2,464,000 um2           signoff-full
Core                 2,159.52 x 1,077.30 um  signoff-full
Core area            2,326,451 um2           signoff-full
Utilization          52.43%                  check_own_first
Aspect (die)         1.964                   check_own_first
===================  ======================  ==============

The sign-off configuration holds the die to these figures as goals from this
commit on.

3 Coverage at freeze
====================

Over all eleven bench runs the RTL's lines are 99.63% covered and its
branches 99.52% (run ``signoff-fix``), and coverage runs in CI from this
commit on.
