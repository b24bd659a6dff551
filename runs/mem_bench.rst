==============================================================
Release 1.7: bench, lockstep, mutants and coverage
==============================================================

:Run: mem_bench
:Date: 2026-12-25
:Command: ``make mem-bench-diff mem-bench-diff-selftest mem-bench
          mem-locked-checkers mem-locked-checkers-selftest mem-lockstep
          mem-lockstep-selftest mem-mutants mem-coverage
          mem-coverage-selftest mem-four-state-netlist mem-gate-level``,
          the last two also with ``MEM_GATE_NETLIST=build/mem/synth/rdp.v``,
          in the working build

The derivative keeps release 1.5's bench and changes only the sample store
(patch ``mem/store.patch``). Four bench files encode the store's structure,
so the derivative has its own copies of them in ``mem/bench``, each
differing from its locked file in its table lines alone. With the copies,
every run of the sign-off's extra bench passes on the derivative, release
1.5 runs beside it in lockstep with no difference at any port, 28 of 30
mutants of the changed RTL are killed and the other two cannot be reached
from the ports. The locked checkers fail every run on the derivative,
because they encode release 1.5's store of three pairs.

Copies of the structure-dependent files
=======================================

The table below lists each copy, its locked file and the lines that differ.
``make mem-bench-diff`` prints each difference and fails when it is not the
one committed beside the copy (``mem/bench/*.diff``, written by ``make
mem-bench-diff-record``).

======================  =============================================  ========  ============================================
Copy                    Locked file                                    Lines     Tables changed
======================  =============================================  ========  ============================================
``rdp_tb.sv``           release 1.5's ``tb/rdp_tb.sv``                 4 for 4   pair of beat w, checker counts 3 and 6
``rdp_watch.sv``        release 1.5's ``tb/rdp_watch.sv``              6 for 14  macro binds, guard counts, address width
``rdp_xstate_tb.sv``    release 1.5's ``tb/xstate/rdp_xstate_tb.sv``   5 for 13  macro binds, 9 cells, address width
``rdp_lp_gates.sv``     ``lp/bench/rdp_lp_gates.sv``                   7 for 15  two landing gates, four sample macros, binds
======================  =============================================  ========  ============================================

The copies of the SRAM watcher and the four-state bench also widen the
watched address from 8 to 9 bits, because the 512x64 macro's ``A_ADDR`` is
9 bits wide. An 8-bit watcher reads address 256 as 0, and its sequence rule
would then accept a read of address 0 after 255. The mutant
``address_bits`` below is killed by exactly that rule. The gate checker's
SRAM watcher keeps 8 bits, since it reads addresses of the sum buffers
alone. The differences, as ``make mem-bench-diff`` prints them:

.. code-block:: diff

    --- build/meco/src/tb/rdp_tb.sv
    +++ mem/bench/rdp_tb.sv
    @@ -837 +837 @@
    -    // Beat w accepted at edge c is written into pair w / 256 at edge c + 2
    +    // Beat w accepted at edge c is written into pair w / 512 at edge c + 2
    @@ -1047 +1047 @@
    -          beat_writes.push_back('{cycle: cycle + 2, pair: capture_index / 256});
    +          beat_writes.push_back('{cycle: cycle + 2, pair: capture_index / 512});
    @@ -1635,2 +1635,2 @@
    -      if (rdp_pins::gates_attached != 3 || rdp_pins::macros_attached != 8)
    -        fail($sformatf("%0d clock gate and %0d SRAM checkers attached, 3 and 8 expected",
    +      if (rdp_pins::gates_attached != 3 || rdp_pins::macros_attached != 6)
    +        fail($sformatf("%0d clock gate and %0d SRAM checkers attached, 3 and 6 expected",

.. code-block:: diff

    --- build/meco/src/tb/rdp_watch.sv
    +++ mem/bench/rdp_watch.sv
    @@ -52 +52 @@
    -  input wire [7:0] address
    +  input wire [8:0] address
    @@ -63,2 +63,2 @@
    -  logic [7:0] last_read    = '0;
    -  logic [7:0] last_write   = '0;
    +  logic [8:0] last_read    = '0;
    +  logic [8:0] last_write   = '0;
    @@ -144,2 +144,2 @@
    -    if (rdp_pins::gates_attached != 3 || rdp_pins::macros_attached != 8)
    -      rdp_pins::pin_error($sformatf("%0d clock gate and %0d SRAM checkers attached, 3 and 8 expected",
    +    if (rdp_pins::gates_attached != 3 || rdp_pins::macros_attached != 6)
    +      rdp_pins::pin_error($sformatf("%0d clock gate and %0d SRAM checkers attached, 3 and 6 expected",
    @@ -162 +162,9 @@
    -bind RM_IHPSG13_1P_256x64_c2_bm_bist rdp_sram_watch u_sram_watch (
    +bind RM_IHPSG13_1P_512x64_c2_bm_bist rdp_sram_watch u_sram_watch (
    +  .clk     (A_CLK),
    +  .enable  (A_MEN),
    +  .write   (A_WEN),
    +  .read    (A_REN),
    +  .address (A_ADDR)
    +);
    +
    +bind RM_IHPSG13_1P_64x64_c2_bm_bist rdp_sram_watch u_sram_watch (

.. code-block:: diff

    --- build/meco/src/tb/xstate/rdp_xstate_tb.sv
    +++ mem/bench/rdp_xstate_tb.sv
    @@ -22 +22 @@
    -    function automatic void report(input string path, input string pins, input logic [10:0] value);
    +    function automatic void report(input string path, input string pins, input logic [11:0] value);
    @@ -60 +60 @@
    -    input wire [7:0] address
    +    input wire [8:0] address
    @@ -83 +83,9 @@
    -bind RM_IHPSG13_1P_256x64_c2_bm_bist rdp_xstate_sram_pins u_xstate_pins (
    +bind RM_IHPSG13_1P_512x64_c2_bm_bist rdp_xstate_sram_pins u_xstate_pins (
    +    .clk     (A_CLK),
    +    .enable  (A_MEN),
    +    .write   (A_WEN),
    +    .read    (A_REN),
    +    .address (A_ADDR)
    +);
    +
    +bind RM_IHPSG13_1P_64x64_c2_bm_bist rdp_xstate_sram_pins u_xstate_pins (
    @@ -368,2 +376,2 @@
    -        end else if (rdp_xstate_pins::attached != 11) begin
    -            $error("XSTATE FAIL: %0d of 11 clock gates and SRAMs watched", rdp_xstate_pins::attached);
    +        end else if (rdp_xstate_pins::attached != 9) begin
    +            $error("XSTATE FAIL: %0d of 9 clock gates and SRAMs watched", rdp_xstate_pins::attached);

.. code-block:: diff

    --- lp/bench/rdp_lp_gates.sv
    +++ mem/bench/rdp_lp_gates.sv
    @@ -26 +26 @@
    -  localparam int DIN         = LANDING + 3;
    +  localparam int DIN         = LANDING + 2;
    @@ -159 +159 @@
    -    if (first >= 0 && first < 3) return LANDING + first;
    +    if (first >= 0 && first < 2) return LANDING + first;
    @@ -347 +347 @@
    -    expect_gates(LANDING, 3);
    +    expect_gates(LANDING, 2);
    @@ -366,2 +366,2 @@
    -    if (sample_macros != 6 || sum_macros != 2)
    -      rule_error("SRAM watch", 0, $sformatf("%0d sample and %0d sum macros watched, 6 and 2 expected", sample_macros, sum_macros));
    +    if (sample_macros != 4 || sum_macros != 2)
    +      rule_error("SRAM watch", 0, $sformatf("%0d sample and %0d sum macros watched, 4 and 2 expected", sample_macros, sum_macros));
    @@ -538 +538 @@
    -    for (int p = 0; p < 3; p++)
    +    for (int p = 0; p < 2; p++)
    @@ -606 +606,9 @@
    -bind RM_IHPSG13_1P_256x64_c2_bm_bist rdp_lp_sram_watch u_lp_sram_watch (
    +bind RM_IHPSG13_1P_512x64_c2_bm_bist rdp_lp_sram_watch u_lp_sram_watch (
    +  .clk     (A_CLK),
    +  .enable  (A_MEN),
    +  .write   (A_WEN),
    +  .read    (A_REN),
    +  .address (A_ADDR)
    +);
    +
    +bind RM_IHPSG13_1P_64x64_c2_bm_bist rdp_lp_sram_watch u_lp_sram_watch (

The loops of the design bench's activity rule still run over three pairs.
Pair 2 is neither seen nor expected, so they need no change. The gate
checker's ``DIN`` follows the landing gates, so its number and the landing
loop change together. ``make mem-bench-diff-selftest`` changes one more line
of the watcher copy and sees the comparison fail on it:

.. code-block:: text

    mem-bench-diff: FAIL, build/mem/bench/diff/selftest/rdp_watch.sv differs from build/meco/src/tb/rdp_watch.sv outside the lines of mem/bench/rdp_watch.diff:
        > @@ -31 +31 @@
        > -  always @(posedge clk) edges <= edges + 1;
        > +  always @(posedge clk) edges <= edges + 2;

Two files are new rather than copied. ``rdp_mem_ties.sv`` checks the sample
macros' tie-offs (``A_DLY`` high, ``A_BM`` all ones, ``A_BIST_EN`` low) at
every macro clock edge, because the kit's behavioural SRAM model declares
``A_DLY`` and uses it nowhere, so no read data can show a wrong tie there.
``rdp_lockstep_mem.sv`` is the lockstep below.

Derivative's bench
==================

``make mem-bench`` builds the copies, the tie-off checker and release 1.5's
reference and pin package around the derivative's RTL and runs every run of
the extra bench in release 1.5's sign-off configuration, with the paths of
the derivative's sources. A run passes with ``BENCH PASS``, ``LP GATES
PASS`` with 45 gates of 45 attached, ``MEM TIES PASS`` and no failure line.
All 20 runs pass:

.. code-block:: text

    run                    verdict  seconds gates attached, edges judged, pulses
    workload               PASS           4 45 gates attached of 45, 52233, 213696
    random_1               PASS           5 45 gates attached of 45, 56525, 213696
    stalls                 PASS          12 45 gates attached of 45, 145375, 569856
    reset_both_1           PASS          24 45 gates attached of 45, 242585, 946896
    threshold              PASS          19 45 gates attached of 45, 252899, 1026405
    detected_reset_sweep   PASS          54 45 gates attached of 45, 634065, 2564344
    mem-bench: PASS, 20 runs of signoff/rdp_meco.toml's extra bench and the four-state bench (build/mem/bench/bench)

The same target runs the four-state bench copy from X on the derivative's
RTL with the gate checker:

.. code-block:: text

    check-four-state-rtl: XSTATE PASS (build/mem/bench/checks/rtl/xstate/rtl.log)
    9 cells watched, 0 unknown gate or SRAM control pins
    LP GATES 45 gates attached of 45 expected, 118 core edges judged, 32 pulses

Locked checkers on the derivative
=================================

``make mem-locked-checkers`` runs release 1.5's structural checkers once on
the derivative. The set ``all`` is the extra bench as release 1.5 signs it
off. Each other set puts one locked file among the copies, so that every
failure is traced to its file. The simulator's error limit is raised, so a
run goes on past the first failure. Every run of every set fails. The
bench prints at most 30 failure lines a run, the pin checker 10 and the gate
checker 20, so the counts of kinds below are of printed lines, over 20 runs.

==================  =====  ==================================================================  =====================================================
Set                 Lines  Failure (numbers replaced by N)                                     Cause
==================  =====  ==================================================================  =====================================================
``rdp_tb``            300  sample pair 0 written at cycle N with no beat to store              beats 256 to 511 go to pair 0, the rule wants pair 1
``rdp_tb``            300  sample pair 1 not written at cycle N, two edges after its beat      the same beats, missing from pair 1
``rdp_watch``          20  PIN FAIL 3 clock gate and 2 SRAM checkers attached, 3 and 8         binds name the 256x64 macro, which the derivative lacks
``rdp_watch``         600  sample pair 0 not written at cycle N, two edges after its beat      no sample macro is watched, so no write is filed
``rdp_lp_gates``       20  pair[2].u_landing_gate: 0 gates attached, 1 expected                the third landing gate is gone
``rdp_lp_gates``       20  gates: 45 gates attached, 46 expected                               the same
``rdp_lp_gates``       20  SRAM watch: 0 sample and 2 sum macros watched, 6 and 2 expected     binds name the 256x64 macro
``rdp_lp_gates``      340  u_din_gate: pulse, but not one edge before a sample macro write     no sample macro write is seen
``all``                    the lines of ``rdp_watch`` and ``rdp_lp_gates`` together
==================  =====  ==================================================================  =====================================================

The bench's own totals follow that cause exactly. With the locked design
bench alone, which expects beat w in pair w/256, each dwell gives two
failures for each of beats 256 to 543 (those of beats 512 to 543 name pairs
1 and 2 and fall after the 30 printed lines). One more is the checker
count, 3 and 6 attached where 3 and 8 are expected. The totals are 1,729 in
``workload`` (3 dwells, 3 x 576 + 1) and 11,521 in ``reset_core`` (20
dwells). With the gate checker alone locked, every run's
bench passes and only the checker fails. The locked four-state bench, run
once on the derivative's RTL by the same target, binds the 256x64 macro as
well, so it watches the three unit clock gates and the two sum SRAMs alone
and fails on the count:

.. code-block:: text

    5 cells watched, 0 unknown gate or SRAM control pins
    XSTATE FAIL: 5 of 11 clock gates and SRAMs watched

``make mem-locked-checkers-selftest`` puts the copies in place of the locked
files, which then pass, and sees the target fail on them.

Lockstep against release 1.5
============================

``make mem-lockstep`` renames release 1.5's RTL with the suffix ``_r15`` and
runs it beside the derivative in the design file's bench, on the design
file's 12 runs and the 9 further runs of the extra bench (21 runs). Every
output port but ``scan_out`` (13 ports) is compared at every rising edge of
``core_clk`` and ``axi_clk`` once both resets have acted, with no allowance.
No port differed at any edge:

.. code-block:: text

    run                    verdict  core_edges  axi_edges  seconds
    workload               PASS          52248      26124        5
    reset_both_1           PASS         242928     121464       30
    threshold              PASS         252962     126481       25
    detected               PASS        1193124     596562      104
    detected_reset_sweep   PASS         634272     317136       53
    total                              3667144    1833572
    mem-lockstep: PASS, 21 runs with release 1.5 in lockstep, 13 ports at every edge

``make mem-lockstep-selftest`` builds a copy of the derivative with two
faults from ``mem/bench/lockstep_selftest.patch``, each off unless its
plusarg is given: the pair select taken one edge early, and pair 1 writing
beat 512 + k at address k + 1. In the run ``workload`` the copy without a
fault passes, and each fault stops the lockstep at the first result word
that it changes:

.. code-block:: text

    no fault: PASS, 1 runs with release 1.5 in lockstep, 13 ports at every edge
    select, workload: LOCKSTEP FAIL m_axis_tdata differs at the core_clk rising edge at 9963.750 ns:
        release 1.5 32'h2821, release 1.7 32'h2948, bits 32'h169
        going on past it: 10 differences shown, the bench alone BENCH FAIL 767 checks failed
    address, workload: LOCKSTEP FAIL m_axis_tdata differs at the core_clk rising edge at 10923.750 ns:
        release 1.5 32'h3802a90, release 1.7 32'h38029fb, bits 32'h36b
        going on past it: 10 differences shown, the bench alone BENCH FAIL 762 checks failed

Mutants of the changed RTL
==========================

``make mem-mutants`` makes 30 mutants of ``rdp_sample_store.sv`` and the two
new wrappers, one edit each, and runs the derivative's bench on each in the
order of the extra bench until a run fails. The copy without a mutant passes
all 20 runs. The table gives each mutant with its first failing run and the
checker that killed it.

=======================  ===================================================  ==============  =====================================
Mutant                   Edit                                                 Killed by       Checker
=======================  ===================================================  ==============  =====================================
``decode_pair0_write``   pair 0 written on ``~write_beat[8]``                 ``workload``    activity rule, pair 0 not written
``decode_pair0_read``    pair 0 read for every word                           ``workload``    bench, 16,944 words read, 16,416 due
``decode_pair1_write``   pair 1 written for beats 512 to 527 alone            ``workload``    activity rule, pair 1 not written
``decode_pair1_read``    pair 1 read for words 544 to 575                     ``workload``    bench, result word of bin 2
``guard_write``          pair 1 written on ``write_beat[9]`` alone            none            listed miss
``guard_read``           pair 1 read on ``read_word[9]`` alone                none            listed miss
``address_bits``         pair 0 address 8 bits wide                           ``workload``    SRAM watcher, address 0 after 255
``address_write_bit0``   write address bit 0 at 0                             ``workload``    SRAM watcher, address 2 after 0
``address_read_offset``  read address plus 1                                  ``workload``    bench, result word of bin 0
``address_read_kept``    read address never loaded                            ``workload``    SRAM watcher, 511 after 511
``enable_no_read``       ``A_MEN`` on writes alone                            ``workload``    SRAM watcher, ``A_REN`` without ``A_MEN``
``enable_no_write``      ``A_MEN`` on reads alone                             ``workload``    SRAM watcher, ``A_WEN`` without ``A_MEN``
``write_on_read``        ``A_WEN`` on reads as well                           ``workload``    SRAM watcher, written and read
``read_dropped``         ``A_REN`` never set                                  ``workload``    SRAM watcher, enabled with no access
``enable_reset``         ``A_MEN`` high in reset                              ``reset_core``  SRAM watcher, enabled with no access
``landed_reset``         landing enable high in reset                         ``workload``    gate checker, pulse in reset
``landing_on_read``      landing gate on the read edge                        ``workload``    gate checker, pulse not after a read
``landing_always``       landing gate always enabled                          ``workload``    gate checker, pulse in reset
``landed_on_enable``     landing enable from ``A_MEN``                        ``workload``    gate checker, pulse not after a read
``select_early``         pair select one edge early                           ``workload``    bench, result word of bin 0
``select_inverted``      pairs swapped at the select                          ``workload``    bench, result word of bin 0
``select_bit``           select pipeline from ``read_word[8]``                ``workload``    bench, result word of bin 0
``ties_512_dly``         512x64 ``A_DLY`` low                                 ``workload``    tie-off checker
``ties_512_mask``        512x64 ``A_BM`` bit 0 low                            ``workload``    tie-off checker
``ties_512_men``         512x64 ``A_MEN`` high                                ``workload``    SRAM watcher, enabled with no access
``ties_512_bist``        512x64 ``A_BIST_EN`` high                            ``workload``    tie-off checker
``ties_64_dly``          64x64 ``A_DLY`` low                                  ``workload``    tie-off checker
``ties_64_mask``         64x64 ``A_BM`` bit 63 low                            ``workload``    tie-off checker
``ties_64_men``          64x64 ``A_MEN`` high                                 ``workload``    SRAM watcher, enabled with no access
``ties_64_wen``          64x64 ``A_WEN`` low                                  ``workload``    SRAM watcher, enabled with no access
=======================  ===================================================  ==============  =====================================

.. code-block:: text

    mem-mutants: 28 of 30 mutants killed by 20 runs, listed misses: guard_write guard_read, survivors: none

The two survivors remove the guard of pair 1's addresses 32 to 63 and decode
pair 1 from bit 9 alone. They are listed misses, with the reason in
``MEM_MUTANTS_MISSED``: the capture writes beats 0 to 543 and the correlator
reads words 0 to 543, so bits 8 to 5 are 0000 whenever bit 9 is set, and no
input at the ports reaches an address above 31 with or without the guard.
The mutants ``ties_512_dly`` and ``ties_64_dly`` are seen by the tie-off
checker alone, since the SRAM model ignores the pin. The tie-off checker
also kills the mask and self-test mutants first, at the first macro clock
edge, ahead of the data checks.

Coverage of the changed RTL
===========================

``make mem-coverage`` builds the derivative's bench with line and toggle
coverage in the three changed files alone and runs the 20 runs of the extra
bench, all passing. The table gives the points hit over the merged runs.
Line points are statement blocks and branch points their ``if`` and
``else`` arms. The wrappers hold no statements, only port connections, so
their figures are toggles of their ports alone.

========================  ==========  ==========  ================
File                      Line        Branch      Toggle
========================  ==========  ==========  ================
``rdp_sample_store.sv``   6/6         8/8         1904/1908 (99.8%)
``rdp_sram_512x64.sv``    none        none        282/282 (100%)
``rdp_sram_64x64.sv``     none        none        274/276 (99.3%)
========================  ==========  ==========  ================

The six points never hit are bit 5 of pair 1's address in the store and in
the 64x64 wrapper, which only addresses 32 to 63 would set, and the store's
``scan_en``, which the functional bench holds low. ``make
mem-coverage-selftest`` asks for release 1.5's 256x64 wrapper, which the
derivative lacks, and sees the count fail on it.

Final netlist from X
====================

``make mem-four-state-netlist`` runs the four-state bench copy on a netlist
with the new macros' models, and ``make mem-gate-level`` runs the design
file's combined run ``detected`` on it from X, then on two copies with
``u_result.detected`` and ``u_result.detect_running`` left without their
reset, each of which must fail. Both ran on the synthesized netlist and
again on ``build/mem/flow/final.v``, the final netlist of the derivative's
layout run in the working build (written at 12:46), with the same verdicts:

.. code-block:: text

    check-four-state-netlist: XSTATE PASS (build/mem/bench/checks/netlist/xstate/netlist.log)
    9 cells watched, 0 unknown gate or SRAM control pins
    summary: run detected, 68 dwells captured, 58 delivered, 10 lost to resets, 0 frames aborted, 0 frame errors, 17243 words checked, 95 detected
    detected: 42 dwell summaries read, 29 with DETECTED 1, 16 cut by a core reset, 0 missed
    u_result.detected unreset: BENCH FAIL read of 0x04 accepted at cycle 34 returned 000000X0, expected 00000000
    u_result.detect_running unreset: BENCH FAIL read of 0x04 accepted at cycle 294896 returned 00000010, expected 00000000
    mem-gate-level: PASS, run detected on build/mem/flow/final.v from X, and each copy with a listed flip-flop unreset fails it

Not run here, and where it ran since
====================================

This record's runs were made before the sign-off command ran on the
derivative. Since then the extra bench of ``signoff/rdp_mem.toml`` names
``mem/bench/rdp_mem_ties.sv`` beside the copies, and the recorded
sign-off run of the layout (run ``mem_signoff``) passed its bench group on
the design file's 12 runs and the extra bench's 20, with coverage 99.66%
of lines and 99.57% of branches and mutants 29 of 30 and 19 of 20 (run
record ``release_1_7``). The two runs on the final netlist above used the
first layout's netlist; ``make check-own-mem`` repeats them on each
layout that it checks, among them the released one. In CI ``mem-mutants``
and ``mem-coverage`` build at 14 jobs (run record ``release_1_7``).
