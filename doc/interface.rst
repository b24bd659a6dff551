==========================
Bourget-RDP interface
==========================

Bourget-RDP (level ``rdp``) correlates one radar dwell of 544 sample beats
against a 4,095-chip code and returns one 32-bit result word for each of 256
range bins. Samples arrive on an AXI4-Stream slave and results leave on an
AXI4-Stream master, both on ``core_clk``. Software sets the code and starts
dwells through an AXI4-Lite register port on ``axi_clk``, and is told of
finished dwells and framing faults by ``irq``.

The function behind the result words and the derivation of every size and
margin are given in the Bourget-RDP specification.

The terms below are used throughout. A *core edge* is a rising edge of
``core_clk`` and an *axi edge* a rising edge of ``axi_clk``. The two clocks
are edge-aligned, so every axi edge is also a core edge. A transfer on a
channel is *accepted* at the edge at which its valid and ready are both high.
A value "seen at an edge" is the value that the signal holds just before that
edge.

1. Ports
========

The block has the ports in the table below. All are active high unless the
name ends in ``_n``. The parameter ``LAGS`` (default 8, legal 4, 8 and 16)
sets the number of parallel lags. The delivered block is built at the
default and the testbench never overrides it.

==================  ===  =====  ========  =====  ===================================
Port                Dir  Width  Clock     Edge   Function
==================  ===  =====  ========  =====  ===================================
``core_clk``        in   1                west   core clock, 7.5 ns
``axi_clk``         in   1                west   register clock, 15 ns
``core_rst_n``      in   1      async     west   core reset, synchronized inside
``axi_rst_n``       in   1      async     west   register reset, synchronized inside
``s_axis_tdata``    in   128    core_clk  south  eight complex samples
``s_axis_tvalid``   in   1      core_clk  south  sample beat valid
``s_axis_tready``   out  1      core_clk  south  sample beat ready
``s_axis_tlast``    in   1      core_clk  south  last beat of a frame
``m_axis_tdata``    out  32     core_clk  south  result word
``m_axis_tvalid``   out  1      core_clk  south  result word valid
``m_axis_tready``   in   1      core_clk  south  result word ready
``m_axis_tlast``    out  1      core_clk  south  result word of bin 255
``s_axil_awaddr``   in   8      axi_clk   west   write address
``s_axil_awvalid``  in   1      axi_clk   west   write address valid
``s_axil_awready``  out  1      axi_clk   west   write address ready
``s_axil_wdata``    in   32     axi_clk   west   write data
``s_axil_wstrb``    in   4      axi_clk   west   write byte strobes
``s_axil_wvalid``   in   1      axi_clk   west   write data valid
``s_axil_wready``   out  1      axi_clk   west   write data ready
``s_axil_bresp``    out  2      axi_clk   west   write response, always OKAY
``s_axil_bvalid``   out  1      axi_clk   west   write response valid
``s_axil_bready``   in   1      axi_clk   west   write response ready
``s_axil_araddr``   in   8      axi_clk   west   read address
``s_axil_arvalid``  in   1      axi_clk   west   read address valid
``s_axil_arready``  out  1      axi_clk   west   read address ready
``s_axil_rdata``    out  32     axi_clk   west   read data
``s_axil_rresp``    out  2      axi_clk   west   read response, always OKAY
``s_axil_rvalid``   out  1      axi_clk   west   read data valid
``s_axil_rready``   in   1      axi_clk   west   read data ready
``irq``             out  1      axi_clk   west   interrupt, level, registered
``test_mode``       in   1      static    west   test mode, low in function
``scan_en``         in   1      shift     west   scan shift enable
``scan_in``         in   8      shift     west   scan chain inputs
``scan_out``        out  8      shift     west   scan chain outputs
==================  ===  =====  ========  =====  ===================================

The AXI4-Lite port has no PROT signals. The south edge carries 166 pins and
the west edge 121. Their order is given in the Bourget-RDP specification,
section 9.4, and the timing budget of every port in section 8.1.

2. Sample stream
================

2.1 Beat format
---------------

A beat carries eight complex samples. Sample k of the beat (k = 0 to 7) is
``s_axis_tdata[16k+15:16k]``, with I in the low byte and Q in the high byte,
each an 8-bit two's complement value. Beat w of a frame (w = 0 to 543) holds
samples 8w to 8w+7 of the dwell. Samples 4,350 and 4,351, the last two of
beat 543, are stored but have no effect on any result.

2.2 Capture
-----------

``s_axis_tready`` is high while the core is armed or discarding (see
below), and low at every other time, including the whole of a core reset. It
follows AXI4-Stream rules, and ``s_axis_tvalid`` may be high or low in any
cycle. The capture takes the first beat accepted after arming as beat 0 and
counts every accepted beat. The block keeps no frame alignment other than
``s_axis_tlast``.

The table below gives the outcome of each position of ``s_axis_tlast``.

=======================  ============  =============================================
Beat with TLAST high     FRAME_ERROR   Outcome
=======================  ============  =============================================
beat 543                 not set       normal end of capture, dwell processed
beat w < 543 (early)     set           capture ends at beat w, dwell aborted
none on beat 543         set           dwell processed, later beats discarded
=======================  ============  =============================================

A normal capture ends at the edge that accepts beat 543, and
``s_axis_tready`` goes low after that edge unless the core is armed again.

An early TLAST ends the capture at the edge that accepts beat w. The dwell is
aborted, so none of its result words is sent and no DONE is set for it. The
core then arms again if CONTINUOUS is 1 at that edge, and otherwise waits for
START, as section 5.2 states.

When beat 543 is accepted with ``s_axis_tlast`` low, FRAME_ERROR is set and the
dwell is processed normally with the 544 beats received. The capture then
discards every further beat, with ``s_axis_tready`` high, up to and including
the next beat with ``s_axis_tlast`` high. A late TLAST is therefore discarded
with the beats before it. If the core arms while it is still discarding, the
new capture starts with the beat after the discarded TLAST. Discarding ends
only at that TLAST or at a core reset.

3. Result stream
================

Each dwell that is not aborted sends 256 words, one per range bin, in bin order
0 to 255. ``m_axis_tlast`` is high with the word of bin 255 and low with every
other word. Words of consecutive dwells follow in dwell order. The table below
gives the fields of a result word.

==========  =========  ====================================================
Bits        Field      Content
==========  =========  ====================================================
[21:0]      MAG        magnitude of the winning hypothesis, unsigned
[24:22]     HYP        index of the winning hypothesis, 0 to 7
[25]        DETECT     release 1.1: 1 when MAG is strictly greater than
                       the dwell's threshold. Release 1.0: zero
[31:26]                zero
==========  =========  ====================================================

From release 1.1 each dwell compares its words with the THRESHOLD value seen
at its arming edge (section 5.2), including the words that are sent after
the next dwell has armed in continuous mode.

``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` follow AXI4-Stream
rules. Once ``m_axis_tvalid`` is high it stays high, with data and TLAST
unchanged, until the word is accepted. The only exception is a core reset,
which drops ``m_axis_tvalid`` at once (section 6.2). The block accepts
``m_axis_tready`` low for any number of cycles and at any point of a dwell,
and no word is lost or repeated. A stalled result stream eventually stalls
the correlator and then the capture, which holds ``s_axis_tready`` low.

4. Register port
================

4.1 Write channel
-----------------

The write address (AW) and write data (W) channels are accepted
independently, in either order or in the same cycle. ``s_axil_awready`` is
high when no write address is held and no write response is pending.
``s_axil_wready`` is high when no write data is held and no write response is
pending. The write commits at the first axi edge at which both an address and
data are held, which is one cycle after the later of the two is accepted.
``s_axil_bvalid`` rises after that same edge and stays high until the
response is accepted. ``s_axil_awready`` and ``s_axil_wready`` are low while
``s_axil_bvalid`` is high, so one write is handled at a time and the fastest
rate is one write every three cycles.

Byte lanes whose ``s_axil_wstrb`` bit is 0 are not written. This applies to
the clearing bits of IRQ_STATUS and to CTRL.START, so a write with
``s_axil_wstrb[0]`` low neither clears an interrupt bit nor sets PENDING.
Address bits [1:0] are ignored. A write to a read-only register or to an
address outside the register map has no effect. Every response is OKAY.

4.2 Read channel
----------------

``s_axil_arready`` is high when no read response is pending. At the edge that
accepts a read address, ``s_axil_rdata`` is loaded with the register value
seen at that edge, and ``s_axil_rvalid`` rises. A write that commits at the
same edge is therefore not seen, and a write that committed at an earlier edge
is. ``s_axil_rvalid`` and ``s_axil_rdata`` hold until the response is
accepted, and ``s_axil_arready`` is low meanwhile, so the fastest rate is one
read every two cycles. The read and write channels are independent of each
other. Reads of addresses outside the register map return 0 and every
response is OKAY.

4.3 Register map
----------------

The registers are listed in the table below. Bits not named read 0 and are
not written.

=======  ===========  ======  ==================  ===================================
Offset   Name         Access  Reset               Bits
=======  ===========  ======  ==================  ===================================
0x00     CTRL         RW      0x0000_0000         [0] START, [1] CONTINUOUS
0x04     STATUS       RO      core state          [0] BUSY, [1] ARMED,
                                                  [2] CORE_RESET, [3] PENDING,
                                                  [4] DETECTED (release 1.5)
0x08     IRQ_STATUS   RW1C    0x0000_0000         [0] DONE, [1] FRAME_ERROR
0x0C     IRQ_ENABLE   RW      0x0000_0000         [0] DONE, [1] FRAME_ERROR
0x10     CODE_TAPS    RW      0x0000_0053         [11:0] TAPS
0x14     CODE_SEED    RW      0x0000_0001         [11:0] SEED
0x18     DWELL_COUNT  RO      0x0000_0000         [31:0] COUNT
0x1C     CONFIG       RO      0x0000_0008         [7:0] LAGS
0x20     THRESHOLD    RW      0x003F_FFFF         [21:0] THRESHOLD (release 1.1)
=======  ===========  ======  ==================  ===================================

In release 1.0 offset 0x20 is outside the register map, reads 0 and ignores
writes. Before release 1.5 STATUS bit 4 reads 0.

The fields behave as the table below states.

====================  =====================================================================
Field                 Behaviour
====================  =====================================================================
CTRL.START            Writing 1 sets PENDING. Writing 0 has no effect. Reads 0.
CTRL.CONTINUOUS       When 1, the core arms again by itself after each dwell (section 5.2).
STATUS.BUSY           1 while a dwell is armed, capturing, correlating, combining or sending.
                      A read accepted up to two core edges after the last of these ends
                      can still return 1.
STATUS.ARMED          1 from the arming edge to the edge that accepts the capture's last beat.
STATUS.CORE_RESET     1 while the core is in reset.
STATUS.PENDING        1 while a START is waiting for the core to arm.
STATUS.DETECTED       Release 1.5. 1 when at least one result word of the last finished
                      dwell carried DETECT at 1. A dwell finishes at the edge that accepts
                      its word of bin 255. Only accepted words count, so stalls change
                      nothing, and in continuous mode each value covers exactly the 256
                      words of its own dwell. After a core reset no dwell has finished
                      since, so it reads 0 until the next dwell finishes, and a dwell cut
                      by the reset leaves no value. An AXI reset alone leaves it.
IRQ_STATUS.DONE       Set when the result word of bin 255 is accepted. Writing 1 clears it.
IRQ_STATUS.           Set by an early TLAST or by a missing TLAST on beat 543.
FRAME_ERROR           Writing 1 clears it.
IRQ_ENABLE            Enables the matching IRQ_STATUS bit onto ``irq``.
CODE_TAPS.TAPS        Feedback taps of the code generator. Any value is accepted.
CODE_SEED.SEED        Start state of the code generator. Any value is accepted.
DWELL_COUNT.COUNT     Number of DONE events since the end of the last AXI reset, wraps.
CONFIG.LAGS           The value of the parameter LAGS.
THRESHOLD.THRESHOLD   Release 1.1. Detection threshold of the next dwell to arm. Byte
                      lanes 0 to 2 follow ``s_axil_wstrb``. Any value is accepted.
====================  =====================================================================

STATUS.BUSY, ARMED, CORE_RESET and, from release 1.5, DETECTED are core
levels read directly at the edge that accepts the read, so a read returns
them as they stood before that edge. When the word of bin 255 is accepted at
an axi edge, a STATUS read accepted at that edge returns the previous
dwell's DETECTED and a read at the next axi edge the new one. When the word
is accepted at a core edge between two axi edges, a read at the next axi
edge returns the new value. DETECTED therefore takes a dwell's value before
IRQ_STATUS.DONE of that dwell can be read. It keeps that value only until
the next dwell finishes, which after a stall of the result stream can
follow DONE closely, so software that needs a given dwell's summary reads
STATUS promptly after DONE. A hardware set of an IRQ_STATUS bit at the same edge as
a write that clears it leaves the bit set. CODE_TAPS, CODE_SEED and
THRESHOLD are copied by the core when it arms, so a write during a dwell
takes effect at the next arm and never changes a dwell under way.

4.4 Interrupt
-------------

``irq`` is a register loaded at every axi edge with the OR of
(IRQ_STATUS AND IRQ_ENABLE) as seen at that edge. It therefore follows a change
of either register by one axi_clk cycle. It is low during an AXI reset and
after it until a status bit is set and enabled.

5. Dwell control
================

5.1 START and PENDING
---------------------

A write of 1 to CTRL.START sets PENDING at the edge at which the write
commits. An arm that takes PENDING (section 5.2) answers with an acknowledge,
which clears PENDING at the first axi edge after the arming edge. PENDING is
also cleared at the first axi edge that sees STATUS.CORE_RESET at 1 after it
was 0. When a START commits at the same edge as either clear, PENDING stays
set, because that START is a new request. A START written while the block is
busy stays pending until an arm takes it, and one arm consumes every START
that commits before the axi edge that sees its acknowledge. The rules behind
this, and the reset case that they cover, are derived in the Bourget-RDP
specification, section 6.4.

5.2 Arming
----------

The core arms at the first core edge at which all of the following hold:

- the core is not in reset, and no capture is armed or under way,
- the correlator has finished the last pass of every earlier dwell,
- PENDING is 1 and this edge is at least the sixth core edge after the last
  arming edge that sent an acknowledge, or an automatic re-arm is due.

With no automatic re-arm due, the core first returns to idle at the core edge
after an early TLAST or after the correlator's last pass, so an arm from
PENDING then comes one core edge after the first two conditions begin to
hold, or at the first edge at which the third holds if that is later.

An automatic re-arm is due when CONTINUOUS was 1 at the edge at which the
correlator finished the last pass of a dwell, or at the edge that accepted an
early TLAST. It stays due until the core arms, and a core reset cancels it.
After a core reset the core therefore waits for START even if CONTINUOUS is 1.
An automatic re-arm does not wait for the six edges of the third condition.
It takes PENDING, and sends the acknowledge, only where they have passed, and
otherwise leaves PENDING for a later arm.

At the arming edge the core copies CODE_TAPS, CODE_SEED and, from release
1.1, THRESHOLD into its own copies, raises ``s_axis_tready`` and STATUS.ARMED
and BUSY after that edge, and sends the acknowledge if it takes PENDING. A
change of CONTINUOUS, CODE_TAPS, CODE_SEED or THRESHOLD that commits at the
arming edge is not seen by that arm.

The next capture can start while the last pass of the previous dwell is still
being combined and sent, so in continuous mode dwells follow each other at the
interval given in the Bourget-RDP specification, section 2.8.

5.3 Events
----------

The core reports three events to the register block: DONE, FRAME_ERROR and
the START acknowledge. Each is a core register loaded at the core edge at which
its event occurs and held high for exactly two core_clk cycles, so exactly
one axi edge, the first after the loading edge, sees it. That axi edge sets
the IRQ_STATUS bit, adds one to DWELL_COUNT for DONE, or clears PENDING for the
acknowledge. The table below gives the core edge of each event.

===============  ===================================================================
Event            Core edge at which it occurs
===============  ===================================================================
DONE             the edge that accepts the result word of bin 255
FRAME_ERROR      the edge that accepts a beat w < 543 with TLAST, or beat 543 without
Acknowledge      the arming edge, when the arm takes PENDING (section 5.2)
===============  ===================================================================

An event is lost if its axi edge falls in an AXI reset, that is at or after
the edge at which the register block enters reset and at or before the edge at
which it leaves reset. An event is also lost if the core enters reset at any
edge from its loading edge up to, but not including, its axi edge, because the
reset clears the event register. A result word of bin 255 accepted in that
window stays delivered without a DONE. For the acknowledge the same case is
covered by the PENDING clear of section 5.1.

6. Resets
=========

6.1 Reset timing
----------------

Each reset pin is sampled by two flip-flops of its own clock. The domain is
in reset from the second edge of that clock that samples the pin low to the
second edge that samples it high. Both clocks must run throughout. Each pin
must be held low for at least the minimum length given in the Bourget-RDP
specification, section 6.3, whether it is asserted alone or with the other.
In test mode the flip-flops of each domain follow its pin directly. The
AXI4-Lite readies and STATUS.CORE_RESET still follow the synchronizers, and no
register request may be presented in test mode while ``axi_rst_n`` is low.

In the first cycle after a domain leaves reset its ports are ready as their
rules allow. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are
high, so a request presented in that cycle is accepted at the next edge.
``s_axis_tready`` stays low until the core arms, which can be at the first
core edge after the reset if PENDING is 1.

6.2 Core reset alone
--------------------

A core reset aborts every dwell under way. No further result word of it is
sent and no DONE is set for it. Words accepted before the reset stay
delivered, so a result stream cut by a reset ends without TLAST, and the next
dwell's words start again at bin 0. ``s_axis_tready`` and ``m_axis_tvalid``
are low for the whole reset. A beat or result word presented but not accepted
when the reset begins is not transferred. The result FIFO is emptied. The
register block, CODE_TAPS, CODE_SEED, THRESHOLD and CONTINUOUS keep their
values, and the core's copy of THRESHOLD returns to 0x3F_FFFF until the next
arm.
A read accepted at or after the first axi edge that sees the core in reset
returns STATUS.CORE_RESET at 1, and BUSY, ARMED and, from release 1.5,
DETECTED at 0, until the core leaves reset. DETECTED then stays 0 until the
next dwell finishes. Because the capture keeps no frame alignment, a source that
was in mid-frame must restart its frame after the reset, or the next capture
ends with an early TLAST.

6.3 AXI reset alone
-------------------

An AXI reset returns every register to its reset value and holds
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``,
``s_axil_rvalid`` and ``irq`` low for its whole length. A write whose address
or data was accepted but which had not committed is lost. A write that had
committed is undone by the reset with every other register value, and its
response is not sent. A read whose response had not been accepted is lost. The core is not reset. A dwell under way completes from
the core's copies of the code registers and THRESHOLD, and its result words
are sent. Its
events whose axi edge falls in the reset are lost, so neither IRQ_STATUS nor
DWELL_COUNT records them. STATUS.DETECTED is a core level and keeps its
value, and DWELL_COUNT restarts from 0. Because CONTINUOUS returns to 0, the core does not
arm again after the dwells that have armed.

6.4 Both resets
---------------

When both resets are asserted together, each domain behaves as it does alone.
A domain that leaves reset before the other sees the other's reset values on
the crossing signals, which hold no event and no PENDING. After both resets
every register reads its reset value, STATUS reads 0 once the core has left
reset, and the core waits for START.

6.5 Ports in reset
------------------

The table below gives what each port does while each domain is in reset, and
which transfer is lost when the reset meets it.

==================  ====================================  ====================================
Port or channel     Core reset                            AXI reset
==================  ====================================  ====================================
Sample stream       ``s_axis_tready`` low, the beat       unaffected, a dwell under way
                    offered is not taken, the capture     completes
                    and its dwell are lost
Result stream       ``m_axis_tvalid`` low, the word       unaffected, the words of a dwell
                    offered and the rest of the dwell     under way are sent
                    are not sent, no TLAST
Write address and   unaffected                            ``s_axil_awready`` and
data                                                      ``s_axil_wready`` low, a held address
                                                          or data is lost
Write response      unaffected                            ``s_axil_bvalid`` low, a pending
                                                          response is lost
Read address and    unaffected, STATUS shows              ``s_axil_arready`` and
data                CORE_RESET at 1, and BUSY, ARMED      ``s_axil_rvalid`` low, a pending
                    and DETECTED (1.5) at 0               response is lost. STATUS.DETECTED
                                                          (1.5) keeps its value
``irq``             unaffected                            low
Events to the       DONE and FRAME_ERROR of the aborted   events whose axi edge falls in the
register block      dwell are never raised                reset are lost
==================  ====================================  ====================================

7. Test ports
=============

In functional operation ``test_mode`` and ``scan_en`` are held low,
``scan_in`` is ignored and ``scan_out`` is driven low. Scan shift and the
chains are described in the Bourget-RDP specification, section 7.

8. Requests that meet
=====================

The table below gives the outcome wherever two requests meet on one address or
resource, or where their order is free.

=============================================  =================================================
Case                                           Outcome
=============================================  =================================================
AW accepted before W, W before AW, or both     same result, the write commits one cycle after
in one cycle                                   the later of the two is accepted
Read and write of one register, read           the read returns the old value
accepted at the edge at which the write
commits
Read accepted after the write's commit edge    the read returns the new value
Read and write channels busy at once           independent, no order between them
IRQ_STATUS clear at the edge that sets the     the bit stays set, and the write clears only
same bit                                       the other bits it names
IRQ_STATUS clear of one bit while the other    each bit follows its own rule
is set
DWELL_COUNT read at the edge of a DONE         the read returns the count before the event
STATUS read at the axi edge that accepts the   DETECTED of the previous dwell, and the new
word of bin 255 (1.5)                          value from the next axi edge
STATUS read at the first axi edge after a      DETECTED of the new dwell
core edge that accepts the word of bin 255
(1.5)
STATUS response held by ``s_axil_rready`` low  the read data hold their value, including
while a dwell finishes (1.5)                   DETECTED, until the response is accepted
Write to DWELL_COUNT, STATUS or CONFIG         ignored, response OKAY
START while busy                               stays pending until an arm takes it
                                               (section 5.2)
START while PENDING is already 1               no further effect, one arm takes both
START committing at the acknowledge's edge     PENDING stays set for a later arm
START during a core reset                      stays pending, the core arms after the reset
START committing at or after the first axi     stays pending
edge that sees the core reset
START committing before that edge              cleared at that edge, no dwell starts
START in the first cycle after a core reset    pending, the core arms at the first free edge
CONTINUOUS written at the edge at which the    the core acts on the old value
core reads it
CODE_TAPS or CODE_SEED written during a dwell  used from the next arm
CODE_TAPS or CODE_SEED at the arming edge      the arm copies the old value
THRESHOLD written during a dwell (1.1)         used from the next arm, never by the
                                               tail of the dwell under way
THRESHOLD at the arming edge (1.1)             the arm copies the old value
THRESHOLD one axi edge before the arming       the arm copies the new value
edge (1.1)
THRESHOLD read at the edge at which a write    the read returns the old value
commits (1.1)
Early TLAST with CONTINUOUS 1                  FRAME_ERROR, dwell aborted, core arms again
Early TLAST with CONTINUOUS 0                  FRAME_ERROR, dwell aborted, core idle until
                                               START. If PENDING is 1 the core arms at the
                                               second core edge after it, or later if the
                                               six edges of section 5.2 have not passed
Missing TLAST on beat 543                      FRAME_ERROR, dwell processed, beats
                                               discarded up to and including the next TLAST
Late TLAST                                     as missing TLAST, the late TLAST beat is
                                               discarded
Core reset during a capture                    capture and dwell lost, no DONE, no
                                               FRAME_ERROR
Core reset while words are sent                remaining words of the dwell lost, no TLAST
Core reset during an acknowledge               PENDING cleared by the reset rule, no dwell
                                               starts after the reset without a new START
Core reset between an event's loading edge     the event is lost (section 5.3)
and its axi edge
Core reset entered at an event's axi edge      the event is recorded
Core reset between the edge that accepts the   the word stays delivered and DONE is lost
word of bin 255 and DONE's axi edge (1.5)      (section 5.3). DETECTED reads the dwell's
                                               value until the first axi edge that sees
                                               the core in reset, and 0 from that edge.
                                               A reset that enters at the accepting edge
                                               leaves no read that returns the dwell's
                                               value
Core reset after a dwell finished (1.5)        DETECTED reads 0 from the first axi edge
                                               that sees the core in reset until the next
                                               dwell finishes
AXI reset during a write                       write lost if not committed, no response
AXI reset during a read                        response lost
AXI reset during a dwell                       dwell completes, its events in the reset lost,
                                               CONTINUOUS cleared
AXI reset alone (1.5)                          STATUS.DETECTED kept, DWELL_COUNT cleared
=============================================  =================================================
