Enshrine-RRE interface
======================

Enshrine-RRE takes segment descriptors from the MAC demultiplexer, one a
cycle, reassembles segmented RLC SDUs, derives the PDCP COUNT, discards
duplicates, reorders per bearer and hands in-order descriptors to the
deciphering engine. Payload stays in shared memory, so the block sees only
descriptors and buffer handles. This document gives what is seen at the ports
and registers, fully enough to verify the block from. Cycle numbers count
rising edges of ``clk``.

Ports
-----

Every port is synchronous to ``clk`` except the AXI4-Lite port, which is
synchronous to ``axi_clk``. Every transfer is a valid/ready handshake that
completes at a rising edge where both are high. Once ``dec_valid``,
``buf_valid`` or ``sts_valid`` is high, it stays high with its data unchanged
until the transfer completes or ``rst_n`` falls.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``clk``
     - 1
     - in
     - core clock, 850 MHz
   * - ``rst_n``
     - 1
     - in
     - core reset, synchronous, active low
   * - ``axi_clk_en``
     - 1
     - in
     - phase strobe of ``axi_clk``, high in every second core cycle
   * - ``axil_rst_n``
     - 1
     - in
     - AXI4-Lite protocol reset, synchronous to ``axi_clk``, active low
   * - ``mac_valid``, ``mac_ready``, ``mac_desc``
     - 1, 1, 128
     - in, out, in
     - segment descriptors from the MAC demultiplexer
   * - ``dec_valid``, ``dec_ready``, ``dec_desc``
     - 1, 1, 128
     - out, in, out
     - in-order PDU descriptors to the deciphering engine
   * - ``buf_valid``, ``buf_ready``, ``buf_handle``
     - 1, 1, 32
     - out, in, out
     - buffer references given back to the buffer manager
   * - ``sts_valid``, ``sts_ready``, ``sts_data``
     - 1, 1, 64
     - out, in, out
     - status triggers to uplink RLC
   * - ``axil_*``
     - AW, W, B, AR, R
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, ``axil_wstrb`` used
   * - ``time_base``
     - 16
     - in
     - modem time base in ticks, counting up by one a tick
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 1, 16, 16
     - in, in, in, out
     - scan test
   * - ``bist_mode``, ``bist_start``, ``bist_done``, ``bist_fail``
     - 1, 1, 1, 1
     - in, in, out, out
     - memory BIST

``axi_clk`` is ``clk`` gated by ``axi_clk_en`` inside the block, so the
AXI4-Lite port runs at 425 MHz with the phase of the strobe. ``axi_clk_en``
must alternate, high in exactly every second core cycle, from before
``axil_rst_n`` rises and for as long as the AXI4-Lite port is used.

Descriptors
-----------

Ingress descriptor ``mac_desc``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:96
     - handle
     - buffer handle, shared by all segments of one SDU
   * - 95:82
     - length
     - segment length in bytes, 1 or more
   * - 81:64
     - pdcp_sn
     - PDCP SN, read from a full SDU or the segment with offset 0
   * - 63:62
     - si
     - segmentation info: 00 full SDU, 01 first, 10 last, 11 middle segment
   * - 61
     - poll
     - RLC poll bit (AM only)
   * - 60:56
     - bearer
     - RLC entity and PDCP bearer, 0 to ``NUM_BEARERS`` - 1
   * - 55:38
     - rlc_sn
     - RLC SN, ignored for a UM full SDU
   * - 37:22
     - so
     - segment offset in bytes
   * - 21:0
     - 
     - reserved, ignored

Egress descriptor ``dec_desc``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:96
     - handle
     - buffer handle of the SDU
   * - 95:64
     - count
     - PDCP COUNT
   * - 63:50
     - length
     - SDU length in bytes
   * - 49:45
     - bearer
     - bearer
   * - 44:0
     - 
     - reserved, zero

Status trigger ``sts_data``: bits 4:0 give the bearer, bit 8 the poll cause
and bit 9 the t-Reassembly cause. Both cause bits can be set in one trigger.
Other bits are zero.

``buf_handle`` is the handle of one reference given back.

Registers
---------

Reads of unmapped offsets, and of bearers at or above ``NUM_BEARERS``,
return 0 with SLVERR. Writes there are ignored with SLVERR. Every RW and RC
register resets to 0 on ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x52524501
   * - 0x004
     - BEARERS
     - RO
     - [5:0] ``NUM_BEARERS``
   * - 0x010
     - BIST_STATUS
     - RO
     - [0] done, [1] fail
   * - 0x014
     - BIST_FAIL
     - RO
     - [17:0] one bit per macro, in the order of the Memory BIST section
   * - 0x020
     - ACCEPTED
     - RC
     - descriptors accepted at ``mac_*``
   * - 0x024
     - DELIVERED
     - RC
     - descriptors sent at ``dec_*``
   * - 0x028
     - RETURNED
     - RC
     - handles sent at ``buf_*``
   * - 0x02C
     - WINDOW_DISCARDS
     - RC
     - descriptors discarded by the RLC checks
   * - 0x030
     - DUPLICATE_DISCARDS
     - RC
     - PDUs discarded as late or duplicate by PDCP
   * - 0x034
     - SPAN_DISCARDS
     - RC
     - AM PDUs discarded beyond the store span
   * - 0x038
     - STATUS_TRIGGERS
     - RC
     - triggers sent at ``sts_*``
   * - 0x03C
     - LAG_DISCARDS
     - RC
     - PDUs discarded because their slot was not yet drained, always 0
       (section PDCP stage)
   * - 0x100 + 8 b
     - CFG0 of bearer b
     - RW
     - [0] enable, [1] am, [3:2] rlc_sn_len, [4] pdcp_sn_len, [5] release
       under way (read only)
   * - 0x104 + 8 b
     - CFG1 of bearer b
     - RW
     - [11:0] t-Reassembly, [27:16] t-Reordering, in ticks

Writes to ID, BEARERS, BIST_STATUS and BIST_FAIL are ignored with OKAY.
Counters (RC) are 32 bits and wrap. Any write clears a counter, and a read
does not. Events are counted one cycle after they happen, so an event in the
core cycle of the clearing write, or in the cycle before it, is counted after
the clear. The core cycle of a write is the first core cycle after the
``axi_clk`` edge at which the later of its AW and W transfers completes. ``rlc_sn_len`` selects 6 (0), 12 (1) or 18 (2 and 3) bits.
``pdcp_sn_len`` selects 12 (0) or 18 (1) bits. A bearer is configured while
it is disabled and CFG0 bit 5 reads 0. A write to CFG0 applies to
descriptors that reach the header stage after the write, and a descriptor
already past it keeps the old value. The timer unit reads CFG1 when it
writes a start at its visit, so a start requested before a CFG1 write and
written after it takes the new duration, and a running timer keeps its
deadline. The
bearer's window state is cleared by ``rst_n`` and by the release that
follows disabling the bearer (section Enabling and disabling a bearer).

Normal operation
----------------

Header stage and RLC checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bearer has the RLC edges ``RX_Next`` and ``RX_Next_Highest`` (18 bits,
modulo M = 2^rlc_sn_len) and a reception map of the SNs from ``RX_Next`` up.
In UM, ``RX_Next`` is the reassembly edge (RX_Next_Reassembly in the RLC
specification). Let d = (rlc_sn - ``RX_Next``) mod M and h = (rlc_sn -
``RX_Next_Highest``) mod M. A descriptor is discarded, its handle given back
and WINDOW_DISCARDS counted when any of these holds:

- the bearer is disabled, its release is under way (CFG0 bit 5), or its
  number is at or above ``NUM_BEARERS``,
- the descriptor is malformed: length 0, a first segment with so not 0, a
  middle or last segment with so 0, or so + length above 16,383,
- AM and d is 32 or more (the receive span of the block), or the SN is
  already marked received,
- an AM segment (si not 00) and d is 8 or more, the number of
  segment-table slots of a bearer,
- a UM segment with d of 8 or more and h of M/2 or more, which lies behind
  the window,
- a UM segment whose SN is already marked received.

A UM segment with d of 8 or more and h below M/2 lies beyond the window. It
is not discarded but moves the window (section Reassembly). A UM full SDU
carries no SN. It skips the last four checks of the list, which need an SN,
and goes straight to the PDCP stage. The checks are made against the edges
as they stand when the descriptor reaches the reassembly unit, so a segment
whose SN fell below the edge while it was in flight is discarded and never
reopens a completed SDU.

An AM descriptor of an enabled bearer (enable bit 1 and CFG0 bit 5 at 0)
with the poll bit set raises the poll cause for its bearer, whether it is
kept or discarded.

Reassembly
~~~~~~~~~~

Each bearer has 8 slots, one for each value of SN[2:0]. The first admitted
segment of an SN opens its slot and keeps that segment's reference for the
SDU. Every later segment of the same SN gives its reference back at once,
because the segments of one SDU share one buffer. A slot records up to two
byte ranges and whether the last segment was seen. A new segment [so, so +
length) joins a range that it overlaps or touches, and two ranges that it
bridges become one. A segment that would need a third range is discarded,
its reference given back and WINDOW_DISCARDS counted. The SDU is complete
when the last segment was seen and one range covers [0, end of the last
segment). Its length is then that end, and its PDCP SN is the one carried by
the segment with offset 0.

An AM full SDU whose SN has an open slot closes that slot, and the slot's
reference is given back. The full SDU is kept and goes on.

A full SDU (AM) or a completed SDU (AM or UM) marks its SN received and
passes to the PDCP stage at once, in any SN order, since reordering is done
by PDCP. When the SN equals ``RX_Next``, ``RX_Next`` moves to the first SN
above it that is not marked received. Each kept AM descriptor and UM
segment sets ``RX_Next_Highest`` to SN + 1 when that lies above it.

The window of a UM bearer is the 8 SNs below ``RX_Next_Highest``, and
``RX_Next`` lies within it or equals ``RX_Next_Highest``. A UM segment
beyond the window moves it in the order of the RLC specification:

1. ``RX_Next_Highest`` becomes SN + 1, and the SNs below SN - 7 leave the
   window with their marks.
2. ``RX_Next`` becomes the first SN at or above SN - 7 that is not marked
   received.
3. The segment is taken as a segment within the window.

The slot of an SN that leaves the window is closed, so no segment of
another SN is ever merged into it, and its SDU never leaves at ``dec_*``.
The slot keeps the SDU's reference until the first of these gives it back:
a kept segment that opens the slot (the segment that moved the window
included), a UM t-Reassembly expiry (section Timers) or the release of the
bearer. That reference counts in RETURNED and in no discard counter.
t-Reassembly follows the edges after a window move as after any other
descriptor, so a timer that runs keeps its deadline.

An AM SDU that the PDCP stage discards beyond the store span (section PDCP
stage) is never marked received. ``RX_Next``, ``RX_Next_Highest`` and the
reception map keep their values, an open slot of the SN stays open when the
SDU was a full SDU, and a later copy of the SN is accepted again. A
completed SDU's slot is closed, and the segment's and the SDU's references
are both given back. The PDCP stage decides on the ``RX_DELIV`` that the SDU
meets there, and the mark follows that decision: the SN is marked when the
SDU is stored, delivered or discarded as a duplicate, and stays unmarked when
it is discarded for the span.

The reassembly unit marks the SN at once only where the PDCP stage cannot
discard the SDU for the span. It derives the SDU's COUNT against
``RX_DELIV`` as left by the PDUs and t-Reordering expiries of the bearer
that entered the pipeline (accepted or inserted) five or more cycles before
the SDU, with N and W as in section PDCP stage. The SN is marked at once when
both of these hold:

- the COUNT is less than 48 above that ``RX_DELIV``, or at most W - 256
  below it (1,792 with 12-bit and 130,816 with 18-bit PDCP SNs),
- no t-Reordering expiry of the bearer entered the pipeline in the four
  cycles before the SDU.

Otherwise the SN is not marked, and the SDU does not raise
``RX_Next_Highest`` or close an open slot. If the PDCP stage takes it, a late
mark marks the SN, raises ``RX_Next_Highest`` and closes an open slot of the
SN with its reference given back, as a kept AM full SDU would.

For an SDU accepted in cycle k, the late mark takes the slot of cycle k + 11
at the latest, with ``mac_ready`` low in that cycle, and a descriptor
accepted after it sees the SN marked. Each late mark before it adds two
cycles, and a UM t-Reassembly flush or a release of a bearer under way its
remaining slots (up to 8). A descriptor
accepted earlier sees the SN as not received, so ``RX_Next`` stays at the SN
until the mark, and an SN 32 or more beyond ``RX_Next`` is discarded as
outside the receive window. Such a PDU is not acknowledged, and the peer
sends it again. Four late marks can wait, and a further one is dropped, so
that its SN is marked only when a copy arrives again.

PDCP stage
~~~~~~~~~~

Each bearer has ``RX_NEXT``, ``RX_DELIV`` and ``RX_REORD`` (32 bits) and a
reception bitmap of 64 bits indexed by COUNT[5:0]. With N = pdcp_sn_len and
W = 2^(N-1), bits of pdcp_sn at and above N are ignored, and the COUNT is
derived from ``RX_DELIV`` as in the PDCP specification: HFN(``RX_DELIV``) + 1
if pdcp_sn < SN(``RX_DELIV``) - W, HFN(``RX_DELIV``) - 1 if pdcp_sn >=
SN(``RX_DELIV``) + W, else HFN(``RX_DELIV``). Let D = (COUNT - ``RX_DELIV``) mod 2^32. In this order:

1. D >= 2^31 (COUNT below ``RX_DELIV``): discarded, DUPLICATE_DISCARDS.
2. D >= 48 (beyond the store span): an AM PDU is discarded, SPAN_DISCARDS,
   and ``RX_NEXT`` becomes COUNT if that is above it.
   A UM PDU moves the window: every stored PDU below COUNT - 47 is delivered,
   then the stored PDUs consecutive from COUNT - 47, and ``RX_DELIV`` becomes
   the first COUNT at or above COUNT - 47 that is not stored. The PDU is then
   taken as in step 4.
3. The bitmap has the COUNT: discarded, DUPLICATE_DISCARDS.
4. Accepted. ``RX_NEXT`` becomes COUNT + 1 if that is above it. If COUNT
   equals ``RX_DELIV``, the PDU and the stored PDUs consecutive after it are
   delivered in COUNT order, and ``RX_DELIV`` moves past them. Otherwise the
   PDU is stored.

Then t-Reordering follows the PDCP specification, after an AM span discard
as after an accepted PDU. If it runs and ``RX_DELIV`` >= ``RX_REORD``, it
stops. If it does not run and ``RX_DELIV`` < ``RX_NEXT``, ``RX_REORD``
becomes ``RX_NEXT`` and it starts. Compares of COUNTs are modulo 2^32 on the
signed difference.

COUNTs that the sender discarded before sending them (discardTimer in the
PDCP specification) never arrive, so after such a gap of 48 or more the span
discards are all that the bearer sees. ``RX_NEXT`` moves up to the discarded
COUNT but not past it, so the t-Reordering expiry that follows moves
``RX_DELIV`` up to that COUNT at most, and a copy of the PDU then lies within
the span and is taken. ``RX_NEXT`` and ``RX_REORD`` can therefore lie up to W - 1 above
``RX_DELIV``. When later span discards have raised ``RX_NEXT`` further, the
expiry starts t-Reordering again with ``RX_REORD`` at the highest of them, so
a copy below that COUNT must arrive before the new run expires, or it is
discarded in step 1.

The span of 48 leaves 16 of the 64 slots free behind ``RX_DELIV``, for the
PDUs that are already in flight when a gap closes. A stored PDU keeps its
slot until the delivery unit has read it. A PDU accepted in step 4, a UM PDU
that moved the window included, can find its slot still holding a PDU that
the delivery unit has not read. It is not discarded. It counts as stored in
every respect: its bitmap bit is set, it raises ``RX_NEXT``, it takes part in
t-Reordering, and a gap closing, a window move or a t-Reordering expiry
delivers it. It waits in the lag queue of 12 places until its slot has been
read, and is then written into the slot. No PDU is discarded for lag, so
LAG_DISCARDS stays 0.

Delivery
~~~~~~~~

Delivered PDUs leave at ``dec_*`` with their COUNT, handle, SDU length and
bearer. The PDUs of one bearer leave in COUNT order. The order between
bearers is free. When several bearers have stored PDUs to deliver, the
delivery unit serves them in rotation, one descriptor a cycle. A PDU sent
straight on takes the egress write before a drain read. A drain that has
lost the egress write for 16 cycles in a row makes ``mac_ready`` low for one
cycle, so the idle slot reaches the delivery unit and the drain moves on.
The wait of a draining bearer is therefore bounded even under full load on
other bearers.

A drain command joins its bearer's slots waiting to be read only when each
of its slots lies less than 64 COUNTs above the bearer's drain head (the
oldest slot not yet read). Otherwise, or while an older command of the bearer
is held, it waits in a queue of 12 and is applied once the bearer has
drained. Held slots count as waiting to be read: they block stores into
their slots and count toward the drain backlog of 16.

A PDU in the lag queue is delivered like a stored PDU. When its COUNT is
read before it has been written into its slot, the delivery unit takes it
from the lag queue, so the PDUs of one bearer still leave in COUNT order.

The egress queue keeps the whole COUNT of each entry, so a window move of
the bearer while its entries wait at ``dec_*`` does not change the COUNT
that they carry.

Timers
~~~~~~

t-Reassembly (RLC) and t-Reordering (PDCP) count ticks of ``time_base``.
A timer started when ``time_base`` reads t expires when ``time_base`` reaches
t + duration (modulo 2^16, at most 32,767 ticks). The timer unit visits each
bearer once every 32 cycles, so an expiry is seen up to 32 cycles after the
tick, and a start takes effect at the next visit.

t-Reassembly starts when it does not run and ``RX_Next`` differs from
``RX_Next_Highest`` after a descriptor, and stops when they are equal. On
expiry in UM, every open slot of the bearer and every slot that keeps the
reference of an SDU left behind by a window move is discarded with its
reference given back, the reception map is cleared and ``RX_Next`` becomes
``RX_Next_Highest``. On expiry in AM, the t-Reassembly cause is raised for
the bearer, and the timer starts again if the edges still differ.

Expiries wait for idle slots of the pipeline as the other inserted
operations do, and the bearers of one timer take turns (section Where
requests meet). A UM expiry can give back 8 references, so it is carried out
only when the buffer-return queue has 24 free places, and the t-Reassembly
expiries of the bearers after it in the rotation wait behind it. Once a UM
expiry has waited 16 cycles, ``mac_ready`` stays low until no UM expiry
waits (section Flow control). With ``buf_ready`` high, a UM expiry is
carried out at most 50 cycles after it is seen, so at most 82 cycles after
the tick. Each configuration read, release attempt or other expiry carried
out before it adds one cycle, each UM expiry of another bearer or release
start carried out before it adds 8 cycles, and each cycle in which
``buf_valid`` is high and ``buf_ready`` low adds one cycle.

An expiry acts only on the run of the timer that expired. When a descriptor
stops the timer, or starts it again, before the expiry is carried out, the
expiry has no effect, and a timer that was started again expires at its own
deadline.

t-Reordering expiry follows the PDCP specification: every stored PDU below
``RX_REORD`` is delivered, then the stored PDUs consecutive from
``RX_REORD``. ``RX_DELIV`` becomes the first COUNT at or above ``RX_REORD``
that is not stored. If ``RX_DELIV`` < ``RX_NEXT``, ``RX_REORD`` becomes
``RX_NEXT`` and the timer starts again.

A t-Reordering expiry hands the delivered PDUs to the drain as a drain
command, which may have to be held (section Delivery). While a command is
held, an expiry is carried out when the queue of 12 held commands keeps a
place for it and for each descriptor and each t-Reordering expiry given a
place in the 13 cycles before. The expiry of a bearer that has no PDU left
to be read from the store and no command held needs no place, because its
command is applied at once, once no descriptor has been accepted for 12
cycles. Since ``mac_ready`` is low while a command is held, an expiry waits
for the drain, beyond the 13 cycles after the last descriptor was accepted,
only while 11 or more commands are held and its bearer has PDUs to be read
or a command held.

Status triggers
~~~~~~~~~~~~~~~

Each bearer has one pending bit for each cause. A raised cause sets its bit,
so repeated triggers merge while ``sts_ready`` is low. Bearers with a pending
bit are served in rotation. A trigger carries every pending cause of its
bearer and clears them when it is sent. A trigger does not change while it
waits at ``sts_*``, so a cause raised while a trigger of its bearer waits,
or at the edge where that trigger is sent, goes out in a later trigger.

Enabling and disabling a bearer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of 0 to the enable bit of an enabled bearer disables it and starts
its release. Descriptors that reach the header stage after the write are
discarded as for a disabled bearer. Those already past it are processed as
on an enabled bearer, and the release comes after them. The bearer's timers
are stopped, so an expiry that has not been carried out has no effect.

The release gives back at ``buf_*`` every reference that the bearer holds,
each exactly once and in any order: the reference of each open reassembly
slot and of each slot left behind by a window move, and that of each stored
PDU that is not yet delivered (at or above ``RX_DELIV``). PDUs already
delivered in COUNT order still leave at ``dec_*``, and the stored PDUs are
read back only after those have been read from the store into the egress
queue. The
release then clears the bearer's RLC and PDCP edges to 0, its reception map,
its reception bitmap, its reassembly slots and its timers. The handles count
in RETURNED and in no discard counter.

CFG0 reads the value last written, and bit 5 reads 1 from the write until
the release has ended. While bit 5 is 1 the bearer counts as disabled even
if its enable bit is written to 1 again, and a write of 0 to its enable bit
starts no second release, because the release under way already ends with
the state clear. A bearer enabled again therefore
takes its first descriptor only after its release has ended, with every edge
at 0, so that a new bearer starts at RLC SN 0 and COUNT 0. Enabling a
disabled bearer needs no operation of its own, because nothing changes the
state of a disabled bearer once its release has ended (or after ``rst_n``).

The release takes 8 consecutive slots of the pipeline, which start only when
the buffer-return queue has 24 free places (as a UM t-Reassembly flush), and
then a slot for each further attempt until none of the bearer's PDUs is left
to be read from the store. An attempt waits for an idle slot as an expiry
does. A stored PDU read back for the release waits for the buffer-return
queue apart from the drained PDUs of other bearers, so it never holds their
drains. It claims a place in the queue in the first cycle in which the queue
has 24 free places, and from then on the place counts as taken for every
condition on free places in this document. It enters the queue in place of a
buffer return of the PDCP stage in a cycle where that stage gives nothing
back. Reads from the store also wait for room in the egress queue, so with
``dec_ready`` low a release can wait for ``dec_*``. With ``dec_ready`` and
``buf_ready`` high and the PDCP stage giving nothing back, it takes about
one cycle for each stored PDU. A read-back that has claimed its place and
lost the port to the PDCP stage for 16 cycles in a row makes ``mac_ready``
low for one cycle, and the idle slot reaches the PDCP stage 9 cycles later,
since the pipeline never stalls. Under any load on other bearers, each
read-back therefore enters the queue at most 26 cycles after it has claimed
its place. Until it finds 24 free places it waits for room, so ``buf_ready``
held low, or returns that keep more than 8 places of the queue taken, can
delay the release without bound, while the drains of other bearers go on.
Other bearers carry on, and lose nothing: the release holds ``mac_ready``
low while it waits 16 cycles or more to start, for the 7 cycles after its
first slot, for one cycle for each attempt or read-back that has waited 16
cycles, and while the read-back PDUs count toward the drain backlog of 16
(section Flow control).

Buffer references
-----------------

Every accepted descriptor hands the block one reference. The block gives
back each reference exactly once, either in a descriptor at ``dec_*`` (one
for each SDU) or as a handle at ``buf_*``, and never gives back a reference
it was not given. The order of handles at ``buf_*`` is free. The release of
a disabled bearer gives back the references that it holds (section Enabling
and disabling a bearer). References held at a core reset are dropped with
the rest of the state.

Flow control
------------

The pipeline never stalls inside. Only ``mac_ready`` holds arrivals back. It
is low while any of these holds, and rises again once none holds:

- the post-reset initialisation is running,
- the egress queue holds more than 48 descriptors,
- the buffer-return queue has fewer than 20 free places of its 32,
- a bearer has 16 or more PDUs that are below ``RX_DELIV``, so already
  delivered in COUNT order, but not yet read from the store, the stored
  PDUs read back for a release counted with them,
- a PDU waits in the lag queue for its slot (section PDCP stage),
- a kind of inserted operation (t-Reassembly flush, t-Reordering expiry,
  AXI4-Lite configuration read, release of a bearer) has had an operation
  waiting 16 cycles for an idle slot, until one of that kind is inserted
  (section Where requests meet),
- a late mark (section Reassembly) waits for a slot, for one cycle,
- a UM t-Reassembly flush or the release of a bearer has taken its first
  slot, for the next 7 cycles, so that its 8 slots are consecutive,
- a UM t-Reassembly expiry or the release of a bearer has waited 16 cycles
  to start, until none of them waits (section Timers),
- a drain has lost the egress write for 16 cycles in a row, for one cycle,
- a stored PDU read back for a release has claimed its place in the
  buffer-return queue and lost the port to the PDCP stage for 16 cycles in
  a row, for one cycle (section Enabling and disabling a bearer),
- a drain command is held (section Delivery).

An in-order, unsegmented PDU accepted while the egress is idle and
``dec_ready`` is high leaves at most 14 cycles after it was accepted.

Where requests meet
-------------------

- A descriptor and a timer expiry of the same bearer: the expiry is inserted
  into the arrival pipeline as an operation, so the two take effect one after
  the other in pipeline order, and each sees the state that the other left.
  Which comes first is free.
- A descriptor and the drain of its bearer: delivery keeps COUNT order for
  the bearer. An in-order PDU is sent straight on only while its bearer has
  nothing to drain.
- A PDU and the unread PDU in its slot: the new PDU waits in the lag queue
  and is written once the older one has been read. A copy of the waiting PDU
  is discarded as a duplicate.
- A UM flush and a new segment of the same bearer: the flush takes 8
  consecutive slots of the pipeline, and a segment accepted after it is
  checked against the edges that the flush left.
- A UM window move and the segments right behind it: a segment accepted in
  the next cycle is checked against the edges that the move left, and one
  on a slot that the move left behind opens the slot and gives back the
  reference kept there.
- A descriptor and the disabling of its bearer: a descriptor that reaches
  the header stage before the CFG0 write is processed, and its references
  are then covered by the release. One that reaches it later, until CFG0
  bit 5 has fallen, is discarded.
- An AXI4-Lite access and traffic: a configuration write applies from the
  next descriptor that reaches the header stage. A configuration read uses an
  idle slot of the header stage's port. A counter clear and a same-cycle event
  leave 1.
- Inserted operations at one idle slot: a late mark goes first. The other
  operations fall into five kinds, configuration reads, release attempts,
  t-Reordering expiries, t-Reassembly expiries and release starts. Each kind
  counts the cycles for which it has had an operation waiting, and the kinds
  whose count has reached 16 go ahead of the others. The kinds take turns,
  starting after the kind served last, and within a kind the bearers take
  turns, starting after the bearer served last. Under full load an operation
  is therefore inserted at most 18 cycles after the previous one of its kind,
  or 17 cycles after it began to wait, plus one cycle for each operation of
  another kind, 8 for each UM t-Reassembly flush or release start, and two
  for each late mark inserted in between. An operation waits for at most one
  operation of each other bearer of its kind, and a t-Reordering expiry can
  also wait for room for its drain command (section Timers). Configuration
  reads issued back to back under full load therefore leave the release
  attempts their turns, and CFG0 bit 5 falls while the reads go on.

Resets
------

Both resets are synchronous and active low, and each must stay low for at
least 4 core cycles, so that the AXI4-Lite side sees at least two
``axi_clk`` edges. No port accepts a transfer at an edge where the reset of
the logic behind it is low: ``mac_ready``, ``dec_valid``, ``buf_valid``
and ``sts_valid`` are low in every cycle in which ``rst_n`` is low. ``axil_awready``, ``axil_wready`` and ``axil_arready``
are low while ``axil_rst_n`` is low. They are also low at every ``axi_clk``
edge after the first ``axi_clk`` edge at which ``rst_n`` is low, until the
core has initialised.
``rst_n`` can fall half an ``axi_clk`` period before an ``axi_clk`` edge, too
late for those readies (their output budget is 1,060 ps of the 2,352 ps
period). An AXI4-Lite write or read address accepted at the ``axi_clk`` edge
where ``rst_n`` is first low therefore completes with SLVERR and has no
effect, and a read returns 0.

``rst_n`` alone resets the core: window edges, bitmaps, slot valid bits,
queues, counters and configuration. After it rises, the block initialises the
rows of its state memories for 32 cycles. ``mac_ready`` and the AXI4-Lite
write and read address readies rise within 40 cycles. The AXI4-Lite side
is not reset. An access that was in progress completes, and a read whose
answer was lost returns 0.

``axil_rst_n`` alone resets the AXI4-Lite protocol logic. Accesses in
progress are dropped without a response. A write whose AW and W transfers
have both completed has taken effect, and one that lacks either has none.
Traffic and core state are not affected.

The MBIST status (``bist_done``, ``bist_fail``, BIST_STATUS and BIST_FAIL)
is cleared by ``bist_start`` and by a reset in which both resets are low
together, and is kept through ``rst_n`` alone.

Modes
-----

``test_mode`` and ``bist_mode`` change only while ``rst_n`` is low. While
either is 1, every valid and ready at ``mac_*``, ``dec_*``, ``buf_*``,
``sts_*`` and ``axil_*`` is low. The reset that ends a test clears all
pointers, valid bits and bitmaps before traffic resumes. Shifting the scan
chains loads every register of both clock domains, so a scan test ends with
``rst_n`` and ``axil_rst_n`` low together.

Memory BIST
-----------

With ``bist_mode`` 1, a pulse on ``bist_start`` runs a March C- on all 18
macros at the core clock. ``bist_done`` rises when it ends, and ``bist_fail``
with it if any macro failed. BIST_FAIL bits: 0 to 3 segment table, 4
configuration, 5 RLC receive state, 6 timer deadlines, 7 reception bitmap, 8
ingress queue, 9 egress queue, 10 to 17 descriptor banks 0 to 7.
