==============================
Bourget-RDP specification
==============================

1. Design
=========

Bourget-RDP is the binary-phase-coded range-Doppler correlator of a 77 GHz
corner radar. The radar sends one 4,095-chip m-sequence per dwell. At high
closing speed the Doppler phase turns through the code and smears the
correlation peak, so the block splits the code into 16 segments of 256 chips
and combines the 16 segment sums under eight Doppler hypotheses. For each of
256 range bins it reports the strongest hypothesis and its magnitude.

The block is one flat level, ``rdp``, built in IHP SG13G2 with eight SRAM
macros and about 30,000 standard cells. It runs at 7.5 ns on ``core_clk`` at
the slow corner (1.08 V, 125 C) and has its register port on ``axi_clk`` at
15 ns.

A dwell has three phases. The capture writes 544 beats of
eight samples into six 256x64 SRAMs. The lag correlator then makes 256/L
passes over the stored samples, each forming the segment sums of L range lags,
and writes them into one of two 256x48 SRAMs. The Doppler combiner reads the
sums of the previous pass from the other SRAM, and the peak unit sends L
result words per pass. L is the parameter ``LAGS`` (4, 8 or 16), and the
block is built at 8.

The ports, the register map and every handshake are given in the Bourget-RDP
interface.

2. Function
===========

2.1 Dwell and capture
---------------------

A dwell holds 4,352 complex samples x[n] (n = 0 to 4,351), with I and Q each
an 8-bit two's complement value. Beat w carries samples 8w to 8w+7, and the
bit layout of a beat is given in the Bourget-RDP interface, section 2.1.
Samples up to x[4,350] enter a sum, and x[4,350] only ever meets chip slot
4,095, which has zero weight. Samples 4,350 and 4,351 are therefore stored
but never affect a result.

Beat w is written to SRAM pair w div 256 at address w mod 256. The low macro
of a pair holds samples 0 to 3 of the beat and the high macro samples 4 to 7.
Pair 2 holds only beats 512 to 543.

2.2 Code generator
------------------

The code is a 12-bit Fibonacci LFSR with state s[11:0]. The state is loaded
from SEED at the start of every pass. Each step emits the chip bit s[0] and
then updates the state as follows::

    s <= { parity(s & TAPS), s[11:1] }

Chip m (m = 0 to 4,094) is the bit emitted by step m. A chip bit of 0 stands
for +1 and a bit of 1 for -1. Chip slot 4,095 has weight zero and is not
counted as a -1 chip. The defaults TAPS = 0x053 and SEED = 0x001 give a
period of 4,095. Any 12-bit values are accepted. SEED = 0 gives +1 for every
chip, and TAPS = 0x001 with SEED = 0xFFF gives -1 for every chip.

The generator makes eight steps in each cycle. The chips of the eight steps
are s[7:0] of the state at the start of the cycle, chip 8t+j being bit j in
pass cycle t. The next state is {f8, f7, ..., f1, s[11:8]}, where feedback bit
fj = parity(s & Mj). The masks are formed from TAPS as below, with M1 = TAPS::

    M(k+1) = ((Mk << 1) & 0xFFF) ^ (Mk[11] ? TAPS : 0)

The masks are formed one per cycle in eight cycles during the capture, from
the copy of TAPS taken at arming. A serial unroll of eight steps with
programmable taps would not meet the period. For the default taps the masks
M1 to M8 are 0x053, 0x0A6, 0x14C, 0x298, 0x530, 0xA60, 0x493 and 0x926, and
with the default seed the chip bits of cycles 0, 1 and 2 are 0x01, 0x10 and
0x94.

2.3 Lag correlator
------------------

For range lag r (0 to 255) and segment s (0 to 15) the segment sum is the
exact sum below, formed separately for I and Q, where c[m] is +1, -1 or 0 as
section 2.2 gives::

    S[r][s] = sum over k = 0..255 of  c[256s + k] * x[256s + k + r]

Pass p covers the lags r = pL to pL+L-1. In pass cycle t (0 to 511) the chips
are 8t to 8t+7, and lag r adds x[8t+r+j] times chip j for j = 0 to 7.
Segment s takes cycles 32s to 32s+31. Each lag adds its eight code-signed
samples to its own I and Q sums once per cycle, register to register, and
starts from zero in the first cycle of a segment. No partial sum or
carry-save state is carried into the next cycle.

For a -1 chip the loop adds the ones' complement of the sample instead of its
negative, to keep the eight +1 carry-ins out of the adder tree. The missing
+1 per such chip is the same for every lag of a segment, so the code generator
counts the segment's -1 chips and the unload path adds that count to each
sum. Chip slot 4,095 forces its operand to zero and is not counted. The loop
then adds nine operands (eight samples and the sum) in a four-level
full-adder tree and a carry-propagate adder.

The window holds the sample words that the L lags need, two words at L = 4
and 8 and three at L = 16, and shifts by one word per cycle. A pass reads 513
words (514 at L = 16) in its 512 accumulating cycles, so it starts with b
refill cycles (b = 1, or 2 at L = 16) in which the window loads its first
words. Sample reads run ahead across pass boundaries, so the refill cycles are
the only gap between passes. Each lag has its own registered copy of the eight
chips and of the segment clear, so no control net drives more than one lag.

2.4 Sum store and ping-pong rule
--------------------------------

At each segment end the L sums move into an unload register and are written
one per cycle to the sum store at address i*16+s, where i = r - pL is the lag
within the pass. A sum word holds I in bits [16:0] and Q in bits [33:17], and
bits [47:34] are zero.

Passes are numbered across dwells. Every dwell has an even number of passes
(64, 32 or 16), and pass p writes buffer p mod 2. The correlator starts pass
p only when the combiner has reached cycle 480 of pass p-2, and this holds
across the dwell boundary as well. The first write of a pass comes at least 32
cycles after it starts, when the combiner has finished pass p-2, so the two
units never meet on one buffer. The combiner starts pass p when the last sum
of pass p has been written and it can reserve L entries of the result FIFO.
Both units thus wait only at pass boundaries, and in steady state with the
result stream ready neither waits.

2.5 Doppler combiner
--------------------

For bin r, hypothesis h (0 to 7) and segment s, the phasor index is
k = s(2h-7) mod 32, taken as the non-negative remainder. Hypothesis h thus
turns the phase by (2h-7) times pi/16 per segment. The table entries are
C[k] = round(511 cos(pi k/16)) and Sn[k] = round(511 sin(pi k/16)), each a
10-bit signed value. The table below gives every entry.

=====  =====  =====      =====  =====  =====
k      C      Sn         k      C      Sn
=====  =====  =====      =====  =====  =====
0      511    0          16     -511   0
1      501    100        17     -501   -100
2      472    196        18     -472   -196
3      425    284        19     -425   -284
4      361    361        20     -361   -361
5      284    425        21     -284   -425
6      196    472        22     -196   -472
7      100    501        23     -100   -501
8      0      511        24     0      -511
9      -100   501        25     100    -501
10     -196   472        26     196    -472
11     -284   425        27     284    -425
12     -361   361        28     361    -361
13     -425   284        29     425    -284
14     -472   196        30     472    -196
15     -501   100        31     501    -100
=====  =====  =====      =====  =====  =====

The product of a sum I + jQ and a phasor C + jSn is formed exactly, with
re = I*C - Q*Sn and im = I*Sn + Q*C. Each part is rounded half up as
(v + 256) >>> 9, an arithmetic shift that gives floor((v + 256) / 512), and
added into the 22-bit signed accumulators AccI[h] and AccQ[h] over s = 0 to
15.

Lane j (0 to L/4-1) takes the lags j, j+L/4, j+2L/4 and j+3L/4 of the pass.
For each lag and segment it reads one sum and applies the eight hypotheses
in eight cycles, so a combining pass takes 512 cycles. The multiplier has two
pipeline stages ahead of the accumulator.

2.6 Widths and rounding
-----------------------

The widths follow from the sample range of -128 to 127 and the table above.
The table below gives the bound of each quantity and the width that holds it.

=============================  ======================  ================  ==========
Quantity                       Bound                   Reached by        Width
=============================  ======================  ================  ==========
Segment sum S                  -32,768 to +32,768      all -1 chips,     17 signed
                                                       samples -128
Loop sum before the count      -32,768 to +32,512      operands -128     16 signed
                                                       to 127
Count of -1 chips              0 to 256                                  9 unsigned
Phasor entry                   -511 to 511                               10 signed
Product part (re or im)        23,658,496              largest phasor    26 signed
Rounded product part           46,208                                    17 signed
Accumulator                    739,328                 16 parts          21 signed
Magnitude                      1,016,576               11/8 of the       20 unsigned
                                                       accumulator
=============================  ======================  ================  ==========

A segment sum reaches +32,768 when every chip is -1 and every sample is
-128, which a 16-bit value cannot hold, so the sums are 17 bits. Segment 15
has 255 weighted chips and its bound is 32,640. A loop operand is either the
sample or its ones' complement, both within -128 to 127, so the loop sum stays
within -32,768 to +32,512 and the count correction brings it to the exact sum.

The largest sum of abs(C) and abs(Sn) in the table is 722 (k = 4, 12, 20
and 28), so each product part is at most 32,768 x 722 = 23,658,496 in
magnitude, and after rounding at most 46,208. Sixteen of them give at most 739,328, which needs 21
bits signed. The 22-bit accumulators therefore cannot overflow, and they
would wrap in 22 bits if they did. The magnitude is at most 739,328 x 11/8 =
1,016,576, which needs 20 bits, and is carried in a 22-bit field. The model's
``extreme_positive`` case reaches 661,479 in an accumulator, 89% of the
bound.

2.7 Peak merge and result word
------------------------------

For each hypothesis the magnitude is mag = max(a, b) + floor(3 min(a, b) / 8),
with a = abs(AccI[h]) and b = abs(AccQ[h]). The largest of the eight magnitudes
wins, and a tie goes to the lower h. Every 128 cycles the L/4 lanes finish
L/4 consecutive range bins, which enter the result FIFO in bin order into
entries reserved when the combining pass started. The FIFO holds 2L words,
and a credit counter counts the entries that are full or reserved for words
still in the multiplier and peak pipeline. The result word carries mag and h
as the Bourget-RDP interface, section 3, gives. From release 1.1 it also
carries DETECT, which is 1 when mag is strictly greater than the threshold of
the word's dwell (section 11).

2.8 Dwell sequencing and throughput
-----------------------------------

The capture of a dwell ends at beat 543, and its first correlator pass then
starts. The capture of the next dwell can start as soon as the correlator has
finished the last pass of the previous one, because the sample store is then
free. It overlaps the combining and sending of that last pass. The arming
rules are given in the Bourget-RDP interface, section 5.2.

In continuous mode, with the sample stream always valid and the result stream
always ready, the interval between the result TLASTs of consecutive dwells is
therefore as below, plus a pipeline latency of a few cycles::

    N = 544 + (256/L)(512 + b)

The table below gives the interval at each legal L against the specification's
limit of N - 131,072/L <= 700.

=====  =====  ==========  ===========  =================
L      b      N           131,072/L    Overhead
=====  =====  ==========  ===========  =================
4      1      33,376      32,768       608 plus latency
8      1      16,960      16,384       576 plus latency
16     2      8,768       8,192        576 plus latency
=====  =====  ==========  ===========  =================

At L = 8 this leaves 124 cycles for the arming, the last pass's combining
pipeline and the result FIFO.

2.9 Clock gating
----------------

The capture, the correlator and the combiner each run on their own gated
copy of ``core_clk``. A gate latches its enable while ``core_clk`` is low, so
its clock pulses at a core edge exactly when the enable was high just before
that edge. The edges of one dwell are named as follows: A is the arming edge,
e the edge that accepts the capture's last beat (beat 543 or an early TLAST),
Y the edge at which the last sum of the dwell's first pass is written into the
sum store, X the edge at which the dwell's last sum is written, and D the edge
that accepts the dwell's result word of bin 255.

The table below gives each gate, its ``rdp_clock_gate`` instance in ``rdp``,
the units on its clock and the core edges at which its clock pulses in
``func``. At every other edge the clock must be stopped.

==========  =====================  ============================  ================================================
Clock       Instance               Units                         Pulses at
==========  =====================  ============================  ================================================
Capture     ``u_capture_gate``     ``rdp_capture``               A to e+1, or after a missing TLAST up to the
                                                                 edge that accepts the TLAST ending the discard
Correlator  ``u_correlator_gate``  ``rdp_codegen``,              A to A+7, while the masks are formed, and e+2
                                   ``rdp_correlator``            to X-1
Combiner    ``u_combiner_gate``    ``rdp_combiner``,             Y up to the edge at which the dwell's last
                                   ``rdp_peak``                  result word enters the result FIFO, which is
                                                                 D-1 at the latest
==========  =====================  ============================  ================================================

In continuous mode the next arm falls between e+2 and X-1 of the dwell
before it, so the correlator clock runs on into the mask forming and then
stops from X until the next capture ends. The combining of one dwell and of
the next can overlap when the result stream stalls, and the combiner clock
then runs through both. When no dwell is armed or under way, all three clocks
are stopped.

During a core reset, from the edge after the core enters reset up to the edge
at which it leaves (Bourget-RDP interface, section 6.1), the combiner clock is
stopped. The capture and correlator clocks pulse at every edge of the reset at
which PENDING is 1, because the arm is decoded from PENDING while the core is
held in reset. These pulses reach only registers that are held in reset or
are loaded again before they are read, so they cost power and change no
result. In ``shift`` the gates pass the clock while ``scan_en`` is high
(section 7).

These rules are observed at the ``GATE`` and ``GCLK`` pins of the gating
cell ``u_cell`` in each of the three instances.

2.10 SRAM accesses
------------------

Every SRAM is driven by pin registers beside it, so an access decided before
one core edge reaches the pins after that edge and is taken by the macro at
the next. A macro is enabled (``A_MEN`` high) only in a cycle in which it is
written (``A_WEN``) or read (``A_REN``), and never both. An idle macro has
``A_MEN``, ``A_WEN`` and ``A_REN`` low and holds ``A_ADDR`` at the last address
used. The table below gives each SRAM, its wrapper instances in ``rdp`` and the
edges at which it is written and read, with the edge names of section 2.9.

===============  ====================================  =====================================  ======================================
SRAM             Instances                             Written                                Read
===============  ====================================  =====================================  ======================================
Sample pair k    ``u_sample_store.pair[k].u_low`` and  beat w with w div 256 = k, at          from e+2 to X-1, pass p reading its
(k = 0 to 2)     ``u_sample_store.pair[k].u_high``     address w mod 256, at the second       512 + b words one per cycle from word
                 (``rdp_sram_256x64``), accessed       edge after the edge that accepts       floor(pL/8) on, (256/L)(512 + b)
                 together                              the beat                               reads in a dwell
Sum buffer m     ``u_sum_store.buffer[m].u_macro``     from e+2 to X, by each pass p with     from Y to D-1, where the combining of
(m = 0, 1)       (``rdp_sram_256x48``)                 p mod 2 = m, each of its 16L sums      each such pass reads each of its sums
                                                       once at address i*16+s                 once
===============  ====================================  =====================================  ======================================

A dwell therefore writes 4,096 sums, and the sum store is accessed at no
other time. Every sum is read exactly once between its write and the next
write of its address, so the combiner never reads a stale sum and the
correlator never overwrites an unread one. A core reset abandons the sums
that have not been read. Two reads of one sample macro in consecutive cycles
are at consecutive addresses, and every beat is written at address 0 or one
above the macro's last write. No SRAM is accessed while the core is in reset.

These rules are observed at the ``A_MEN``, ``A_WEN``, ``A_REN`` and ``A_ADDR``
pins of the macro ``u_macro`` in each of the eight wrapper instances.

3. Registers
============

The register block holds the code setup (CODE_TAPS, CODE_SEED), the dwell
control (CTRL.START and CTRL.CONTINUOUS), the status (BUSY, ARMED, CORE_RESET,
PENDING), the interrupt status and enable (DONE, FRAME_ERROR), a count of
finished dwells and a read-only CONFIG that reports L. The map, reset values,
field rules and collision outcomes are given in the Bourget-RDP interface,
section 4. The core copies CODE_TAPS and CODE_SEED into its own registers when
it arms, so a dwell is never affected by a register write made while it runs.
From release 1.1 the block also holds THRESHOLD, which the core copies at the
same edge (section 11).
From release 1.5 STATUS also reads DETECTED, a summary of the last finished
dwell that the result block keeps (section 15).

4. Clocks
=========

``core_clk`` runs at 7.5 ns and ``axi_clk`` at 15 ns. The two are divided from
one source at the top and are synchronous and edge-aligned, so every rising
edge of ``axi_clk`` coincides with a rising edge of ``core_clk``. Both enter on
the west edge near y 250 um. The capture, the correlator and the combiner each
sit behind a clock gate (``rdp_clock_gate`` on ``sg13g2_slgcp_1``), placed at
the centre of its load.

The clock uncertainty is 3% of the period for setup and 50 ps for hold. The
table below gives the values for each path group in ``func``, including the
pin skew of section 5.2.

=====================  =================  ==========  ==========
Launch                 Capture            Setup (ns)  Hold (ns)
=====================  =================  ==========  ==========
``core_clk``           ``core_clk``       0.225       0.05
``axi_clk``            ``axi_clk``        0.45        0.05
``axi_clk``            ``core_clk``       0.425       0.25
``core_clk``           ``axi_clk``        0.65        0.25
=====================  =================  ==========  ==========

In ``shift`` both clock ports run at 40 ns from the tester, with 1.2 ns of
setup and 50 ps of hold uncertainty.

5. Clock-domain crossings
=========================

5.1 Crossing signals
--------------------

Every crossing is a plain register-to-register path of one ``core_clk`` period
(7.5 ns), with no synchronizer for data. This is possible because the clocks
are edge-aligned, and it is timed as an ordinary path. A value launched at an
axi edge is captured at the next core edge. A value launched at a core edge is
captured at the next axi edge, 7.5 ns or 15 ns later, and is timed at the
shorter of the two. The sign-off configuration lists the pair under
``related_clocks``. The table below lists the crossing signals.

====================  ===========  ===========================================
Signal                Direction    Form
====================  ===========  ===========================================
TAPS, SEED            axi to core  level, copied by the core when it arms
THRESHOLD (1.1)       axi to core  level, copied by the core when it arms
CONTINUOUS            axi to core  level, read at the end of a dwell's last pass
PENDING               axi to core  level, cleared by the acknowledge
DONE                  core to axi  pulse of two core_clk cycles
FRAME_ERROR           core to axi  pulse of two core_clk cycles
START acknowledge     core to axi  pulse of two core_clk cycles
BUSY, ARMED           core to axi  level, read into STATUS
CORE_RESET            core to axi  level, read into STATUS and the PENDING clear
DETECTED (1.5)        core to axi  level, read into STATUS (section 15)
====================  ===========  ===========================================

A pulse of two ``core_clk`` cycles spans exactly one axi edge, so the register
block sees each event once and cannot miss it. Commands from the register
block are levels that the core clears by an event, so a command is taken once
however many core edges see it.

5.2 Clock pin skew
------------------

The two clock pins may differ in arrival by at most 0.2 ns at the block
boundary, in either direction and at every corner. Inside the block the
``axi_clk`` tree is balanced to the ``core_clk`` tree, but a skew at the pins
moves every crossing by the same amount. A path from the core to the register
block that closes with zero hold slack at the fast corner would miss hold by
the skew at the top, and the block's own sign-off, which assumes aligned
pins, would not show it. The ``func`` constraints therefore add 0.2 ns to the
setup and hold uncertainty of the crossing paths in both directions, as the
table in section 4 gives.

The bound is an integration requirement. The top must check that the arrival
of ``axi_clk`` and ``core_clk`` at the block's pins differs by at most 0.2 ns at
the slow and fast corners. The delivered Liberty model holds the port checks
but no internal path between the two clock pins, so the top's timing alone
will not catch a larger skew.

6. Resets
=========

6.1 Reset synchronizers
-----------------------

Each reset pin passes through its own ``rdp_reset_sync``, two flip-flops clocked
by the domain's clock, with the pin sampled as data. The synchronizer's output
resets the domain, so a reset is both asserted and released on a clock edge of
the domain. The domain's flip-flops may use the cell's asynchronous reset pin,
driven by the synchronized signal. An asynchronous assertion would clear the
crossing registers at an arbitrary phase of the other clock, which the
single-cycle crossings cannot tolerate. The clocks must therefore run during
reset. In test mode a multiplexer in the synchronizer passes the pin straight
to the domain's flip-flops, so they follow the pin directly. The AXI4-Lite
readies and STATUS.CORE_RESET, with the PENDING clear that it drives, still
follow the second synchronizer stages in test mode.

6.2 Each reset alone
--------------------

A core reset alone aborts every dwell under way and empties the result FIFO.
It holds ``s_axis_tready`` and ``m_axis_tvalid`` low for its whole length and
leaves the register block and the configuration intact. Software must start a
new dwell afterwards, since CONTINUOUS alone does not re-arm the core after a
core reset.

An AXI reset alone returns the registers to their defaults and holds the
AXI4-Lite ready and valid outputs and ``irq`` low. The core is not reset. A
dwell under way completes from the core's copies of TAPS, SEED and, from
release 1.1, THRESHOLD, and its
events that reach the register block during the reset are lost. CONTINUOUS
returns to 0, so the core stops after the dwells that have armed.

When both are asserted together, each domain behaves as it does alone. The
outcome of each reset at every port, and which transfer is lost, are given in
the Bourget-RDP interface, section 6.

6.3 Minimum reset length
------------------------

Each reset pin must be held low for at least 4 ``axi_clk`` cycles (8
``core_clk`` cycles, 60 ns), whether it is asserted alone or with the other.
Shorter pulses are outside this specification, because they can reset one
domain without the other seeing it.

The length is set by the case of both resets together from an arbitrary start
state. The register block must be in reset, with PENDING and CONTINUOUS at 0,
for at least one ``axi_clk`` cycle before the core leaves reset. Otherwise the
core could leave reset, read a PENDING or CONTINUOUS left by the start state,
and arm a dwell that nobody requested. The table below gives the terms, with
the pin asserted at time 0 and released at time T.

=====================================================  ============
Term                                                   ns
=====================================================  ============
Pin to the first ``axi_clk`` edge that samples it      up to 15
First synchronizer stage resolving one edge late       15
Second synchronizer stage                              15
Register block in reset at the latest                  45
Register block in reset for one ``axi_clk`` cycle      15
Core leaves reset at the earliest                      T + 7.5
Condition 45 + 15 <= T + 7.5                           T >= 52.5
Rounded up to whole ``axi_clk`` cycles                 60
=====================================================  ============

The core leaves reset at the earliest 7.5 ns after the pin rises, when its
first stage samples the pin high just after the release and the second stage
follows one ``core_clk`` cycle later.

Each reset alone needs less, and 60 ns covers both. A core reset must be seen
by at least one axi edge, so that STATUS.CORE_RESET reads 1 and PENDING is
cleared (section 6.4). Its internal reset must therefore last two ``core_clk``
cycles, and with one cycle lost at each end to the synchronizer the pin needs
4 ``core_clk`` cycles (30 ns). An AXI reset clears every register block
flip-flop at the edge at which it is asserted. It needs one ``axi_clk`` cycle
inside, and with the same losses 3 ``axi_clk`` cycles (45 ns) at the pin. The
two-cycle event pulses need no extra length, since a pulse that reaches the
register block during its reset is lost whole and one that arrives after is
taken whole.

6.4 START pending
-----------------

A write of 1 to CTRL.START sets the PENDING bit in the register block. The
core clears it with an acknowledge when an arm takes it. A START written while
the core is in reset therefore stays pending and takes effect when the core
leaves reset.

A core reset can cut off the acknowledge, however. Let the axi edges fall on
even ``core_clk`` edges, let PENDING be set, and let the core arm at edge 10.
Its acknowledge should stay high until edge 12, where the register block
samples it. If a core reset takes effect at edge 11, it clears the
acknowledge, edge 12 samples zero and PENDING stays set. When the reset ends
the core would arm again, although the dwell was aborted and software is told
to start a new one. Software would then write START as instructed, queue a
second dwell, and take the first DONE for a dwell it never requested. A reset
one cycle later behaves correctly, so ordinary reset tests miss this case.

PENDING is therefore also cleared at the first axi edge that sees
STATUS.CORE_RESET rise. A START that commits at that edge or later during the
reset stays pending, because a set wins over a clear at the same edge. A
START that commits before that edge is cleared with it, so software that
starts a dwell around a core reset should write START after STATUS.CORE_RESET
reads 1 or after the reset has ended. The same set-wins rule applies when a
START commits at the edge at which an acknowledge clears PENDING.

After an acknowledge, the core does not take PENDING again before the sixth
core edge after the arm that sent it. The acknowledge is seen at the first
axi edge after the arming edge, one or two ``core_clk`` cycles later, and the
cleared PENDING reaches the core one cycle after that. The gap makes sure that
every PENDING that the core takes has been updated by the register block after
the previous acknowledge, so a stale PENDING never re-arms the core.

6.5 Early TLAST in continuous mode
----------------------------------

An early TLAST aborts its dwell and sets FRAME_ERROR. If CONTINUOUS is set,
the core then arms again at once for the next frame, and otherwise it returns
to idle and waits for START. A core reset also aborts a dwell, but after a core
reset the core waits for START even in continuous mode. The distinction
matters to software, which in continuous mode logs the frame error and waits
for the next DONE. If the core went idle instead, the sample stream would
stall and one bad frame would stop the radar.

6.6 State after reset
---------------------

Every control register of the core has an asynchronous reset from the core's
synchronizer, and every control register of the register block one from the
AXI synchronizer, so each holds its reset value from the edge after its
domain enters reset. The two synchronizers themselves sample their pins and
have no reset. Data registers have none, because each is loaded before it
is read: the sample window, the lags' copies of the chips and the segment
clear and their sums, the unload and product registers, the accumulator
rings, the SRAM data and landing registers and the peak unit's magnitudes.
The table below gives the control registers of each core unit and their
values after reset. The register block's fields take the reset values of the
Bourget-RDP interface, section 4.3.

====================  ==================================================================  ========
Unit                  Control registers                                                   Value
====================  ==================================================================  ========
``rdp_ctrl``          dwell state (idle), CONTINUOUS copy, pass index, pass counters      0
                      ``ahead`` and ``written``, mask timer, acknowledge gap, the three
                      event registers and their holds, BUSY
``rdp_ctrl``          ``started_all``, so that no pass starts before a capture ends       1
``rdp_capture``       capture and discard flags, beat count, ``s_axis_tready``, done      0
                      and abort, write valid and beat
``rdp_sample_store``  pin registers of each pair (enable, write, read, address), pair     0
                      select pipeline
``rdp_codegen``       feedback masks, SEED copy, LFSR state, running and segment counts   0
``rdp_correlator``    read issue, slot pipeline, unload and write sequence, write         0
                      address and data, pass written, dwell finished
``rdp_sum_store``     pin registers of each buffer, buffer select pipeline                0
``rdp_combiner``      read sequence, buffer toggles, landing delay, lane control          0
``rdp_lane``          valid, first, last and hypothesis of each pipeline stage            0
``rdp_peak``          valid and hypothesis of each stage, best magnitude, best            0
                      hypothesis, done, result valid and word
``rdp_result``        FIFO occupancy and entries, bin count, credits                      0
``rdp_result`` (1.1)  DETECT bit of each entry                                            0
``rdp_result`` (1.5)  running flag and DETECTED (spare flip-flops of groups 1 and 14)     0
``rdp_result`` (1.1)  arm copy and dwell copy of THRESHOLD                                0x3F_FFFF
====================  ==================================================================  ========

Seen at the wrapper instances of sections 2.9 and 2.10, a core reset
therefore leaves every clock gate enable low, but for the PENDING case of
section 2.9, and every SRAM with ``A_MEN``, ``A_WEN`` and ``A_REN`` low and
``A_ADDR`` at 0. A control register behind a clock gate that misses its reset
can be cleared by the first gated edge and leave no trace at the ports, but
it shows at these pins in the cycle after the reset takes effect. Starting
from unknown values, every gate enable and every SRAM control pin must
therefore be known from the cycle after the core reset takes effect. The
capture and correlator enables follow PENDING, so they must be known from
the cycle after the register block's reset has taken effect as well.

7. Scan and test mode
=====================

Every flip-flop is a scan flip-flop on one of eight chains, with ``scan_in[i]``
and ``scan_out[i]`` at the ends of chain i. The chains are stitched by location
after global placement, so ``scan_out`` is tied low in the RTL and driven by the
chains in the netlist. No chain mixes the two clocks without a lockup latch,
and no chain ends on the first stage of a reset synchronizer. The 4,179
flip-flops at L = 8 and three lockup latches make seven chains of 523 cells
and one of 518. Each chain starts with the ``axi_clk`` flip-flops of its part
of the block, where it has any, and passes one lockup latch into the
``core_clk`` flip-flops.

The block has two modes. In ``func`` ``test_mode`` and ``scan_en`` are held low.
In ``shift`` both clock ports run at 25 MHz (40 ns), ``test_mode`` is held high,
and ``scan_en`` is a live input, timed with its 22 ns budget through a buffer
tree to every scan flip-flop. In test mode the flip-flops of each domain follow
its reset pin directly, and the clock gates pass the clock while ``scan_en`` is
high. The AXI4-Lite readies and STATUS.CORE_RESET still follow the second
stages of the reset synchronizers (section 6.1).

The scan ports carry no function in ``func``, but their paths start or end at
``core_clk`` registers. They are therefore timed against ``core_clk`` with the
west edge's fraction of 55% (4.125 ns), because a budget of 8.25 ns on a
7.5 ns path would fail by about 1.3 ns.

8. Timing
=========

8.1 Port budgets
----------------

The budgets are fractions of the period of the port's clock, measured from the
mean clock arrival at the block's registers, and apply to both directions of
an interface. Every input is driven by ``sg13g2_buf_4`` and every output drives
20 fF. The table below gives the budgets. The resets are asynchronous inputs
bounded by a maximum delay.

==================================  =====  ========================
Interface                           Mode   Input and output delay
==================================  =====  ========================
Sample stream (``s_axis_*``)        func   40% of 7.5 ns (3.0 ns)
Result stream (``m_axis_*``)        func   50% of 7.5 ns (3.75 ns)
Register port, ``irq``              func   55% of 15 ns (8.25 ns)
Scan ports                          func   55% of 7.5 ns (4.125 ns)
All ports                           shift  55% of 40 ns (22 ns)
==================================  =====  ========================

8.2 Lag loop
------------

The lag loop sets the period. The budget below is recomputed from the kit's
slow-corner Liberty at about 0.1 ns input slew and 20 fF load, with the scan
flip-flop ``sg13g2_sdfrbpq_1``. SG13G2 has no full-adder cell, so a
full-adder level is two XOR stages of about 0.24 ns each plus wire, and is
taken at 0.75 ns.

==================================================  ==========
Step                                                ns
==================================================  ==========
Scan flip-flop clock to output                      0.44
Wire and buffering from the window to the lag       0.40
Code sign (XOR)                                     0.40
Nine-operand carry-save tree, four levels           3.00
17-bit carry-propagate adder                        1.60
Scan flip-flop setup                                0.37
Sum                                                 6.21
Sum with 5% derate                                  6.52
Available, 7.5 ns less 0.225 ns uncertainty         7.28
Margin                                              0.76
==================================================  ==========

The Liberty gives 0.32 to 0.37 ns of setup for the scan flip-flop, depending
on slew, and the budget takes the larger value. The margin of 0.76 ns leaves
nothing to spare for wire beyond the 0.40 ns allowed. Adding the eight +1 carry-ins of the
negations would put 17 bits in column 0 and need five or six levels, which is
why the count is added outside the loop (section 2.3). Placed and routed
figures are recorded in runs/.

8.3 SRAM read path
------------------

Every SRAM read lands in a register at once, beside the macro's pins. The
kit's slow-corner Liberty gives 5.15 to 5.23 ns from ``A_CLK`` to ``A_DOUT`` at
0.1 ns clock slew and 5 to 34 fF, and the budget takes 5.3 ns for slower clock
edges. The table below gives the path.

==================================================  ==========
Step                                                ns
==================================================  ==========
``A_CLK`` to ``A_DOUT``, with 5% derate             5.57
Wire to the landing register                        0.10
Landing register setup                              0.37
Sum                                                 6.04
Available, 7.5 ns less 0.225 ns uncertainty         7.28
Margin with aligned clocks                          1.24
Margin with the SRAM clock 0.4 ns early             1.64
==================================================  ==========

The margin leaves no room for routing the read data across the block, so the
landing registers must sit at the pins. A second register after the pair
select carries the word to the correlator. These are estimates from the kit's
Liberty and are replaced by routed figures in runs/.

8.4 SRAM input hold
-------------------

The SRAM inputs need long hold times. The table below gives the kit's
Liberty at about 0.1 ns data and clock slew.

==========  ==============  ==============  ==============  ==============
Input       256x64 slow     256x48 slow     256x64 fast     256x48 fast
==========  ==============  ==============  ==============  ==============
``A_DIN``   0.99 ns         1.02 ns         0.34 ns         0.35 ns
``A_ADDR``  0.85 ns         0.85 ns         0.34 ns         0.34 ns
``A_MEN``   0.38 ns         0.38 ns         0.17 ns         0.17 ns
==========  ==============  ==============  ==============  ==============

``A_DIN`` is most of the about 570 SRAM data and address inputs. The SRAM clock
pins are tapped about 0.4 ns ahead of the surrounding registers at the slow
corner (about 0.16 ns at the fast one), which helps both the read path and this
hold. At the slow corner a launching register gives about 0.44 ns clock to
output, so the hold need per pin is 1.02 + 0.05 - 0.40 - 0.44 = 0.23 ns at
worst. One delay cell (``sg13g2_dlygate4sd3_1``, 16.3 um2, about 0.67 ns at
the slow corner) on each SRAM input covers it, and the 9,300 um2 of these cells
is in the area estimate. These figures are estimates from the kit's Liberty.
The hold margin into the SRAMs at both corners is measured after the clock tree
and recorded in runs/.

9. Area and floorplan
=====================

9.1 Area
--------

The table below gives the area measured at RTL freeze, on the placed design
before the clock tree (run record ``place_trial`` and the layout-target
check of the first routed run). The macro figures are the kit's LEF sizes.
The standard cells are the 8-lag netlist after the scan flip-flop swap,
electrical repair and setup repair, with 4,179 scan flip-flops. The plan
estimated 517,800 um2 for them.

=======================================  ==========  ============  ============
Item                                     Count       Unit (um2)    Area (um2)
=======================================  ==========  ============  ============
256x64 SRAM, 784.48 x 118.78 um          6           93,180.5      559,083
256x48 SRAM, 596.48 x 118.78 um          2           70,849.9      141,700
Standard cells, placed                                             518,895
Total                                                              1,219,678
=======================================  ==========  ============  ============

9.2 Outline
-----------

Utilization is the standard-cell area after placement, before the clock tree,
plus the macro area, over the core area. At 52% the core is 1,219,678 / 0.52 =
2,345,535 um2, which at an aspect of 2:1 with the long edges north and south
is 2,166 x 1,083 um. The outline keeps the plan's die of 2,200 x 1,120 um
(2,464,000 um2), whose rows give a core of 2,159.52 x 1,077.30 um
(2,326,451 um2) from (20.16, 22.68) to (2,179.68, 1,099.98) um. That core is
0.8% smaller than the derived one and gives 52.4% utilization, within half a
point of the target, while the pin spans, the region table and the macro
places stay as planned. The 20 um margin carries no ring, since the grid is
fed over its TopMetal1 straps. The outline is fixed from RTL freeze on.

9.3 Regions
-----------

The floorplan follows the data flow counter-clockwise. The capture sits at the
south-east under the sample pins, the sample SRAMs along the north, the lag
array under them in the centre, the sum SRAMs in the north-west with the
combiner under them, and the result FIFO at the south-west over the result
pins. The table below gives the regions, with coordinates in um from the die's
south-west corner.

==========================  =============================================  =====================
Region                      Contents                                       Place (um)
==========================  =============================================  =====================
Sum SRAMs                   SUM_A and SUM_B, turned 90 degrees, pins       x 40 to 159 and
                            facing a 60 um register channel, flush with    219 to 338,
                            the core top                                   y 503.5 to 1,100
Sample row 1                pair 1, pins south, flush with the core top    x 380 to 1,949,
                                                                           y 981 to 1,100
Read channel                landing and write registers of pairs 1 and 2   y 901 to 981
Sample row 2                pair 2, mirrored, pins north                   y 782 to 901
Sample row 3                pair 0, pins south, 10 um below row 2          y 653 to 772
Lag array                   window, lags, chip and clear copies, pair 0    x 700 to 1,700,
                            landing registers                              y 400 to 633
Code generator and control  code generator, correlator control, sum        x 380 to 700,
                            write path                                     y 400 to 633
Combiner and peak           lanes, phasor tables, peak unit                x 180 to 1,100,
                                                                           y 140 to 400
Register block              registers, reset synchronizers, clock entry    x 20 to 180,
                                                                           y 140 to 480
Result FIFO                 FIFO and stream registers over the result      x 40 to 700,
                            pins                                           y 20 to 140
Capture registers           capture and stream registers over the          x 700 to 2,010,
                            sample pins                                    y 20 to 140
Open area                   capture write path, repair buffers             x 1,100 to 1,969,
                                                                           y 140 to 400
East corridor               routes from the read channel and to rows 1     x 1,969 to 2,180
                            and 2
==========================  =============================================  =====================

The turned 256x48 macro is 596.48 um tall, so the sum SRAMs fill y 503.5 to
1,100 and their 20 um halo ends at y 483.5, above the register block and the
west pins. A sample row is two 256x64 macros side by side, 1,568.96 um wide.
Macros keep a 20 um halo, except at the core edge and 10 um inside the two
register channels. The regions do not overlap. The combiner region holds
239,200 um2 for an estimated 120,000 to 135,000 um2 of cells, a local density
near 55%.

Each SRAM read lands in a register placed at its ``A_DOUT`` pin, in the first
two rows beyond the macro's halo, before global placement and fixed there.
The pins are 11.24 um apart and a scan flip-flop is 16.8 um wide, so the
registers of even and odd bits take alternate rows. These 452 registers (384
of the sample pairs, 68 of the sum buffers) are the only cells that the
flow places by script, except that release 1.4 also places its spare
groups by script (section 14.4). Every other unit is placed by the
timing-driven placer without fences.

The table below gives where the units were placed, measured on the
detailed-placement DEF of the layout that was signed off (run record
``placement_units``). The box holds the central 90% of the unit's cells in
x and in y, and the share is the part of the unit's cell area that lies in
its planned region. Unnamed logic cells are counted with the unit whose
registers they connect to.

==========================  ===========  =====================  ==========  =======
Unit                        Area (um2)   Central 90% (um)       Centroid    In plan
==========================  ===========  =====================  ==========  =======
Capture                     10,525       x 688 to 1,836,        1,109, 418  12%
                                         y 111 to 607
Sample-store landing and    57,903       x 457 to 1,888,        1,164, 784  52%
write registers                          y 592 to 962
Code generator and control  52,719       x 499 to 1,643,        1,023, 354  1%
                                         y 168 to 561
Lag array                   140,745      x 1,125 to 1,650,      1,388, 367  43%
                                         y 149 to 569
Sum store registers         10,945       x 177 to 961,          406, 642    59%
                                         y 430 to 940
Combiner lanes              144,920      x 199 to 844,          454, 391    42%
                                         y 149 to 558
Peak                        26,987       x 517 to 888,          717, 204    87%
                                         y 115 to 308
Result FIFO                 42,323       x 722 to 1,151,        930, 100    1%
                                         y 36 to 172
Register block              10,972       x 26 to 120,           77, 271     99%
                                         y 176 to 350
==========================  ===========  =====================  ==========  =======

The placer follows the data flow of the plan but not all of its boxes. The
lag array sits 150 um lower than planned, below the band under sample row 3
that the pair 0 landing and write registers take, and the code generator and
correlator control sit between the register block and the lags, whose chip
and clear copies they feed. The result FIFO sits east of its region, between
the peak unit and the result pins, and the capture spreads from the sample
pins up to the write registers under row 3. Fences were tried for each of
these at global route (run record ``placement_units``). A fence on the lag
array's planned box pushed the pair 0 landing registers away from their pins
and took the SRAM read path from +1.46 to +0.23 ns, and fences on the result
FIFO and the capture cost 0.12 to 0.54 ns of ``core_clk`` slack and up to 2%
more wire, so no fence is used. Placing the landing registers at their pins
gained 0.20 ns of ``core_clk`` slack and 4% of wire at global route.

The placer leaves the east corridor (x 1,969 to 2,180) nearly empty, since
nothing there pulls cells: it holds no pins, the sample rows end at x 1,949
and the target density of 0.6 is met further west. No blockage keeps cells
out of it. The filler cells that fill its rows appear as a hatched grey strip
in a picture of the routed design.

9.4 Pins
--------

The south edge holds 166 pins at a 10 um pitch, in this order from west to
east: ``m_axis_tdata[0]`` to ``[31]``, ``m_axis_tvalid``, ``m_axis_tready``,
``m_axis_tlast``, ``s_axis_tdata[0]`` to ``[127]``, ``s_axis_tvalid``,
``s_axis_tready``, ``s_axis_tlast``. The result pins span x 100 to 440 um and the
sample pins x 700 to 2,000 um. The west edge holds the other 121 pins between
y 40 and 460 um, below the sum SRAMs' halo, with both clock pins near y 250 um.
The north and east edges hold none. A project script holds the placed design
to these sides, this order and the keep-outs.

9.5 Power grid
--------------

Signals use Metal1 to Metal5, and TopMetal2 is left to the top. The grid has
Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which
are the block's supply pins. Static IR drop is at most 3% on VDD and on VSS.
Since a hierarchy adds its levels' drops, the top must allow for the block's
share in its own. The table below gives the grid.

=====================  =====================================================
Layer                  Shapes
=====================  =====================================================
Metal1                 rails of 0.44 um on every row boundary
Metal5, core           VDD and VSS straps of 2.0 um every 75.6 um, the VSS
                       strap 34.02 um above the VDD strap
Metal5, sample SRAMs   VDD and VSS straps of 2.0 um every 20 um, 10 um apart,
                       across the macros' vertical Metal4 supply pins
TopMetal1              VDD and VSS straps of 2.2 um every 75.6 um, VDD at
                       x = 150 + 75.6k um, VSS 37.8 um east of each
=====================  =====================================================

The rails are tied to every TopMetal1 strap of their net that crosses them,
through a stack of Via1 to TopVia1, since TopMetal1 carries the supply. The
core's Metal5 straps are tied to the TopMetal1 straps at each crossing. Each
Metal5 strap lies over a rail of its own net, 20 rows apart for each net and
9 rows between VDD and VSS, so that the stacks under it land on it and no
stack meets a strap of the other net. Over the sample SRAMs their own Metal5
straps take the place of the core's. The turned sum SRAMs have horizontal
Metal4 supply pins, which the TopMetal1 straps reach through via stacks.

The sizes follow from the current and from the Metal5 tracks. The block
draws about 50 mA (59.9 mW at 1.2 V on the workload). With the logic's power
spread over about 1.2 mm2 and three times that density at a hot spot, a rail
segment between two TopMetal1 straps of its net, 75.6 um apart, carries up to
0.035 mA into each stack. The rail then drops about 0.1 mV (0.307 ohm/um for
the 0.44 um rail at 0.135 ohm/sq) and the stack about 0.6 mV (four levels of
five 20 ohm cuts, and TopVia1), well within 3% (36 mV). The current per cut
is 0.007 mA against the kit's limit of 0.4 mA for Via1. The drop is set by
the rails and the stacks, so denser Metal5 straps would lower it little. The
Metal5 straps spread the current between TopMetal1 straps, and each 2.0 um
strap carries up to 4 mA at Metal5's limit of 2 mA/um. Each pair takes 12 of
the 180 Metal5 tracks (0.42 um pitch) in a 75.6 um pitch, 6.7%, and two
straps cross the 80 um read channel, whose horizontal buses use about 41% of
its Metal5 tracks at global route. Over the sample rows signals use Metal5
for under 3% of its tracks. The measured drop is recorded in the run record
``power_grid_metal5`` and the last whole sign-off run.

10. Verification
================

The reference model computes the 256 result words of a dwell from its 544
beats, TAPS and SEED, and exposes the segment sums, the loop sums, the counts
of -1 chips and the accumulators of each bin. It and the dwell cases that it
generates are kept with the design, and the testbench compares every result
word against them. The table below lists the cases.

====================  =====================================================
Case                  What it exercises
====================  =====================================================
``random_1`` to       random samples, random taps of period 4,095 and a
``random_3``          random nonzero seed
``default_config``    random samples with the default TAPS and SEED
``extreme_negative``  every chip -1 and every sample -128, the +32,768 sums
                      and the count correction
``extreme_positive``  every chip +1 and samples of +127 and -128 turned to
                      follow hypothesis 7, near the accumulator bound
``impulse``           one sample of -128 at n = 4,349, seen only by bin 255
                      in segment 15, with bin 254 meeting chip slot 4,095
``target``            the code delayed by 37 samples and turned by
                      hypothesis 5, with noise, peak at bin 37
``zero``              all samples zero, every word zero
====================  =====================================================

The ``impulse`` case can be checked by hand. With the default code, chip 4,094
is -1, so S[255][15] = (128, 0) and every other sum of bin 255 is zero. Each
rounded product part is then C/4 or Sn/4 rounded half up. For hypotheses 0, 3,
4 and 7 the parts are 25 and 125 in magnitude and the magnitude is 134, and for
1, 2, 5 and 6 they are 71 and 106 with magnitude 132. Hypothesis 0 wins the tie,
so the word of bin 255 is 0x00000086, and every other word is zero.

From release 1.1 each case also holds a THRESHOLD value, the third value
of its configuration, and its result words carry DETECT. The table below
gives the values. They put words just below, at and above the threshold, and
in the cases that the testbench streams back to back (``default_config``,
``random_1`` and ``random_2``, then ``extreme_negative`` and
``extreme_positive``) the last words of each dwell would change DETECT
under the next dwell's threshold.

====================  ==========  =========  ==========================================
Case                  THRESHOLD   Detected   Why
====================  ==========  =========  ==========================================
``random_1``          0x002EE0    83         near the median magnitude
``random_2``          0x3F_FFFF   0          reset value, no word detects
``random_3``          0x002C00    128        near the median magnitude
``extreme_negative``  0x0747BB    0          equal to every word, all three byte lanes
``extreme_positive``  0           256        every word detects
``impulse``           0x3F_FFFF   0          keeps the hand-checked word 0x00000086
``default_config``    0x0029EE    128        one word at 10,734 and one at 10,735
``target``            0x002710    6          the peak and five noise words
``zero``              0           0          0 > 0 is false
====================  ==========  =========  ==========================================

The testbench of release 1.1 adds the runs ``threshold_register``,
``threshold_edges``, ``threshold_arm``, ``threshold_continuous`` and
``threshold_reset``, which the sign-off runs together as ``threshold``, and
checks bit 25 of every word of every run against the threshold that its
dwell armed with. A START written to an idle core arms on a core edge that
is not an axi edge, where no write can commit, so the arming-edge cases use
the re-arm after an early TLAST, placed by the bench on an axi edge.

The sign-off level is ``rdp``, with the modes ``func`` and ``shift``. The
testbench's workload run streams back-to-back dwells in continuous mode and
prints ``FIGURE lags L`` and ``FIGURE dwell_cycles N``, with N as in section 2.8.

11. Detection flag (release 1.1)
================================

11.1 Function
-------------

Release 1.1 sets bit 25 of every result word, DETECT, when the word's
magnitude is strictly greater than a programmable threshold. The threshold is
the register THRESHOLD at offset 0x20, bits [21:0], reset value 0x3F_FFFF,
read and written through the register port with byte lanes 0 to 2 following
``s_axil_wstrb``. Its bits [31:22] read 0. No port, pin or clock is added,
and every other bit and register behaves as in release 1.0. The register and
the word are given in the Bourget-RDP interface, sections 3 and 4.3.

A dwell uses the THRESHOLD value seen at its arming edge for all 256 of its
words, exactly as it uses CODE_TAPS and CODE_SEED. A write that commits at the
arming edge is not seen by that arm, and a write that commits at an earlier
axi edge is. The magnitude is at most 1,016,576 (section 2.6), so the reset
value gives DETECT 0 for every word.

In continuous mode the next dwell arms when the correlator finishes the last
pass of a dwell, and at least the last L words of that dwell are placed into
the result FIFO after it (section 2.8). At L = 8 the RTL simulation of the
change placed 10 words after the arm, because two words of the previous pass
were still in the peak pipeline. A single copy taken at the arm would then give those
words the next dwell's threshold. The threshold therefore travels with the
dwell in two copies, both on ``core_clk``:

- the arm copy, loaded from THRESHOLD at every arming edge,
- the dwell copy, loaded from the arm copy at the edge that places the word
  of bin 0 of a dwell into the result FIFO.

The FIFO's bin count, which counts the words placed since the core reset
modulo 256, marks the word of bin 0. At most one word is placed at an edge,
because the lanes finish one cycle apart (section 2.7). The word of bin 0 is
compared with the arm copy and every later word with the dwell copy. The
word of bin 0 of dwell n enters the FIFO after the combining of its first
pass. The correlator can run at most two passes ahead of the combiner
(section 2.4), so that is at least 256/L - 3 correlator passes (29 at L = 8,
about 14,800 cycles) before dwell n+1 can arm, and the arm copy still holds
dwell n's value there. The word of bin 255 of dwell n enters before the word of bin
0 of dwell n+1, because the FIFO is filled in bin and dwell order, so the
dwell copy still holds dwell n's value for every word of dwell n. At most two
dwells are in the combiner, peak and FIFO at once, so two copies suffice.
DETECT is decided as the word enters the FIFO and is stored with it, so a
stalled result stream delays the word but not the comparison.

A capture that ends with an early TLAST sends no word, and the arm that
follows loads the arm copy again. The copies are therefore correct after any
sequence of aborted and completed dwells.

11.2 Resets
-----------

A core reset alone returns the arm copy and the dwell copy to 0x3F_FFFF with
the rest of the core and leaves THRESHOLD as written, so the first dwell after
the reset uses THRESHOLD as seen at its arming edge. An AXI reset alone
returns THRESHOLD to 0x3F_FFFF. A dwell under way completes with its own
copies, and a dwell that arms after the AXI reset sees 0x3F_FFFF unless a
write has committed since. With both resets each domain behaves as it does
alone, and the first dwell after them uses the reset value unless THRESHOLD
has been written.

An automatic re-arm can fall during an AXI reset. THRESHOLD is set by the
synchronized AXI reset through the set pins of its flip-flops, after the axi
edge at which the reset begins. An arm at that edge copies the value before
it, and an arm at any later core edge of the reset copies 0x3F_FFFF. The
second case holds only if the path from the AXI synchronizer through the
set arcs into the arm copy settles within one ``core_clk`` period. The timer
leaves paths through set and reset arcs untimed by default, so the ECO's
record reports this path with those arcs enabled.

11.3 Requests that meet
-----------------------

The table below gives the outcome wherever a request meets THRESHOLD on one
edge. The general rules of the register port apply (Bourget-RDP interface,
sections 4.1, 4.2 and 8).

==================================================  ======================================
Case                                                Outcome
==================================================  ======================================
THRESHOLD write committing at the arming edge       the arm copies the old value
THRESHOLD write committing one axi edge before      the arm copies the new value
the arming edge
THRESHOLD write during a dwell                      used from the next arm
THRESHOLD read accepted at the edge at which a      the read returns the old value
write commits
THRESHOLD read accepted after the commit edge       the read returns the new value
Write with ``s_axil_wstrb`` of 0b011, 0b101 or      only the strobed bytes of [21:0]
other partial strobes                               change
Write with ``s_axil_wstrb[3]`` set                  lanes 0 to 2 follow their own strobe
                                                    bits, bits [31:22] stay 0
Core reset in the cycle before an arm that would    no arm, the copies read 0x3F_FFFF
have copied THRESHOLD                               until the next arm
AXI reset at the edge of a THRESHOLD write          the write is lost, THRESHOLD reads
                                                    0x3F_FFFF
==================================================  ======================================

11.4 Logic
----------

The register block holds THRESHOLD and widens its write-data register from
12 to 22 bits and its strobe register from 2 to 3, since bits [21:12] and
strobe 2 were not read in release 1.0. The read multiplexer gets THRESHOLD at
word address 8. The result FIFO holds the arm copy, the dwell copy, the
22-bit comparator and one DETECT bit for each of its 2L entries, which moves
down with the entry and drives ``m_axis_tdata[25]`` from entry 0. The copies
and the DETECT bits are new registers beside the 1.0 ones, so that every
register of release 1.0 keeps its name and function. The peak, the combiner
and the control logic do not change. The arm copy takes its enable from the
control unit's arm signal, which already loads the code generator's shadows.

The table below gives the size of the change at L = 8, as estimated before
the patch was written. Gate counts are from the unit widths, at about two
cells for each bit of a comparator and one for each bit of an enable, strobe
or select multiplexer.

====================================================  ==========  =========
Item                                                  Flip-flops  Gates
====================================================  ==========  =========
THRESHOLD, byte-lane write enables                    22          26
Write data [21:12] and strobe 2, load enables         11          11
Read multiplexer, word address 8 and 22 bits                      40
Arm copy and its enable                               22          22
Dwell copy, its enable and the bin 0 select           22          48
Comparator, 22 bits                                               45
DETECT bit of 16 entries, place and shift selects     16          32
Electrical and hold repair (section 11.6)                         70
Total                                                 93          294
====================================================  ==========  =========

The estimate is therefore about 390 cells, 1.2% of the 32,972 placed cells
of release 1.0, with 93 new scan flip-flops. The sign-off of the ECO bounds
the cells added at 780, twice this estimate, and the cells moved at 0.

The derivation of section 11.6 then gave 93 flip-flops and 411 gates, and
the ECO stage added 200 cells, 697 in all (run record ``eco_detect``): 12
clock leaf buffers, 6 reset and 12 scan-enable buffers, 11 input buffers, 69
fanout and capacitance buffers, 53 buffers and 15 remapped gates of setup
repair (which took out 7 copied gates) and 22 hold buffers. The gates
exceed the estimate because the cone of each of the 22 changed read-data
bits is copied whole, with the enable multiplexers that synthesis builds
from an AND-OR cell and an inverter, and the repair exceeds it because 59
nets that the copied logic reads were already at the fanout limit. The
count stays within the bound.

11.5 Timing
-----------

The new paths and their budgets at the slow corner are given below.

- The comparator path runs from the FIFO's bin count through the bin 0
  decode and the threshold select, or from the peak's result register,
  through the 22-bit comparator and the FIFO's place select into a DETECT
  bit. The estimate before the patch was about 2.5 ns. Synthesis maps the
  comparator for area as a ripple of about 15 levels, so the path took
  about 6.3 ns of the 7.5 ns period before the ECO's setup repair, which
  then rebuffered it.
- The DETECT bits also lie on the FIFO's shift path from ``m_axis_tready``,
  which enters at 3.75 ns, as the entries of release 1.0 do.
- The read multiplexer's new input adds one term to an AND-OR tree whose
  1.0 path, from ``s_axil_araddr`` at 8.25 ns of the 15 ns period, has about
  5 ns to spare at sign-off. One more level costs about 0.2 ns.
- The THRESHOLD-to-arm-copy crossing is a one-cycle path of 7.5 ns, like the
  CODE_TAPS crossing, with 0.25 ns of hold uncertainty (section 4). Hold
  repair keeps 0.20 ns on it, as on every crossing.
- ``m_axis_tdata[25]`` leaves from entry 0's DETECT bit through an output
  buffer, like bits [24:0]. Its budget of 3.75 ns is met only if that bit
  sits near the pins and on a clock leaf of the same depth, which the ECO's
  record checks.

Because the extracted wires of cells legalized away from their seeds read
slower than the estimates, the ECO's setup repair keeps 1.2 ns of margin on
the paths that it may change. The ECO's record gives the sign-off slack of
each of these paths.

11.6 Implementation as an ECO
-----------------------------

Release 1.0 is signed off and its views are with the top, so release 1.1 is
built as an ECO on 1.0's routed database. Every 1.0 cell keeps its place,
and only the new cells and the nets that they touch are placed and routed.
The RTL, testbench and layout scripts of 1.0 are unchanged, so that the 1.0
database can be rebuilt exactly. The change to the RTL, the reference model,
the testbench and the case generator is one patch, applied to a copy.

The netlist change is derived from the 1.0 routed netlist and a synthesis of
the patched RTL. Every register and output of the patched netlist whose
next-state function differs from 1.0, or which 1.0 lacks, is a changed point.
Its fan-in cone is copied from the patched netlist back to the first nets
whose function equals a net of the 1.0 netlist, and 1.0 gates that then drive
nothing are removed. Functions are compared by simulating both netlists on
16,384 random values of every register and port, with scan held off and
``test_mode`` free. Where several 1.0 nets have the function, as along a
buffer tree, the copy reads the one with the fewest loads, and reads a port
only where no buffer of it exists. The final netlist is proved equal to the
patched RTL by the equivalence tool.

Every net is limited to a fanout of 8, clocks included, and most 1.0 clock
leaves, reset nets and scan-enable nets already drive 8. The electrical step
is therefore planned:

- a new flip-flop joins a clock leaf with a free slot within 40 um, or a new
  leaf buffer for each group of up to 8 new flip-flops, driven from a free
  slot of a net that drives leaf buffers, so that the new flip-flops have as
  many buffer levels as their neighbours. Without such a slot the stage
  stops,
- reset and scan-enable loads join a net of their tree with a free slot
  within 80 um, or a new buffer for each group of 8. Where the tree has too
  few free slots for the new buffers, they are grouped under one more
  buffer,
- ``s_axil_wdata[21:12]`` and ``s_axil_wstrb[2]``, now read, get the input
  buffers that every other input has,
- electrical, setup and hold repair then run with every 1.0 cell and every
  untouched 1.0 net held.

The first estimate gave about 12 leaf buffers, 12 reset and 12 scan-enable
buffers, 11 input buffers and 22 hold delay cells. The ECO record gives the
cells that the stage added, the new leaves with their fanout and the new
sinks' insertion delay against the 1.0 port registers.

The new flip-flops are scan flip-flops and join the existing chains, each in
the link nearest to it whose two ends share its clock, so no lockup latch is
added. A chain takes new flip-flops only while it is shorter than the mean
length after the ECO plus three cells. With 4,179 flip-flops and three
lockup latches on the chains of 1.0 (4,182 cells) and 93 new flip-flops,
that is at most 538 cells, against 518 for the shortest chain of 1.0, a
spread of under 4%.

The nets rerouted are the new nets, the 1.0 nets whose pins change (the cone
inputs, the 22 read-data inputs, the clock, reset and scan-enable nets that
gain a buffer, the scan links that are cut, and the inputs of removed gates)
and the neighbours that the router moves to make room. Before the patch
these were estimated at about 390 and 250, and the bound was set at 1,300,
twice their sum. The first sign-off of the ECO measured 1,395 and failed the
bound, because the change had 697 cells, not 390. With one new net for each
added cell and the 224 1.0 nets whose wires the ECO takes off, the change
touches about 920 nets, and the bound is set again at twice that, 1,850.
The router moved about 470 neighbours in that run (run record
``eco_detect``).

12. 160 MHz speed grade (release 1.2)
=====================================

12.1 Grade
----------

Release 1.2 runs the function of release 1.1, detection flag included, with
``core_clk`` at 6.25 ns (160 MHz) and ``axi_clk`` at 12.5 ns (80 MHz). It has
the same ports, pins, pin order and outline as release 1.1, so the top can
place it in release 1.1's slot. Only the clock periods and the timing models
change. ``axi_clk`` is still divided by two from the source of ``core_clk``
at the top, synchronous and edge-aligned with it (section 4). The table below
gives the clocks.

==============  =====  ============  ============  ===========  ==========
Clock           Mode   Release 1.1   Release 1.2   Setup        Hold
                                                   uncertainty  uncertainty
==============  =====  ============  ============  ===========  ==========
``core_clk``    func   7.5 ns        6.25 ns       0.1875 ns    0.05 ns
``axi_clk``     func   15 ns         12.5 ns       0.375 ns     0.05 ns
both            shift  40 ns         40 ns         1.2 ns       0.05 ns
==============  =====  ============  ============  ===========  ==========

The setup uncertainty stays at 3% of each period. Every crossing is still a
single-cycle path of one ``core_clk`` period, now 6.25 ns, and keeps the
0.2 ns clock pin skew of section 5.2 on top of the uncertainty. The table
below gives the path groups in ``func``.

=====================  =================  ==========  ==========
Launch                 Capture            Setup (ns)  Hold (ns)
=====================  =================  ==========  ==========
``core_clk``           ``core_clk``       0.1875      0.05
``axi_clk``            ``axi_clk``        0.375       0.05
``axi_clk``            ``core_clk``       0.3875      0.25
``core_clk``           ``axi_clk``        0.575       0.25
=====================  =================  ==========  ==========

The delays outside the block come from the neighbours' registers and the
wire in the channel and to the far interconnect, and they do not shrink
with the period. The grade therefore keeps the port delays of release 1.0 in
nanoseconds, and the block's side of each budget shrinks by the whole
1.25 ns or 2.5 ns. Delays are measured from the mean clock arrival at the
block's registers, with the driver and load of section 8.1. The table below
gives them and the time left inside the block after the setup uncertainty.

==================================  =====  ===========================  ===========
Interface                           Mode   Input and output delay       Left inside
==================================  =====  ===========================  ===========
Sample stream (``s_axis_*``)        func   3.0 ns                       3.06 ns
Result stream (``m_axis_*``)        func   3.75 ns                      2.31 ns
Register port, ``irq``              func   8.25 ns                      3.88 ns
Scan ports, ``test_mode``           func   55% of 6.25 ns (3.4375 ns)   2.63 ns
All ports                           shift  55% of 40 ns (22 ns)         16.8 ns
==================================  =====  ===========================  ===========

In the grade, the budgets of the three interfaces are therefore fixed in
nanoseconds, and section 8.1's fractions no longer apply to them. Two
budgets stay fractions of the ``core_clk`` period, because they describe
the block itself rather than a neighbour. The scan ports carry no function
in ``func``, where ``test_mode`` and ``scan_en`` are held low by case
analysis, so their budget only keeps the scan paths short (section 7).
The resets keep their maximum delay of 45% of the ``core_clk`` period,
2.8125 ns, which places each synchronizer beside its pin (section 12.2.8).

The minimum reset length of section 6.3 becomes 4 ``axi_clk`` cycles, 50 ns.
With the terms of section 6.3 at 12.5 ns and the 2.81 ns from the pin to the
first stage, the register block is in reset for one ``axi_clk`` cycle by
52.8 ns after the pins fall, and the core leaves reset at the earliest
6.25 ns after they rise, so T must be at least 46.6 ns. The 50 ns assume
that both pins fall together. Either pin may fall up to 3.4 ns after the
other, or the pins must be held longer by that difference. A top that keeps
release 1.1's 60 ns allows 13.4 ns.

Every other target stands as for release 1.0: at most 60,000 cells, static
IR drop of at most 3% on each rail, signal routing on Metal1 to Metal5 with
the grid on Metal5 and TopMetal1, a dwell overhead of at most 700 cycles,
eight balanced scan chains holding every flip-flop, and the south pin order
of section 9.4. A dwell at L = 8 takes about 16,967 cycles (section 2.8),
which is 106 us at 160 MHz against 127 us at 133 MHz.

12.2 Budgets at 6.25 ns and 12.5 ns
-----------------------------------

The budgets below are recomputed from the kit's slow-corner Liberty
(slow_1p08V_125C for the cells and the SRAMs) at 0.1 ns input slew unless a
step states otherwise. Hold needs also use the fast corner (fast_1p32V_m40C
cells and fast_1p32V_m55C SRAMs). The scan flip-flop ``sg13g2_sdfrbpq_1`` gives 0.42 ns
from clock to output at 20 fF, 0.37 ns at 10 fF, and 0.34 ns of setup at
0.1 ns data and clock slew. Wire is taken at the layout flow's estimate of
0.173 fF and 2.07 ohm per um. The 5% derate is applied to cell and wire
delays and not to setup times. Figures of the released layouts are their
slack at the slow corner with sign-off extraction, and are scaled to the
grade by keeping their delays and port delays and applying the new period
and uncertainty. These are estimates from the kit's Liberty, and the routed
figures of the grade are recorded in runs/.

12.2.1 Lag loop
~~~~~~~~~~~~~~~

The lag loop runs register to register through the code sign, the
nine-operand carry-save tree and the 17-bit carry-propagate adder
(section 2.3). A full-adder level is taken at two XOR stages of 0.24 ns at
10 fF, in place of the 0.75 ns of section 8.2. The adder is the prefix adder
that the RTL describes, with an XOR for the propagate terms, five levels of
``a21oi`` and ``o21ai`` cells (0.20 and 0.23 ns at 10 fF) and an XOR for
the sum. The table below gives the loop.

==================================================  ==========
Step                                                ns
==================================================  ==========
Scan flip-flop clock to output                      0.42
Wire and buffering from the window to the lag       0.40
Code sign (XOR at 20 fF)                            0.33
Nine-operand carry-save tree, four levels           1.91
17-bit prefix adder                                 1.55
Delays with 5% derate                               4.84
Scan flip-flop setup                                0.34
Sum                                                 5.18
Available, 6.25 ns less 0.1875 ns uncertainty       6.06
Margin                                              0.88
==================================================  ==========

The RTL describes a prefix adder, and synthesis chooses the cells. The
released layouts measured the tree at 1.84 ns and the adder at 2.63 ns, both
derated (run record ``lag_loop_release``), because synthesis for 7.5 ns
mapped the adder as a chain of ``a21oi`` and ``o21ai`` cells. With that
adder the loop of release 1.0 kept +1.226 ns at 7.5 ns, which is +0.013 ns
at 6.25 ns. Release 1.1's routed layout, timed with the grade's constraints,
misses by 0.059 ns on five accumulator bits (run record ``grade_closure``).

The grade's synthesis for 6.25 ns builds the loop for 95% of the period,
and the routed loop keeps +0.205 ns at the slow corner with sign-off's
extraction (run record ``grade_closure``). The loop needed no RTL change.

12.2.2 SRAM read path
~~~~~~~~~~~~~~~~~~~~~

The Liberty gives 5.09 to 5.27 ns from ``A_CLK`` to ``A_DOUT`` for the
256x64 macro and 5.20 to 5.38 ns for the 256x48 macro, at 0.1 ns clock slew
and 5 to 34 fF, the rising output being the slower. The landing register
sits at the pin and loads ``A_DOUT`` with about 10 fF, so the budget takes
the 256x48 macro's 5.32 ns at that load. The table below gives the path.

==================================================  ==========
Step                                                ns
==================================================  ==========
``A_CLK`` to ``A_DOUT``, 256x48 at 10 fF            5.32
Wire to the landing register                        0.10
Delays with 5% derate                               5.69
Landing register setup                              0.34
Sum                                                 6.03
Available, 6.25 ns less 0.1875 ns uncertainty       6.06
Margin                                              0.03
==================================================  ==========

The early SRAM clock of section 8.4 helps only where the landing register's
clock arrives after the macro's. In release 1.0 the landing registers shared
the macros' clock depth, so the worst read path, from ``A_DOUT[2]`` of
``pair[2].u_high`` to ``landing[322]``, gained 0.065 ns from the lead and the
pessimism removal together, and kept +1.558 ns at 7.5 ns (run record
``lag_loop_release``), which is +0.35 ns at 6.25 ns. In the grade's routed
layout the worst read path, from ``A_DOUT[12]`` of the second sum SRAM to
``landing[46]``, keeps +0.482 ns at the slow corner with sign-off's
extraction, and its landing register is clocked 0.230 ns after the macro
(run record ``grade_critical_paths``). Without that lead it would keep
about +0.25 ns, more than the budget's 0.03 ns, because the macro's output
into 9 fF, the register's setup and the 0.082 ns of clock pessimism removed
all come out better than the budget's worst values. The landing registers
must stay at the pins, and the path sets the ceiling of the design near
170 MHz.

12.2.3 SRAM inputs
~~~~~~~~~~~~~~~~~~

The early SRAM clock takes its lead from every path into the SRAM inputs.
These paths start at the pin registers beside each macro and pass only the
hold delay cells of section 8.4. The Liberty gives setup times of 0.45 ns on
``A_MEN``, 0.44 ns on ``A_WEN``, 0.12 ns on ``A_REN``, -0.60 ns on ``A_ADDR``
and -0.77 and -0.86 ns on ``A_DIN`` of the 256x64 and 256x48 macros. The
table below takes ``A_MEN`` behind two delay cells as the longest case, although
its hold needs none (table after).

==================================================  ==========
Step                                                ns
==================================================  ==========
Pin register clock to output, 10 fF                 0.37
Two ``sg13g2_dlygate4sd3_1``, 10 fF                 1.33
Wire to the SRAM pin                                0.10
Delays with 5% derate                               1.89
``A_MEN`` setup                                     0.45
SRAM clock early                                    0.40
Sum                                                 2.74
Available, 6.25 ns less 0.1875 ns uncertainty       6.06
Margin                                              3.32
==================================================  ==========

Hold does not depend on the period. The table below gives the hold need of
each pin, which is the Liberty's hold at 0.1 ns slews plus 0.05 ns of
uncertainty, less the SRAM clock's lead and less the launching register's
shortest clock to output with 5% taken off (0.32 ns slow, 0.13 ns fast at
0.05 ns clock slew). The lead is taken as measured on release 1.0, 0.33 ns
slow and 0.13 ns fast (run record ``closure_second``), which is less than the
0.4 ns and 0.16 ns of section 8.4. Each hold value is the larger of the two
macros, and a need below zero is given as none.

==========  ===========  ===========  ===========  ===========
Input       Hold slow    Need slow    Hold fast    Need fast
==========  ===========  ===========  ===========  ===========
``A_DIN``   1.02 ns      0.42 ns      0.36 ns      0.15 ns
``A_ADDR``  0.85 ns      0.25 ns      0.34 ns      0.13 ns
``A_MEN``   0.38 ns      none         0.17 ns      none
``A_WEN``   0.38 ns      none         0.17 ns      none
``A_REN``   0.41 ns      none         0.18 ns      none
==========  ===========  ===========  ===========  ===========

One ``sg13g2_dlygate4sd3_1`` gives at least 0.58 ns at the slow corner and
0.25 ns at the fast one, with 5% taken off, so one delay cell on each
``A_DIN`` and ``A_ADDR`` pin covers the need with at least 0.10 ns to spare.
A smaller lead in the grade's clock tree adds its shortfall to every need.
The grade's routed tree leads the SRAM clocks by 0.360 ns at the slow corner
and 0.142 ns at the fast one, and every SRAM input keeps at least +0.363 ns
and +0.133 ns of hold there (the project's clock target check on the routed
layout, run record ``grade_closure``).

12.2.4 Combiner products
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane multiplies a 17-bit sum by a 10-bit phasor entry in one cycle into
its product registers (section 2.5). Each phasor bit comes from a control
register of the combiner and drives the partial products of two products in
a lane. The table below takes ten partial-product rows reduced in five
full-adder levels and a 27-bit prefix adder.

==================================================  ==========
Step                                                ns
==================================================  ==========
Control register clock to output                    0.42
Wire from the combiner control to the lane          0.20
Phasor bit fanout, two buffer levels                0.35
Partial product (AND at 10 fF)                      0.19
Ten-row carry-save tree, five levels                2.38
27-bit prefix adder                                 1.55
Delays with 5% derate                               5.34
Product register setup                              0.34
Sum                                                 5.68
Available, 6.25 ns less 0.1875 ns uncertainty       6.06
Margin                                              0.38
==================================================  ==========

Release 1.1's routed layout, timed with the grade's constraints and the
flow's extraction, misses on 18 product registers, the worst by 0.190 ns from
``control[30]`` to ``lane[1].product_is[25]`` (run record ``grade_closure``).
That netlist was synthesized for 7.5 ns and takes about 0.5 ns more than this
estimate. The grade's synthesis for 6.25 ns closes the class without an RTL
change, and the routed product registers keep +0.277 ns at the slow corner
with sign-off's extraction.

12.2.5 Result stream ready
~~~~~~~~~~~~~~~~~~~~~~~~~~

``m_axis_tready`` enters 3.75 ns after the clock and leaves 2.31 ns inside
the block. It selects the shift of the result FIFO, whose 16 entries of 27
bits, valid bits and credit counter make about 450 flip-flops. With a fanout
limit of 8 that takes a buffer tree of three levels (512 loads). The table
below assumes that the FIFO sits over the result pins, about 400 um of wire
from the pin, and that the shift select is the last multiplexer ahead of
each entry bit.

==================================================  ==========
Step                                                ns
==================================================  ==========
Driving cell (``sg13g2_buf_4``) into the input      0.17
buffer
Input buffer (``sg13g2_buf_8``) into the wire       0.18
Wire, about 400 um                                  0.03
Shift enable (AND with the head entry's valid)      0.20
Buffer tree, three levels of fanout 8               0.57
Shift multiplexer, from its select                  0.27
Delays with 5% derate                               1.49
Entry register setup                                0.34
Sum                                                 1.83
Available, 6.25 ns less 3.75 ns less 0.1875 ns      2.31
Margin                                              0.48
==================================================  ==========

As the RTL writes the FIFO, the place select of each entry is formed from the
shifted valid bits, so the path may also pass a multiplexer, an AND gate and
one more buffer level before the entry's select, which would add about
0.8 ns with derate and miss by about 0.3 ns. Release 1.1's routed layout,
timed with the grade's constraints, misses by 0.276 ns on 58 FIFO registers
(run record ``grade_closure``). The grade's synthesis for 6.25 ns and its
placement close the path without an RTL change: the routed path from
``m_axis_tready`` keeps +0.283 ns at the slow corner with sign-off's
extraction. Back-pressure on ``m_axis_tready`` is exercised by the bench's
``stalls`` run.

12.2.6 Register read path
~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axil_araddr`` enters 8.25 ns after the clock and leaves 3.88 ns inside
the block for the read multiplexer and the ``s_axil_rdata`` registers. The
table below takes a decode of the word address into nine word selects and an
AND-OR tree of up to nine words for each bit.

==================================================  ==========
Step                                                ns
==================================================  ==========
Driving cell (``sg13g2_buf_4``) into the input      0.16
buffer
Input buffer (``sg13g2_buf_2``) and 100 um of wire  0.18
Address fanout, one buffer level                    0.20
Word decode (NAND3 and NOR2)                        0.39
Word select fanout, one buffer level                0.20
AND-OR of nine words (AOI22, NAND3, NOR2, NAND2)    0.75
Load enable multiplexer                             0.20
Delays with 5% derate                               2.18
Read data register setup                            0.34
Sum                                                 2.52
Available, 12.5 ns less 8.25 ns less 0.375 ns       3.88
Margin                                              1.36
==================================================  ==========

Release 1.1's routed layout, timed with the grade's constraints, misses by
0.125 ns on 11 read data registers, the worst from ``s_axil_araddr[7]`` to
``u_regs.s_axil_rdata[21]`` through the read multiplexer that the ECO copied
(run record ``grade_closure``). It takes about 1.4 ns more than this
estimate. The grade's fresh synthesis and placement keep +1.650 ns at the
slow corner with sign-off's extraction.

12.2.7 Crossings
~~~~~~~~~~~~~~~~

Every crossing is a single-cycle path of one ``core_clk`` period, 6.25 ns,
with the 0.2 ns pin skew added to its uncertainty. The table below gives the
time in each direction.

==============  ==============  ===========  ===========  ===========
Launch          Capture         Setup        Available    Hold
                                uncertainty  for setup    uncertainty
==============  ==============  ===========  ===========  ===========
``axi_clk``     ``core_clk``    0.3875 ns    5.8625 ns    0.25 ns
``core_clk``    ``axi_clk``     0.575 ns     5.675 ns     0.25 ns
==============  ==============  ===========  ===========  ===========

The longest crossing, from ``event_done`` to ``dwell_count``, keeps
+1.131 ns in the grade's routed layout at the slow corner with sign-off's
extraction (run record ``grade_closure``). The table below gives the hold
need of a crossing at the fast corner between registers whose clocks arrive
together.

==================================================  ==========
Step                                                ns
==================================================  ==========
Capture flip-flop hold, fast corner                 -0.10
Hold uncertainty with the pin skew                  0.25
Arrival needed after the capture edge               0.15
Launch clock to output, fast corner, less 5%        0.13
Left to wire, logic and delay cells                 0.02
==================================================  ==========

Any skew between the two clock trees at the registers comes on top. Every
crossing must have hold slack of at least 0 with the 0.25 ns of hold
uncertainty, at every corner, and the layout repairs hold on the crossings
against that uncertainty. A crossing repaired against the 0.05 ns of paths
within one clock could keep +0.01 ns inside the block and miss by 0.19 ns at
the top when the pins arrive 0.2 ns apart. The grade's crossings keep
+0.158 ns (``core_clk`` to ``axi_clk``) and +0.298 ns (``axi_clk`` to
``core_clk``) of hold at the fast corner with the 0.25 ns included.

A reset also crosses. Each reset clears or sets registers whose outputs
cross to the other clock, whose registers may be out of reset and sampling,
as when the core is reset alone (section 6.4) or when the AXI reset sets
THRESHOLD ahead of the arm copy (section 11.2). These paths run from the
second synchronizer stage through the reset tree and the set or clear arc
of the register into the other domain, and must meet the crossing's setup
and hold like any other crossing. Timers leave set and clear arcs out unless
told, so sign-off does not see these paths. The layout times them in its
repairs, and the project's reset-arc check times them on every released
layout (``make reset-arcs-released``, run by ``make signoff`` and ``make
release``). The check takes the paths from each domain's second
synchronizer stage through the reset or set pins of that domain's
flip-flops to the data pins of the other domain's, reads the layout with
the sign-off run's extraction at the slow and at the fast corner, and
fails on negative setup or hold slack at either. The README's tables give
each release's figures (run record ``reset_arcs``).

12.2.8 Resets
~~~~~~~~~~~~~

Each reset pin is bounded at 2.8125 ns, 45% of the ``core_clk`` period,
from the pin to the first stage of its synchronizer (section 6.1), with the
stage's setup included. The synchronizers sit in the register block beside
the west pins. The table below gives the path.

==================================================  ==========
Step                                                ns
==================================================  ==========
Driving cell (``sg13g2_buf_4``) into the input      0.16
buffer
Input buffer (``sg13g2_buf_2``) into 200 um of      0.23
wire
Delays with 5% derate                               0.41
First stage setup                                   0.34
Sum                                                 0.75
Available, 45% of 6.25 ns                           2.81
Margin                                              2.06
==================================================  ==========

12.3 Implementation
-------------------

Release 1.2 is built from release 1.1's RTL, reference model, testbench and
cases, as make builds them from release 1.0's sources and the detection-flag
patch. The RTL changes only where a placed or routed report shows a path
that synthesis and placement cannot close. Such a change is a patch of the
grade's own on ``rtl/`` alone, applied after the detection-flag patch with
its reason from the report, and make fails on any hunk outside ``rtl/``. The
lag loop stays register to register, with no partial or carry-save state
carried into the next cycle.

Release 1.0's and release 1.1's sources, constraints as handed off, layout
scripts and databases do not change. Before any grade stage, make checks the
digest of release 1.0's final DEF and the digests of release 1.1's final DEF
and final netlist. The grade has its own functional and shift constraints,
design file and build folder.

The floorplan is release 1.0's, with the same outline, macro places and
orientations, halos, pins, power grid and unit regions (section 9), and no
region was changed. Synthesis aims at 95% of each period with the 5% derate
in its estimate, because the scan flip-flops are swapped in after the
floorplan. Against the plain ``sg13g2_dfrbpq_1`` that synthesis maps, a scan
flip-flop adds about 0.18 ns to a path, 0.05 ns of clock to output and
0.13 ns of setup.

The layout stages are release 1.0's with two settings of the grade. The
wire from each input pin to its buffer is held against the repairs, because
setup repair at 6.25 ns otherwise hangs a second buffer on ``core_rst_n``
beside its synchronizer. Setup and hold repair also time the resets' set
and clear arcs into the other clock (section 12.2.7), and hold repair takes
every timed input 0.08 ns before the clock's mean arrival. The last keeps
room for the reference that sign-off sets at each corner's own mean, which
at the fast corner lies 0.07 ns ahead of the sample data registers. None of
these settings is used by releases 1.0 and 1.1, whose layouts rebuild
unchanged.

12.4 Sign-off
-------------

The grade has its own sign-off configuration, ``rdp_160``, with the limits
of section 12.1. It times ``func`` and ``shift`` at the slow, typical and
fast corners. Its frozen comparison with release 1.1's final layout keeps
the ports, pins, pin order and outline only, because the grade is a new
layout that must drop into the same slot. Its design file names release
1.1's bench files, cases and runs exactly, including the workload from which
the throughput goal reads the dwell cycles, and make fails if its bench part
differs from release 1.1's.

The frozen comparison does not read pin shapes or supply straps, so a check
of the project's own compares the grade's abstract with release 1.1's: the
macro's size, and every pin with its direction, use and shapes, supply pins
included. Obstructions and antenna figures are not compared.

Release 1.2 is signed off when one whole sign-off from a clean checkout
gives a pass on all three configurations (``rdp``, ``rdp_detect`` and
``rdp_160``) and the project's own checks pass on all three layouts.

13. Low-power derivative (release 1.3)
======================================

13.1 Derivative
---------------

Release 1.3 is a low-power derivative of release 1.1. It has the function
of release 1.1, detection flag included, the same ports, the same pins in
the same order on the same edges and the same outline of 2,200 x 1,120 um,
so the top can place it in release 1.1's slot with the same constraints.
The clocks, uncertainties and port budgets are those of sections 4 and 8.1
(``core_clk`` at 7.5 ns, ``axi_clk`` at 15 ns, both at 40 ns in ``shift``),
and every other limit of release 1.1 stands. In ``func`` each output port
but ``scan_out`` has release 1.1's value at every rising edge of
``core_clk`` and ``axi_clk``, including ``m_axis_tdata`` and
``m_axis_tlast`` at zero while ``m_axis_tvalid`` is low. The scan chains are
stitched anew by location, so ``scan_out`` shows other flip-flops than in
release 1.1, and test patterns are made from the derivative's netlist.

The workload power must be at most 51.0 mW, 15% below the 60.12 mW of
release 1.1. Both figures are sign-off's power check on the testbench's
``workload`` run (section 10), simulated on the final netlist with extracted
parasitics in ``func`` at the typical corner (typ_1p20V_25C). That check
counts the SRAMs' accesses at a fraction of their rate, and section 13.9
gives the figures with their joint pin states, by which the goal is
missed. The saving
comes from clock gates on the register groups that hold or move data that
nothing needs, and from writing the combiner's accumulators and the result
FIFO in place behind such gates. The lag loop, with the window and the lag
accumulators, does not change.

The derivative is implemented anew from synthesis to GDS and is signed off
under its own configuration, ``rdp_lp``.

13.2 Where the power goes
-------------------------

The run record *Where the power of release 1.1 goes* splits sign-off's power
check of release 1.1 on the workload by cell group and by register group.
The table below gives the cell groups.

===============================  ==========  ==========
Group                            mW          Share
===============================  ==========  ==========
Flip-flops and lockup latches    28.53       47.5%
Combinational cells              12.71       21.1%
Clock network                    12.02       20.0%
SRAM macros                      6.87        11.4%
Total                            60.12       100.0%
===============================  ==========  ==========

The ``core_clk`` leaf buffers take 8.07 mW of the clock network. A
flip-flop on the ungated clock costs 4.5 to 5.8 uW when it holds and 9 to
10 uW when it changes at every other edge, so most of a register's power is
its clock, and only a stopped clock saves it. The unit gates of section 2.9
stop the capture, the correlator and the combiner between dwells, but in the
continuous workload the correlator and combiner clocks run in 94% of the
cycles, and the sample store, the sum store and the result FIFO run on
``core_clk`` itself.

The table below gives the register groups that are clocked at edges at which
nothing needs their data, with their measured power.

===========================  =====  ======  ==================================================
Register group               Flops  mW      Data needed
===========================  =====  ======  ==================================================
Combiner accumulators        704    5.722   one hypothesis of eight per edge, while the ring
                                            turns all eight at every edge
Sample landing registers     384    2.536   after a read of the pair, which is one pair of
                                            three at a time
Result FIFO entries          416    2.397   one entry per word, while every entry is clocked
                                            at every edge and shifts at each transfer
Unload registers             272    1.388   in 9 of every 32 edges of a pass
Peak pipeline                174    1.271   in the last segment of a bin, 8 of every 128 edges
Sample write data            128    0.681   while a dwell is captured, 3.1% of the run
Sum landing registers        68     0.350   after a read of the buffer, 11.8% of the edges
Segment sums                 68     0.330   at one edge in eight
===========================  =====  ======  ==================================================

The sum store's write data register (34 flip-flops, loaded while the
correlator writes sums) is too small to appear in the record's list. The
code generator's masks and seed copy, the peak unit's best magnitudes and
the result thresholds also hold for most of a dwell, 1.0 mW together, and
stay on their present clocks.

13.3 Clock gates
----------------

Each register group of section 13.2 sits behind one or more clock gates at
the root of the group's clock subtree. A gate is an instance of
``rdp_lp_gate``, which holds one kit cell ``sg13g2_lgcp_1`` named
``u_cell``. The cell latches its ``GATE`` pin while ``CLK`` is low, so
``GCLK`` pulses at a rising edge exactly when ``GATE`` was high just before
that edge. The gates of the combiner lanes and of the peak unit take the
combiner clock, the unload gate takes the correlator clock, and the gates of
the sample store, the sum store and the result FIFO take ``core_clk``.

The table below gives each new gate, its instance under ``rdp``, the
registers on its clock, its enable and the core edges at which its clock
pulses in ``func``, with the edge names of section 2.9 and the SRAM accesses
of section 2.10. Lanes are j = 0 and 1, hypotheses h = 0 to 7, storage
entries k = 1 to 15, sample pairs p = 0 to 2 and sum buffers m = 0 and 1. At
every other edge the gated clock must be stopped.

==================================================  ========================  ============================  ==============================================
Instance                                            Registers                 Enable                        Pulses at
==================================================  ========================  ============================  ==============================================
``u_combiner.lane[j].u_lane.hypothesis[h].u_gate``  ``accumulator_i[h]`` and  ``valid_2`` and               each edge that adds a term to hypothesis h of
                                                    ``accumulator_q[h]``,     ``hypothesis_2`` = h          lane j. The lane adds hypotheses 0 to 7 of a
                                                    2 x 22 bits                                             segment on eight consecutive edges, from the
                                                                                                            fifth edge after its sum is read from the sum
                                                                                                            store
``u_combiner.lane[j].u_lane.u_sum_gate``            ``sum_i`` and ``sum_q``,  ``control.load`` of the lane  the second edge after each read of the lane's
                                                    2 x 17 bits                                             sum, one edge in eight while the combiner
                                                                                                            reads
``u_result.slot[0].u_gate``                         head entry ``entry[0]``,  ``occupied[0]`` and           every edge that accepts a result word
                                                    27 bits                   ``m_axis_tready``, or         (``m_axis_tvalid`` and ``m_axis_tready`` high)
                                                                              ``result_valid`` and not      and every edge at which a word enters the
                                                                              ``occupied[0]``               empty FIFO
``u_result.slot[k].u_gate``                         storage entry             ``result_valid`` and          every edge at which a result word arrives
                                                    ``entry[k]``, 27 bits     ``occupied[0]`` and           while the head is full and the write slot is k
                                                                              ``write_slot`` = k
``u_sample_store.pair[p].u_landing_gate``           ``landing[p]``, 128 bits  ``landed``, the pair's        the edge after each read of pair p, within
                                                                              ``read`` one edge later       e+3 to X
``u_sample_store.u_din_gate``                       ``din``, 128 bits         ``write_valid`` from the      the edge before each write of the sample
                                                                              capture                       SRAMs, which is the edge after each edge that
                                                                                                            accepts a beat to be written, within
                                                                                                            A+1 to e+1
``u_correlator.u_unload_gate``                      ``unload[0]`` to          ``capture`` or ``writing``    runs of 9 consecutive edges, the edge that
                                                    ``unload[7]``,                                          loads a segment's sums and the eight that
                                                    8 x 34 bits                                             shift them out, within e+2 to X-2
``u_peak.lane[j].u_absolute_gate``                  ``absolute_i`` and        ``final_valid[j]``, which is  the edge after each pulse of lane j's
                                                    ``absolute_q``,           ``valid_3`` and ``last_3``    hypothesis gates in segment 15, eight
                                                    2 x 22 bits               of lane j                     consecutive edges per bin
``u_peak.lane[j].u_larger_gate``                    ``larger`` and            ``valid_1`` of the peak lane  the edge after each pulse of the lane's
                                                    ``smaller_scaled``,                                     absolute gate
                                                    22 and 21 bits
``u_sum_store.u_din_gate``                          ``din``, 34 bits          ``write_valid`` from the      the edge before each write of the sum SRAMs,
                                                                              correlator                    within e+1 to X-1
``u_sum_store.buffer[m].u_landing_gate``            ``landing[m]``, 34 bits   ``landed``, the buffer's      the edge after each read of buffer m, within
                                                                              ``read`` one edge later       Y+1 to D
==================================================  ========================  ============================  ==============================================

At L = 8 these are 46 gates: 16 for the accumulators, 2 for the segment
sums, 16 for the result FIFO, 3 for the sample landing registers, 1 each for
the sample write data and the unload registers, 4 in the peak unit, and 3 in
the sum store. Beyond the edges of the table, at most one hypothesis gate of
a lane pulses at any edge, and at most one storage entry gate. Each storage
pulse is at the entry of the previous storage pulse or at the one after it,
entry 15 being followed by entry 1, and the first after a core reset is at
entry 1. The head may pulse at the same edge as a storage entry.

Each enable is the load condition of its register group at the next rising
edge, formed through a short decode from registers of ``core_clk`` or its
gated copies. The registers behind a gate have no load enable and load at
every pulse. For the landing registers, the write data registers, the unload
registers and the peak stages, a gate stuck open only adds loads that nothing
reads. For the accumulators, the segment sums and the result entries it
changes a result word, which the testbench sees.

The head's enable is the one exception to the rule on registers. The head
must take the next word, or zero, at the edge that accepts the present one,
as release 1.1's entry 0 does, and whether an edge accepts a word depends on
``m_axis_tready`` in the same cycle. ``m_axis_tready`` therefore enters the
head's enable from the port, and its path is the longest of the gate enables
(section 13.7). The storage entries need no ``m_axis_tready``, because a
word that arrives while the head is full is written at the write slot
whether or not the head takes it at the same edge (section 13.5).

The cell has no test pin, so the wrapper ORs ``scan_en`` into ``GATE``.
While ``scan_en`` is high every new gate is open, and ``shift`` clocks every
flip-flop behind the gates as it does in release 1.1. In ``func``
``scan_en`` is held low (section 7).

The three unit gates stay ``rdp_clock_gate`` on ``sg13g2_slgcp_1``
(section 2.9). The pin checks and the four-state check of release 1.1, which
are locked, bind to that cell and count three gates and eight SRAMs, so a
new gate on ``sg13g2_slgcp_1`` would fail them. The kit's Liberty marks both
cells ``dont_use``, so synthesis never infers either, and every gate is an
instance in the RTL.

During a core reset, from the edge after the core enters reset up to the
edge at which it leaves, every new enable is low and no new gate pulses.
Each enable is formed from registers with the core's asynchronous reset, and
the head's term with ``m_axis_tready`` is taken only while the head is full.
This holds also for the gates behind the capture and correlator clocks,
which pulse during a reset while PENDING is 1 (section 2.9). The result
entries are cleared through their reset pins, as in release 1.1. The other
registers behind new gates have no reset and are loaded before they are read
(section 6.6). The table below gives the control registers that the
derivative adds and their values after reset.

======================  ==========================================  ========
Unit                    Control registers                           Value
======================  ==========================================  ========
``rdp_sample_store``    ``landed`` of each pair                     0
``rdp_sum_store``       ``landed`` of each buffer                   0
``rdp_result``          ``write_slot`` and ``read_slot``            1
======================  ==========================================  ========

These rules are observed at the ``GATE`` and ``GCLK`` pins of the cell
``u_cell`` in each ``rdp_lp_gate`` instance. From the cycle after the core
reset takes effect, ``GATE`` must be 0 or 1 at every falling edge of its
``CLK`` and of ``core_clk``, and ``GCLK`` must pulse at a rising edge of
``CLK`` exactly when ``GATE`` was 1 before that edge.

13.4 Accumulators written in place
----------------------------------

In release 1.1 the eight accumulator pairs of a lane form a ring of
8 x 44 flip-flops that turns at every combiner edge. The adder reads the
ring's head, ``ring[0]``, and its sum enters at ``ring[7]``, so a value
written for hypothesis h reaches the head eight edges later, when the lane
adds hypothesis h of the next segment. This holds because the 128 cycles of
a bin are contiguous and the hypotheses run 0 to 7 in every segment.
Segment 0 adds to zero (``first_2``), so what the ring held before a bin
never reaches a result. ``ring[7]``, written at the edge before, is the
lane's result for ``hypothesis_3``, which the peak unit takes while the
lane's ``final_valid`` is high.

In release 1.3 each pair ``accumulator_i[h]`` and ``accumulator_q[h]`` stays
in place and is written only at the edges that add hypothesis h, through the
gate of hypothesis h (section 13.3). The adder reads the pair selected by
``hypothesis_2``, which holds the sum written for hypothesis h in the
previous segment, the value that release 1.1 reads from the ring's head. The
lane's result is the pair selected by ``hypothesis_3``, written at the edge
before, which is the value of release 1.1's ``ring[7]``. Both releases
therefore add the same terms to the same values and give the peak unit the
same 16 accumulator values for each bin. Between bins and between passes the
pairs hold where the ring turned, and nothing reads them then, because the
peak unit takes its absolute values only while ``final_valid`` is high, and
release 1.1 used them only behind the same valid bits.

Each lane gains two 8:1 read selections of 44 bits, one by ``hypothesis_2``
in front of the accumulator adder and one by ``hypothesis_3`` in front of
the peak unit. Their timing is given in section 13.7.

13.5 Result FIFO written in place
---------------------------------

Release 1.1's FIFO holds 2L = 16 entries that shift down by one at every
transfer, with entry 0 as the stream output register and every free entry at
zero. Every entry is clocked at every edge.

In release 1.3 entry 0 stays the output register, the head. It holds the
word at the front of the FIFO with its TLAST and DETECT bits, and it holds
zero while the FIFO is empty. Entries 1 to 15 are storage entries written in
place. A word is written at the write slot and taken into the head from the
read slot. Both slots run from 1 to 15, wrap from 15 to 1 and are 1 after a
core reset. A bit of ``occupied`` marks each entry that holds a word, and
``m_axis_tvalid`` is ``occupied[0]``. The table below gives what an edge
does. A word arrives when ``result_valid`` is high before the edge, and a
transfer is an edge with ``m_axis_tvalid`` and ``m_axis_tready`` high.

=========================================  ==========================  ==========================================
Before the edge                            Head                        Storage
=========================================  ==========================  ==========================================
Head empty, no word                        holds zero                  not clocked
Head empty, a word arrives                 takes the word              not clocked
Head full, no transfer, no word            holds                       not clocked
Head full, no transfer, a word arrives     holds                       the word is written and kept at the write
                                                                       slot, which moves on
Transfer, storage empty, no word           loads zero                  not clocked
Transfer, storage empty, a word arrives    takes the word              the word is also written at the write
                                                                       slot, which stays free
Transfer, storage holds words              takes the word at the read  a word that arrives is written and kept
                                           slot, which moves on        at the write slot, which moves on
=========================================  ==========================  ==========================================

The storage entry written when the head takes the word at once is left free,
and the next word that meets a full head writes it again, so nothing reads
it. Writing it keeps ``m_axis_tready`` out of the storage gates. The credits
of section 2.7 never let a word arrive while the head and all 15 storage
entries are full, so no word is written over a held one.

The FIFO thus passes the words in release 1.1's order and at release 1.1's
edges. A word reaches the head at the edge at which it arrives at an empty
FIFO, or at the transfer of the word ahead of it, as in release 1.1's entry
0, and the head is zero at every edge at which release 1.1's entry 0 is
free. Every port value therefore equals release 1.1's in every cycle,
including ``m_axis_tdata`` and ``m_axis_tlast`` at zero while
``m_axis_tvalid`` is low, and so do the DONE event, which is a transfer with
TLAST, and the credits.

13.6 Estimated saving
---------------------

The estimates below take the register groups of the run record *Where the
power of release 1.1 goes* (section 13.2). A flip-flop behind a closed gate
is taken at nothing and one behind an open gate at its measured power, so a
group saves its measured power times the share of edges at which its gate is
closed. Where a group's held flip-flops cost less than its mean, as for
the sample landing and unload registers, whose held parts take 4.52 and
4.74 uW against means of 6.60 and 5.10 uW, the held power is used instead.
*Leaves* is the group's share of its present leaf buffers at the
same closed share, which stops when the group's leaf buffers sit below its
gate at the root of the subtree. *Own leaves* counts only the present leaf
buffers that drive the group alone, and is the lower bound. The sum write
data is not in the record, and its row takes the record's mean of 4.43 uW
for a flip-flop of the smaller groups, 1.6 uW of leaf buffer for each, and
the 23.5% of the run in which the correlator writes sums. All figures in
this section are estimates.

===========================  =====  =====  ========  ======  ==========  ======  ==========
Change                       Gates  Flops  Now (mW)  Closed  Flip-flops  Leaves  Own leaves
                                                             (mW)        (mW)    (mW)
===========================  =====  =====  ========  ======  ==========  ======  ==========
Accumulators in place        16     704    5.72      7/8     5.01        1.15    0.72
Segment sums                 2      68     0.33      7/8     0.29        0.11    0.00
Result FIFO in place         16     416    2.40      15/16   2.25        0.81    0.57
Sample landing registers     3      384    2.54      0.69    1.19        0.61    0.11
Sample write data            1      128    0.68      0.97    0.66        0.28    0.02
Unload registers             1      272    1.39      23/32   0.93        0.38    0.05
Peak pipeline                4      174    1.27      15/16   1.19        0.31    0.03
Sum write data               1      34     0.15      0.77    0.12        0.04    0.00
Sum landing registers        2      68     0.35      0.88    0.31        0.13    0.07
Total                        46     2,248  14.83             11.95       3.82    1.57
===========================  =====  =====  ========  ======  ==========  ======  ==========

The FIFO row keeps the head at its present power and holds for a consumer
that keeps ``m_axis_tready`` high, as the workload's does. The cost of the
gate cells is taken at the 5.6 uW that each unit gate takes in the record,
for 46 gates clocked at every edge. The table below gives the net saving
against the 9.1 mW that the goal needs, with the lower and the upper figure
for the leaf buffers.

==============================================  ==========  ==========
Item (mW)                                       Own leaves  Subtrees
==============================================  ==========  ==========
Flip-flops behind closed gates                  11.95       11.95
Leaf buffers                                    1.57        3.82
Gate cells, 46 at 5.6 uW                        -0.26       -0.26
Net saving                                      13.26       15.51
Needed, 60.12 mW less 51.0 mW                   9.12        9.12
Margin                                          4.14        6.39
==============================================  ==========  ==========

The read selections, slot pointers and enable decodes change the
combinational logic, which the record does not split, and they are not in
these figures. Nor is the input stage of a closed flip-flop, whose data
still changes at every edge behind the accumulators' one adder. Sign-off's
power check of ``rdp_lp`` gives the measured power.

13.7 Timing of the gate enables
-------------------------------

Each new gate sits at the root of its registers' clock subtree, so its
``CLK`` pin is reached about 0.5 to 0.7 ns before the clock of its registers
and of the registers that form its enable. The latch closes at the rising
edge of ``CLK``. An enable launched at one edge therefore has the period up
to the next rising edge at the gate, less the uncertainty, the gate's lead
and the ``GATE`` setup. The kit's slow-corner Liberty gives 0.14 ns of setup
for a rising ``GATE`` at 0.1 ns of enable and clock slew, 0.17 ns at 0.2 ns
and 0.24 ns at 0.4 ns of enable slew, and a falling ``GATE`` needs less. The
budgets take 0.25 ns of setup and a lead of 0.7 ns. Hold at ``GATE`` is not
at risk, because the enable changes only after the clock of its registers,
which arrives after the gate's.

The longest enable from registers is the storage entry's, which decodes
``result_valid``, ``occupied[0]`` and the 4-bit write slot. The table below
gives its path. Every other enable from registers has a shorter decode.

==================================================  ==========
Step                                                ns
==================================================  ==========
Scan flip-flop clock to output, 20 fF               0.42
``result_valid`` to 16 decodes, one buffer level    0.20
Slot decode and load (NOR and NAND levels)          0.35
OR with ``scan_en`` into ``GATE``                   0.20
Wire to the gate, about 300 um                      0.05
Delays with 5% derate                               1.28
``GATE`` setup                                      0.25
Sum                                                 1.53
Available, 7.5 ns less 0.225 ns uncertainty and     6.57
the gate's 0.7 ns lead
Margin                                              5.04
==================================================  ==========

``m_axis_tready`` enters 3.75 ns after the mean clock arrival at the
registers (section 8.1) and reaches the head's ``GATE`` through the transfer
term. The table below gives the path, with the driving cell and input buffer
of section 12.2.5.

==================================================  ==========
Step                                                ns
==================================================  ==========
Driving cell (``sg13g2_buf_4``) into the input      0.17
buffer
Input buffer into the wire                          0.18
Wire, about 400 um                                  0.03
Transfer or word into the empty head (AND-OR)       0.23
OR with ``scan_en`` into ``GATE``                   0.20
Delays with 5% derate                               0.85
``GATE`` setup                                      0.25
Sum                                                 1.10
Available, 7.5 ns less 3.75 ns, 0.225 ns and the    2.82
gate's 0.7 ns lead
Margin                                              1.72
==================================================  ==========

The head's next word does not depend on ``m_axis_tready``, so the port no
longer selects the data of any entry. Besides the head's enable it reaches
only the occupancy bits, the two slots and the credit counter, about 30
flip-flops against the 450 of release 1.1's shifting FIFO (section 12.2.5).

The 8:1 read selection by ``hypothesis_2`` lies in front of the
accumulator adder of each lane. Each of the three select bits drives 44
selections of 8 inputs, through a buffer tree of two levels. The table
below gives the path into the accumulator registers, with the 22-bit adder
built as the prefix adder of section 12.2.1.

==================================================  ==========
Step                                                ns
==================================================  ==========
``hypothesis_2`` clock to output, 20 fF             0.42
Select fanout, two buffer levels                    0.40
8:1 selection, three levels                         0.70
Segment 0 zero (AND)                                0.15
22-bit prefix adder                                 1.55
Delays with 5% derate                               3.38
Accumulator register setup                          0.34
Sum                                                 3.72
Available, 7.5 ns less 0.225 ns uncertainty         7.28
Margin                                              3.56
==================================================  ==========

The selection by ``hypothesis_3`` puts the same three levels and about
0.2 ns of wire from the lane to the peak unit ahead of the 22-bit absolute
value, which in release 1.1 started from ``ring[7]`` directly.

These are estimates from the kit's Liberty. The synthesis of the patched
RTL at 7.5 ns, made before the gates of the peak unit and the sum store were
added, estimated 2.64 ns of slack on the head's enable and 5.1 ns or more on
every other enable. Placed and routed figures are recorded in the run
records.

13.8 Implementation
-------------------

Release 1.3 is built from release 1.1's RTL, reference model, testbench and
cases, as make builds them from release 1.0's sources and the detection-flag
patch. The RTL change is one power patch on ``rtl/`` alone, applied to a
copy after the detection-flag patch, and make fails on any hunk outside
``rtl/``. The patch adds the gate wrapper, a ``scan_en`` input to each unit
that holds a new gate, the gates and enables of section 13.3, and the
in-place accumulators and FIFO of sections 13.4 and 13.5. The lag loop
stays register to register.

Release 1.0's, 1.1's and 1.2's sources, constraints and databases do not
change. Before any stage of the derivative, make checks the
digest of release 1.0's final DEF and the digests of release 1.1's final DEF
and final netlist. The sign-off and release targets also check the digests
of release 1.2's final DEF and netlist, so that CI does not have to route
the grade. The derivative has separate functional and shift constraints,
with release 1.1's content, and a design file and build folder of its own. A
stage script shared with the released builds takes the derivative's
settings as parameters that those builds do not set.

Synthesis runs at 7.5 ns and 15 ns, and its cell count is compared with the
27,512 cells of a fresh synthesis of release 1.1. The floorplan is release
1.0's, with the same outline, macro places and orientations, halos, pins,
power grid and unit regions (section 9), and the landing registers stay at
the SRAM pins. Before the clock tree is built, each new gate is moved to the
centre of its loads and made the root of its registers' subtree, so that its
leaf buffers lie below it and stop with it. A gate on the combiner or
correlator clock sits below its unit gate. The scan chains are stitched as
in release 1.1, eight chains balanced by location with a lockup latch where
a chain passes from ``axi_clk`` to ``core_clk`` flip-flops (section 7).

13.9 Verification and sign-off
------------------------------

The testbench, reference model and cases are release 1.1's and stay locked.
The derivative's design file names release 1.1's bench files, cases and runs
exactly, including the workload whose activity the power check uses and
whose dwell cycles the throughput goal reads, and make fails if its bench
part differs from release 1.1's. The final netlist is proved equal to the
patched RTL by the equivalence checker.

The lockstep runs release 1.1's RTL beside the derivative on the stimuli of
every run of the design file, in a simulation of its own that ``make
signoff`` and ``make release`` run (in CI until release 1.6). A script renames release 1.1's modules and package so that both
designs can be elaborated together, and a checker bound into ``rdp``
instantiates the renamed top with the same inputs. Only the design's bench
files are compiled with it, so the locked pin checks, which count the kit's
gate and SRAM cells, never see the second copy. Every output port of the two
is compared at every rising edge of ``core_clk`` and ``axi_clk``, from the
first edge at which both resets have acted, and any difference fails the
run. The comparison must fail on a copy of the derivative that raises
``m_axis_tlast`` for one cycle while ``m_axis_tvalid`` is low, which the
locked bench alone passes. The lockstep runs on the RTL only. Sign-off's
runs of the netlists and its mutants use the design's bench, which reads the
stream only on a transfer, so a fault that shows only while
``m_axis_tvalid`` is low is caught by the lockstep and by no mutant run.

A gate checker, in a bench file of the derivative outside the locked
testbench, binds to every ``sg13g2_lgcp_1``, to the SRAM macros and to the
stream handshake, and holds each gate to the edges of section 13.3, derived
from the SRAM accesses of section 2.10 and the handshake rather than from
the RTL's enable terms. It requires a known ``GATE`` from the first edge at
which the core reset has acted, and fails on a gate at a place that section
13.3 does not name. It runs as an extra bench of ``rdp_lp``, in which each
run lists the gates that did not pulse, and in make on every run of the
design file and the four-state run, which together must pulse every gate.
For the landing, write data, unload and peak gates a wrong enable changes
no port, so the checker is their only guard. It must fail on copies whose
enables are wrong in that way (the absolute gate on ``valid_3`` alone, a
hypothesis gate without ``valid_2``, the unload gate held open through its
pass, a sum landing gate also open one edge early, the sample write data
gate open during a core reset), which the locked bench and the lockstep
pass, on a sample landing gate one edge early, which the bench also sees,
and on an enable without reset, which only the four-state run shows. The locked pin checks and four-state check of
release 1.1 run unchanged on the three unit gates and the eight SRAMs.

Coverage and mutants run on the patched RTL. A release counts mutants with
the design's bench alone, without extra benches, so CI counts the
derivative's mutants the same way, from a configuration without the extra
bench, and fails below 26 of 30 mutants caught or 14 of 20 in control
logic.

The sign-off configuration ``rdp_lp`` holds release 1.1's limits with the
power goal of at most 51.0 mW, and times ``func`` and ``shift`` at the slow,
typical and fast corners. Its frozen comparison with release 1.1's final
layout keeps the ports, pins, pin order and outline only, because the
derivative is a new layout that must drop into the same slot. As for the
grade, a check of the project's own compares the derivative's abstract with
release 1.1's (section 12.4).

Release 1.3 is signed off when one whole sign-off from a clean checkout
gives a pass on all four configurations (``rdp``, ``rdp_detect``,
``rdp_160`` and ``rdp_lp``) and the project's own checks pass on all four
layouts.

13.9 Workload power with joint SRAM states
------------------------------------------

The kit's SRAM views give the energy of a rising ``A_CLK`` edge for each
state of ``A_MEN``, ``A_WEN`` and ``A_REN``. At the typical corner a
256x64 read takes 49.63 pJ and a write 63.44 pJ, and an edge with
``A_MEN`` low almost nothing. Sign-off's power check weighs each state by
the product of the three pins' duties, as if they were independent, while
a macro of this design reads or writes only while enabled. For a sample
pair enabled in 45.7% of the workload's cycles and reading in 44.2% the
product gives 0.199 reads an edge, and for the sum SRAMs about a fifth of
their accesses. Sign-off's figures therefore hold the SRAMs at a half to a
fifth of their access power.

The project's own check, ``make sram-power``, takes each macro's joint
states at every clock edge from the same workload, simulated on the RTL,
and fails unless the edges and duties equal those of sign-off's activity.
It replaces the clock pin's share of each macro in sign-off's figure by
the joint one and holds the corrected total to the goal of at most
51.0 mW. ``make signoff`` and ``make release`` run it on every release.
The table below gives the figures of the run record ``sram_power``.

=======================  ==============  ==============  ==============
Release                  Sign-off (mW)   SRAMs, joint    Corrected (mW)
                                         states (mW)
=======================  ==============  ==============  ==============
1.1, baseline            60.12           16.03           69.29
1.3                      46.49           16.03           55.65
1.4                      47.33           16.03           56.49
1.5                      47.31           16.03           56.48
1.6                      47.27           16.03           56.44
1.7                      53.27           20.71           57.06
=======================  ==============  ==============  ==============

Releases 1.3 to 1.7 miss the goal of at most 51.0 mW, and are not signed
off on power. Against release 1.1's corrected 69.29 mW release 1.3 saves
19.7%, more than the 15% from which the goal was derived, but the goal is
the absolute figure. The miss stands in ``signoff/pending`` as a fault of
sign-off's analysis.

14. Spare cells (release 1.4)
=============================

14.1 Release
------------

Release 1.4 is release 1.3 implemented anew with spare cells, so that a
later fix of the function can be made in the metal masks alone, without new
masks for the base layers. It has release 1.3's function, RTL, testbench,
ports, pins, pin order and outline of 2,200 x 1,120 um, the clocks,
uncertainties and port budgets of sections 4 and 8.1, and the power goal of
at most 51.0 mW on the workload (section 13.1). The top places it in
release 1.1's slot with the same constraints.

The base is built from release 1.3's synthesized netlist to GDS with
release 1.3's stages and settings, in a build folder of its own, and adds
one stage that places the spare cells. Its functional and shift constraints
are copies whose content make holds equal to release 1.3's, and its design
file is release 1.3's. Before the first stage make checks the digests of
release 1.3's synthesized netlist and final DEF, and those of releases 1.0
to 1.2 as for release 1.3. Releases 1.0 to 1.3 do not change. The base is
signed off under its own configuration, ``rdp_spare``.

A spare cell is kept for later changes and is not part of the function.
Until a change uses it, every spare is inert (section 14.3).

14.2 Groups
-----------

The spares are placed in groups. A group is a compact cluster of 12 cells on
three adjacent rows, 16.8 x 11.34 um, so that one group can build a small
function with short wires. The group is narrow enough to sit beside one
column of landing registers in the sum register channel (section 14.4). The
table below gives the cells of group n and their rows, from the lowest.

==========================================  ====================  ======  ===============
Instance                                    Cell                  Row     Tied inputs
==========================================  ====================  ======  ===============
``spare_<n>_flop_0``                        ``sg13g2_sdfrbpq_1``  lower   D
``spare_<n>_mux_0``                         ``sg13g2_mux2_1``     middle  A0, A1, S
``spare_<n>_buf_0``                         ``sg13g2_buf_4``      middle  A
``spare_<n>_aoi_0``                         ``sg13g2_a21oi_1``    middle  A1, A2, B1
``spare_<n>_oai_0``                         ``sg13g2_o21ai_1``    middle  A1, A2, B1
``spare_<n>_nand_0``                        ``sg13g2_nand2_1``    middle  A, B
``spare_<n>_nor_0``                         ``sg13g2_nor2_1``     upper   A, B
``spare_<n>_inv_0``, ``spare_<n>_inv_1``    ``sg13g2_inv_1``      upper   A of each
``spare_<n>_tie_0`` to ``spare_<n>_tie_2``  ``sg13g2_tielo``      upper   none
==========================================  ====================  ======  ===============

Every logic input of a group, 17 in all, is tied low by one of the group's
own three tie cells, and no gate output is connected. The table below gives
the tie nets. No tie drives more than 8 inputs, the fanout limit of every
net (section 11.6).

=======================  =====================  ===============================================
Net                      Driver                 Loads
=======================  =====================  ===============================================
``spare_<n>_low_0``      ``spare_<n>_tie_0``    ``flop_0/D``, ``inv_0/A``, ``inv_1/A``,
                                                ``buf_0/A``, ``nand_0/A``, ``nand_0/B``
``spare_<n>_low_1``      ``spare_<n>_tie_1``    ``nor_0/A``, ``nor_0/B``, ``mux_0/A0``,
                                                ``mux_0/A1``, ``mux_0/S``, ``aoi_0/A1``
``spare_<n>_low_2``      ``spare_<n>_tie_2``    ``aoi_0/A2``, ``aoi_0/B1``, ``oai_0/A1``,
                                                ``oai_0/A2``, ``oai_0/B1``
=======================  =====================  ===============================================

The spare flip-flop is the design's scan flip-flop, wired as the scan swap
wires every other. It takes the clock and reset of the place where its
group sits, so that a change that uses it rewires only D and Q. The table
below gives its pins.

===========  ==================================================================
Pin          Connection
===========  ==================================================================
``CLK``      the ``core_clk`` port net, ungated, or the ``axi_clk`` port net
             where the group's centre lies inside the register block region
             (x 20 to 180 um, y 140 to 480 um, section 9.3) widened by 40 um
             on every side
``RESET_B``  the synchronized reset of that clock's domain, the output of
             ``u_core_reset.u_bypass`` or ``u_axi_reset.u_bypass``, which
             ``test_mode`` routes around the synchronizer in ``shift``
``SCE``      ``scan_en``
``SCD``      the previous link of its chain, or the chain's ``scan_in`` port
``D``        ``spare_<n>_low_0``
``Q``        ``spare_<n>_flop_q``, which feeds only the next link's ``SCD``,
             or ``scan_out`` where the flip-flop ends a chain, directly or
             through hold buffers
===========  ==================================================================

The register block's flip-flops are on ``axi_clk``, so a spare in or beside
it takes that clock. In the base 34 spare flip-flops are on ``core_clk`` and
2 on ``axi_clk``. Since the clock is taken from the port net, the clock tree
adds the spare flip-flop at leaf level like any other sink. The spare stage
first loops Q to the flip-flop's own ``SCD``, as the scan swap does for
every flip-flop, and the stitching stage then takes it into a chain by
location. Every flip-flop therefore stays on one of the eight balanced
chains of section 7, and scan shift tests the spares too. In the base the
chains hold seven of 541 flip-flops and one of 534, with 4 lockup latches.

Every spare instance and net begins with ``spare_<n>_``, where n is the
group's number, counted from 0 in decimal without padding. Scripts, checks
and a later change find the spares by these names.

14.3 Inert spares
-----------------

In ``func`` ``scan_en`` is held low (section 7), so a spare flip-flop loads
its D, which is tied low, at every edge of its clock and holds 0 from its
first edge or its domain's reset on. Its Q reaches only the scan data pin of
the next link, which that flip-flop reads only while ``scan_en`` is high, or
``scan_out``, which carries no function in ``func``. A spare gate has every
input tied low and its output open, so it never switches and draws leakage
only. In ``shift`` the spare flip-flop is a link of its chain and shifts like
every other, while the gates stay constant. In neither mode can a spare
change a port, a register of the function or a gated clock.

The spares cost leakage and the clock power of the spare flip-flops, which
sit on the ungated clocks. The 36 spare flip-flops take 0.217 mW themselves,
with a clock edge at every cycle and no change at D. The clock network takes
0.50 mW more than in release 1.3, more than their share of the leaf buffers,
because 11 of them have no other flip-flop within 50 um and the tree reaches
them through its upper levels. The table below compares the clock trees (run
record ``spare_clock_tree``).

===========================  ===========  ===========
Clock tree                   Release 1.3  Release 1.4
===========================  ===========  ===========
Clock buffers                847          868
Routed clock wire (mm)       134.8        140.2
Clock sinks                  4,297        4,333
===========================  ===========  ===========

The run record of release 1.4 gives the base's power on the workload.

14.4 Grid and placement
-----------------------

The groups are placed by a stage inside global placement. It runs after the
452 landing registers have been placed at their SRAM pins and fixed
(section 9.3) and before the placer starts, so that the placer places the
design around the groups and the scan, clock and reset nets reach them in
the ordinary stages. The stage runs only in the base's build, through a
parameter that the released builds do not set.

The free rows are the rows less the macros and their halos, which are
placement blockages. Within them every placed instance is taken, and so are
the landing rows, which are the box of each SRAM's landing registers widened
by one row above and below and by two sites on each side. Groups are kept off
the landing rows because the SRAM read path needs the landing registers at
the pins (section 8.3). Cell places are sampled on the centre line of every
free row, 3 um apart and at the end of every free span. The landing rows are
sampled too, since the landing registers must be reached like every other
cell.

The grid has points 360 um apart in a row and rows 203 um apart, with
alternate rows shifted by 180 um. A staggered grid with points 400 um and
rows 200 um apart is the cheapest for the reach of section 14.5 on paper,
because its Manhattan diamonds of radius 200 um tile the plane exactly. It
leaves no room for a group to sit off its point, and every group does,
because a group's centre can only lie on the row and site grid and points
near halos and landing registers move. The chosen grid has a covering radius
of 191.5 um, which leaves room for that offset.

The grid's origin is chosen among x offsets in steps of 45 um and y offsets
in steps of 40.6 um (a fifth of the 203 um row pitch), as the one that needs
the fewest groups, judged on cell places 24 um apart. The groups are then
planned on the places 3 um apart, as follows:

- each grid point on the free rows gets a group in the nearest free place
  of three rows,
- points that fall on a macro, a halo or outside the core are dropped,
- places still out of reach are covered from the west. Each added group
  reaches the westernmost open place and as many other open places as it
  can, which puts groups in the read channel between the sample SRAM rows,
  in the east corridor and in the sum register channel,
- groups that the others make needless are taken out, the last placed
  first.

A place counts as reached within 198 um of a group's centre, which leaves
2 um for the spacing of the samples. The check of section 14.5 then measures
the cells themselves on the final DEF. The stage fails if a place stays out
of reach or if the groups take more than the spare budget of section 14.6.
The groups are placed fixed, so global and detailed placement and the
repairs place the design around them.

The sum register channel needs groups of its own, because its upper part can
be reached only from inside it. It has 40 um of free row between the halos
of ``SUM_A`` and ``SUM_B``, and each macro's landing registers stand in one
column at its pins. The column of ``SUM_A`` runs alone from y 480 to 640 um,
the two columns run side by side from y 640 to 920 um, and the column of
``SUM_B`` runs alone from y 920 to 1,100 um. Beside both columns only 5.8 um
of row is free. Beside one column 22.6 um is free, which takes the 16.8 um
group. Were the channel too narrow for a group, the stage would fail on the
places left out of reach.

The table below gives what the stage placed in the base (run record
``spare_placement``).

=========================================  ==========================================
Figure                                     Base
=========================================  ==========================================
Grid origin                                the core's lower-left corner
Places sampled                             130,507, every one reached within 198 um
Groups at grid points                      28
Groups for places out of their reach       8 (five in the read channel, one in the
                                           sum register channel, two in the east
                                           corridor)
Points dropped                             27
Groups in the sum register channel         group 20 at (199.9, 633.2) beside the
                                           column of ``SUM_A``, group 28 at
                                           (182.2, 943.1) beside that of ``SUM_B``
=========================================  ==========================================

14.5 Coverage
-------------

The centre of every standard cell but fill (``sg13g2_fill_*``) must lie
within 200 um, Manhattan, of the centre of a complete and unused group. A
group's centre is the centre of the bounding box of its 12 instances. The
rule holds for every cell of the design, the spares and the landing
registers included, so that a change anywhere in the block finds a group
within reach.

A group is complete when all 12 instances of section 14.2 are present with
their cells. It is unused while its wiring is that of section 14.2:

- every tied input is on its own tie net, as the table of tie nets gives,
  and every tie net holds only its tie cell and those loads,
- every gate output is open,
- the flip-flop's Q is on ``spare_<n>_flop_q`` and feeds only a scan data
  pin or ``scan_out``, directly or through hold buffers.

In the base every group must be complete and unused, and every spare
flip-flop must have the clock, reset and scan enable that the pin table of
section 14.2 gives for its place. After a change a used group no longer
counts, so the check shows the places that have lost an unused spare within
reach.

The check also reports, for each clock, how many functional flip-flops have
no spare flip-flop of their own clock within 200 um. That figure is reported
and not bounded. On the base's final DEF it is 262 of 4,130 ``core_clk``
flip-flops (worst 375.1 um, near the register block, whose two groups are on
``axi_clk``) and 2 of 155 ``axi_clk`` flip-flops (worst 203.8 um), run record
``spare_placement``.
Section 14.8 gives what a change does where it needs a flip-flop of the
other clock.

The table below gives the coverage on the base's final DEF (run record
``spare_placement``).

========================================  ================================
Figure                                    Base
========================================  ================================
Cells checked, fill left out              33,975
Cells beyond 200 um                       0
Worst distance to a group                 194.4 um (``load_slew14563``)
Groups complete and unused                36 of 36
========================================  ================================

14.6 Area and utilization
-------------------------

The project's layout check holds every release to 52 +/- 1.0% utilization
(standard cells and SRAMs over the core, on the detailed-placement DEF), and
it is not widened for the base. The spares must therefore fit into the room
that release 1.3 leaves below 53.0%, with margin for the repairs. Where they
did not fit, the groups were made smaller, not the margin.

The group was first planned with 15 cells of 190.5 um2, with an XOR gate and
a second NAND and NOR gate beside the cells of section 14.2. A trial run of
the spare stage on release 1.3's scan-swapped database needed 36 groups on
the grid of section 14.4 to reach every free row place, and 40 at best on a
grid with points 400 um and rows 190 um apart. 36 groups of 15 cells would
take 6,858 um2, above the budget, so the XOR gate and the second NAND and
NOR gate were dropped. The group of section 14.2 is fixed for release 1.4,
and the base's own placement also needed 36 groups. The table below gives
the budget, with release 1.3 as placed in a clean release build and the
base as placed (run record ``spare_placement``).

===============================================  ==========  ===========
Item                                             um2         Utilization
===============================================  ==========  ===========
Release 1.3, placed                                          52.62%
Room below 53.0% on the core of section 9.2      8,880
Spare budget                                     6,000
Spares, 36 groups of 161.48 um2 (432 cells)      5,813.3     +0.25
Base, expected after placement                               52.87%
Base, placed, by the project's layout check                  52.86%
===============================================  ==========  ===========

14.7 Ties through the repairs
-----------------------------

The repair stage after the clock tree takes the buffer trees off constant
nets and then repairs the fanout of the tie cells, which would give every
tied input a tie cell of its own on a net without the spare name. A
parameter that only the base sets keeps the spare tie cells and their nets.
The tree removal passes them by, and they are marked ``dont_touch`` before
the tie repair and checked afterwards. Each kept tie cell must still drive
its own net with the same number of pins, or the stage fails.

Only the tie cells are kept in this way. The other spares are placed fixed,
and a stage that removed or resized one would fail the check of section 14.5
on the final DEF. In the base the spare map written from the final
database lists 432 spare cells in 36 groups, with three tie cells in each.

14.8 Metal-only changes
-----------------------

A later change of the function is made in the metal and via layers alone.
It may alter Metal1 to Metal5 and Via1 to Via4. The base layers, Cont
included, stay as they are, and so do TopVia1 and TopMetal1, which carry the
supply grid, and TopMetal2, which is left to the top (section 9.5). A change
may use:

- a spare gate. The inputs that the change uses are cut from their tie net
  and joined to the function's nets, and the output is connected. Inputs
  that the change does not use stay tied low, so a constant high can be
  taken from a spare inverter whose input stays tied,
- the spare flip-flop, by rewiring D and Q. D is cut from
  ``spare_<n>_low_0`` and joined to the new function, and the loads that the
  change needs are added to ``spare_<n>_flop_q``, which keeps its link to
  the chain. The flip-flop runs on the clock of its group and is cleared by
  that domain's reset (section 14.2),
- routing in Metal1 to Metal5, as for every signal.

A change must keep the base layers. No cell is added, moved, removed or
resized, and the fill cells stay. A used flip-flop keeps its clock (except
as below), reset, scan enable and scan data wiring, and the order of every
scan chain is kept. A used spare keeps its name, and the spare map
of the released base and the names of section 14.2 are the reference for
the cells and their places.

A change must also keep to the following rules, which follow from the
limits and from the cells of a group:

- a spare flip-flop's Q takes at most 7 loads besides its scan link, within
  the fanout limit of 8, and a net already at the limit takes a new load
  only through the group's ``buf_4``,
- a new path between the clocks must meet hold with the 0.25 ns uncertainty
  of the crossings (section 4),
- the spare flip-flop has a reset and no set, so a register that resets to
  1 takes the group's inverters on D and Q,
- an antenna violation can be repaired only by a layer jump, since no diode
  can be added,
- over an SRAM only Metal5 is free for the change's routes.

A change cannot add a delay cell, so hold is fixed with the group's inverter
pair and buffer, which give about 0.05 to 0.1 ns each at the fast corner, or
with the cells of several groups. This is a limit of the base. A
``sg13g2_dlygate4sd3_1`` in every group would have taken 6,401 um2, above
the 6,000 um2 budget of section 14.6, and one in place of the ``buf_4``
would leave the group without a strong driver.

The base holds 36 spare flip-flops, 34 on ``core_clk`` and 2 on
``axi_clk``, and every cell has at least one group, with one of each spare
gate, within 200 um. A change that needs more draws on groups farther away.
A function that needs a flip-flop of the other clock where none is within
reach takes a farther spare flip-flop of that clock, or a spare flip-flop in
reach whose clock and reset pins are rewired to the other clock's tree and
reset nets. That is a metal change and allowed, but the flip-flop then
joins the other tree at that point, with its skew. No rule of the base puts a spare flip-flop of each
clock within reach of every cell, and this stays open.

A change is signed off under a configuration of its own, with the limits
of ``rdp_spare``. Its frozen comparison starts from release 1.4's final DEF
and keeps the placement, that is every cell's name, master, place and
orientation, besides the ports, pins, pin order and outline. The equivalence
check, that sign-off and the check of section 14.5 are run on the changed
database. The first change, release 1.5, is signed off under ``rdp_meco``
(section 15.8).

14.9 Verification and sign-off
------------------------------

The base is verified as follows:

- a script of the project checks the coverage rule and the wiring of every
  group (section 14.5) on the final DEF, and in CI on the placed DEF. On the
  base it fails on an incomplete or used group, on a spare flip-flop with
  another clock, reset or scan enable than its place gives, on a DEF without
  groups and on a DEF that it cannot read. Its self-test must see it fail on copies
  of the DEF with one interior group removed, with one cell of a group
  removed, with a spare input joined to a functional net, with a spare
  flip-flop moved to the other clock's tree, with a tie load moved to
  another tie net, and cut short. In the base the copy without interior
  group 17 leaves 3,086 cells beyond 200 um (run record
  ``spare_placement``),
- a script writes the spare map from the final database with the views, a
  line for each spare cell with its place and wiring, the clock of each
  flip-flop included (Bourget-RDP integration notes, section 7),
- the scan shift simulation runs through every chain, the spare flip-flops
  included,
- the equivalence tool proves the placed and the final netlists equal to
  release 1.3's RTL. It holds ``scan_en`` low, under which the spares reach
  no compared point (section 14.3).

The sign-off configuration ``rdp_spare`` holds release 1.3's limits, which
are release 1.1's with the frozen outline and the power goal of section
14.1, and times ``func`` and ``shift`` at the slow, typical and fast
corners. Its frozen comparison with release 1.3's final layout keeps the
ports, pins, pin order and outline. Its design file is release 1.3's, whose
bench part make holds equal to release 1.1's. Where a check of sign-off
lists cells by name, the spares are listed with the reason of section 14.3,
and no listing names a cell of the function.

Release 1.4 is signed off when one whole sign-off from a clean checkout gives
a pass on all five configurations (``rdp``, ``rdp_detect``, ``rdp_160``,
``rdp_lp`` and ``rdp_spare``) and the project's own checks pass on all five
layouts.

15. Detection summary by metal-only change (release 1.5)
========================================================

15.1 Release
------------

Release 1.5 is release 1.4 changed in the metal and via layers alone. It adds
one status bit, STATUS.DETECTED, built from spare cells of release 1.4
(section 14). Every cell of release 1.4, spares and fill cells included, keeps
its master, place and orientation, so the base masks of release 1.4 serve
release 1.5 unchanged. Ports, pins, pin order, outline, clocks, constraints,
port budgets, the clock tree, the scan chains and the power goal of at most
51.0 mW on the workload are release 1.4's, and the top places release 1.5
in the same slot. Releases 1.0 to 1.4 do not change, and release 1.4 keeps
its sign-off.

The change to the RTL, the reference model and the testbench is one patch
on release 1.3's sources, which are also release 1.4's, and make applies it
to a copy. The patched RTL is synthesized only as the reference of the
equivalence check and is never placed. The layout starts from release 1.4's
routed database, which make rebuilds and checks against its recorded DEF
digest before the change, as it checks releases 1.0 to 1.3. The change is a
scripted stage in a build folder of its own, rerun by make from release
1.4's committed inputs and the committed mapping file.

15.2 Function
-------------

STATUS.DETECTED (offset 0x04, bit 4, read-only) is 1 when at least one
result word of the last finished dwell carried DETECT at 1. The field is
given in the Bourget-RDP interface, section 4.3. A dwell is finished at the
edge that accepts its word of bin 255, which is also the edge that raises
the DONE event.

The result block keeps two ``core_clk`` registers for the summary, a running
flag and DETECTED. At an edge that accepts a result word they change as
follows:

- a word without TLAST sets the running flag if its DETECT is 1, and
  DETECTED holds,
- the TLAST word loads DETECTED with the running flag OR its own DETECT, and
  clears the running flag.

Both registers change only on accepted words, so a stall on
``m_axis_tready`` changes nothing. In continuous mode dwell n+1 arms while
dwell n is still sending, but the words leave in dwell order and the TLAST
word closes each dwell, so each summary covers exactly the 256 words of its
own dwell. A core reset clears both registers. After a core reset no dwell
has finished since, so DETECTED reads 0 until the next dwell finishes, and a
dwell cut by the reset has no summary. An AXI reset alone leaves both
registers, as it leaves BUSY and ARMED.

DETECTED is a core level read directly at the edge that accepts the read,
like BUSY, ARMED and CORE_RESET, and it is a new crossing from ``core_clk``
to ``axi_clk`` of the kind that section 5.1 gives for them. A read takes the
value as it stood before its accepting edge. When the TLAST word is accepted
at an axi edge, a STATUS read accepted at that edge returns the previous
summary and a read at the next axi edge the new one. When the TLAST word is
accepted at a core edge between two axi edges, a read at the next axi edge
returns the new summary. Either way DETECTED is current before
IRQ_STATUS.DONE of the same dwell can be read, because the DONE event
reaches the register block at the first axi edge after the TLAST edge.
STATUS bits [31:5] read 0, and every other bit, register and port keeps its
release 1.4 behaviour.

The read data register holds its value between reads, and in release 1.4
every term of its D input is gated by the read handshake. The new term is
gated the same way, as (read accepted) AND (address = STATUS) AND DETECTED,
so a response held by ``s_axil_rready`` low does not change while the
address pins already show STATUS. The reference model has the same rule.

15.3 Spare cells and connections
--------------------------------

No tool computes a functional patch, so the logic is mapped by hand onto
spare cells. A committed mapping file names every cell that the change uses,
its function and each pin connection, and the change stage applies it to
release 1.4's routed database. A spare input that the change uses leaves its
tie net, and pins that the mapping does not name keep their nets. The spare
flip-flops keep their clock, reset, scan enable and scan data (section 14.2),
and their Q nets keep the link to the next flip-flop of the chain.

Three groups are used, as the table below gives. Places are the lower-left
corners of the groups' flip-flops in release 1.4's spare map.

=======  ============  ===============  ========================================
Group    Clock         Place (um)       Use
=======  ============  ===============  ========================================
1        ``core_clk``  (372.0, 22.7)    running flag and the select terms, south
                                        of the result FIFO head
14       ``core_clk``  (372.0, 423.4)   DETECTED, north of the result FIFO head
13       ``axi_clk``   (20.2, 423.4)    STATUS read term and the hold delay of
                                        the crossing, in the register block
=======  ============  ===============  ========================================

Group 8, east of the FIFO head, was tried first for DETECTED and dropped.
Its mux output could not be reached without a Metal1 spacing violation to
the unused buffer output beside it, and the router left that one violation,
so group 14 is used in its place.

The table below lists the cells and their connections as the mapping gives
them. The split cell ``_23315_`` is a cell of the function. It keeps its
place and inputs and drives a new net, so that the new term enters between
it and its old load.

=====================  ============================  ==========================================
Instance               Function                      Pins and nets
=====================  ============================  ==========================================
``spare_1_flop_0``     running flag                  D ``eco_running_next``,
                                                     Q ``spare_1_flop_q``
``spare_1_nor_0``      running flag or DETECT, low   A ``spare_1_flop_q``, B ``net13659``,
                                                     Y ``eco_flag_n``
``spare_1_inv_0``      running flag or DETECT        A ``eco_flag_n``, Y ``eco_flag``
``spare_1_nand_0``     TLAST word accepted, low      A ``_00618_``, B ``net13668``,
                                                     Y ``eco_last_n``
``spare_1_inv_1``      TLAST word accepted           A ``eco_last_n``, Y ``eco_last``
``spare_1_aoi_0``      running flag unless TLAST     A1 ``eco_last``, A2 ``eco_flag``,
                                                     B1 ``eco_flag_n``, Y ``eco_running_set``
``spare_1_mux_0``      running flag next state       A0 ``spare_1_flop_q``,
                                                     A1 ``eco_running_set``, S ``_00618_``,
                                                     X ``eco_running_next``
``spare_14_flop_0``    DETECTED                      D ``eco_detected_next``,
                                                     Q ``spare_14_flop_q``
``spare_14_mux_0``     DETECTED next state           A0 ``eco_flag``, A1 ``spare_14_flop_q``,
                                                     S ``eco_last_n``, X ``eco_detected_next``
``spare_13_nand_0``    STATUS read accepted, low     A ``_00826_``, B ``_00833_``,
                                                     Y ``eco_status_read_n``
``spare_13_inv_0``     DETECTED, low                 A ``spare_14_flop_q``, Y ``eco_detected_n``
``spare_13_inv_1``     DETECTED, held back for hold  A ``eco_detected_n``,
                                                     Y ``eco_detected_late``
``spare_13_buf_0``     DETECTED, held back for hold  A ``eco_detected_late``,
                                                     X ``eco_detected_held``
``spare_13_mux_0``     read data bit 4 next state    A0 ``eco_detected_held``,
                                                     A1 ``eco_rdata_4_terms``,
                                                     S ``eco_status_read_n``, X ``_00899_``
``_23315_`` (split)    read data bit 4, other terms  Y ``eco_rdata_4_terms``, inputs kept
=====================  ============================  ==========================================

The running flag's mux holds the flag when no word is accepted. At an
accepted word it takes the AND-OR-invert output, which is (running flag OR
DETECT) when the word is not the TLAST word and 0 when it is. DETECTED's mux
holds DETECTED except at an accepted TLAST word, where it takes the running
flag OR DETECT. At the register block the mux takes DETECTED for read data
bit 4 when a STATUS read is accepted, and otherwise passes the existing terms
of the bit, which load the other registers' bit 4 and hold the register
between reads. For a STATUS read those terms are 0 in release 1.4, so
nothing else is lost. DETECTED reaches that mux through group 13's inverter
pair and buffer, which delay the only new crossing for hold at the fast
corner (section 15.6).

The change uses 14 spare cells, 7 of group 1, 2 of group 14 and 5 of group
13. The other cells of these groups stay unconnected with their inputs tied,
among them the ``axi_clk`` flip-flop of group 13. Every load of
``spare_1_low_1`` is used, so ``spare_1_tie_1`` is left driving a net
without loads. No cell is added, removed, moved or resized.

15.4 Nets touched and taps
--------------------------

The change reads four nets of the result FIFO head and two of the register
block, and splits the D net of read data bit 4. The table below gives these
taps with their loads in release 1.4 and after the change, all within the
fanout limit of 8 (section 14.8).

=============  ================================================  =====  =====
Net            Function and driver                               Loads  Loads
                                                                 1.4    1.5
=============  ================================================  =====  =====
``_00618_``    result word accepted, the AND of the buffered     4      6
               ``m_axis_tready`` and ``occupied[0]``
``net13668``   TLAST of the head entry, Q of its bit 26          4      5
               (``u_result.entry[26]``)
``net13659``   DETECT of the head entry, Q of its bit 25         3      4
               (``u_result.entry[25]``)
``_00826_``    read address accepted                             5      6
``_00833_``    read address decode of STATUS                     4      5
``_00899_``    D of ``u_regs.s_axil_rdata[4]``, now driven by    1      1
               ``spare_13_mux_0`` in place of ``_23315_``
=============  ================================================  =====  =====

The change touches 27 nets, in the four classes of the table below.

=========  ======================================================================
Class      Nets
=========  ======================================================================
New        ``eco_running_next``, ``eco_running_set``, ``eco_flag``,
           ``eco_flag_n``, ``eco_last``, ``eco_last_n``, ``eco_detected_next``,
           ``eco_status_read_n``, ``eco_detected_n``, ``eco_detected_late``,
           ``eco_detected_held``, ``eco_rdata_4_terms``
Branched   ``_00618_``, ``net13668``, ``net13659``, ``_00826_``, ``_00833_``,
           ``spare_1_flop_q``, ``spare_14_flop_q``
Rerouted   ``_00899_``, ``spare_1_low_0``, ``spare_1_low_2``,
           ``spare_14_low_0``, ``spare_14_low_1``, ``spare_13_low_0``,
           ``spare_13_low_1``
Emptied    ``spare_1_low_1``, left with its tie cell alone
=========  ======================================================================

A branched net keeps every wiring element of release 1.4 and gains loads. A
rerouted net is a tie net that loses loads, or the split net ``_00899_``,
and is routed anew. The emptied net loses its wiring. Every other net of
release 1.4 keeps its wiring.

15.5 Routing and layers
-----------------------

The router rewrites every net that it reroutes and moves its neighbours, so
it is not given the touched nets whole. The stage holds every wire of
release 1.4 fixed and routes only the change's nets, as follows:

- a new net is routed whole,
- a branched net keeps every old wiring element, and the router adds a
  branch to the new load, spliced on from a lower-metal stub,
- a net that gains two loads (``_00618_``, ``spare_1_flop_q`` and
  ``spare_14_flop_q``) gets them in two rounds, one load each, with the
  first round's wiring held in the second, so no ring can form,
- a rerouted net is taken up and routed anew.

The stage fails on any violation that the router reports, on a wiring fault
(a ring or an open) and on an antenna violation. The TLAST net ``net13668``
has a Metal5 segment (x 334.6 to 391.2 um) and two Via4, which stay as they
are. The routed statements of the change's nets are then put into release
1.4's DEF, so every other statement is release 1.4's. A script of the
project compares the two DEFs (``make meco-wires``) and fails unless only
the named nets changed, each branched net kept its old elements, and no
shape on Metal5, Via4, TopVia1 or TopMetal1 changed.

The GDS of release 1.5 is compared with release 1.4's layer by layer, as an
XOR of every layer and datatype (``make meco-masks``, also run by ``make
release``). It finds the drawing layers Metal1 to Metal4 and Via1 to Via3
changed and every other layer identical. The comparison's self-test fails
on a copy with a box added on Activ and on one with a box added on Metal5.
The table below gives the layers of release 1.5 against release 1.4. The
shape counts of each changed layer are in the run record ``meco_change``.

=========================================  ======================================
Layers                                     Release 1.5 against release 1.4
=========================================  ======================================
Activ, GatPoly, Cont, pSD, NWell           identical
Metal1 to Metal4                           changed, new masks
Via1 to Via3                               changed, new masks
Metal5, Via4                               identical
TopVia1, TopMetal1                         identical, the supply grid
Pin and text layers, prBoundary            identical
TopMetal2                                  none, left to the top (section 9.5)
=========================================  ======================================

The block has no fill in any release, so no fill is kept or regenerated
for release 1.5. Sign-off runs without the kit's density rules. Run with
them outside sign-off (``make density-probe``), they fail on every minimum
of Activ and Metal1 to TopMetal2, so the top's fill must cover the block.
Fill inside the block would change masks that release 1.5 keeps.

15.6 Timing of the new paths
----------------------------

The new paths are given below, with the uncertainties of section 4. Setup and
hold are met with the spares' own buffers and inverters or with a different
tap, never with a new cell (section 14.8).

- The running flag loop runs from ``spare_1_flop_q`` through the NOR,
  inverter, AND-OR-invert and mux of group 1 back to its D, a ``core_clk``
  path inside one group.
- The accepted-word path runs from ``m_axis_tready``, which enters at
  3.75 ns (section 8.1), through its input buffer and the AND gate of
  ``_00618_`` to the select of group 1's mux, and through the NAND to the
  AND-OR-invert and to the select of group 14's mux, about 400 um north.
- The DETECT and TLAST paths run from the head entry's bits 25 and 26 into
  group 1, and on into group 14 through ``eco_flag`` and ``eco_last_n``.
- DETECTED runs from group 14 about 350 um west to group 13, through its two
  inverters, its buffer and its mux into ``u_regs.s_axil_rdata[4]``. It is a
  ``core_clk`` to ``axi_clk`` crossing of 7.5 ns with 0.65 ns of setup and
  0.25 ns of hold uncertainty, which include the 0.2 ns of pin skew (section
  5.2).
- The read terms run from ``s_axil_araddr`` and ``s_axil_arvalid``, which
  enter at 8.25 ns, through the STATUS decode and the read handshake to group
  13's NAND and mux. The existing terms of bit 4 run from ``_23315_`` through
  the same mux, one level and a detour to group 13 longer than in release
  1.4.

The table below gives the slack of the new paths from ``make meco-paths``,
which times the final database with the flow's own extraction. The slacks
include the uncertainties. Sign-off's figures are in the run record
``meco_paths``.

=====================================  =====  ========  ========  ========
Path                                   Check  Slow      Typical   Fast
=====================================  =====  ========  ========  ========
DETECTED to read data bit 4            hold   +0.718    +0.345    +0.116
DETECTED to read data bit 4            setup  +5.23     +5.87     +6.22
``m_axis_tready`` to the running flag  setup  +0.813
``m_axis_tready`` to DETECTED          setup  +0.971
=====================================  =====  ========  ========  ========

Slacks are in ns. The sign-off target of the crossing's hold is the 0.25 ns
hold uncertainty of the SDC, which the slack includes. Without the inverter
pair and buffer of group 13 the hold slack at the fast corner was
+0.043 ns. The 0.20 ns that the flow's repair keeps on every crossing
(section 11.5) is not reached with spare cells, and it is not a sign-off bar.

The change also loads the five nets that it taps. The table below gives the
worst setup slack through each at the slow corner, from ``make meco-taps``
with the flow's extraction, on release 1.4 and on release 1.5. Hold through
all of them at the fast corner is at least +0.163 ns.

=============  =======================  ==========================  ========  ========
Net            Signal                   Worst endpoint              1.4 (ns)  1.5 (ns)
=============  =======================  ==========================  ========  ========
``_00618_``    accepted word            ``u_result.write_slot[3]``  +0.763    +0.455
``net13668``   TLAST                    ``m_axis_tlast``            +2.657    +2.604
``net13659``   DETECT                   ``m_axis_tdata[25]``        +2.805    +2.749
``_00826_``    read address accepted                                +4.211    +3.454
``_00833_``    STATUS decode                                        +3.390    +3.076
=============  =======================  ==========================  ========  ========

15.7 Spare coverage after the change
------------------------------------

Groups 1, 13 and 14 are used, so they no longer count for reach (section
14.5), and 33 of the 36 groups stay complete and unused. The grid of release
1.4 has no slack, since removing interior group 17 alone leaves 3,086 cells
beyond 200 um (section 14.9), so every used group leaves cells beyond reach
of a complete and unused group. That is the cost of the change.

On release 1.5 the coverage check therefore takes the groups of the mapping
as used. It fails on any other group that is incomplete, used or miswired,
and on a group that the mapping names but that is unused, missing or
incomplete. It reports the cells beyond 200 um of a complete and unused
group as a figure. On release 1.4 the rule of section 14.5 stays a bar. The
rule counts whole groups, so the free cells of groups 1, 13 and 14,
among them the ``axi_clk`` flip-flop of group 13, do not count for reach.
The table below gives its figures.

=========================================================  ===========  ===========
Figure                                                     Release 1.4  Release 1.5
=========================================================  ===========  ===========
Complete and unused groups                                 36           33
Cells beyond 200 um of such a group                        0            3,171
Worst distance (um)                                        194.4        381.5
``core_clk`` flip-flops without a spare flip-flop of       262          596
their clock within 200 um
``axi_clk`` flip-flops without a spare flip-flop of        2            51
their clock within 200 um
=========================================================  ===========  ===========

The check also reports, as a figure, the reach of each spare cell type:
the cells beyond 200 um of the nearest free cell of that type, where every
spare cell of a complete group that the mapping does not name is free,
whether its group is used or not. A mapping that names a cell outside the
groups it uses is refused. The table below gives the figures of releases
1.4 and 1.5 (run ``meco_review``).

==================  ==========  ===============  ==========  ===============
Cell type           Free, 1.4   Beyond, 1.4      Free, 1.5   Beyond, 1.5
==================  ==========  ===============  ==========  ===============
``sdfrbpq_1``       36          0                34          2,791
``mux2_1``          36          0                33          3,084
``nand2_1``         36          1                34          986
``inv_1``           72          0                68          946
``nor2_1``          36          0                35          661
``a21oi_1``         36          0                35          619
``buf_4``           36          0                35          339
``o21ai_1``         36          0                36          0
``tielo``           108         0                108         0
==================  ==========  ===============  ==========  ===============

The one cell of release 1.4 beyond reach of a free ``nand2_1`` lies at
200.4 um, while the rule of section 14.5, which measures to a group's
centre, finds every cell within 194.4 um. The multiplexer and the
flip-flop, which the change takes from three and two groups, lose the most
reach.

The spare map of release 1.5 lists every spare cell as for release 1.4, and
marks each cell that the mapping uses with its function and the nets of its
pins.

15.8 Verification and sign-off
------------------------------

The change was verified by the runs in the table below.

=========================  ============================================================
Run                        Result
=========================  ============================================================
Bench                      12 runs of the patched design file. One of them
                           (``+test=detected``) holds eight cases in one simulation,
                           ``detected_dwells``, ``detected_stall``,
                           ``detected_continuous``, ``detected_reset_core``,
                           ``detected_reset_axi``, ``detected_read_edge``,
                           ``detected_held_read`` and ``detected_reset_sweep``.
                           Each of the eight fails on release 1.4's RTL
Lockstep                   ``make meco-lockstep``, release 1.5 against release 1.4
                           on the 12 runs: pass. Its self-test fails on each of
                           four faults
Mutants                    14 of 14 mutants of the changed RTL killed by the
                           design's bench
Final netlist              ``make meco-gate-level``, the run ``detected`` on the
                           final netlist in four states from X: pass. A copy with
                           the reset of either used spare flip-flop cut fails it
Locked bench               ``make meco-locked-bench``, release 1.1's locked bench on
                           release 1.5: 4 of 12 runs pass (``workload``,
                           ``random_1``, ``start_reset``, ``threshold``)
Scan shift                 all 8 chains, 7 of 541 flip-flops and 1 of 534: pass
Equivalence                final netlist against the patched RTL, registers
                           matched freely without a compare-point map: proved.
                           Sign-off's equivalence: pass
Coverage                   releases 1.4 and 1.5 in ``make release`` (section 15.7).
                           The self-test fails on a mapping that names unused
                           group 0 as used
Wiring and masks           ``make meco-wires`` and ``make meco-masks`` (section 15.5)
Timing models              ``make meco-liberty``, the models against release 1.4's
                           arc by arc (section 15.9)
Change stage and digest    the stage refuses a mapping that names a used, missing
                           or wrong-type cell, and make refuses a release 1.4
                           database whose DEF does not match the recorded digest.
                           Each refusal is seen once on such an input. ``make
                           meco-selftest-route`` maps DETECTED into group 8, and
                           the route stops on the Metal1 spacing violation there
=========================  ============================================================

``detected_read_edge`` accepts the TLAST word at two core edges before a
STATUS read, at the read's own edge and at two after, so both edge parities
of section 15.2 are read. ``detected_held_read`` holds a CTRL response while
the address pins show STATUS, and a STATUS response while the word of bin
255 of a dwell without a detection is accepted, and compares the read data
in every cycle while RVALID waits. The design file holds at most 12 runs, so
the bench's second random seed runs in sign-off's extra bench.

``detected_reset_sweep`` takes the word of bin 255 at an axi edge and at a
core edge between two, and at each parity enters a core reset at each of
six edges from two before that edge to three after it, once after a dwell
with a detection and once after one without. STATUS is read before DONE's
axi edge, at it, through the reset and at the first axi edge after the
reset, and every read's edge and value are checked, with DONE and the
delivery of the word. At each parity it also places a 4-cycle AXI reset at
six points from before the edge to after DONE's axi edge, and checks the
first read after each reset, DONE and DWELL_COUNT. The AXI points start
from DETECTED at 0, so those whose reset ends before the edge cannot see a
design that clears DETECTED on an AXI reset. ``detected_reset_axi`` covers
that with an AXI reset while DETECTED is 1. By the Bourget-RDP interface,
section 4.3, a read accepted up to two core edges after the dwell's last
activity ends can still return BUSY at 1. A read at the core edge after the
word of bin 255 is accepted returns 1, and so do reads at the two core edges
after an early TLAST with nothing else under way. The sweep's reads before the reset compare DETECTED
and CORE_RESET alone, and elsewhere the bench compares BUSY only where at
least eight core edges have passed since its model last saw a change of
dwell activity, an accepted result word, a discard or a core reset. The
sweep fails on a copy whose DETECTED register lacks the core reset, on one
that updates DETECTED a core cycle late, and on one that clears it a cycle
after the reset enters, which the seven other cases pass.

The lockstep compares every output port at every edge. The only difference
allowed is ``s_axil_rdata[4]``, from the edge that accepts a STATUS read
made after a dwell with a detection until the edge that accepts the next
read, since the read data register holds its value between reads. Inside
that window release 1.4 must read 0 in bit 4, and release 1.5 the dwell
summary that the lockstep follows at the result stream's ports, or a
single value for the whole window where the summary moved at the
accepting edge. A window in which the AXI reset pin is seen low keeps only
the allowance, since the register block's reset acts some edges after the
pin. The self-test's fourth fault, a STATUS read with bit 4 at 0 as
release 1.4 reads it, fails this check alone.

The locked bench compares whole STATUS words and stops at its first
failure. In 8 of its 12 runs the first STATUS read after a dwell with a
detection differs in bit 4 alone, as the field requires, and the run stops
there, so the checks that follow that read in those 8 runs do not run. The
locked files are not edited.

The four-state run of the project's own checks, and the run ``detected``
in ``make meco-gate-level``, start release 1.5's final netlist at X, so
the two used spare flip-flops start unknown and must be cleared by the
core reset.

The sign-off configuration ``rdp_meco`` includes locked limits that are
release 1.4's. Its design file is the patched one and its netlist the
change's, and it times ``func`` and ``shift`` at the slow, typical and fast
corners. Its frozen comparison starts from release 1.4's final DEF and keeps
the ports, pins, pin order, outline, placement, base layers and clock tree,
and the layers Metal5, Via4, TopVia1 and TopMetal1. A layer of Metal1 to
Metal4 or Via1 to Via3 that a change leaves as it was joins them, and this
change leaves none. Its goals hold the cells added, removed, moved and
resized at 0. The allowed unread inputs and constant outputs follow the
change.

Release 1.5 is signed off when one whole sign-off from a clean checkout
gives a pass on all six configurations (``rdp``, ``rdp_detect``,
``rdp_160``, ``rdp_lp``, ``rdp_spare`` and ``rdp_meco``) and the project's
own checks pass on all six layouts. Sign-off's results are in the run
records ``meco_signoff`` and ``release_1_5``, which compare release 1.5 with
release 1.4.

15.9 Hand-off
-------------

The table below gives each view of release 1.5 against release 1.4.

========================  ============  ==============================================
View                      Status        Note
========================  ============  ==============================================
GDS                       changed       masks Metal1 to Metal4 and Via1 to Via3 only,
                                        every other layer identical (section 15.5)
LEF                       unchanged     pins and outline, checked against release
                                        1.4's LEF by ``make check-slot`` in ``make
                                        release``
Liberty, slow and fast    changed       the same 287 pins and 522 arcs as release
                                        1.4's, compared arc by arc by ``make
                                        meco-liberty``. Setup of
                                        ``s_axil_arvalid`` up to 0.84 ns longer
                                        at the slow corner, of
                                        ``s_axil_araddr[7:2]`` and
                                        ``m_axis_tready`` up to 0.32 ns
Netlists                  changed       the used spares and the split cell connected
SPEF, slow and fast       changed       extraction of the changed layout
SDC                       unchanged     release 1.4's ``func`` and ``shift``
Spare map                 changed       the used cells marked
Scan patterns             regenerate    chains and order unchanged, but the two used
                                        spare flip-flops and read data bit 4 capture
                                        other values
========================  ============  ==============================================

16. Compact derivative (release 1.6)
====================================

16.1 Release
------------

Release 1.6 is release 1.5's function in a smaller outline, for a second
slot of the SoC family. Its die is 2,100 x 1,000 um in place of 2,200 x
1,120 um, and it is implemented anew from synthesis to GDS with a spare-cell
base of its own. The ports, register map, clocks, uncertainties, port
budgets, modes, scan, layers, static IR drop limit of 3% per rail, power
goal of at most 51.0 mW on the workload and dwell overhead of at most 700
cycles are release 1.5's. Releases 1.0 to 1.5 do not change, and release
1.5 stays the block of the first slot.

The derivative is built from release 1.5's patched RTL, reference model,
cases and testbench as make builds them (section 15.1). Before the first
stage make checks their digests against the recorded ones, and a changed
file fails the check, as ``make compact-selftest`` shows on a copy with one
file changed. The patched RTL is synthesized with release 1.3's settings,
in the synthesis run that also gives release 1.5's equivalence reference.
That run gives 26,834 cells with 426,121 um2 of cell area, 619 of them
buffers.

The layout runs release 1.4's stages in a build folder of its own (section
16.8). A stage script shared with the released builds takes the
derivative's settings only as parameters that those builds do not set
(``FLOW_DIE_SIZE``, ``FLOW_PLAN_TCL``, ``FLOW_PLACE_DENSITY``,
``FLOW_SPARE_SETTINGS`` and ``FLOW_SPARE_PLAN``), besides
``FLOW_RESET_CROSSING``, which the 160 MHz grade sets too. ``make signoff`` and
``make release`` rebuild release 1.5, which checks releases 1.0 to 1.4 on
the way, and check release 1.5's final DEF and netlist against their
recorded digests. The derivative is signed off under its own configuration,
``rdp_compact`` (section 16.9).

16.2 Outline and core
---------------------

The second slot takes a die of at most 2,100,000 um2 with the long edges
north and south, 14.8% less than release 1.5's 2,464,000 um2 (Bourget-RDP
Compact Derivative: Release 1.6, section 2). The requirements fixed the
first slot's outline at 52% utilization at RTL freeze, and releases 1.0 to
1.5 keep it. The second slot's outline is set by that plan and by the
locked limits of ``rdp_compact``, so the derivative's utilization is
derived anew below. The die is
2,100 x 1,000 um, at an aspect of 2.1. The area comes out of the parts of
release 1.5 that carry few cells, the east corridor beside the sample rows
and the band under the macros. Release 1.5's free rows, 1,472,067 um2, hold
about 529,000 um2 of standard cells, 36% on average.

With the 20 um margins of section 9.2 the core snaps to the rows and sites
from (20.16, 22.68) to (2,079.84, 979.02) um. It is 2,059.68 x 956.34 um,
253 rows of 3.78 um, with an area of 1,969,754 um2. The core keeps release
1.5's lower-left corner, so the south pins, the sum SRAMs and the supply
straps keep their x places.

Utilization is taken as in section 9.2, the standard-cell area after
placement, before the clock tree, plus the 700,783 um2 of SRAMs, over the
core area, the box of the rows. The rows removed in the west column
(section 16.3) lie inside that box and do not change it. The figure that the checks hold was derived before the first
placement from release 1.4's placed standard-cell area, about 529,000 um2
with its spares, and the 36 delay cells that section 16.7 adds, about
590 um2. This gives (529,000 + 590 + 700,783) / 1,969,754 = 62.5%. The
floorplan check and the project's layout check hold the placed design to
62.5% +/- 1.0 point. The placed DEF of the flow run recorded in
``compact_floorplan`` is at 62.5%, with 530,993 um2 of standard cells, the
36 spare groups included.

The table below compares the outline with release 1.5's.

=========================  =======================  =======================
Figure                     Release 1.5              Release 1.6
=========================  =======================  =======================
Die (um)                   2,200 x 1,120            2,100 x 1,000
Die area (um2)             2,464,000                2,100,000
Core (um)                  2,159.52 x 1,077.30      2,059.68 x 956.34
Rows                       285                      253
Core area (um2)            2,326,451                1,969,754
Utilization, held          52% +/- 1.0              62.5% +/- 1.0
Utilization, placed        52.86%                   62.5%
Band under row 3's halo    611 um tall              480 um tall
East corridor              210.7 um wide            100.9 um wide
=========================  =======================  =======================

16.3 Floorplan
--------------

The floorplan keeps the arrangement of section 9.3 and follows the data
flow counter-clockwise. The sum SRAMs stand turned in the north-west with
their 60 um register channel, the three sample rows run along the north
with the read channel between rows 1 and 2, and each SRAM read lands in a
register at its pins. Row 1 and both sum SRAMs sit flush with the core
top, so the height that the core loses comes out of the band under the
macros. The table below gives the lower-left corners of the macros, the low
and high macro of each pair side by side. A sample SRAM is 784.48 x
118.78 um and a turned sum SRAM 118.78 x 596.48 um.

=======  ================  ======  ======  =====  ==========================
Macro    x (um)            y (um)  Orient  Pins   Place
=======  ================  ======  ======  =====  ==========================
Pair 1   390.00, 1,174.48  860.24  R0      south  row 1, flush with the top
Pair 2   390.00, 1,174.48  651.46  MX      north  row 2
Pair 0   390.00, 1,174.48  522.68  R0      south  row 3
SUM_A    40.00             382.54  R90     east   flush with the top
SUM_B    218.78            382.54  R270    west   flush with the top
=======  ================  ======  ======  =====  ==========================

The read channel between rows 1 and 2 is 90 um high (release 1.5: 80 um),
and rows 2 and 3 stand 10 um apart. The sample rows start at x 390 um in
place of 380 um. The halos are release 1.5's. The sample rows keep 20 um,
except 10 um on the sides of the read channel and none at the core top.
The sum SRAMs keep 20 um to the south, and 20 um west and 10 um east of
``SUM_A``, 10 um west and 20 um east of ``SUM_B``. Gaps between halos of
less than 25 um are closed (release 1.5: 10 um), so that the 12.4 um of
rows between the halo of ``SUM_B`` and the west halo of the sample rows
carry no cells. The rows of the column between ``SUM_B`` and the sample
rows above the band, which lie wholly under halos and the closed gap, are
removed, so that no Metal1 rail and no supply via stack from the TopMetal1
straps at x 339.0 and 376.8 um stands in the column. The band under row 3's halo runs from y 22.68 to 502.68 um,
480 um, and the east corridor from the sample rows' east halo at
x 1,978.96 um to the core edge is 100.9 um wide (release 1.5: 210.7 um).

The landing and write registers of pairs 1 and 2 sit in the read channel
and reach the logic only round the ends of the sample rows, on the vertical
layers Metal2 and Metal4, because over the SRAMs only Metal5 is free and it
runs horizontally. The ends of the read channel were therefore measured on
release 1.5 before the floorplan was fixed (run record
``compact_floorplan``). By its global-route guides 443 nets leave the read
channel, 221 at the west end and 222 at the east end. Its east traffic
stays within the first 111 um of its corridor, where Metal4 is 43.5% used,
against 2.4% beyond. From the sample rows' east halo to the core edge it
has 440 vertical tracks on each of Metal2 and Metal4, 26 of them blocked by
power, counted on its final DEF. The derivative's 100.9 um corridor gives
211 on each layer, 15 of them blocked, by a plain count.

The arrangement was settled by global-route attempts on the new outline
(run record ``compact_floorplan``). The first kept release 1.5's
arrangement, with an 80 um read channel and the sample rows at x 380 um.
The second widened the read channel to 90 um and moved the sample rows
10 um east. The third also closed the gaps under 25 um. The fourth moved
the two ``axi_clk`` spare groups of section 16.7, which changed the
placement, and the fifth removed the rows of the west column. The layout is the
fifth attempt's floorplan with the reset arcs timed in the repair after
the clock tree (section 16.8), which changed the repair's buffers. The table
below gives the overflow in tracks by place after the repair's incremental
route, with release 1.5's own global route, which is release 1.4's. The
pair 0 landing-register mouths are the gcells where the west column
meets the band, between pair 0's landing registers under row 3's west end
and the column (x 338 to 396 um, y 504 to 540 um).

===========================  =====  ========  ========  ======  ===========
Global route                 Total  East end  West end  Mouths  Sum channel
===========================  =====  ========  ========  ======  ===========
Release 1.5                  45     0         7         24      14
Attempt 1                    49     30        6         9       4
Attempt 2                    48     0         30        14      4
Attempt 3                    21     0         1         19      1
Attempt 4                    19     0         5         11      3
Attempt 5                    15     0         2         13      0
The layout                   11     0         0         9       2
===========================  =====  ========  ========  ======  ===========

In the first attempt the overflow at the read channel's east end was
horizontal, where about 240 nets leave the channel, and the wider channel
cleared it. In the second attempt the placer had put 117 cells into the
12.4 um row strip west of the sample rows, in the column that carries the
read channel's west end down to the band, and closing the gaps under 25 um
keeps that strip free for routes. In the fourth attempt the gcells of the
column under the TopMetal1 straps had 13 and 15 tracks against 20
elsewhere, because the rails of the column's empty rows put via stacks
under the straps, and removing those rows gave them 20. Two trials were
withdrawn. A region adjustment meant to free Metal2 in the column lowers
the capacity there instead (35 tracks), and moving the sum SRAMs 5 um west
cleared the west end but gave 17 tracks in the sum register channel after
the repair. Sample rows further east need a 35th grid group for the
narrower east corridor, above the spare budget (section 16.7).

The layout's global route thus has 11 tracks of overflow, 9 at the pair 0
mouths and 2 in the sum register channel, one track on each of two gcell
edges beside ``SUM_A``'s pins (x 166 to 180 um, y 670 to 677 um), and
detailed routing ended with 0 violations. The fifth attempt had 2 tracks
at the read channel's west end instead. The gate of section 16.8 is met
for the total and missed by those 2 tracks for the place.

The table below gives the regions, with coordinates from the die's
south-west corner. As in section 9.3 the units are placed by the
timing-driven placer without fences, and only the landing registers are
placed by script, at their SRAM pins. The regions are the plan's bins for
the routing use recorded per region in the run record
``compact_floorplan``, not the places of the units: the combiner, for
example, holds about 157,000 um2 of cells against the 188,600 um2 of its
box, and spreads over the band. The units' measured places on the
placed DEF follow the region table.

==========================  =============================================  =====================
Region                      Contents                                       Place (um)
==========================  =============================================  =====================
Read channel                landing and write registers of pairs 1 and 2   x 390 to 1,958.96,
                                                                           y 770.24 to 860.24
Lag array                   window, lags, chip and clear copies, pair 0    x 700 to 1,700,
                            landing registers                              y 325 to 502
Code generator and control  code generator, correlator control, sum        x 390 to 700,
                            write path                                     y 325 to 502
Combiner and peak           lanes, phasor tables, peak unit                x 180 to 1,100,
                                                                           y 120 to 325
Register block              registers, reset synchronizers, clock entry    x 20 to 180,
                                                                           y 120 to 362
Result FIFO                 FIFO and stream registers over the result      x 40 to 700,
                            pins                                           y 20 to 120
Capture registers           capture and stream registers over the          x 700 to 2,010,
                            sample pins                                    y 20 to 120
Open area                   capture write path, repair buffers             x 1,100 to 1,979,
                                                                           y 120 to 325
East corridor               routes from the read channel and to rows 1     x 1,979 to 2,080,
                            and 2                                          y 120 to 979
==========================  =============================================  =====================

The table below gives each unit's cells, the box that holds the central
90% of its cells and its centroid on the placed DEF (``make
unit-placement`` on the derivative's placed DEF, run record
``compact_floorplan``).

==========================  ======  ==========  ======================  ============
Unit                        Cells   Area (um2)  Central 90% (um)        Centroid
==========================  ======  ==========  ======================  ============
Capture                     302     11,248      637,36 to 1855,796      1128,344
Sample store landing        2,418   57,918      511,289 to 1881,841     1209,651
Code generator and control  2,395   52,912      813,93 to 1823,478      1243,302
Lag array                   11,085  139,460     1313,77 to 1824,459     1564,273
Sum store                   446     11,042      175,372 to 1173,833     381,609
Combiner lanes              9,710   157,174     119,89 to 905,459       459,300
Peak                        1,563   28,900      589,66 to 910,296       767,165
Result FIFO                 1,711   43,495      351,40 to 1200,225      946,136
Register block              599     13,953      30,130 to 368,232       178,181
==========================  ======  ==========  ======================  ============

16.4 Pins
---------

The south edge keeps release 1.5's 166 pins in the order and at the x places
of section 9.4, on Metal2 at a 10 um pitch, so the channel below the block
and the neighbour's pins do not change. The west edge keeps its 121 pins in
release 1.5's order on Metal3. The sum SRAMs' halo ends at y 362.54 um, so
the west pins lie below it, from y 40 to 340 um at a 2.5 um pitch, each
snapped to the 0.42 um track grid. Pin k from the south, from ``scan_in[0]``
at k = 0 to ``irq`` at k = 120, lies at 40 + 2.5k um snapped to the
nearest track, from y 39.90 to 340.20 um. ``core_clk`` lies at y 187.32 um
and ``axi_clk`` at y 189.84 um, mid-span. The north and east edges carry
no pins. The floorplan check holds the placed design to these sides, to
the south pins' x places within 0.5 um, and to the west pins' order, span
and clock places, and it fails a copy with two south pins swapped. The
project's slot check compares the south pins of the final abstract with
release 1.5's, shape by shape, and fails a copy with one pin moved 2 um.
The frozen comparison of sign-off keeps release 1.5's ports and pin order
(section 16.9).

16.5 Power grid
---------------

The grid is that of section 9.5, with release 1.5's layers, widths and
pitches laid from the core's lower-left corner: Metal1 rails on every row
boundary, core Metal5 straps every 20 rows, TopMetal1 straps of 2.2 um at a
75.6 um pitch as the block's supply pins, and the grids of the sample and
sum SRAMs. TopMetal2 is left to the top. The core's corner is release
1.5's, so the TopMetal1 straps keep their x places (VDD at
x = 150 + 75.6k um and VSS 37.8 um east of each) within the narrower core,
and a VDD strap still crosses the periphery supply band of each sum SRAM.
The sample SRAMs' own Metal5 straps move with the macros. Static IR drop
must stay within 3% on VDD and on VSS. The measured drop is given with the
sign-off figures of the run record ``release_1_6``.

16.6 Placement density
----------------------

The placer's target density is 0.65 (release 1.5: 0.60). It follows from
the free row area, the rows less the macros and their halos, which the
table below gives with the cells at placement in each part, and in the band
also after the clock tree and repair (run record ``compact_floorplan``).

==============================  ===============  =============  ======
Part                            Free rows (um2)  Cells (um2)    Share
==============================  ===============  =============  ======
Band, y 22.68 to 502.68 um      940,455          476,441        50.7%
Band, after tree and repair                      501,375        53.3%
Read channel                    110,674          43,312         39.1%
East corridor                   41,183
Sum register channel            18,900
All free rows                   1,111,212
All free rows, release 1.5      1,472,067
==============================  ===============  =============  ======

The band carries most of the logic, and the lag array and the repair
buffers sit above its average. A target of 0.65 leaves about 12 points
above the band's average after repair for them, where 0.60 would leave
about 7.

16.7 Spare cells
----------------

The spare-cell base is built as release 1.4's (section 14), with the same
cells, ties, names and scan wiring, placed fixed by the spare stage before
global placement. Each group adds one cell, ``spare_<n>_dly_0``, a
``sg13g2_dlygate4sd3_1`` whose input A is on the group's third tie net
``spare_<n>_low_2`` and whose output is open, on the group's third row
beside the inverters and ties, so that a metal-only change
can fix hold within the group (section 14.8). The tie net then has six
loads, within the fanout limit of 8. A group is 13 cells on three rows of
at most 16.8 um, 177.8 um2. Release 1.4's budget of 6,000 um2 came from
the room below its 53.0% check (section 14.6). The derivative's check is
its own (section 16.2), and its spares may take at most 6,500 um2, about
1.2% of the standard-cell area.

A group keeps one flip-flop and one clock. The clock is not taken from the
group's place as in section 14.2. Each group's clock is listed in the plan
below, and its spare flip-flop takes that clock's port net and the
synchronized reset of that clock's domain.

The grid was chosen for the fewest groups among five staggered grids, each
of which keeps its farthest place within 194 um. Given as the distance
between points in a row by the distance between rows, they are 360 x 200,
420 x 170, 400 x 180, 340 x 210 and 300 x 230 um. Sampled cell places are
held 6 um inside the 200 um reach (release 1.4: 2 um), because reach to a
flip-flop is measured to the spare flip-flop, which sits 3.78 um below its
group's centre. The pair 420 x 170 um needs the fewest, 34 groups, and the
stage searches it alone. Release 1.4's 360 x 203 um would need 37 with the
same margin (run record ``compact_spares``).

The grid's groups are all on ``core_clk``. Two groups on ``axi_clk`` are
added for the register block, at centres (54.96, 168.21) and
(315.12, 251.37) um, chosen from the places of the register block's
flip-flops on a first placement, where all 155 ``axi_clk`` flip-flops lay
within 134 um of them. The base has 36 groups, 468 cells and 6,401 um2
against the budget of 6,500 um2, with 34 spare flip-flops on ``core_clk``
and 2 on ``axi_clk``, and every group holds its delay cell.

The table below is the spare plan, with each group's centre and clock. A
committed plan file lists the same groups with their delay cell and their
origin, grid or added. The spare stage fails if the groups that it places
differ from the plan, and the coverage check compares each spare
flip-flop's clock and reset with it.

=====  ========  ======  ============  =====  ========  ======  ============
Group  x (um)    y (um)  Clock         Group  x (um)    y (um)  Clock
=====  ========  ======  ============  =====  ========  ======  ============
0      177.84    28.35   ``core_clk``  18     28.56     145.53  ``core_clk``
1      597.84    28.35   ``core_clk``  19     199.92    478.17  ``core_clk``
2      1,017.84  28.35   ``core_clk``  20     366.00    493.29  ``core_clk``
3      1,437.84  28.35   ``core_clk``  21     517.68    799.47  ``core_clk``
4      1,857.84  28.35   ``core_clk``  22     517.68    829.71  ``core_clk``
5      387.60    190.89  ``core_clk``  23     817.68    481.95  ``core_clk``
6      807.60    190.89  ``core_clk``  24     859.44    799.47  ``core_clk``
7      1,227.60  190.89  ``core_clk``  25     859.44    829.71  ``core_clk``
8      1,647.60  190.89  ``core_clk``  26     1,198.80  799.47  ``core_clk``
9      2,067.60  190.89  ``core_clk``  27     1,198.80  829.71  ``core_clk``
10     177.84    360.99  ``core_clk``  28     1,237.68  481.95  ``core_clk``
11     597.84    360.99  ``core_clk``  29     1,540.56  799.47  ``core_clk``
12     1,017.84  360.99  ``core_clk``  30     1,540.56  829.71  ``core_clk``
13     1,437.84  360.99  ``core_clk``  31     1,657.68  481.95  ``core_clk``
14     1,857.84  360.99  ``core_clk``  32     1,719.60  829.71  ``core_clk``
15     2,067.60  531.09  ``core_clk``  33     1,978.80  795.69  ``core_clk``
16     177.84    822.15  ``core_clk``  34     54.96     168.21  ``axi_clk``
17     2,067.60  871.29  ``core_clk``  35     315.12    251.37  ``axi_clk``
=====  ========  ======  ============  =====  ========  ======  ============

Groups 21, 22, 24 to 27, 29, 30 and 32 stand in the read channel and group
33 at its east end. Groups 16 and 19 stand in the sum register channel,
groups 15 and 17 in the east corridor, and the other 22 in the band.

The coverage check (``make compact-coverage``) runs on the placed DEF in CI
and on the final DEF at sign-off. It keeps the wiring rules of section 14.5
and fails unless every group stands as planned, with the planned clock and
reset on its spare flip-flop. Distances are Manhattan, from centre to
centre, and three rules must hold:

1. every standard cell but fill lies within 200 um of the centre of a
   complete and unused group (section 14.5),
2. every flip-flop lies within 200 um of a spare flip-flop of its own
   clock, measured to that spare flip-flop,
3. every standard cell but fill lies within 200 um of the delay cell of a
   complete and unused group, measured to that delay cell.

The table below gives the figures on the placed DEF of the flow run (run
record ``compact_spares``).

==========================================  ====================
Figure                                      Placed DEF
==========================================  ====================
Cells checked, fill left out                32,161
Rule 1, worst distance                      190.1 um
Rule 2, 4,132 ``core_clk`` flip-flops       worst 190.1 um
Rule 2, 155 ``axi_clk`` flip-flops          worst 184.2 um
Rule 3, worst distance to a delay cell      193.6 um
Beyond 200 um, each rule                    0
Groups as planned, complete and unused      36 of 36
==========================================  ====================

The self-test (``make compact-coverage-selftest``) keeps the base's
faults and adds two kinds. In the first the DEF and the plan disagree,
which the plan comparison must catch: a spare flip-flop moved to the
other clock, a group without its delay cell, a plan without one group and
a plan line that cannot be parsed. In the second the DEF and the plan
agree, and exactly one rule must fail with its own message while the plan
comparison passes:

- rule 1: interior group 24 removed from the DEF and the plan, which
  leaves one cell 200.6 um from the nearest group,
- rule 2: group 34's spare flip-flop rewired to ``core_clk`` in both, so
  that ``axi_clk`` flip-flops lose their own-clock spare,
- rule 3: group 8's delay cell removed and planned without it, which
  leaves about 3,000 cells without a delay cell in reach,
- reach to the spare flip-flop: a flip-flop moved 199 um from a group's
  centre and more than 200 um from every spare flip-flop of its clock,
  which must fail rule 2 although rule 1 passes,
- reach to the delay cell: a cell moved 199 um from a group's centre and
  more than 200 um from every delay cell, which must fail rule 3.

Removing a group also removes its delay cell, so the rule 1 case fails
rule 3 as well.

16.8 Implementation and closure
-------------------------------

The derivative runs release 1.4's stages in a build folder of its own, with
the floorplan, pins, grid, density and spares of sections 16.3 to 16.7.
After the scan swap the landing registers are placed at their SRAM pins and
fixed, the spare stage places the groups, and the placer places the rest at
a target density of 0.65. The scan chains are stitched by location into
eight chains of 541, 542, 542, 542, 541, 541, 541 and 536 cells, which hold
all 4,323 flip-flops, the spare flip-flops included, and 3 lockup latches. The clock tree puts
each clock gate at the root of its subtree (section 13.8), and the repair
keeps the spare tie cells (section 14.7). Global and detailed routing,
filler cells, extraction, GDS, the views and the spare map follow.

Global route must end with at most 40 tracks of overflow, release 1.3's
figure, and only at the pair 0 landing-register mouths, where releases 1.0,
1.2 and 1.3 ended global route with 34 to 46 tracks that detailed routing
cleared. Routing use is recorded per region. After detailed routing the
layout must have zero violations.

Timing is closed by class, and each violation is fixed at its cause.
Release 1.4's worst ``core_clk`` class, the combiner products through the
repair buffers that the repair after the clock tree put on
``control[27]``, is read on the derivative's first layout after that
repair, since a placed design does not hold those buffers. There its
worst path starts at ``u_combiner.control_first[9]`` with +0.970 ns, and
the class does not return. The first layout missed one class of the
project's class report: the core reset's paths through the clear arcs of
core registers into ``axi_clk`` registers had -0.551 ns with sign-off's
extraction, through a chain of 13 slew buffers on the reset net. Sign-off
leaves set and clear arcs out. The repair behind the clock tree therefore
times those arcs, as for the 160 MHz grade (section 12), and the class has
+1.149 ns on the layout. No violation was left for an ECO stage. The
classes and slacks are in the run record ``compact_closure``.

16.9 Verification and sign-off
-------------------------------

The derivative's sources equal release 1.5's patched sources by digest, so
release 1.5's mutant and coverage figures are the derivative's. The layout
is verified as follows:

- the equivalence check proves the placed netlist, in CI, and the final
  netlist equal to release 1.5's patched RTL,
- the scan shift simulation runs through every chain, the spare
  flip-flops included,
- the four-state run of the final netlist starts from X,
- the change's combined run (``detected``, section 15.8) runs on the final
  netlist from X, and fails on copies whose DETECTED register or running
  flag loses its reset,
- the layout and clock target checks hold utilization to 62.5% +/- 1.0
  point, and their self-test fails on a copy of the placed DEF whose core
  has lost a tenth of its rows,
- the coverage check of section 16.7 runs on the final DEF with its
  self-test,
- the floorplan check runs on the placed DEF with its self-test, which
  fails copies with two south pins swapped, a sample SRAM mirrored, a
  flip-flop in a halo, a chain without its lockup latch and a core a tenth
  smaller; a wrong west pin pitch, restored rows in the west column and
  another density setting have no case of their own,
- the slot check compares the final abstract's south pins with release
  1.5's, and fails a copy with one pin moved 2 um,
- ``make compact-selftest`` sees the source check fail on a changed source
  file and the constraint check on a changed constraint file.

The sign-off configuration ``rdp_compact`` includes locked limits that are
release 1.5's with the outline goal replaced by a die of at most
2,100,000 um2, and its own goals hold the die at 2,100 x 1,000 um. It runs
release 1.5's design file and bench, with its runs and the extra bench with
the pin and gate checkers, and times ``func`` and ``shift`` at the slow,
typical and fast corners with release 1.5's macros, crossings, scan, power
workload and structure allowances. Its frozen comparison with release 1.5's
final DEF keeps the ports and the pin order, since the outline, pin places
and placement are new.

In CI the derivative runs sign-off's lock and design groups, its flow
through placement with the floorplan and coverage checks and their
self-tests, the equivalence of its placed netlist and the early sign-off
run on its placed DEF. To keep CI near 20 minutes, the lockstep runs of
releases 1.3 and 1.5 left CI for ``make signoff`` and ``make release``,
where they run with the own checks of those layouts. Release 1.5's bench,
which is the derivative's, runs in sign-off's bench group there too, and
CI holds its sources by the derivative's digest check.

Release 1.6 is signed off when one whole sign-off from a clean checkout
gives a pass on all seven configurations (``rdp``, ``rdp_detect``,
``rdp_160``, ``rdp_lp``, ``rdp_spare``, ``rdp_meco`` and ``rdp_compact``)
and the project's own checks pass on all seven layouts. ``make signoff`` and
``make release`` build and sign off all seven. Sign-off's figures are in
the run record ``release_1_6``, which compares release 1.6 with release
1.5.

16.10 Results
-------------

The table below gives the derivative's figures from its recorded sign-off
run, with release 1.5's from its release run (run records
``compact_closure`` and ``release_1_5``). The release run of release 1.6
on commit 7e12313 repeats them (run record ``release_1_6``). TNS is 0 everywhere.

============================================  ======================  ======================
Figure                                        Release 1.5             Release 1.6
============================================  ======================  ======================
Die, core area (um2)                          2,464,000, 2,326,451    2,100,000, 1,969,754
Utilization, placed (layout check)            52.86%                  62.53%
Power, workload (mW)                          47.31                   47.27
``core_clk`` setup, ``func``, slow/typ/fast   +0.435/+1.711/+2.371    +0.818/+2.191/+2.561
``axi_clk`` setup, ``func``, slow/typ/fast    +0.765/+1.498/+1.935    +0.826/+1.518/+1.925
``core_clk`` hold, slow/typ/fast              +0.221/+0.121/+0.064    +0.276/+0.153/+0.074
``axi_clk`` hold, slow/typ/fast               +0.270/+0.138/+0.073    +0.281/+0.147/+0.080
Lag loop, slow corner                         +0.619 (release 1.4)    +0.847
Static IR drop, VDD / VSS                     0.108% / 0.131%         0.132% / 0.116%
Placed cells, cell area (um2)                 33,974, 564,362         33,927, 563,534
Dwell overhead (cycles)                       583                     583
============================================  ======================  ======================

Sign-off passed every check of ``rdp_compact``: DRC, LVS, antenna,
equivalence with the patched RTL, the bench and coverage of release 1.5's
design file, mutants, gate-level simulation, crossings, power, IR drop,
the frozen ports and pin order against release 1.5's final DEF, and the
die of 2,100 x 1,000 um. The spare coverage on the final DEF is given in
section 16.7 and its run record.

17. Memory derivative (release 1.7)
===================================

17.1 Release
------------

Release 1.7 is release 1.6 with its sample store on four SRAM macros
instead of six, in a smaller outline. Release 1.6's three pairs of 256x64
macros become two: pair 0 on two 512x64 macros for beats 0 to 511 and
pair 1 on two 64x64 macros for beats 512 to 543. The die is 2,100 x 880 um
in place of 2,100 x 1,000 um. The derivative is
implemented anew from synthesis to GDS with a spare-cell base of its own,
and it is signed off under its own configuration, ``rdp_mem``
(section 17.10).

The ports, register map, clocks (``core_clk`` at 7.5 ns, ``axi_clk`` at
15 ns, 40 ns in ``shift``), uncertainties, port budgets in ns, modes, scan
on eight chains through every flip-flop, layers, static IR drop limit of 3%
per rail, power goal of at most 51.0 mW on the workload, dwell overhead of
at most 700 cycles and the places of the 166 south pins are release 1.6's.
The function is release 1.5's, STATUS.DETECTED included, and every output
port carries release 1.5's values at every edge. Releases 1.0 to 1.6 do
not change.

The derivative departs from the requirements where its plan (Bourget-RDP
Memory Derivative: Release 1.7, sections 2 to 4) sets otherwise, and these
departures hold for release 1.7 alone:

- The requirements' sample store of six 256x64 SRAMs, eight macros in
  all, becomes four sample macros of two other types, six macros in all
  (section 17.2).
- The requirements have the lag loop set the frequency with the 256-word
  SRAM reads just behind it. In release 1.7 pair 0's 512-word read has
  less margin than the lag loop, and its budget closes only through the
  SRAM clock lead (section 17.7).
- The requirements' outline of about 2:1 becomes 2.39:1 (section 17.3).
- The workload power of the layout, 53.27 mW, is above the goal of at
  most 51.0 mW, which stays open (sections 17.2 and 17.12).

The derivative's RTL is release 1.5's patched sources (section 15.1) with
one patch of its own. The patch rewrites the sample store, adds the
wrappers ``rdp_sram_512x64`` and ``rdp_sram_64x64`` and removes
``rdp_sram_256x64``, which nothing instantiates any more. Make copies
release 1.5's patched RTL, reference model, cases and testbench into the
derivative's build folder and applies the patch there. Before the first
stage make checks every file of the copy and the patch against the
recorded digests, and fails on a changed file or on a file that the list
does not hold. ``make mem-selftest`` sees the check fail on a copy with the
sample store changed and on one with the model changed, and sees the
constraint check fail on a functional constraint file with another
period. The derivative's constraint files are release 1.6's below their
banner, and make holds them equal. Synthesis with release 1.3's settings
(``make mem-synth``) gives 26,542 cells, 626 of them buffers, with
417,802 um2 of cell area, 8,319 um2 less than release 1.5's patched RTL.

The layout runs release 1.4's stages in a build folder of its own
(section 17.9). A stage or check script shared with the released builds
takes the derivative's settings only as parameters that those builds do
not set. Release 1.6's parameters (section 16.1) are used again, and the
table below gives those that the derivative adds. The settings used in the
attempts on power are given in the run record ``mem_closure``.

=========================  ======================================================
Parameter                  Use
=========================  ======================================================
``FLOW_SRAMS``             macro types of the layout, whose LEF and Liberty the
                           stages read in place of the released ones
``FLOW_M5_OFFSET_ROWS``    rows from the core bottom to the first core Metal5
                           strap, an odd number, 5 in the derivative
                           (section 17.6)
``FLOW_CTS_BUFFERS``       buffer list of the clock tree builder,
                           ``sg13g2_buf_4``, ``_8`` and ``_16`` in the
                           derivative (section 17.9)
``CHECKS_SRAMS``           macro types that the project's own checks read
``CHECKS_SRAM_COUNT``      number of macros that the own checks expect, 6 in the
                           derivative
``TARGETS_ASPECT``         die aspect band of the layout target check, 2.3 to
                           2.5 in the derivative (section 17.3)
=========================  ======================================================

``make signoff`` and ``make release`` rebuild release 1.6 as make builds
it, which rebuilds and checks releases 1.0 to 1.5 on the way. ``make
mem-released`` then checks release 1.6's final DEF and netlist against the
digests recorded in ``mem/release_1_6.sha256``, and ``make
mem-selftest-1-6`` sees a wrong digest on either line fail.

17.2 Memories
-------------

A dwell is 544 beats of 128 bits. Release 1.6 stores them in three pairs of
256x64 macros, 768 words. The kit's single-port macros of 64, 256, 512 and
1,024 words of 64 bits are all 784.48 um wide. The table below gives the
figures that decided the choice, from the kit's LEF and slow-corner
Liberty (run record ``mem_memories``). The delay is the first
point of the rise table from ``A_CLK`` to ``A_DOUT`` (0.008 ns clock slew,
0.8 fF). The read adds the 5% derate and the 0.342 ns setup of the landing
flip-flop ``sg13g2_sdfrbpq_1``, and the margin is taken against the
7.275 ns that the period leaves after uncertainty, with no wire and no
clock lead.

=========  ================  ==========  ==========  =========  ===========
Macro      Size (um)         Area (um2)  Delay (ns)  Read (ns)  Margin (ns)
=========  ================  ==========  ==========  =========  ===========
64x64      784.48 x 64.36    50,489      5.152       5.752      +1.523
256x64     784.48 x 118.78   93,181      5.151       5.751      +1.524
512x64     784.48 x 191.34   150,102     6.417       7.080      +0.195
1024x64    784.48 x 336.46   263,946     7.274       7.980      -0.705
=========  ================  ==========  ==========  =========  ===========

One pair of 1024x64 macros would hold the dwell in two macros, but its read
misses the period by 0.705 ns before any wire, more than the SRAM clock lead
of about 0.4 ns (section 8.4) can cover. Two pairs of 512x64 take
600,410 um2, 41,326 um2 more than release 1.6's six macros. The derivative
therefore puts pair 0 on two 512x64 macros and pair 1 on two 64x64 macros.
Its sample macros take 401,183 um2, 157,900 um2 (28.2%) less than release
1.6's 559,083 um2, and with the two 256x48 sum SRAMs all macros take
542,883 um2 against 700,783 um2.

The sample macro types have the same setup and hold at ``A_ADDR``,
``A_MEN``, ``A_WEN`` and ``A_REN`` at both corners, and at ``A_DIN`` and
``A_BM`` they differ by at most 1.3 ps. The hold of the 256x48 sum SRAM
stays the largest (``A_DIN`` 1.079 ns slow and 0.421 ns fast at the first
point), so the hold needs of sections 8.4 and 12.2.3 do not change, and
the delay cells at the SRAM inputs and the early SRAM clock carry over.

The table below gives the map of beats to pairs. The low macro of a pair
holds samples 0 to 3 of a beat and the high macro samples 4 to 7, as
before.

======  ===================================  =====  ==========  ============  ==========
Pair    Macro                                Count  Beats w     Address       Words used
======  ===================================  =====  ==========  ============  ==========
0       ``RM_IHPSG13_1P_512x64_c2_bm_bist``  2      0 to 511    w, 9 bits     0 to 511
1       ``RM_IHPSG13_1P_64x64_c2_bm_bist``   2      512 to 543  w - 512,      0 to 31
                                                                6 bits
======  ===================================  =====  ==========  ============  ==========

Pair 0 is selected when bit 9 of the beat or word index is 0, and pair 1
when bits 9 to 5 are 10000. Pair 1's addresses 32 to 63 would belong to
beats 544 to 575, which the capture never writes and the correlator never
reads, and these addresses are never enabled. The wrappers are built as
the existing ones: BIST inputs low, ``A_DLY`` high and the bit masks high.

The sample store keeps release 1.5's registers, with two pairs where there
were three. The table below lists them. Each pair's landing gate is enabled
by its ``landed`` register.

==========================  =========  ===================  =============================
Register                    Bits       Clock and reset      Loads
==========================  =========  ===================  =============================
``din``                     128        ``u_din_gate``,      the beat, at each edge with a
                                       no reset             write. It drives ``A_DIN`` of
                                                            all four macros
Request of each pair        3          ``core_clk``,        ``enable``, ``write`` and
                                       reset to 0           ``read``, the pair's request,
                                                            at every edge
``address`` of each pair    9 (pair    ``core_clk``,        the low bits of the write
                            0), 6      reset to 0           beat or, without a write, of
                            (pair 1)                        the read word, when the pair
                                                            is selected. It holds while
                                                            the pair is idle
``landed`` of each pair     1          ``core_clk``,        the pair's ``read`` register
                                       reset to 0
``landing`` of each pair    128        ``u_landing_gate``   the macros' ``A_DOUT``, at
                                       of the pair, no      the edge after the read
                                       reset
``read_pair``               3          ``core_clk``,        bit 9 of the read word,
                                       reset to 0           shifted on at every edge
``read_data``               128        ``core_clk``, no     pair 1's landing register
                                       reset                when the third stage of
                                                            ``read_pair`` is 1, else pair
                                                            0's, at every edge
==========================  =========  ===================  =============================

A read request taken by the pin registers at edge n reads the macros at
edge n+1, lands at edge n+2 and reaches ``read_data`` at edge n+3, as in
release 1.5. The pair select changes where a word is stored, not when it
is written or read, so the dwell takes release 1.6's cycles. Each pair's
landing register stands beside its macros' pins, and the register after
the select carries the word to the correlator. Idle macros have ``A_MEN``
low.

One landing register and its clock gate go with pair 2, so the derivative
keeps 45 of the 46 clock gates of release 1.3's power patch (section 13.3),
and 48 clock gates in all with the three unit gates.

The first sign-off run of ``rdp_mem``, on the first layout, measured
54.71 mW on the workload against the goal of at most 51.0 mW. The SRAMs
took 16.91 mW, of which 8.04 mW in each of pair 0's two 512x64 macros,
enabled in 94.2% of the workload and reading in 91.2% of it; pair 1's
macros are enabled in 3.2% of it. The clock network took 8.32 mW, the
sequential cells 17.98 mW and the combinational cells 11.50 mW. Of release
1.6's 47.27 mW its sample SRAMs took 6.1 mW, with pairs 0 and 1 enabled in
45.7% and 48.5% of the workload and pair 2 in 3.2%. The power analysis
takes each macro's enable, read and write probabilities as independent.
For release 1.6's pairs 0 and 1 the product of the three is about half the
probability of a read, while for the derivative's pair 0 it is close to
it, so most of the rise against release 1.6 lies in how the analysis
counts release 1.6's reads. Three attempts on the layout lowered the
figure to 53.27 mW (clock network 6.83 mW), which stays above the goal
(run record ``mem_closure``, section 17.12). With the joint states of
section 13.9 the derivative takes 57.06 mW, and release 1.6 56.44 mW.

17.3 Outline and core
---------------------

The derivative's die is at most 1,848,000 um2, 12.0% below release 1.6's
2,100,000 um2 (Bourget-RDP Memory Derivative: Release 1.7, section 4). The
die is 2,100 x 880 um, as the plan sets it. The width is release 1.6's:
the core keeps its lower-left corner, so the south pins keep release 1.5's
x places, and the sample rows run from x 390 to 1,958.96 um with the
east corridor of 100.9 um beside them, which carries the read channel's
east end (139 nets) down to the band. The south pins alone would fit a
narrower die, up to x 2,000 um; a narrower corridor and a die nearer to 2:1
within the area goal were not tried. The height is what the smaller
sample store frees.

The requirements ask for an outline of about 2:1. The derivative's aspect
is 2.39, a deviation that the derivative's plan sets.
The layout target check holds the die's aspect to 2.3 to 2.5 for the
derivative, where it holds 1.8 to 2.2 for the released builds.

With the margins of section 9.2 the core snaps to the rows and sites from
(20.16, 22.68) to (2,079.84, 858.06) um. It is 2,059.68 x 835.38 um, 221
rows of 3.78 um, with an area of 1,720,615 um2. The core keeps release
1.6's lower-left corner, so the south pins, the sum SRAMs and the supply
straps keep their x places.

Utilization is taken as in section 9.2. The figure that the checks hold was
derived before the first placement from release 1.6's placed standard-cell
area, 530,993 um2 with 36 spare groups. The derivative's synthesis has
8,319 um2 less cell area (one 128-bit landing register, its clock gate and
a narrower select), two macros fewer remove about 150 delay cells of
16.3 um2 at the SRAM inputs, about 2,450 um2, and the spare count, 32
groups of 177.8 um2 as measured later, four groups or 711 um2 fewer. This
leaves about 519,500 um2 of standard cells and 542,883 um2 of macros, and
(519,500 + 542,883) / 1,720,615 = 61.7%. The floorplan check and the
project's layout check hold the placed design to 61.7% +/- 1.0 point. The
first placement came in at 61.2%, with 510,418 um2 of standard cells and
31 spare groups, and the layout at 61.26%, with 511,124 um2 and 32 groups
(run record ``mem_floorplan``; ``make check-own-mem``).

The table below compares the outline with release 1.6's.

===========================  =======================  =======================
Figure                       Release 1.6              Release 1.7
===========================  =======================  =======================
Die (um)                     2,100 x 1,000            2,100 x 880
Die area (um2)               2,100,000                1,848,000
Aspect                       2.10                     2.39
Core (um)                    2,059.68 x 956.34        2,059.68 x 835.38
Rows                         253                      221
Core area (um2)              1,969,754                1,720,615
Macro area (um2)             700,783                  542,883
Utilization, held            62.5% +/- 1.0            61.7% +/- 1.0
Utilization, placed          62.53%                   61.26%
Band under the lowest row    480 um tall              494.7 um tall
===========================  =======================  =======================

17.4 Floorplan
--------------

The floorplan keeps the arrangement of sections 9.3 and 16.3 with two
sample rows instead of three. The sum SRAMs stand turned in the north-west
with their 60 um register channel, flush with the core top. Row 1, pair 1's
64x64 macros, sits flush with the core top with its pins south into the
read channel. Row 2, pair 0's 512x64 macros, stands below the channel with
its pins south onto the lag array, so the slower read has the shortest
wires and the read channel holds the registers of one pair instead of two.
Pair 0's landing registers stand at its pins, and the select and its
register go with them. The table below gives the lower-left corners of the
macros, the low and high macro of each pair side by side (run record
``mem_floorplan``).

=======  =============  ================  ======  ======  =====  ==================
Macro    Type           x (um)            y (um)  Orient  Pins   Halo S/N/W/E (um)
=======  =============  ================  ======  ======  =====  ==================
Pair 1   64x64          390.00, 1,174.48  793.70  R0      south  10/0/20/20
Pair 0   512x64         390.00, 1,174.48  537.36  R0      south  20/10/20/20
SUM_A    256x48         40.00             261.58  R90     east   20/0/20/10
SUM_B    256x48         218.78            261.58  R270    west   20/0/10/20
=======  =============  ================  ======  ======  =====  ==================

The read channel runs from pair 0's top at y 728.70 um to pair 1's bottom at
y 793.70 um. Its height of 65 um was derived from the nets that leave
release 1.6's 90 um channel, counted on release 1.6's global route by the
cells that they reach (run record ``mem_floorplan``). Of those 451 nets,
pair 0's landing data (101) and the select's output (148) do not enter the
derivative's channel, pair 2's 7 go with pair 2, and pair 1's 128 landing
outputs join it, because the select now stands at pair 0's pins. That gives
about 451 - 101 - 148 - 7 + 128 = 323 nets, 72% of release 1.6's, and at
release 1.6's use of the channel's horizontal tracks a channel of
0.72 x 90 = 65 um. On the layout's global route 280 nets leave the
channel, 139 at the east end and 141 at the west end, and its horizontal
layers are 29% to 30% used, against 48% and 43% in release 1.6.

The band under pair 0's south halo runs from y 22.68 to 517.36 um, 494.7 um
tall (release 1.6: 480 um). The sum SRAMs' south halo ends at y 241.58 um,
and the east corridor from the sample rows' east halo at x 1,978.96 um to
the core edge is 100.9 um wide, as in release 1.6. Gaps of less than 25 um
between halos are closed, which closes two gaps. Row pieces that lie
wholly in the west column between ``SUM_B`` and the sample rows above the
band are removed, as in release 1.6: the cut box runs from x 336.56 um,
1 um inside ``SUM_B``'s east edge at 337.56 um so that a row piece that
begins at the edge is caught, to 391 um, from y 517.36 um up, so that no
Metal1 rail or supply via stack stands where the read channel's west end
turns down beside row 2. The read channel's own rows
run on into the column to x 339.84 um.

The table below gives the regions, with coordinates from the die's
south-west corner. As in sections 9.3 and 16.3 the units are placed by the
timing-driven placer without fences, and only the landing registers are
placed by script, at their SRAM pins. The regions are the bins for the
routing use recorded per region.

==========================  =============================================  =====================
Region                      Contents                                       Place (um)
==========================  =============================================  =====================
Read channel                landing and write registers of pair 1          x 390 to 1,958.96,
                                                                           y 728.70 to 793.70
Lag array                   window, lags, chip and clear copies, pair 0    x 700 to 1,700,
                            landing registers and the select               y 340 to 517.36
Code generator and control  code generator, correlator control, sum        x 390 to 700,
                            write path                                     y 340 to 517.36
Combiner and peak           lanes, phasor tables, peak unit                x 340 to 1,100,
                                                                           y 120 to 340
Register block              registers, reset synchronizers, clock entry    x 20 to 180,
                                                                           y 20 to 238
Result FIFO                 FIFO and stream registers over the result      x 180 to 700,
                            pins                                           y 20 to 120
Capture registers           capture and stream registers over the          x 700 to 2,010,
                            sample pins                                    y 20 to 120
Open area                   capture write path, repair buffers             x 1,100 to 1,979,
                                                                           y 120 to 340
East corridor               routes from the read channel and to row 1      x 1,979 to 2,080,
                                                                           y 120 to 858.06
==========================  =============================================  =====================

The register block now lies under the sum SRAMs' halo, and its place sets
the clock of the spare group near it (section 17.8).

Pair 0's landing-register mouths are the corners where the registers under
row 2's pins meet the band, x 338.4 to 420 um at the west end and x 1,930
to 2,000 um at the east end, both from y 500 to 550.8 um, on gcell
boundaries; a congested gcell counts where its centre lies. The global
route of the layout in run record ``mem_floorplan`` ended with 3 tracks of
overflow on 3 gcell edges, all at the west mouth (x 360 to 396 um, y 532.8
to 540 um), where pair 1's landing data come down the west column past
pair 0's landing registers; the first full layout had 5 there. No
overflow lay outside the mouths, and detailed routing ended with 0
violations.

17.5 Pins
---------

The south edge keeps release 1.5's 166 pins in the order and at the x
places of section 9.4, on Metal2 at a 10 um pitch, so the channel below the
block and the neighbour's pins do not change. The west edge keeps its 121
pins in release 1.5's order on Metal3. The sum SRAMs' halo ends at
y 241.58 um, so the west pins lie below it at a 1.68 um pitch, four tracks
of 0.42 um. Pin k from the south, from ``scan_in[0]`` at k = 0 to ``irq``
at k = 120, lies at 30 + 1.68k um snapped to the nearest track, which is
29.82 + 1.68k um, from y 29.82 to 231.42 um. ``core_clk`` is pin 59 at
y 128.94 um and ``axi_clk`` pin 60 at y 130.62 um, mid-span (129.12 and
130.80 um before snapping). The north and east edges carry no pins.

The floorplan check holds the placed design to these sides, to the south
pins' x places within 0.5 um, and to the west pins' order, span and clock
places, and it fails a copy with two south pins swapped. The project's slot
check compares the south pins of the final abstract with release 1.6's,
shape by shape, and fails a copy with ``m_axis_tdata[0]`` moved 2 um. The
frozen comparison of sign-off keeps release 1.6's ports and pin order
(section 17.10).

17.6 Power grid
---------------

The grid is that of sections 9.5 and 16.5, with release 1.6's layers,
widths and pitches laid from the core's lower-left corner: Metal1 rails on
every row boundary, core Metal5 straps of 2.0 um every 20 rows with VSS 9
rows above VDD, TopMetal1 straps of 2.2 um at a 75.6 um pitch as the
block's supply pins, and the grids of the sample and sum SRAMs. TopMetal2 is
left to the top. The TopMetal1 straps keep their x places (VDD at
x = 150 + 75.6k um and VSS 37.8 um east of each).

The core Metal5 straps start five rows up from the core bottom, at
y 41.58 um, instead of one row up as in release 1.6. With one row, the
first route of the 880 um die had a VDD strap at y 253.26 um, where the
sum SRAMs' grid ends its TopMetal1 straps, and another on the core's top
edge at y 858.06 um, and the router left 8 cut shorts on TopVia1 between
the via stacks of the two grids. Five rows move every strap 15.12 um
north, clear of both, and the count must be odd so that the VDD straps stay
over VDD rails. The route of the layout then had no violation (run record
``mem_floorplan``).

The kit's 64x64, 256x64 and 512x64 macros share their supply pin pattern on
vertical Metal4, with the ``VDD!`` band from the pin edge to 38.8 um and the
``VDDARRAY!`` band from 45.5 um to the far edge. Release 1.6's sample-macro
grid of Metal5 straps 2 um wide, the first 9 um from the macro's pin edge
and one every 10 um after, VDD and VSS in turn, therefore serves both new
types, and its straps cross the supply pins of the 64.36 um tall macros as
they cross the others'. The table below gives the straps over each row, in
um above the macro's pin edge, read from the DEF of the power stage.

================  ==========================================  ====================
Row               VDD straps                                  VSS straps
================  ==========================================  ====================
Row 1, 64x64      9 and 29 over ``VDD!``, 49 over             19, 39, 59
                  ``VDDARRAY!``
Row 2, 512x64     9 and 29 over ``VDD!``, 49 to 189 every     19 to 179 every 20
                  20 over ``VDDARRAY!``
================  ==========================================  ====================

Static IR drop must stay within 3% on VDD and on VSS. The measured drop is
given in section 17.11.

17.7 Read path
--------------

Pair 0's read was planned as the tightest path of the block. The table
below gives its budget at the slow corner twice: from the kit's first table
point, as in run record ``mem_memories``, and in the form of section 8.3,
which adds 0.149 ns for the slower clock edge at the macro, 0.10 ns of
wire and the setup of 0.37 ns at the slower data slew.

==================================================  ===========  ===========
Step (ns)                                           First point  Section 8.3
==================================================  ===========  ===========
``A_CLK`` to ``A_DOUT``, 512x64                     6.417        6.566
Same, with 5% derate                                6.738        6.894
Wire                                                0            0.10
Landing flip-flop setup                             0.342        0.37
Sum                                                 7.080        7.364
Available, 7.5 ns less 0.225 ns uncertainty         7.275        7.275
Margin with aligned clocks                          +0.195       -0.089
SRAM clock lead, target                             0.40         0.40
Margin with the lead                                +0.595       +0.311
==================================================  ===========  ===========

In the form of section 8.3 the path misses with aligned clocks, so it
closes only through the SRAM clock lead: the clock tree must tap pair 0's
macros at least about 0.09 ns, plus the wire, ahead of their landing
registers. On the layout the landing flip-flops sit at the pins with no
wire, the net lead is 0.207 ns, and the path keeps +0.459 ns with the
flow's extraction (run record ``mem_read_path``); sign-off's figure is in
section 17.11.

The same sum for release 1.6's 256x64 macro leaves +1.524 ns. Release 1.6's
worst SRAM read path kept +1.756 ns on its first layout and +1.744 ns on
the final one (run record ``compact_closure``), so the placed path gained
about 0.23 ns from the lead, net of wire, slew and load. Pair 0's macro is
1.266 ns slower, 1.329 ns with the derate, which leaves about +0.42 ns if
the landing registers, their wires and the lead stay as in release 1.6.
That is below the combiner products (+0.818 ns) and the lag loop
(+0.847 ns) of release 1.6. On the layout the products, whose worst
startpoints are release 1.6's, came out at +0.378 ns, below pair 0's read,
and the lag loop at +0.623 ns. Pair 1's 64x64 macro reads within 5 ps of the
256x64 in every figure, so pair 1's read, its landing-to-select path and
the write paths keep release 1.6's timing classes, as do all other paths.

The path is read on the first placement and on every layout after it. A
shortfall is fixed at its cause, in this order: the landing registers'
places at the pins, one landing flip-flop on each ``A_DOUT`` pin with no
buffer between, and the SRAM clock lead. If three different attempts leave
it short, it stays in the pending list with its best figure and what limits
it. A store of six macros (two pairs of 256x64 and pair 1 on 64x64) is no
fallback in this outline, since it needs three sample rows and a die near
2,100 x 950 um, above the area goal.

17.8 Spare cells
----------------

The spare-cell scheme is release 1.6's (section 16.7). A group is 13 cells
on three rows of at most 16.8 um, 177.8 um2, with a
``sg13g2_dlygate4sd3_1`` delay cell, one flip-flop and one clock. The
spares may take at most 6,500 um2, which allows 36 groups. Each group's
clock is listed in the spare plan, and its spare flip-flop takes that
clock's port net and the synchronized reset of that clock's domain.

The group count was measured on the derivative's floorplan before the plan
was fixed (run record ``mem_spares``). With places held 6 um inside the
200 um reach and judged on cell places 24 um apart, the staggered grid of
360 x 200 um needed 32 grid places and release 1.6's 420 x 170 um 28,
which none of 400 x 180, 340 x 210 and 300 x 230 um bettered. 420 x 170 um
is kept, and the stage searches it alone. On places 3 um apart it gives 31
groups on ``core_clk``: 17 at grid points and 14 added for places out of
their reach (the stage's count of dropped points, 25, includes points
outside the core).

The 155 ``axi_clk`` flip-flops of the placed design lie in the register
block, x 28.6 to 174.5 um and y 62.4 to 236.3 um, under the sum SRAMs'
halo. One ``axi_clk`` group is added at the place that minimizes the
distance to the farthest of them, (82, 182) um, and the stage puts it at
the nearest free place, with its centre at (81.84, 183.33) um. On the
layout it reaches the farthest ``axi_clk`` flip-flop with 44 um of margin,
where release 1.6 needed two groups for a block 120 um taller. That margin
is a figure of this placement: the register block reaches to (180, 20) um,
258 um from the spare flip-flop, so a later placement that put an
``axi_clk`` flip-flop in the block's far corner would fail rule 2, which
the coverage check runs on every final DEF. The base has 32 groups, 416 cells and
5,690.0 um2 against the budget of 6,500 um2, with 31 spare flip-flops on
``core_clk`` and one on ``axi_clk``, and every group holds its delay cell.

The table below is the spare plan, with each group's centre, clock and
part of the floorplan. The committed plan file lists the same groups with
their delay cell and origin. The spare stage fails if the groups that it
places differ from the plan, and the coverage check compares each spare
flip-flop's clock and reset with it.

=====  ========  ======  ============  ==============================
Group  x (um)    y (um)  Clock         Part
=====  ========  ======  ============  ==============================
0      177.84    28.35   ``core_clk``  band
1      597.84    28.35   ``core_clk``  band
2      1,017.84  28.35   ``core_clk``  band
3      1,437.84  28.35   ``core_clk``  band
4      1,857.84  28.35   ``core_clk``  band
5      387.60    190.89  ``core_clk``  band
6      807.60    190.89  ``core_clk``  band
7      1,227.60  190.89  ``core_clk``  band
8      1,647.60  190.89  ``core_clk``  band
9      2,067.60  190.89  ``core_clk``  band
10     195.12    360.99  ``core_clk``  sum register channel
11     597.84    360.99  ``core_clk``  band
12     1,017.84  360.99  ``core_clk``  band
13     1,437.84  360.99  ``core_clk``  band
14     1,857.84  360.99  ``core_clk``  band
15     2,067.60  531.09  ``core_clk``  east corridor
16     177.84    701.19  ``core_clk``  sum register channel
17     28.56     145.53  ``core_clk``  band, register block
18     366.00    508.41  ``core_clk``  band, foot of the west column
19     547.44    746.55  ``core_clk``  read channel
20     366.00    765.45  ``core_clk``  read channel, west end
21     802.80    497.07  ``core_clk``  band, under row 2
22     880.56    765.45  ``core_clk``  read channel
23     1,243.44  746.55  ``core_clk``  read channel
24     1,059.60  765.45  ``core_clk``  read channel
25     1,222.80  497.07  ``core_clk``  band, under row 2
26     1,564.56  765.45  ``core_clk``  read channel
27     1,642.80  497.07  ``core_clk``  band, under row 2
28     1,927.44  746.55  ``core_clk``  read channel
29     1,743.60  765.45  ``core_clk``  read channel
30     2,011.92  852.39  ``core_clk``  east corridor, top
31     81.84     183.33  ``axi_clk``   band, register block
=====  ========  ======  ============  ==============================

The coverage check (``make mem-spare-coverage``) runs on the placed DEF in
CI and on the final DEF at sign-off. It keeps the wiring rules of section
14.5, fails unless every group stands as planned with the planned clock and
reset on its spare flip-flop, and holds the three rules of section 16.7:
every standard cell but fill within 200 um of a complete and unused group,
every flip-flop within 200 um of a spare flip-flop of its own clock, and
every standard cell but fill within 200 um of a delay cell. The table below
gives the figures on the placed and final DEF of the layout in run record
``mem_spares``.

==========================================  ==========  ==========  ========
Figure                                      Placed      Final       Margin
==========================================  ==========  ==========  ========
Rule 1, worst distance to a group           191.0 um    191.0 um    9.0 um
Rule 2, ``core_clk`` flip-flops             194.8 um    194.8 um    5.2 um
Rule 2, ``axi_clk`` flip-flops              156.0 um    156.0 um    44.0 um
Rule 3, worst distance to a delay cell      193.6 um    193.6 um    6.4 um
Groups as planned, complete and unused      32 of 32    32 of 32
==========================================  ==========  ==========  ========

The worst ``core_clk`` flip-flop is ``u_sample_store.landing[14]``, a
landing register of pair 0 fixed under the low macro's pins, which no later
stage moves. The self-test (``make mem-spare-coverage-selftest``) builds its
16 bad inputs from the derivative's own DEF and plan, refused all of them
and passed the good DEF. Among them: interior group 8 removed (3,143 cells
left with no group in reach), the spare flip-flop of group 31, the only
``axi_clk`` spare, moved to ``core_clk`` in the DEF and in the plan, group
8's delay cell removed (3,147 cells left without one in reach), a
``core_clk`` flip-flop moved to 199.0 um of group 10's centre and
202.8 um of its spare flip-flop, and a cell moved to 199.0 um of group
16's centre and 201.3 um of its delay cell.

17.9 Implementation and closure
-------------------------------

The derivative runs release 1.4's stages in a build folder of its own, with
the floorplan, pins, grid and spares of sections 17.4 to 17.8. After the
scan swap the landing registers are placed at their SRAM pins and fixed,
the spare stage places the groups, and the placer places the rest at
release 1.6's target density of 0.65. The band under row 2's halo has
930,062 um2 of free rows (release 1.6: 940,455 um2). It holds 488,233 um2
of cells at placement (52.5%), 510,596 um2 after the clock tree and repair
(54.9%) and 516,759 um2 routed (55.6%), so the target leaves about 10
points above the band's average after repair (run record
``mem_floorplan``).

The scan chains are stitched by location into eight chains that hold every
flip-flop, the spare flip-flops included, with a lockup latch where a chain
passes from ``axi_clk`` to ``core_clk`` flip-flops. The clock tree puts
each clock gate at the root of its subtree (section 13.8) and builds its
leaves from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``,
where the released builds list the last two only, which saves 1.49 mW of
clock power (run record ``mem_closure``); the repair keeps
the spare tie cells (section 14.7), and the repair after the clock tree
times the reset arcs, as in release 1.6 (section 16.8). Global and detailed
routing, filler cells, extraction, GDS, the views and the spare map follow.

Global route must end with at most 40 tracks of overflow, of which at most
2 may lie outside pair 0's landing-register mouths, and routing use is
recorded per region. After detailed routing the layout must have zero
violations.

Timing is closed by class, and each violation is fixed at its cause. Pair
0's read path is read on the first placement and on every layout after
(section 17.7). The run record ``mem_closure`` gives the classes and their
slacks on each layout, the clock tree, and each attempt on the power goal
with its settings. The figures of the signed-off layout are in section
17.11.

17.10 Verification and sign-off
-------------------------------

The derivative's sources are checked by digest before its first stage
(section 17.1). The design file's bench is release 1.5's, and its runs,
in which nothing structural is judged, run on the derivative unchanged and
must pass. Four files of sign-off's extra bench encode release 1.5's sample
store, so the derivative's bench has its own copies of exactly these files,
in which only their tables change. The table below lists them.

======================  ==================================  ==================================
Copy                    Locked file                         Lines changed
======================  ==================================  ==================================
``rdp_tb.sv``           release 1.5's design bench          beat w written into pair w/512,
                                                            3 clock gate and 6 SRAM checkers,
                                                            one comment
``rdp_watch.sv``        release 1.5's pin checkers          binds on the two new macro types,
                                                            6 SRAM checkers, 9-bit address
                                                            and the widths of the last read
                                                            and write addresses
``rdp_xstate_tb.sv``    release 1.5's four-state bench      binds on the two new macro types,
                                                            9 watched cells, 9-bit address
                                                            and the width of its report
                                                            function's value, 11 to 12 bits
``rdp_lp_gates.sv``     release 1.3's gate checker          two landing gates, four sample
                                                            macros, binds on the new types,
                                                            the loop over two pairs
======================  ==================================  ==================================

Besides the tables, the watcher and the four-state bench watch a 9-bit
address, because the 512x64 macro's ``A_ADDR`` has 9 bits and an 8-bit
watcher would read address 256 as 0, and the widths that follow from it
change with it. The gate checker keeps its 8-bit address port, bound to
the 9-bit and 6-bit ``A_ADDR`` of the new macros: it reads the address
of the sum SRAMs alone, whose address has 8 bits, and the sample macros'
address only widens or narrows into a port that nothing reads. ``make mem-bench-diff`` prints each copy's difference
from its locked file line by line, and fails when it is not the difference
committed beside the copy. Its self-test changes one more line of a copy
and sees the comparison fail. The derivative adds a tie-off checker, which
checks ``A_DLY`` high, ``A_BM`` all ones and ``A_BIST_EN`` low at every
sample macro clock edge, because the kit's behavioural SRAM model ignores
``A_DLY``; sign-off's extra bench runs it beside the copies. The
derivative's bench (``make mem-bench``) runs the extra bench's 20 runs
with the copies and the tie-off checker, and all 20 pass with 45 of 45
clock gates attached (run record ``mem_bench``).

The locked checkers run once more on the derivative in its own checks
(``make mem-locked-checkers``), and every run must fail for the recorded
causes: beats 256 to 543 expected in the pairs of release 1.5, binds that
name the 256x64 type, which the derivative lacks, a third landing gate, and
counts of 8 SRAM checkers, 11 watched cells and 46 gates. With the locked
design bench alone every dwell gives two failures for each of beats 256 to
543 and one more for the checker count, 1,729 in the run ``workload``.

The remaining checks are listed below.

- Lockstep. Release 1.5's RTL, renamed, runs beside the derivative's in the
  design file's bench, which binds no cell checker, on its 12 runs and on
  the 9 runs of the extra bench that the design file does not hold (the
  extra bench's other 11 are the design file's with the idle-gate
  argument), 21 runs in all. Every output port but ``scan_out`` (13 ports) is compared at every
  rising edge of ``core_clk`` and ``axi_clk`` once both resets have acted,
  with no allowance. No port differed at any edge of the 21 runs. The
  self-test builds a copy with two faults, the pair select one edge early
  and pair 1 writing beat 512 + k at address k + 1, and each fault stops
  the lockstep at the first result word that it changes.
- Mutants. ``make mem-mutants`` makes 30 mutants of
  ``rdp_sample_store.sv`` and the two new wrappers, one edit each, and runs
  the derivative's bench on each until a run fails. Of these, 28 are
  killed. The other two remove the guard of pair 1's addresses 32 to 63 and decode
  pair 1 from bit 9 alone, and they are listed misses. The capture writes
  beats 0 to 543 and the correlator reads words 0 to 543, so bits 8 to 5
  are 0 whenever bit 9 is set, and no input at the ports reaches an address
  above 31.
- Coverage. ``make mem-coverage`` measures line, branch and toggle coverage
  of the three changed files over the 20 runs, as the table after this
  list gives.
- Equivalence. The equivalence check proves the placed netlist, in CI, and
  the final netlist equal to the derivative's RTL.
- Four-state runs. The four-state bench copy runs from X on the RTL and on
  the final netlist, with 9 cells watched and no unknown gate or SRAM
  control pin. The change's combined run (``detected``, section 15.8) runs
  on the final netlist from X, and fails on copies whose DETECTED register
  or running flag loses its reset.
- Scan. The scan shift simulation runs through every chain, the spare
  flip-flops included.
- Layout. The layout target check holds utilization to 61.7% +/- 1.0 point
  and the die's aspect to 2.3 to 2.5 with six macros, and its utilization
  self-test fails a placed DEF whose core has lost a tenth of its rows. The
  floorplan check runs on the placed DEF with its self-test, which fails
  copies with two south pins swapped, a sample SRAM mirrored, a flip-flop
  in a halo, a chain without its lockup latch and a core a tenth smaller.
  The slot check (section 17.5) and the spare coverage check (section 17.8)
  run with their self-tests.

The table below gives the coverage of the changed files (run record
``mem_bench``). The wrappers hold only port connections, so their figures
are the toggles of their ports.

========================  ==========  ==========  ====================
File                      Line        Branch      Toggle
========================  ==========  ==========  ====================
``rdp_sample_store.sv``   6/6         8/8         1,904/1,908 (99.8%)
``rdp_sram_512x64.sv``    none        none        282/282 (100%)
``rdp_sram_64x64.sv``     none        none        274/276 (99.3%)
========================  ==========  ==========  ====================

The points never hit are bit 5 of pair 1's address in the store and in the
64x64 wrapper, which only addresses 32 to 63 would set, and the store's
``scan_en``, which the functional bench holds low.

The sign-off configuration ``rdp_mem`` includes locked limits that are
release 1.6's with the outline goal replaced by a die of at most
1,848,000 um2, and its own goals hold the die at 2,100 x 880 um. It names
the two new macro types and the sum SRAMs with the kit's Liberty, LEF, GDS
and CDL, and release 1.6's 256x64 type as well, so that the frozen
comparison can read release 1.6's layout. It runs the derivative's design
file, whose bench is release 1.5's, and an extra bench with the
derivative's copies, and times ``func`` and ``shift`` at the slow, typical
and fast corners with release 1.6's crossings, scan, power workload and
structure allowances. Its frozen comparison with release 1.6's final DEF
keeps the ports and the pin order, since the outline, pin places and
placement are new.

In CI the derivative runs sign-off's lock and design groups, the
self-tests of its source and constraint checks, the comparison of the
bench copies with its self-test, its bench with the copies on the 20 runs
of the extra bench (``make mem-bench``, built side by side), the mutants
and coverage of the changed RTL, its flow through placement with the
floorplan and spare coverage checks and their self-tests, the
equivalence of its placed netlist and the early sign-off run on its placed
DEF. Sign-off's bench group on ``rdp_mem``, which builds the same runs and
the design file's one by one, the lockstep and the locked checkers' run
are in ``make signoff`` and ``make release``. With the derivative's bench
group, mutants and coverage added and release 1.6's flow moved out, CI
took 36 min 3 s alone (commit ca5adf3). Release 1.6's flow through
placement, its placed equivalence and its early sign-off run therefore
left CI for ``make signoff`` and ``make release``, as the plan set, and so
did those of releases 1.2, 1.3 and 1.4 (sections 12, 13 and 14 name them
as CI's), release 1.3's bench and coverage groups, and release 1.5's
mapping self-test; each runs in its release's build target there. Every
release's lock and design groups, which hold its sources by digest, stay
in CI. CI's time alone on the release commit is in run record
``release_1_7``.

Release 1.7 is signed off when one whole sign-off from a clean checkout
gives a pass on all eight configurations (``rdp``, ``rdp_detect``,
``rdp_160``, ``rdp_lp``, ``rdp_spare``, ``rdp_meco``, ``rdp_compact`` and
``rdp_mem``) and the project's own checks pass on all eight layouts.
``make signoff`` and ``make release`` build and sign off all eight.

17.11 Results
-------------

The table below gives release 1.7's figures from the recorded sign-off run
of its layout, ``signoff run signoff/rdp_mem.toml --record`` (SIGNOFF
OPEN: 29 checks passed, the power goal open), and the project's own checks
on it (run record ``release_1_7``), with release 1.6's from its release run
(run record ``release_1_6``). Release 1.6's macro area is the kit's
(section 9.1), and its SRAM read path is from run record
``compact_closure``. Hold is the same in both modes.

==============================================  ======================  ======================
Figure                                          Release 1.6             Release 1.7
==============================================  ======================  ======================
Die (um), area (um2)                            2,100 x 1,000,          2,100 x 880,
                                                2,100,000               1,848,000
Core (um), area (um2)                           2,059.68 x 956.34,      2,059.68 x 835.38,
                                                1,969,754               1,720,615
Macro area (um2)                                700,783                 542,883
Utilization, placed (layout check)              62.53%                  61.26%
Power, workload (mW)                            47.27                   53.27 (goal 51.0)
Of it, clock network (mW)                       8.78                    6.83
Of it, sequential (mW)                          19.17                   17.96
Of it, combinational (mW)                       12.46                   11.57
Of it, SRAMs (mW)                               6.86                    16.91
``core_clk`` setup, ``func``, slow/typ/fast     +0.818/+2.191/+2.561    +0.437/+1.941/+2.494
``axi_clk`` setup, ``func``, slow/typ/fast      +0.826/+1.518/+1.925    +0.864/+1.548/+1.957
``core_clk`` setup, ``shift``                   +10.771/+13.105/        +7.571/+10.959/
                                                +14.415                 +12.965
``axi_clk`` setup, ``shift``                    +12.340/+13.886/        +12.137/+13.749/
                                                +14.831                 +14.698
``core_clk`` hold, slow/typ/fast                +0.276/+0.153/+0.074    +0.275/+0.171/+0.089
``axi_clk`` hold, slow/typ/fast                 +0.281/+0.147/+0.080    +0.285/+0.151/+0.083
SRAM read path, slow (ns)                       +1.744                  +0.452 (pair 0)
Lag loop, slow (ns)                             +0.847                  +0.685
Placed cells (spares)                           33,927 (468)            32,868 (416)
Cell area (um2)                                 563,534                 541,978
Wire (m)                                        2.186                   1.800
Vias                                            242,775                 232,594
Clock tree: gates, buffers, wire                49, 887, 138.9 mm       48, 859, 137.5 mm
Static IR drop, VDD / VSS                       0.132% / 0.116%         0.090% / 0.097%
Scan chains                                     541, 542, 542, 542,     522, 523, 521, 522,
                                                541, 541, 541, 536      522, 522, 522, 521
Spare groups, cells, area                       36, 468, 6,401 um2      32, 416, 5,690 um2
Dwell overhead (cycles)                         583                     583
==============================================  ======================  ======================

The worst ``core_clk`` setup path at the slow corner, +0.437 ns, runs from
a hypothesis register of the combiner's lane 1 into the peak unit's
magnitude register; pair 0's read
follows at +0.452 ns and the combiner products at +0.475 ns, all with
sign-off's extraction. The scan chains hold 4,175 flip-flops and 4
lockup latches. Sign-off's coverage of the derivative's RTL is 99.66% of
lines and 99.57% of branches, and its mutants 29 of 30 and 19 of 20 in
control logic, each survivor proved equivalent.

17.12 Open points
-----------------

- Power. The workload power of the layout is 53.27 mW against the goal of
  at most 51.0 mW, after three attempts that brought it from 54.71 mW
  (section 17.2, run record ``mem_closure``). Pair 0's two macros take
  16.08 mW of it. The goal stays open in ``signoff/pending``, and release
  1.7 is not signed off. With the joint SRAM states of section 13.9 the
  derivative takes 57.06 mW and release 1.6 56.44 mW, so both miss the
  goal.
- Read channel. The channel was not made narrower than 65 um, although its
  horizontal layers are 29% used. The band would gain at most a few rows.
- West pins. The pitch of 1.68 um was judged at global route only, where
  the west edge had no overflow. It has no bad-input case of its own beyond
  the west order item of the floorplan check.
- Spare reach. The own-clock rule keeps 5.2 um of margin on ``core_clk``,
  set by a landing register fixed at pair 0's pins, and one ``axi_clk``
  group serves the register block with a margin that holds for this
  placement (section 17.8).
- Outline. The aspect of 2.39 departs from the requirements' 2:1, and no
  narrower die was placed (section 17.3).
- Pre-route gate. The mouth boxes end on gcell boundaries, and no case of
  an overflow just outside them was built.
- Fill. The block carries no fill, as in every release, so the top must
  fill over it.
