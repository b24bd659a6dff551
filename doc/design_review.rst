============================
Bourget-RDP design review
============================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below was checked against the plan and the kit's data, and the plan
was corrected before the RTL was written. A second review of the corrected
plan found three further cases, listed as S1 to S3. Every bench run named
below ends in BENCH PASS under the sign-off's bench check (run
``signoff-bench`` of 2026-12-23). Flow and sign-off rows name the run record
in runs/ that holds their figures, and a row whose run has not been made
says so.

The table below gives every finding with its failing case, severity, fix and
covering test or run. Sections cited are those of the Bourget-RDP
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - L = 8 in continuous mode, with ``m_axis_tready`` low for about 2,100
       cycles from combining pass 28. The result FIFO fills and combining pass
       30 waits, but correlator passes 30 and 31 and the next capture go on.
       The next dwell's passes 0 and 1 had no guard and overwrite the unread
       sums of passes 30 and 31, so bins 240 to 255 go out with the next
       dwell's data, a correct TLAST and no error.
     - serious
     - Passes are numbered across dwells, and passes 0 and 1 wait for cycle
       480 of the previous dwell's last two combining passes (section 2.4).
       No cost in steady state.
     - Bench run ``stalls``: long result-stream stalls at the end of
       a dwell in continuous mode, checked bit-exact against the model.
   * - R2
     - L = 8 with a FIFO of 16 words. A pass starts when 8 entries are free
       while the last two words of the previous pass are still in the
       multiplier and peak pipeline. If the sink stalls, the FIFO needs 18
       words (36 of 32 at L = 16) and words are lost.
     - serious
     - A credit counter reserves L entries when a combining pass starts and
       counts words in the pipeline as well as in the FIFO (section 2.7).
     - Bench run ``stalls``: ``m_axis_tready`` dropped at each of the 512
       phases of a combining pass and then held low in 16 stalls of 1,200
       cycles, every word checked. The overflow assertion sits in the result
       unit, because the bench sees only the ports.
   * - R3
     - L = 8. Pass p uses words p to p+512, 513 words in 512 cycles, and
       needs two new words in its first cycle. With one word per cycle and no
       gap, every pass after the first starts with a stale word and its
       segment-0 sums are wrong.
     - serious
     - Each pass starts with one refill cycle, two at L = 16 (section 2.3).
       The dwell interval becomes 544 + (256/L)(512 + b) plus latency, within
       the 700-cycle overhead limit (section 2.8).
     - Bench runs ``workload`` and ``random``, which check every bin of
       every pass, and the ``dwell_cycles`` figure of ``workload``.
   * - R4
     - Eight samples and the sum make nine rows, the limit of a four-level
       full-adder tree. The eight +1 carry-ins of the negations put 17 bits in
       column 0 and need five or six levels, at 0.5 to 0.75 ns each without a
       full-adder cell, which takes the loop to 7.21 to 8.00 ns against
       7.28 ns.
     - serious
     - The loop adds ones' complements, and the unload path adds the
       segment's count of -1 chips outside the loop (sections 2.3 and 8.2).
     - Bench run ``extreme`` with every chip -1 and samples of -128.
       Lag-loop slack at placement (+0.677 ns, run record ``place_trial``).
       Routed lag-loop slack at the slow corner +1.226 ns with sign-off's
       extraction, and the whole sign-off's worst ``core_clk`` setup slack
       +1.134 ns (run record ``closure_second``).
   * - R5
     - The turned 256x48 macro is 596.48 um tall and its region was 590 um.
       Lowered to fit, it overlapped the register block, the west pins and the
       clock pins, and the combiner and lag array reached into macro halos.
     - serious
     - The sum SRAMs sit flush with the core top at y 503.5 to 1,100 um, the
       west pins and register block end below the halo, the clock pins enter
       near y 250 um, and no regions overlap (section 9.3).
     - Floorplan stage with its illegal-macro check and the floorplan and
       scan check, which pass on the placed design (run records
       ``floorplan_grid`` and ``place_trial``).
   * - R6
     - At L = 8 the combiner needs about 120,000 to 135,000 um2, and its
       region had about 125,000 um2 once the register block and code
       generator took their parts, a local density near 100%.
     - serious
     - The combiner and peak region is x 180 to 1,100 um, y 140 to 400 um,
       239,200 um2, disjoint from the other regions (section 9.3).
     - Global placement of the trial netlist: 58 overflowing global-route
       edges after global placement and none after detailed placement, at
       52.1% utilization (run record ``place_trial``).
   * - R7
     - At 8.25 ns in ``func``, ``scan_in`` to the first flip-flop and the last
       flip-flop to ``scan_out`` lose about 1.3 ns, because they are
       ``core_clk`` paths of 7.5 ns. Holding ``scan_en`` by case analysis in
       both modes gives it one value in every mode, which sign-off rejects.
     - serious
     - In ``func`` the scan ports are timed against ``core_clk`` at 4.125 ns and
       ``scan_en`` and ``test_mode`` are held low. In ``shift`` ``scan_en`` is a
       live input with 22 ns and a buffer tree, and ``test_mode`` is held high
       (section 7).
     - The early sign-off check on the placed design passes its sdc and
       constrained items in both modes (run in CI). The whole sign-off meets
       setup and hold in both modes at every corner, with ``shift`` setup
       +11.948 ns and hold +0.069 ns (run record ``closure_second``).
   * - R8
     - ``axi_rst_n`` falls 0.3 to 0.5 ns before the ``core_clk`` edge at which
       the core copies TAPS, SEED and CONTINUOUS. The cleared bits reach the
       core inside its setup and hold window, so the copies can mix programmed
       and default values and the control can split. The reverse holds for
       ``core_rst_n`` and the event pulses.
     - serious
     - Each reset is asserted and released through its domain's two-stage
       synchronizer, and the minimum length includes the synchronizer
       (sections 6.1 and 6.3).
     - Bench runs ``reset_core``, ``reset_axi`` and ``reset_both``:
       each reset at its minimum length, at every cycle of a crossing
       transfer and from a random start state. The sign-off crossing check.
   * - R9
     - ``core_rst_n`` is asserted alone and software writes CTRL.START, which
       gets OKAY. The one-cycle command reaches an edge detector held in reset
       and is lost, so BUSY never rises and software waiting for DONE hangs.
     - serious
     - CTRL.START sets a PENDING bit that the core clears with an acknowledge
       when it arms, so a START during a core reset takes effect after it
       (section 6.4).
     - Bench run ``start_reset``: START during a core reset and in
       the first cycle after it.
   * - R10
     - The plan used the ``A_ADDR`` hold (0.85 ns slow, 0.34 ns fast), but
       ``A_DIN``, most of the about 570 SRAM inputs, needs about 1.0 ns at the
       slow corner. The early SRAM clock then leaves a shortfall on every pin.
     - minor
     - The figures are restated from the kit's Liberty, and one delay cell per
       SRAM input (about 9,300 um2) is in the area estimate (sections 8.4 and
       9.1).
     - Hold at both corners in sign-off, and the project's SRAM hold-margin
       figure, worst +0.133 ns at the fast corner on an SRAM data input (run
       records ``closure_second`` and ``check_own_first``).
   * - S1
     - The two clocks enter on separate pins after separate branches at the
       top, and the block times them as aligned. A core-to-register path that
       closes with zero hold slack at the fast corner misses hold by about
       0.15 ns if ``axi_clk`` arrives 0.2 ns after ``core_clk``, at any
       frequency. The opposite skew breaks START and the code registers. Block
       sign-off passes, and so does the top with the delivered Liberty model.
     - serious
     - The pins may differ by at most 0.2 ns. The ``func`` constraints add
       0.2 ns to the setup and hold uncertainty of the crossings in both
       directions, and the bound is handed to the top as a required check
       (sections 4 and 5.2).
     - The crossing uncertainty is in the ``func`` constraints, and the whole
       sign-off meets hold with it at every corner, worst +0.069 ns on a
       crossing (run record ``closure_second``). The skew check itself runs at the top,
       as the integration notes require.
   * - S2
     - With axi edges on even ``core_clk`` edges and PENDING set, the core arms
       at edge 10 and a core reset takes effect at edge 11, clearing the
       acknowledge. Edge 12 samples zero, PENDING stays set, and after the
       reset the core arms a dwell that was not requested. A reset one cycle
       later behaves correctly.
     - serious
     - PENDING is also cleared at the first axi edge that sees the core enter
       reset, and a START at that edge or later stays pending (section 6.4).
     - Bench run ``start_reset``: a core reset at each cycle of the
       acknowledge, then a check that no dwell starts without a new START.
   * - S3
     - CONTINUOUS is set and a frame arrives with TLAST on beat 300. The plan
       said only that the dwell is aborted, the same words it used for a core
       reset, after which software must start a new dwell. If the core went
       idle, the sample stream would stall and one bad frame would stop the
       radar.
     - serious
     - After an early TLAST the core arms again if CONTINUOUS is set, and
       otherwise returns to idle and waits for START (section 6.5). The model
       of the result words is unaffected.
     - Bench run ``tlast``: early TLAST with CONTINUOUS at 1 and at
       0, then a full dwell checked bit-exact.

2. Release 1.1, detection flag
==============================

The plan of the detection-flag ECO was reviewed before the patch was
written, and section 11 of the specification was then reviewed once more
by a reviewer who had only the requirements, the specification, the
interface and the change. E1 and E2 are the findings on the plan. E3 to
E17 are those on section 11, which was corrected as the fix column says.
Bench runs named below are those of the patched bench in the ECO's
sign-off configuration, and layout figures are in the run record
``eco_detect``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The functional constraints limit every net to a fanout of 8, clocks
       included, and 456 of the 540 register clock leaves of 1.0 drive 8.
       New flip-flops joined to their nearest leaves make those drive 9, the
       AXI reset nets into the register block carry 8 each, and
       ``s_axil_wdata[21:12]`` and ``s_axil_wstrb[2]`` have no input buffer
       once they are read. The THRESHOLD-to-copy crossing needs hold cells.
     - serious
     - The ECO stage has a planned electrical step: free leaf slots or new
       leaf buffers fed one level up, reset and scan-enable loads on free
       slots or new buffers, input buffers, then repair with every 1.0 cell
       held (section 11.6).
     - Sign-off's electrical, slack and clocks checks on the ECO layout, and
       the ECO record's table of new leaves and their fanout.
   * - E2
     - The frozen comparison skips filler cells, so an ``except`` naming them
       matches nothing and fails, and a start given as the layout tool's own
       database cannot be read.
     - minor
     - No ``except`` for fillers, and ``start`` is the 1.0 final DEF.
     - The frozen check of the ECO's sign-off configuration.
   * - E3
     - An automatic re-arm falls during an AXI reset. Which THRESHOLD value
       an arm at the reset's entry edge or one core edge later copies was
       not stated, and the path through the flip-flops' set arcs into the
       arm copy is untimed by default.
     - serious
     - Section 11.2 gives the outcome of an arm at and after the entry edge
       and requires the set-arc path to settle in one ``core_clk`` period.
     - Bench run ``threshold_reset`` (each reset alone and both, mid-traffic).
       The set-arc path is reported in the ECO record. The sweep of the
       reset's entry edge around an automatic re-arm was not run.
   * - E4
     - At the reset THRESHOLD every word has DETECT 0, so mutants of the
       comparator, of the copy selection and of strobe 2 survive the 1.0
       cases.
     - serious
     - Every case gets a threshold in its configuration, chosen so that
       words fall below, at and above it (section 10), and the bench gets
       the runs of the ECO plan.
     - Bench runs ``threshold_edges``, ``threshold_arm``,
       ``threshold_continuous``, ``threshold_reset`` and
       ``threshold_register``, and the mutant run on the patched RTL.
   * - E5
     - The ECO removes 1.0 cells that then drive nothing, which the frozen
       placement comparison counts, and repair could resize 1.0 drivers.
     - serious
     - The ECO stage writes its removed cells, make compares them with the
       committed ``except`` table, and every 1.0 cell and untouched net is
       held during repair (section 11.6).
     - The frozen check of the ECO sign-off, and the table comparison of
       make, seen to fail on an edited table.
   * - E6
     - A new leaf buffer fed from a full parent breaks the fanout limit, one
       fed from higher up clocks its flip-flops early, and the new port
       registers of ``m_axis_tdata[25]`` and the write data could sit at
       another clock latency than their 1.0 neighbours.
     - serious
     - New leaf buffers take a free slot of a net that drives leaf buffers,
       so they have the same depth, and the stage stops where none is free
       (section 11.6). Section 11.5 states the output budget of bit 25.
     - Sign-off's port budgets and clocks checks, and the ECO record's
       insertion delay of the new sinks against the 1.0 port registers.
   * - E7
     - Stitching by location gives one chain 30 to 60 of the result FIFO's
       flip-flops, against the planned 16, and the 1.0 chain lengths did not
       add up.
     - minor
     - A chain takes new flip-flops only while it is shorter than the mean
       after the ECO plus three cells, in links whose ends share the clock
       (section 11.6).
     - Scan shift through all eight chains of the ECO netlist (own check on
       the ECO layout).
   * - E8
     - If two words entered the FIFO at one edge, the second would be
       compared before the dwell copy is loaded, and the bin 0 marker was
       not named.
     - minor
     - Section 11.1 states that at most one word is placed at an edge and
       that the FIFO's bin count marks bin 0.
     - Bench run ``threshold_continuous``, whose words of bins 0 to 7 and
       248 to 255 straddle the thresholds of consecutive dwells.
   * - E9
     - The arm-copy margin was derived from 31 passes, but with a stalled
       stream only 256/L - 3 passes are sure.
     - minor
     - Section 11.1 gives 256/L - 3 passes.
     - Bench run ``threshold_continuous`` with the result stream stalled.
   * - E10
     - The copies' reset value is not observable, and the DETECT bits'
       reset was not stated, so bit 25 could be unknown after reset.
     - minor
     - Section 6.6 gives the DETECT bits at 0 and the copies at 0x3F_FFFF.
       The copies keep their reset so that they are known after it.
     - Four-state reset runs on the patched RTL and the ECO's synthesized
       netlist (own check on the ECO layout).
   * - E11
     - The row for ``s_axil_wstrb[3]`` read as if the whole write were
       ignored.
     - minor
     - Section 11.3 says that lanes 0 to 2 follow their own strobes.
     - Bench run ``threshold_register``, with every strobe pattern.
   * - E12
     - The repair count left out fanout buffers on nets that the change
       loads, the output buffer of bit 25 and antenna diodes.
     - minor
     - Section 11.4 gives the measured count beside the estimate.
     - The ECO record's table of added cells by kind.
   * - E13
     - The 22 hold cells on the crossing were asserted, not derived.
     - minor
     - Hold repair adds cells only where the analysis needs them.
     - The ECO record gives the cells added by hold repair (21 buffers on
       the crossing, one on a scan link) and the hold slack of the crossing.
   * - E14
     - The bound on rerouted nets had no basis for its neighbour term, and
       the routing mode was not stated.
     - minor
     - Section 11.6 derives the bound from the measured change and states
       that only touched nets lose their wires before detailed routing.
     - The ``nets_rerouted`` goal of the ECO sign-off.
   * - E15
     - Where several 1.0 nets have the function that a copied gate needs,
       the derivation did not say which one it reads.
     - minor
     - Section 11.6: the net with the fewest loads, and a port only where
       it has no buffer.
     - The equivalence of the ECO's final netlist with the patched RTL, and
       sign-off's electrical check.
   * - E16
     - The integration notes did not say what changes for the top between
       the two releases.
     - minor
     - The integration notes give the changed views, the new register and
       bit, and the chain lengths.
     - The integration notes, section on release 1.1.
   * - E17
     - If make rebuilt a 1.0 layout other than the released one, the ECO
       would keep cells of a layout that the top never received.
     - minor
     - make compares the rebuilt final DEF with the committed digest of
       release 1.0 before the ECO starts.
     - The digest comparison of make, seen to fail on a wrong digest.

3. Release 1.2, 160 MHz grade
=============================

The plan of the 160 MHz grade was reviewed before the grade was built, and
its findings are G1 to G5. Section 12 of the specification was then
reviewed by a reviewer who had only the requirements and the specification,
with the grade's section, and who returned the findings G6 to G19. Layout
figures are in the run records ``grade_closure`` and ``release_1_2``, and
bench runs are release 1.1's, run by the grade's sign-off configuration.

The table below gives every finding with its failing case, severity, fix and
covering test or run. Sections cited are those of the Bourget-RDP
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port budgets kept as fractions of the shorter periods move the
       speed-up onto the top: the register port would need 13.5 ns of a
       12.125 ns cycle, and release 1.1's ``m_axis_tready`` and
       ``s_axil_araddr`` paths scale to -0.24 and -0.08 ns.
     - serious
     - The grade's limits and constraints keep release 1.0's port delays in
       nanoseconds; the ready fanout and the read path are closure classes.
     - The ``sdc`` and ``slack`` checks of ``rdp_160``, and the classes
       ``result_ready`` and ``register_read`` of ``grade_closure``.
   * - G2
     - A grade patch with a bench hunk, or a design file that drops
       ``+test=threshold``, would pass the lock check.
     - serious
     - make fails on a grade patch hunk outside ``rtl/`` and on a design
       file whose bench differs from release 1.1's.
     - ``make grade-selftest`` (in CI): both checks fail their bad input.
       The grade has no patch, so the first check has only run on the
       self-test's patch.
   * - G3
     - A grade change to a shared script or setting could rerun release
       1.1's repair and routing with other results, unnoticed.
     - serious
     - make checks the digests of 1.0's final DEF and of 1.1's final DEF
       and netlist before any grade stage. Grade settings of the shared
       stages are parameters that 1.0 and 1.1 do not set.
     - The digest checks, seen to fail on wrong digests in
       ``make grade-selftest``, and a clean ``make signoff``.
   * - G4
     - The locked pending row ``*`` admits any row, also on ``rdp`` and
       ``rdp_detect``.
     - minor
     - The project keeps no pending list, and the release bars admit no
       open row.
     - ``signoff lock`` in CI and ``make release``.
   * - G5
     - Without the 0.2 ns pin skew, hold repair may stop at +0.01 ns on a
       crossing that misses by 0.19 ns at the top.
     - minor
     - The grade's constraints give 0.3875 and 0.575 ns of setup and
       0.25 ns of hold uncertainty on the crossings, and the reset bound
       of 2.8125 ns.
     - The ``sdc`` check of ``rdp_160``, and crossing hold at the fast
       corner in ``grade_closure``.
   * - G6
     - The result FIFO's ready path misses by about 0.3 ns as the RTL
       writes it, and neither fix of the first text (placement over the
       pins, a select moved last) had a mechanism.
     - serious
     - Measured first: synthesis at 6.25 ns and placement close the path,
       so no RTL change was made. Section 12.2.5 gives the figures.
     - Class ``result_ready`` of ``grade_closure`` (+0.283 ns routed),
       the ``slack`` check of ``rdp_160``, and bench run ``stalls``.
   * - G7
     - The SRAM read budget's margin is about 0 once the landing
       registers share the macros' clock depth, and its 0.43 ns row with
       an early SRAM clock cannot happen.
     - serious
     - The budget counts no lead. Section 12.2.2 gives the measured path,
       whose landing register is clocked 0.23 ns after its macro, and what
       it keeps without that lead (about +0.25 ns).
     - ``make grade-paths``: the read path with sign-off's extraction
       (+0.482 ns), and sign-off's setup check of every read path.
   * - G8
     - Paths from a reset through the set and clear arcs of its registers
       into the other clock are untimed, and 1.25 ns shorter at 6.25 ns.
     - serious
     - Found real: the core reset reached ``dwell_count`` at -0.594 ns on
       the first routed layout. Setup and hold repair now time these paths
       (section 12.2.7).
     - Classes ``core_reset_arcs`` and ``axi_reset_arcs`` of
       ``grade_closure`` at both corners, and ``make
       reset-arcs-released``, which fails on negative setup or hold slack
       of both classes on every release (run record ``reset_arcs``). A
       gate-level run with delays and the AXI reset at the arming edge was
       not made.
   * - G9
     - Section 12.2.1 both said that the RTL describes a prefix adder and
       that synthesis must build one, and nothing held the loop's margin.
     - serious
     - The text says what synthesis built and what the loop keeps; no
       floor beyond the specification's limits is added.
     - ``make grade-paths``: the lag loop with sign-off's extraction
       (+0.205 ns).
   * - G10
     - The budgets covered chosen paths, so a class that misses at
       6.25 ns could be left out, such as the DETECT comparator.
     - serious
     - Release 1.1's routed layout was timed with the grade's constraints
       and every failing endpoint was grouped: 91 endpoints in the FIFO,
       the products, the read path, the lag loop and one peak register.
     - The inventory table of ``grade_closure``, and the DETECT groups of
       ``make grade-paths``.
   * - G11
     - The frozen table compares ports, pins, pin order and outline, not
       pin shapes or supply straps, and the top has more to redo than the
       timing models.
     - serious
     - A project check compares the grade's abstract with release 1.1's;
       the integration notes list what the top must time and check again.
     - ``make check-slot`` and its self-test in the grade's own checks.
   * - G12
     - Section 12.1 kept some budgets in nanoseconds and scaled others.
     - minor
     - Section 12.1 says which budgets are fixed in nanoseconds and why
       the scan ports and the resets stay fractions.
     - The ``sdc`` check of ``rdp_160`` against the locked limits.
   * - G13
     - ``test_mode`` and the scan ports have budgets in ``func`` although
       they carry no function there.
     - minor
     - ``test_mode`` and ``scan_en`` are held low by case analysis in
       ``func``, and the scan paths keep their budget so that they stay
       short; no false path is added.
     - The ``sdc``, ``constrained`` and ``exceptions`` checks of
       ``rdp_160``.
   * - G14
     - The SRAM input hold needs rest on release 1.0's clock lead, and the
       tables disagreed on ``A_MEN``.
     - minor
     - Section 12.2.3 gives the grade's measured lead and hold, and the
       ``A_MEN`` row is explained.
     - The project's clock target check on the grade's layout: lead
       0.360 and 0.142 ns, hold at least +0.133 ns.
   * - G15
     - "Keep its margin beyond it" left the crossing hold rule undefined.
     - minor
     - Section 12.2.7: slack of at least 0 with 0.25 ns of hold
       uncertainty at every corner.
     - The ``slack`` check of ``rdp_160``, and crossing hold in
       ``grade_closure``.
   * - G16
     - The minimum reset length was not derived again with the pin delay
       and the skew between the two reset pins.
     - minor
     - Section 12.1 derives 46.6 ns and states 50 ns with the pins falling
       within 3.4 ns of each other.
     - Bench run ``reset_both`` (resets together). A run with the AXI pin
       0 to 12.5 ns late was not made.
   * - G17
     - The bench is locked while grade patches are allowed, and it runs at
       release 1.1's clock periods.
     - minor
     - The grade made no RTL change, so release 1.1's bench, coverage and
       mutants cover its RTL. The bench is cycle-based, and the dwell is
       counted in cycles.
     - The ``bench`` check of ``rdp_160`` and its dwell overhead goal
       (583 cycles); coverage and mutants in ``rdp_detect``.
   * - G18
     - Power and IR drop at 160 MHz were not stated.
     - minor
     - The grade's power and IR drop are sign-off's figures at 6.25 ns
       with the workload's activity, in the release record.
     - The ``power`` and ``ir`` checks of ``rdp_160``.
   * - G19
     - The combiner products' fix rested on a fresh synthesis, which the
       data did not yet support.
     - serious
     - Measured first: synthesis at 6.25 ns closes the class, so no
       Booth recoding or earlier phasor register was added.
     - Class ``products`` of ``grade_closure`` (+0.277 ns routed).

4. Release 1.3, low-power derivative
====================================

The plan of the low-power derivative was reviewed before the derivative was
built, and its findings are P1 to P6. Section 13 of the specification was
then reviewed by a reviewer who had only the requirements and the
specification, with the derivative's section, and who returned the findings
P7 to P12. Power figures are in the run records ``power_split_1_1`` and
``lp_power``, layout figures in ``lp_closure`` and ``release_1_3``.

The table below gives every finding with its failing case, severity, fix and
covering test or run. Sections cited are those of the Bourget-RDP
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - New gates on the unit gates' cell ``sg13g2_slgcp_1`` break the locked
       pin checks, which stop on a gate that is none of the three, and the
       locked four-state check, which requires 11 watched gates and SRAMs.
     - serious
     - The new gates stand in a wrapper of their own on ``sg13g2_lgcp_1``,
       with ``scan_en`` ORed into the enable, and a checker of the
       derivative's own binds that cell (section 13.3).
     - The locked pin checks in the extra bench of ``rdp_lp`` and the
       four-state check on RTL and netlist, passing unchanged; ``make
       lp-gates-selftest``, in which the checker fails on wrong enables.
   * - P2
     - A flip-flop that holds through a multiplexer still costs its clock,
       so the in-place accumulators and FIFO without gates of their own
       would save about 6.3 mW, short of the 9.1 mW needed.
     - serious
     - One gate per hypothesis in each lane and one per FIFO entry, with the
       gates' own cost counted (section 13.6).
     - Sign-off's power check of ``rdp_lp`` (46.49 mW) and the register
       group table of ``lp_power``. With the SRAMs' joint pin states
       (``make sram-power``, run record ``sram_power``) the saving is
       13.64 mW, from 69.29 to 55.65 mW, and the goal of 51.0 mW is missed
       (specification, section 13.9).
   * - P3
     - A release counts mutants with the design's bench alone, and release
       1.1 caught 15 of 20 control mutants against a bar of 14; an enable
       stuck open on a group whose extra loads nothing uses is seen only by
       the pin checker.
     - serious
     - Each enable is exactly its group's load condition, so that sign-off
       proves such a mutant harmless; CI counts the mutants of the patched
       RTL with the design's bench alone, from ``rdp_lp_bench``.
     - ``check-mutants-lp``, which ran in CI until release 1.4 and now runs
       in ``make signoff`` and ``make release`` with the same count: 29 of
       30 and 16 of 20 in control logic (run record ``release_1_3``).
   * - P4
     - In release 1.1 free FIFO entries hold zero, so TDATA and TLAST are 0
       while TVALID is low; an output register that keeps its last word
       shows TLAST high with TVALID low, and the bench reads the stream
       only on a transfer.
     - minor
     - A lockstep of release 1.1's RTL, renamed by a script, beside the
       derivative on every run of the design file, comparing every output
       port at every edge of both clocks.
     - ``make lp-lockstep`` in CI: 12 runs, no difference; ``make
       lp-lockstep-selftest``: a TLAST raised for one cycle with TVALID low
       fails it while the locked bench passes.
   * - P5
     - Checking release 1.2's digests before every stage of the derivative
       would make CI route the grade.
     - minor
     - In CI the derivative is guarded by the digests of releases 1.0 and
       1.1; ``make signoff`` and ``make release`` also check release 1.2's
       final DEF and netlist.
     - ``lp-released-1-2`` and ``lp-selftest-1-2`` in the sign-off and
       release targets; CI time in ``release_1_3``.
   * - P6
     - The unload registers load and then shift seven times in 9 of every
       32 cycles, so gating saves about 0.9 mW, not 1.4 mW.
     - minor
     - The estimate is corrected (section 13.6).
     - Unload row of the register group table of ``lp_power`` (1.39 to
       0.59 mW).
   * - P7
     - The lockstep cannot run inside every sign-off bench run: the locked
       bench has one top, and with the renamed copy elaborated beside the
       derivative the locked pin checks would find six unit gates. Mutants
       and netlist runs never see it, so a fault that shows only while
       TVALID is low survives them.
     - serious
     - The lockstep is a simulation of its own, with the design's bench
       files only, run by make and CI on every run of the design file; the
       specification says that no mutant run sees it (section 13.9).
     - ``make lp-lockstep`` and its self-test in CI. Not covered: a netlist
       lockstep, and mutants that show only while TVALID is low.
   * - P8
     - The gate checker's one required failing copy, a landing gate one
       edge early, is also caught by the bench, so it does not show the
       checker guarding the 11 gates whose wrong enables change no port
       (an absolute gate on ``valid_3`` alone, a hypothesis gate without
       ``valid_2``, the unload gate held open).
     - serious
     - The checker derives each gate's edges from the SRAM pins and the
       stream handshake, not from the RTL's enable terms, and must fail on
       copies with those enables, which the bench and the lockstep pass.
     - ``make lp-gates-selftest`` in CI: the checker fails on each of five
       such copies (those three, a sum landing gate one edge early, a write
       data gate open in reset) while the locked bench passes and the
       lockstep finds no port difference on the twelve runs.
   * - P9
     - The claim that every output port equals release 1.1's fails for
       ``scan_out``, which shows other flip-flops once the chains are
       stitched anew, and release 1.1's test patterns do not carry over.
     - minor
     - ``scan_out`` is excluded from the equality (section 13.1), and the
       integration notes ask the top for new patterns (section 6).
     - Sign-off's equivalence checks, which leave ``scan_out`` out, and the
       project's scan shift check on the derivative's chains.
   * - P10
     - The estimate leaves out the read selections, the input stage of
       closed flip-flops fed by the accumulator adder, and two rows do not
       follow the stated rule; together they could take 2 to 3 mW off the
       4.1 mW margin.
     - minor
     - The rows state their basis (section 13.6), and the goal is judged by
       sign-off's power check on routed layouts, not by the estimate.
     - ``lp_power``: combinational logic 12.71 mW in release 1.1, 13.48 mW
       with 39 gates and 12.57 mW with 46; total 46.49 mW.
   * - P11
     - The lockstep's start was ambiguous: pausing at every reset would
       hide the cycles between a reset pin and its effect, in which a
       transfer can still complete.
     - minor
     - The comparison starts once both resets have first acted and then
       never pauses, through every later reset (section 13.9).
     - ``make lp-lockstep`` on the runs ``reset_core``, ``reset_axi``,
       ``reset_both`` and ``start_reset``.
   * - P12
     - The head registers behind their gate drive ``m_axis_tdata`` and
       ``m_axis_tlast``, while ``occupied[0]`` drives ``m_axis_tvalid`` from
       the ungated tree, and no skew bound between them was stated.
     - minor
     - The stream's output registers stay port registers under the skew
       limit of the port budgets (section 8.1), whichever subtree clocks
       them.
     - Sign-off's port skew and output budget checks of ``rdp_lp``.

5. Release 1.4, spare-cell base
===============================

Rows S1 to S5 come from the review of the plan of the spare-cell base,
before the base was built. Rows S6 to S15 come from a review of section 14
of the specification by a reviewer who had only the requirements and the
specification. Layout figures are in the run records ``spare_placement``
and ``spare_clock_tree``, and a row that no run covers says so.

The table below gives every finding with its failing case, severity, fix and
covering test or run. Sections cited are those of the Bourget-RDP
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Release 1.3 places at 52.62% and the layout check allows at most
       53.0%. The plan's 58 groups of 330 um2 on a 180 x 150 um grid add
       about 19,150 um2 and take the base to about 53.4%. That grid is also
       so dense that removing one interior group uncovers no cell, so the
       coverage self-test could not fail.
     - serious
     - Groups of 12 cells (161.48 um2) on a staggered grid with points
       360 um and rows 203 um apart: 36 groups, 5,813 um2, placed
       utilization 52.86%. The layout check is not widened (sections 14.4
       and 14.6).
     - The project's layout check in ``make check-own-spare``, and the
       coverage self-test, in which removing interior group 17 leaves
       3,086 cells beyond 200 um.
   * - S2
     - The scan swap wires SCE, Q and SCD only of the flip-flops that it
       swaps, and stitching follows each flip-flop's Q net. A spare
       flip-flop placed before the swap with Q open gives stitching no net
       to follow, and one with SCE floating reads X in shift and fails the
       scan shift simulation.
     - serious
     - The spare stage runs after the scan swap and wires each spare
       flip-flop as the swap wires the others, with SCE on ``scan_en`` and
       Q looped to its own SCD until stitching (section 14.2).
     - Stitching in CI's flow through placement (``check-placed-spare``)
       and the scan shift simulation through all eight chains in ``make
       check-own-spare``.
   * - S3
     - The landing registers are placed at their SRAM pins inside global
       placement and step aside only from blockages. Groups placed before
       them would lie under fixed registers in the sum register channel,
       where both columns of registers run, and the placement check would
       fail. Moving the registers instead breaks the SRAM read path.
     - serious
     - The spare step runs after the landing registers are placed and
       fixed, counts placed cells as taken and keeps the groups off the
       landing rows (section 14.4).
     - The placement check of CI's flow and sign-off's placement check on
       ``rdp_spare``.
   * - S4
     - The tie fanout repair after the clock tree would give every tied
       spare input a tie cell of its own, on a net without the ``spare_``
       prefix. That adds area after the utilization check and hides the
       spare nets from a search by name.
     - minor
     - ``FLOW_KEEP_TIES`` keeps the 108 spare tie cells and their nets
       through the repair stage, which fails if a kept tie cell loses a pin
       (section 14.7).
     - The spare map, with three tie cells a group and every spare net
       named ``spare_``, and the wiring check of
       ``scripts/spare_coverage.py`` on the final DEF.
   * - S5
     - The plan's points covered the band under the macros and the two
       channels but not the east corridor (x 1,969 to 2,180 um, y 633 to
       1,100 um), whose rows hold some cells. A cell at its north-east
       corner lay about 375 um from the nearest point.
     - minor
     - Points on a macro or halo are dropped, and places still out of reach
       get groups of their own, added from the west, which puts groups in
       the east corridor, the read channel and the sum register channel.
       Every cell but fill counts (sections 14.4 and 14.5).
     - The coverage script on the final DEF: 0 of 33,975 cells beyond
       200 um, worst 194.4 um.
   * - S6
     - Any complete group counted for reach, while each spare flip-flop has
       the clock of its place. One grid origin leaves a combiner lane cell
       76 um from an ``axi_clk`` group and about 300 um from every
       ``core_clk`` group, and nothing puts an ``axi_clk`` group near the
       register block, the likeliest place of a fix. How the 40 um of the
       clock rule was measured was not stated.
     - serious
     - The clock rule is a box, the register block region widened by 40 um
       on every side (section 14.2). The coverage script checks each spare
       flip-flop's clock, reset and scan enable and reports, per clock, the
       functional flip-flops without a spare flip-flop of their own clock
       within 200 um (section 14.5). A change that needs the other clock
       takes a farther spare flip-flop or rewires one at its clock pin
       (section 14.8).
     - The coverage script on the final DEF, with 34 spare flip-flops on
       ``core_clk`` and 2 on ``axi_clk``: 262 of 4,130 ``core_clk`` and 2 of
       155 ``axi_clk`` flip-flops have no spare flip-flop of their own clock
       within 200 um (run record ``spare_placement``). Open: no rule puts a
       spare flip-flop of each clock within reach of every cell; two more
       groups at the register block would cover both clocks there, and
       38 groups would take 6,136 um2, above the budget.
   * - S7
     - A used spare keeps its name and cell, so its group stays complete.
       After a change has used a group, the coverage check still passes,
       while the next unused spare flip-flop may be 360 to 383 um away.
     - serious
     - A group counts for reach only when it is complete and unused, with
       every tied input on its own tie net, every tie net holding only its
       tie cell and those loads, gate outputs open and Q feeding only a scan
       data pin or ``scan_out`` (section 14.5). The check after a change
       therefore shows the places that lost an unused spare.
     - The coverage self-test on a copy with one spare input joined to a
       functional net. On the base's final DEF 36 of 36 groups are complete
       and unused.
   * - S8
     - Nothing checked that a change stays in the metal. Equivalence,
       sign-off and the coverage check pass a database with a repair
       buffer added, a driver resized or a fill cell moved, which needs new
       base masks. No sign-off configuration was named for a change.
     - serious
     - A change gets its own configuration, whose frozen comparison starts
       from release 1.4's final DEF and keeps every cell's name, master,
       place and orientation besides the ports, pins, pin order and
       outline, and the coverage check runs on the changed DEF. A change
       may alter only Metal1 to Metal5 and Via1 to Via4 (section 14.8).
     - No run: no change has been made, so the configuration does not
       exist yet. Open.
   * - S9
     - Nothing checked the wiring of the base. A spare flip-flop on the
       wrong clock passes the scan shift simulation, where both clocks run
       at 40 ns, equivalence with ``scan_en`` low sees neither the spare
       gates nor the flip-flop's clock, and the tie check of the repair
       stage counts pins only, so two swapped loads pass. Each fault would
       be fixed in the masks and show only when a change needs the spare.
     - serious
     - The coverage script checks the wiring on the final DEF against the
       tables of section 14.2: tie nets and their loads, open outputs, and
       each spare flip-flop's clock, reset and scan enable.
     - The coverage self-test on copies with a spare flip-flop on the other
       clock's tree and with a tie load moved to another tie net, and the
       check passing on the base's final DEF.
   * - S10
     - A change cannot add cells, so hold must be fixed with spares. At the
       fast corner a group's two inverters and buffer give about 0.15 to
       0.2 ns together, against 0.24 ns or more for one
       ``sg13g2_dlygate4sd3_1``, and release 1.1's change needed 22 hold
       cells.
     - serious
     - None. A delay cell in every group would take 6,401 um2, above the
       6,000 um2 budget, and one in place of the ``buf_4`` would leave the
       group without a strong driver. Hold is fixed with the inverter pair
       and the buffer, or with several groups, and this is stated as a limit
       of the base (section 14.8).
     - No run: documentation only.
   * - S11
     - The 22.56 um quoted as the free side of the sum register channel
       matched neither one column of landing registers nor two, and where
       both columns run side by side only a few um remain. The upper part of
       the channel can be reached only from inside it, so without a group
       there the stage fails.
     - serious
     - Derived from the built layout: the two columns run side by side only
       from y 640 to 920 um, with 5.8 um of row free, and beside one column
       22.6 um is free, which takes the 16.8 um group (section 14.4).
     - The spare placement run: groups 20 at (199.9, 633.2) and 28 at
       (182.2, 943.1) sit in the channel, and every sampled place is
       reached.
   * - S12
     - Samples 3 um apart leave up to about 2.8 um beyond the last sample at
       the end of a free span, and more if samples sit on row edges, so the
       2 um margin between 198 and 200 um did not hold everywhere. Only the
       final check would find the miss.
     - minor
     - Samples lie on row centres, 3 um apart and at the end of every free
       span, and the coverage script measures the cells of the final DEF
       (section 14.4).
     - The coverage script on the final DEF: worst distance 194.4 um.
   * - S13
     - Only the tie cells were marked ``dont_touch``, and only before the
       tie repair, so another stage could remove or resize a spare. The rule
       that the groups get smaller did not fit the fixed 12-cell group of
       section 14.2.
     - minor
     - The groups are placed fixed, and a repair that removed or resized a
       spare fails the coverage and wiring check on the final DEF. The
       shrink rule is what produced the 12-cell group, and the group as
       built is fixed for release 1.4 (sections 14.6 and 14.7).
     - The check on the final DEF: 36 of 36 groups complete and unused
       after every stage. The spare map lists 432 cells.
   * - S14
     - The rules for a change left out the fanout limit on a spare
       flip-flop's Q, the hold uncertainty of crossings, the missing set of
       the spare flip-flop, antenna repair and routing over the SRAMs, and
       no capacity was stated.
     - minor
     - Section 14.8 gives the rules and the capacity: 36 spare flip-flops,
       34 on ``core_clk`` and 2 on ``axi_clk``, and one of each gate within
       reach of every cell.
     - No run: documentation only.
   * - S15
     - The integration notes lacked release 1.4's chain lengths and lockup
       latches, the untestable faults of the spare gates, the layers a
       change may alter, the clock of each spare flip-flop in the map and
       the views renewed after a change. Section 9.3 still said that the
       landing registers are the only cells placed by script.
     - minor
     - Section 7 of the Bourget-RDP integration notes gives each of these,
       and section 9.3 names the spare groups.
     - The chain figures from the base's scan chain listing: seven chains
       of 541 flip-flops and one of 534, with 4 lockup latches. The rest is
       documentation only.

6. Release 1.5, metal-only change
=================================

Rows M1 to M4 come from a review of the plan of release 1.5 before the
change was made. The reviewer had the requirements, the plans of releases
1.4 and 1.5 and the project as built, and read release 1.4's netlist, DEF
and scripts against the plan. The plan was corrected for each finding.
Layout figures are in the run records ``meco_change`` and ``meco_paths``.
Sign-off's own results are in the run records ``meco_signoff`` and
``release_1_5``.

The table below gives every finding with its failing case, severity, fix,
covering test or run, and status. Sections cited are those of the
Bourget-RDP specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 21 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - In release 1.4's netlist every term of the D input of
       ``u_regs.s_axil_rdata[4]`` is gated by the read handshake, while the
       STATUS address decode comes straight from the address pins. With the
       planned term (address = STATUS) AND DETECTED, a CTRL response held by
       ``s_axil_rready`` low changes bit 4 from 0 to 1 when the master
       already shows 0x04 on the address pins. That breaks the AXI rule that
       read data hold while RVALID waits, and equivalence with the patched
       RTL fails.
     - serious
     - The term is (read accepted) AND (address = STATUS) AND DETECTED,
       built in group 13 at the register block from the read-accepted net
       ``_00826_`` and the decode net ``_00833_``. The read data register
       keeps its value between reads (sections 15.2 and 15.3).
     - The bench case ``detected_held_read``, which holds a CTRL response
       while the address pins show STATUS, and fails on release 1.4's RTL.
       Equivalence of the final netlist with the patched RTL: proved, and
       sign-off's equivalence passes. The lockstep ``make meco-lockstep``:
       12 runs pass.
     - fixed
   * - M2
     - The grid of release 1.4 has no slack, since removing group 17 leaves
       3,086 cells out of reach. Using groups 1, 7, 8 and 13 leaves 4,598
       cells beyond 200 um of a complete group (worst 380.5 um), and the
       project's own checks, which ``make release`` runs on every layout,
       fail on release 1.5.
     - serious
     - On release 1.5 the coverage check takes the mapping's groups as
       used, fails on any other group that is incomplete, used or miswired,
       and reports the cells beyond reach as a figure. On release 1.4 it
       stays a bar. The read gates come from group 13 alone, and the change
       uses groups 1, 13 and 14 (section 15.7).
     - The coverage check with groups 1, 13 and 14 as used: 33 groups
       complete and unused, 3,171 cells beyond 200 um, worst 381.5 um.
       Release 1.4 stays at 0. Its self-test case (h), which names unused
       group 0 as used, fails as it must.
     - fixed
   * - M3
     - The lockstep compares ``s_axil_rdata`` at every edge, and the read
       data register holds its value between reads. After a STATUS read
       with bit 4 at 1 the two releases therefore differ at every edge until
       the next accepted read, outside any response.
     - minor
     - ``s_axil_rdata[4]`` may differ from the edge that accepts a STATUS
       read made after a dwell with a detection until the edge that accepts
       the next read (section 15.8).
     - The lockstep with that allowance: 12 runs pass. Its self-test fails
       on each of three faults.
     - fixed
   * - M4
     - Release 1.4 has no accepted-TLAST net, so DETECTED's select is built
       from the handshake and the FIFO head's TLAST bit, whose net
       ``net13668`` has a Metal5 segment (x 334.6 to 391.2 um) and two Via4.
       The usual route of a change takes up and reroutes every touched net
       and moves its neighbours, so the frozen check on Metal5 and Via4
       fails.
     - minor
     - Every wire of release 1.4 is held fixed. A net that gains a load
       keeps every old wiring element and gets a branch spliced on, a net
       that gains two loads gets them in two rounds, and the routed nets go
       back into release 1.4's DEF (section 15.5).
     - The frozen check of ``rdp_meco`` with Metal5, Via4, TopVia1 and
       TopMetal1 in its layers, in sign-off. The wiring comparison ``make
       meco-wires`` and the GDS comparison ``make meco-masks`` find only
       Metal1 to Metal4 and Via1 to Via3 changed.
     - fixed

One reviewer, with only the requirements, the specification and the
interface, then reviewed section 15 of the specification and the field
STATUS.DETECTED. The reviewer found the mapping's logic correct, and its
findings R1 to R10 are given in the table below with their fix or
disposition.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 20 10

   * - ID
     - Finding
     - Severity
     - Fix or disposition
     - Test or run
     - Status
   * - R1
     - The metal-only claim was checked on DEF alone, which holds neither
       the cell layouts nor any fill, so nothing proved the base layers and
       frozen layers of the GDS identical.
     - serious
     - A layer-by-layer XOR of the GDS against release 1.4's GDS runs in
       ``make release`` (section 15.5). The block has no metal fill in any
       release, so none is kept or regenerated. ``make density-probe``
       runs the kit's density rules on release 1.5's GDS outside sign-off:
       13 minimum-density rules fail for want of fill, and the top must
       fill over the block (open, integration notes section 8).
     - ``make meco-masks``: Metal1 to Metal4 and Via1 to Via3 differ, every
       other layer is identical. Its self-test fails on a box added on
       Activ and on Metal5.
     - fixed in part
   * - R2
     - The new ``core_clk`` to ``axi_clk`` crossing had no hold target, no
       estimate and no cells reserved for delay.
     - serious
     - DETECTED runs through group 13's inverter pair and buffer. The
       target is the SDC's 0.25 ns crossing hold uncertainty. The flow's
       0.20 ns repair keep is not reached with spare cells, and section
       15.6 states that it is not a sign-off bar.
     - ``make meco-paths``: hold +0.116 ns fast (+0.043 ns without the
       inverter pair and buffer), +0.345 ns typical, +0.718 ns slow.
       Sign-off's figures are in ``meco_paths``.
     - fixed
   * - R3
     - No case held a STATUS response, and the lockstep allowance covers
       the whole held response.
     - serious
     - ``detected_held_read`` also holds a STATUS response while bin 255 of
       a dwell without a detection is accepted, and checks in every cycle
       that the read data stay stable while RVALID waits. Inside the
       allowance of row M3 the lockstep also requires release 1.4 to read 0
       in bit 4 and release 1.5 to read the dwell summary that it follows
       at the ports, or one value for the whole window where the summary
       moved at the accepting edge. A window in which the AXI reset pin is
       seen low keeps only the allowance.
     - ``detected_held_read``. The mutant ``regs_ungated`` is killed by it
       alone. ``make meco-lockstep``: 12 runs pass, with bit 4 checked at
       every edge of each window. Its self-test fault ``stuck_bit4``, a
       STATUS read with bit 4 at 0 as release 1.4 reads it, fails only that
       check.
     - fixed
   * - R4
     - Reset and crossing cases around the TLAST edge were missing, and
       several outcomes were not given.
     - serious
     - The interface gives the outcome of a STATUS read at the bin-255
       edge for both edge parities, and of a core reset between that edge
       and DONE's axi edge, and states that a reset entering at that edge
       leaves no read of the dwell's value. The case
       ``detected_reset_sweep``, written from the interface alone, sweeps
       a core reset over six edges around the TLAST edge and an AXI reset
       over six points, at both parities, and checks the first read after
       each reset (section 15.8). The four-state run of the project's own
       checks and ``make meco-gate-level`` start release 1.5's final
       netlist at X. BUSY and ARMED are not checked around the edge.
     - ``detected_reset_sweep`` passes on release 1.5 and fails on release
       1.4's RTL, and on copies whose DETECTED lacks the core reset, is
       updated a cycle late, or is cleared a cycle after the reset enters;
       the last passes every other case. ``make meco-gate-level`` fails on
       a copy of the final netlist with the reset of either used spare
       flip-flop cut. The mutants ``result_reset_running`` and
       ``result_reset_detected`` are among the 14 killed.
     - fixed
   * - R5
     - No hand-off statement covered release 1.5, and the Liberty,
       netlist, SPEF, LEF and scan patterns could be taken over from
       release 1.4 by mistake.
     - serious
     - Section 15.9 and the integration notes, section 8, list each view as
       changed or unchanged. Scan patterns must be generated again from
       release 1.5's netlist. ``make meco-liberty`` compares the Liberty
       models with release 1.4's arc by arc at both corners, and reports
       the largest value changes.
     - ``make check-slot`` compares the LEF's pins and outline with release
       1.4's in ``make release``. ``make meco-liberty``: the same 287 pins
       and 522 arcs at both corners; setup of ``s_axil_arvalid`` up to
       0.84 ns longer at the slow corner. Its self-test, an arc given
       another related pin, fails.
     - fixed
   * - R6
     - The tight paths through the branched nets were not reported.
     - minor
     - ``make meco-taps`` gives the worst setup through each tapped net on
       releases 1.4 and 1.5 (section 15.6).
     - ``make meco-taps``, slow corner: ``_00618_`` +0.763 to +0.455 ns,
       ``net13668`` +2.657 to +2.604 ns, ``net13659`` +2.805 to +2.749 ns,
       ``_00826_`` +4.211 to +3.454 ns, ``_00833_`` +3.390 to +3.076 ns.
       Hold at fast at least +0.163 ns.
     - fixed
   * - R7
     - The change stage did not itself check antenna, DRC or layers.
     - minor
     - The change stage fails on any router violation, on a wiring fault (a
       ring or an open) and on an antenna violation, and the wiring
       comparison fails on a Metal5 or Via4 shape. ``make
       meco-selftest-route`` maps DETECTED into group 8, as first tried, and
       requires the route to stop on a router violation.
     - The change stage's route checks and ``make meco-wires``. ``make
       meco-selftest-route``: the route stops with one Metal1 spacing
       violation between ``eco_detected_next`` and ``spare_8_buf_0/X``.
     - fixed
   * - R8
     - The interface's reset wording for DETECTED was inconsistent, and
       its reset and outcome tables lacked DETECTED.
     - minor
     - The field reads 0 after a core reset, since no dwell has finished
       since. DETECTED is given in interface sections 6.2, 6.3 and 6.5,
       and section 8 has rows for a read at the bin-255 edge, a core reset
       between that edge and DONE's axi edge, a held STATUS response and an
       AXI reset. Software gets a note to read STATUS promptly after DONE
       in place of a pairing rule. The crossing table of section 5.1 and
       the reset table of section 6.6 of the specification list the two
       registers.
     - The rows are covered by ``detected_read_edge``,
       ``detected_held_read``, ``detected_reset_core`` and
       ``detected_reset_axi``, and the row of a core reset between the
       bin-255 edge and DONE's axi edge by ``detected_reset_sweep``.
     - fixed
   * - R9
     - The equivalence run and the locked bench's scope were not defined
       well enough to run.
     - minor
     - Equivalence is proved with registers matched freely, without a
       compare-point map. The locked bench runs unedited, and a run stops
       at its first STATUS read after a detection.
     - Equivalence proved, and sign-off's equivalence passes. Locked bench
       of release 1.1 on release 1.5: 4 of 12 runs pass, and 8 stop at
       that read, which differs in bit 4 alone, so the checks after it do
       not run.
     - fixed
   * - R10
     - The coverage check counts whole groups, so the free cells of used
       groups are lost to the figure, and ``spare_1_tie_1`` is left
       driving a net without loads.
     - minor
     - The coverage check reports the reach of each spare cell type as a
       figure, with every free cell of a used group counted (section
       15.7). ``spare_1_tie_1`` keeps its empty net.
     - ``make meco-coverage``: for example 2,791 cells beyond 200 um of a
       free ``sdfrbpq_1`` and 3,084 of a free ``mux2_1`` on release 1.5,
       against 0 on release 1.4. A mapping that names a cell of unused
       group 0 is refused. Sign-off's structure check passes with the
       empty net.
     - fixed

7. Release 1.6, compact derivative
==================================

Rows C1 to C5 come from a review of the plan of release 1.6 before the
derivative was built. The reviewer had the requirements, the plan and the
project as built (specification sections 9, 14 and 15, the integration
notes and the spare, floorplan and closure records), and the plan was
corrected for each finding. Rows D1 to D13 come from a review of section 16
of the specification and section 9 of the integration notes by a reviewer
who had only the requirements, the specification and the integration
notes. Layout figures are in the run records ``compact_floorplan``,
``compact_spares`` and ``compact_closure``, and sign-off's in
``release_1_6``.

The table below gives every finding with its failing case, severity, fix,
covering test or run, and status. Sections cited are those of the
Bourget-RDP specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 21 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A gate of no global-route overflow before detailed routing would
       reject the starting arrangement, since releases 1.0, 1.2 and 1.3
       ended global route with 34 to 46 tracks at the pair 0 mouths, which
       detailed routing cleared.
     - serious
     - The gate is at most 40 tracks, release 1.3's figure, and only at
       the pair 0 landing-register mouths, with routing use recorded per
       region. After detailed routing zero violations (section 16.8).
     - ``make compact-channel-demand`` on each attempt: the layout ends
       global route with 11 tracks, 9 at the mouths and 2 in the sum
       register channel beside ``SUM_A``'s pins. Detailed route and final
       check 0 violations; sign-off's DRC passes.
     - open: the place is missed by 2 tracks
   * - C2
     - With a delay cell a group is 177.8 um2, so 6,000 um2 holds 33
       groups, and groups that take their clock from their place break the
       own-clock rule at the register block's border.
     - serious
     - Budget 6,500 um2, group count measured on the floorplan before the
       content was fixed, one flip-flop and one clock a group, each group's
       clock listed in the plan file and checked, and ``axi_clk`` groups
       added where that clock's flip-flops are (section 16.7).
     - Spare stage: 34 grid groups and 2 added, 6,401.2 um2. The coverage
       check on the placed and final DEFs: every rule holds, 0 beyond
       200 um. Its self-test fails on each case of section 16.7.
     - fixed
   * - C3
     - CI took 21 min 36 s alone with four placement flows, and the plan
       added a fifth without the placed-netlist equivalence and the early
       sign-off run.
     - minor
     - Both are in CI. The lockstep runs of releases 1.3 and 1.5 moved to
       ``make signoff`` and ``make release`` (section 16.9).
     - CI alone on the release commit 7e12313: 20 checks passed in
       19 min 13 s, against 21 min 36 s on release 1.5 (run record
       ``release_1_6``).
     - fixed
   * - C4
     - The layout check was to hold the derivative to its own measured
       utilization, which no layout can fail, and 954.6 um is not a whole
       number of rows.
     - minor
     - The check holds 62.5% +/- 1.0 point, derived from the areas before
       the first placement; the core is 253 rows, 956.34 um (section
       16.2).
     - The floorplan check and the layout check: 62.5% placed. The layout
       check's self-test fails a copy whose core lost a tenth of its rows,
       and the floorplan check's self-test the same copy.
     - fixed
   * - C5
     - The own-clock rule measured to the group centre can pass a
       flip-flop more than 200 um from the spare flip-flop, and release
       1.4's ``control[27]`` class comes from post-tree repair buffers that
       a placed design lacks.
     - minor
     - Reach to a flip-flop is measured to the spare flip-flop, and the
       class is read on the first layout after the post-tree repair.
     - The coverage self-test's flip-flop at 199 um from a centre and
       202.5 um from the nearest spare flip-flop fails rule 2. Classes on
       the layout after the post-tree repair: products +0.970 ns from
       ``control_first[9]``, not ``control[27]`` (run record
       ``compact_closure``).
     - fixed
   * - D1
     - The requirements fix utilization at 52%, and at 52% the placed area
       would need a core larger than the whole 2,100,000 um2 die.
     - serious
     - Section 16.2 states that the first slot keeps 52% and that the
       second slot's outline comes from the derivative's plan and the
       locked limits of ``rdp_compact``.
     - Sign-off's lock and goals on ``rdp_compact``; the layout check holds
       52% on releases 1.0 to 1.5 and 62.5% on release 1.6.
     - fixed
   * - D2
     - Nothing checked the promised south pin places and strap places.
     - serious
     - The slot check compares the south pins of release 1.6's abstract
       with release 1.5's shape by shape (section 16.4).
     - ``make check-own-compact``: 166 south pins, 166 shapes equal, and a
       copy with one pin moved 2 um fails. The straps' places are not
       compared; sign-off's grid check and LVS pass.
     - fixed, straps not compared
   * - D3
     - Every self-test case of the coverage check failed first on the plan
       comparison, so rules 1 to 3 were never shown to fail alone.
     - serious
     - Cases in which the DEF and the plan agree, each failing one rule
       with the plan comparison passing (section 16.7).
     - ``make compact-coverage-selftest``: 16 of 16 cases fail as required
       on the placed and the final DEF.
     - fixed
   * - D4
     - Rule 3 measured reach to the group centre, not to the delay cell.
     - minor
     - Rule 3 measures to the delay cell (section 16.7).
     - Coverage check: worst 193.6 um placed, 193.4 um final, against
       190.1 um to the centre; the self-test case at 199 um from a centre
       and 201.3 um from every delay cell fails.
     - fixed
   * - D5
     - The two ``axi_clk`` groups' places rest on one placement, and two
       spare flip-flops serve the register block.
     - serious
     - The coverage check holds the rule on every placed DEF in CI and on
       the final DEF at sign-off. A third ``axi_clk`` group would take the
       budget's last room, which the 90 um read channel's groups use.
     - Coverage check: ``axi_clk`` worst 184.2 um placed and 186.4 um
       final, 13.6 um inside the bar.
     - open: a small margin, listed
   * - D6
     - The global-route gate is missed by 2 tracks outside the mouths,
       and the layout was kept.
     - serious
     - Stated in sections 16.3 and 16.8 and listed as open. The gate's
       40 tracks is release 1.3's figure, as the plan sets it.
     - As row C1.
     - open
   * - D7
     - The region table's boxes cannot hold the units the table names
       (the combiner at 91%).
     - serious
     - The regions are the plan's bins for routing use, not fences, and a
       table of the units' measured places follows (section 16.3).
     - ``make unit-placement`` on the placed DEF.
     - fixed
   * - D8
     - The budget sits just above 36 groups and bounded the floorplan,
       and the read channel holds 10 groups in pairs.
     - minor
     - The budget is the plan's 6,500 um2. The pairs follow from the 90 um
       channel, and a denser single row was not tried.
     - Run record ``compact_spares``, section 5.
     - open: listed as a weakness
   * - D9
     - The floorplan check's self-test was said to test only a smaller
       core.
     - minor
     - Section 16.9 lists the floorplan check's faults: two south pins
       swapped, a sample SRAM mirrored, a flip-flop in a halo, a chain
       without its lockup latch, and a core a tenth smaller.
     - ``make check-placed-compact`` in CI. A west pin pitch, the removed
       rows and the density setting have no bad-input case.
     - fixed, three items untested
   * - D10
     - The east corridor's free area, the utilization divisor and the
       feed of ``SUM_A``'s VSS could not be reproduced.
     - minor
     - The free areas name their bounds (run record
       ``compact_floorplan``), utilization divides by the box of the rows,
       and the VSS strap at x 112.2 um crosses ``SUM_A``.
     - Sign-off's grid check and LVS pass.
     - fixed
   * - D11
     - Neither section gave the results: slack, power, IR drop, insertion
       delays, final coverage, sign-off status.
     - serious
     - Section 16.10 and integration notes section 9 give them from the
       release run.
     - Run record ``release_1_6``.
     - fixed
   * - D12
     - CI dropped the lockstep runs and did not say which run covers the
       bench.
     - minor
     - Section 16.9 says that release 1.5's bench runs in sign-off's bench
       group in ``make signoff`` and ``make release``, and CI holds its
       sources by digest. Section 13.9 is updated.
     - The CI log's groups.
     - fixed
   * - D13
     - Editorial: the chains' latch count, the pin places after snapping,
       the delay cell's row, the mouths' box and grid points just below
       the core.
     - editorial
     - Corrected in sections 16.4, 16.7 and 16.8.
     - -
     - fixed

8. Release 1.7, memory derivative
=================================

Rows M1 to M5 come from a review of the plan of release 1.7 before the
derivative was built. The reviewer had the requirements, the plans of
releases 1.6 and 1.7, the locked testbench, the kit's SRAM views and the
project as built, and the plan was corrected for each finding. Rows N1 to
N17 come from a review of section 17 of the specification, section 10 of
the integration notes, the derivative's bench copies and their
differences, by a reviewer who had only the requirements, the
specification, the integration notes and those files. Layout figures are
in the run records ``mem_floorplan``, ``mem_spares``, ``mem_read_path``
and ``mem_closure``, the bench's in ``mem_bench``, and sign-off's in
``release_1_7``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 21 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The locked checkers encode release 1.5's sample store: the design
       bench's activity rule expects beat w in pair w/256, the bench
       expects 3 clock-gate and 8 SRAM checkers, the four-state bench 11
       watched cells and the gate checker three landing gates, so the
       derivative could not pass sign-off's extra bench.
     - serious
     - The design file's runs run unchanged; the derivative has its own
       copies of exactly the four structure-dependent files, each held to
       its committed difference; the locked checkers run once on the
       derivative with their failures counted by cause (section 17.10).
     - ``make mem-bench-diff`` and its self-test; sign-off's bench group
       (CI and ``make signoff``); ``make mem-locked-checkers``: every run
       fails, 1,729 failures of the locked design bench in ``workload``.
     - fixed
   * - M2
     - A fallback store of six macros does not fit the outline: it needs
       three sample rows and a die near 2,100 x 950 um.
     - serious
     - No fallback store; a read path missed after three attempts would
       stay pending (section 17.7).
     - Run record ``mem_read_path``: the read met on every layout kept,
       +0.459 ns with the flow's extraction.
     - fixed
   * - M3
     - Pair 0's read, at about +0.42 ns, is the block's tightest path,
       not its second.
     - minor
     - The plan and section 17.7 name it the tightest planned path and
       read it on every layout.
     - Run record ``mem_read_path``. On the layout the products (+0.378
       ns) came out below it (+0.459 ns); section 17.7 says so.
     - fixed
   * - M4
     - CI had no room for the derivative's bench, mutants and coverage.
     - minor
     - Release 1.6's flow through placement, placed equivalence and early
       run moved to ``make signoff`` and ``make release``; the lockstep
       and the locked checkers' run are among the derivative's own checks.
       CI still took 36 min 3 s alone, so sign-off's bench group on
       ``rdp_mem`` and the flows through placement of releases 1.2 to 1.4
       moved there too, and CI runs the derivative's bench as ``make
       mem-bench`` (section 17.10).
     - CI's time alone on the release commit (run record ``release_1_7``).
     - fixed
   * - M5
     - The pre-route gate had lost release 1.6's condition on where the
       overflow may lie.
     - minor
     - At most 40 tracks, at most 2 of them outside pair 0's
       landing-register mouths, each place named.
     - ``make mem-channel-demand``: 3 tracks, all at the west mouth.
     - fixed
   * - N1
     - In the form of section 8.3 pair 0's read misses by 0.089 ns with
       aligned clocks, so it closes only through the SRAM clock lead,
       which section 17.7 did not say.
     - serious
     - Section 17.7 gives both forms and the lead that the path needs; the
       read path is read on every layout with its clock arrivals.
     - Run record ``mem_read_path``: net lead 0.207 ns, +0.459 ns;
       sign-off's slow-corner setup.
     - fixed
   * - N2
     - The power goal is missed, 54.71 mW against at most 51.0 mW, and the
       section named no way to reach it.
     - serious
     - Three attempts (run record ``mem_closure``) brought it to 53.27
       mW; the miss stays in ``signoff/pending`` with its figure and cause,
       and sections 17.12 and integration 10 say so.
     - Sign-off's power on each attempt and in the recorded run.
     - open: release 1.7 is not signed off
   * - N3
     - The section departs from the requirements (six 256x64 SRAMs,
       eight macros, the lag loop setting the frequency) without saying
       so.
     - serious
     - Section 17.1 lists each departure with the plan that sets it.
     - Review of section 17.1.
     - fixed
   * - N4
     - The south pins alone do not fix the width of 2,100 um (a die of
       2,030 x 910 um keeps them), and the aspect band of the layout
       check was widened to 2.3 to 2.5.
     - serious
     - Section 17.3 gives the width's reasons (the sample rows and the
       east corridor of release 1.6) and that a die nearer 2:1 was not
       tried; the plan sets the outline, and the band is the derivative's
       alone.
     - The layout check's aspect item; no narrower outline was placed.
     - open: deviation from the requirements' 2:1 kept as planned
   * - N5
     - The self-test's 16 cases were said to be section 16.7's, whose
       groups and clocks are release 1.6's.
     - serious
     - The self-test builds its cases from the derivative's DEF and plan;
       section 17.8 lists them, among them group 31, the only
       ``axi_clk`` spare, moved to ``core_clk``.
     - ``make mem-spare-coverage-selftest``: 16 of 16 refused.
     - fixed
   * - N6
     - "25 grid points fall on macros" cannot be true of 25 points in
       the core of which 17 are used.
     - minor
     - The figure is the stage's count of dropped points, outside the
       core included, and is quoted as such.
     - The spare stage's log (run record ``mem_spares``).
     - fixed
   * - N7
     - Group 10 stands in the sum register channel, not in the band.
     - minor
     - Relabelled.
     - -
     - fixed
   * - N8
     - One ``axi_clk`` group covers only this placement: the register
       block's far corner is 258 um from its flip-flop.
     - minor
     - The 44 um margin is stated as a placement figure, and rule 2 runs
       on every final DEF; no second group was added.
     - ``make mem-spare-coverage`` on each layout.
     - open: listed as a weakness
   * - N9
     - The west mouth's box ended at y 545 um, inside the overflowing
       gcells.
     - minor
     - The mouth boxes end on gcell boundaries, at y 550.8 um, and a
       gcell counts where its centre lies.
     - ``make mem-channel-demand``. No case outside the box was built.
     - fixed, untested edge
   * - N10
     - The removed rows were said to start at x 336.56 um, inside
       ``SUM_B``.
     - minor
     - The cut box starts 1 um inside ``SUM_B``'s east edge so that a row
       beginning there is caught, as in release 1.6; section 17.4 says so.
     - The floorplan check, which has no case for the removed rows.
     - open: no bad-input case
   * - N11
     - The delay cell's area (17.2 against 16.3 um2), the spare area and
       the spare count of the utilization derivation disagreed.
     - minor
     - Corrected; the derivation gives 61.7%.
     - The layout check: 61.26%.
     - fixed
   * - N12
     - "Each enabled about 46%" is wrong for release 1.6's pair 2 (3%).
     - minor
     - Section 17.2 gives each pair's enable.
     - The power run's activity (run record ``mem_closure``).
     - fixed
   * - N13
     - Not every changed line of the copies is a table: a report width,
       the last-address widths, the loop over pairs and a comment.
     - minor
     - Section 17.10 lists every changed line by kind.
     - ``make mem-bench-diff``.
     - fixed
   * - N14
     - The gate checker keeps an 8-bit address port bound to 9-bit and
       6-bit ``A_ADDR``.
     - minor
     - Kept: the port is read for the sum SRAMs alone; section 17.10 says
       why.
     - ``make mem-bench``.
     - fixed, kept as is
   * - N15
     - The run counts (20 and 21) disagreed.
     - minor
     - Section 17.10 names the runs of each.
     - Run record ``mem_bench``.
     - fixed
   * - N16
     - The section did not say which checkers the lockstep compiles; the
       copies would fail their counts there.
     - minor
     - The lockstep uses the design file's bench, which binds none.
     - ``make mem-lockstep``.
     - fixed
   * - N17
     - CI time was at risk with the lockstep, mutants, coverage and bench.
     - minor
     - As row M4: the lockstep, the locked checkers, sign-off's bench group
       on ``rdp_mem`` and the flows through placement of releases 1.2 to
       1.4 and 1.6 run in ``make signoff``; CI builds the derivative's
       benches side by side with 14 jobs.
     - CI's time alone on the release commit (run record ``release_1_7``).
     - fixed
