Enshrine-RRE specification
==========================

Enshrine-RRE is the downlink RLC reassembly and PDCP reordering engine of the
modem baseband. It accepts one segment descriptor a cycle from the MAC
demultiplexer, merges the segments of each RLC SDU, derives the PDCP COUNT,
discards duplicates, reorders each bearer and hands in-order descriptors to
the deciphering engine. Payload stays in shared memory, so the block handles
only descriptors and buffer handles. The block is implemented flat in ASAP7 at
850 MHz, with 18 SRAM macros, memory BIST and scan. The top module is
``rre``.

What the ports and registers show is specified in the interface document,
and this document gives the plan of the implementation. Each measured figure
names the run that produced it: trial syntheses and placements of named
commits, the sign-off runs in the run records, and runs of the testbench.
Timing from a trial placement uses wires estimated from placement. Every
other cell count, area, delay and voltage drop below is planned. Figures that rest on the SRAM models are estimates, because
those models are abstract and have typical timing only.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - Core clock
     - 850 MHz (1,176 ps)
     -
   * - AXI4-Lite clock
     - 425 MHz, divided from the core clock
     -
   * - Bearers
     - ``NUM_BEARERS`` between 24 and 32, the value nearest 50,000 cells
     - 24
   * - Cells
     - about 50,000, of which about 20,000 in the edge register file
     - 89,645 with 14,857 flops after synthesis (the release 1.0 run,
       commit 2ec5961), 81,838 with 13,526 flops at commit 0e17dda
   * - Macros
     - 18, 7,750 um2
     -
   * - Core
     - about 202 x 135 um
     - 224.2 x 149.0 um, 56.3% at the floorplan (trial placement of commit
       0e17dda), 62.7% after placement and 64.3% with taps in the final
       database (the release 1.0 run)
   * - Setup at SS
     - positive slack at 1,176 ps
     - worst +9.6 ps at sign-off (the release 1.0 run, commit 2ec5961, on
       the ``axil_rst_n`` feed-through), +12.0 ps at the registers; -14.3 ps
       at 10 endpoints after detailed routing, before the ECO's setup step
   * - Segment rate
     - one segment a cycle
     - 1.0 (bench run workload)
   * - Latency of an in-order PDU
     - 10 cycles, 14 allowed
     - 11 cycles (bench run workload)
   * - MBIST
     - 50,000 cycles allowed
     - 5,125 cycles (bench run mbist)
   * - Scan
     - 16 chains, lengths within 10%
     - 16 chains of 928 and 929 flops (the release 1.0 run)

Size
----

The requirements estimate about 50,000 cells and let the bearer count be
set between 24 and 32 after a trial synthesis, to the value whose cell count
comes nearest 50,000. Trial synthesis (Yosys, flat, LVT cells first,
scan-ready flops) gave 87,565 cells with 14,162 flops at 32 bearers. At 24
bearers the trial synthesis of commit 10146fd gave 75,606 cells with 12,171
flops, so ``NUM_BEARERS`` is 24. The queue of held drain commands, added
after that, raised the count to 85,059 cells with 13,429 flops (synthesis in
the CI run of commit 9184f5f). Commit 0e17dda registered the drain query and
the cut-through COUNT (section Drain query), which brought the count down to
81,838 cells with 13,526 flops (trial placement of commit 0e17dda). The lag
queue (section Lag queue) adds 4,466 cells and 847 flops, to 86,304 cells
with 14,373 flops (``make synth`` on commit 0fdde27 with and without the lag
queue). With the timer generations, the late marks and the release of a
bearer as well, synthesis gives 89,673 cells with 14,857 flops (``make
place`` of commit 55921b6), about 1.8 times the estimate of the
requirements. The outline stays the one sized at the freeze, so the starting
utilisation rises from 56.28% to 59.39%. The rate does not
depend on the bearer count, and the macros keep their sizes, so rows for
bearers 24 to 31 are unused.

The largest groups of flops are counted from the RTL at 24 bearers in the
table. The rest are pipeline registers, collar registers, timer flags and
small queues. Besides its flops, the edge register file carries three read
ports of 24 rows.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
   * - Edge register file, 24 x 132
     - 3,168
   * - Pending-read masks of the delivery unit, 24 x 64
     - 1,536
   * - Egress queue, COUNT[31:13] of 64 entries
     - 1,216
   * - Scan bypass registers of the 18 macros
     - 1,098
   * - Buffer-return queue, 32 x 32
     - 1,024
   * - Event counters (8 x 32) and timer durations (24 x 24)
     - 832
   * - Held drain commands, 12 x 101
     - 1,212
   * - Drain heads, a 32-bit COUNT a bearer
     - 768
   * - Lag queue, 12 x 65
     - 780
   * - Total of these groups
     - 11,634
   * - Whole block (trial synthesis of the lag queue)
     - 14,373

Units and pipeline
------------------

Every stage runs every cycle and the pipeline never stalls inside. Flow
control acts only at ``mac_ready`` (the interface document, section Flow
control). A stage name below also names the cycle in which a descriptor is in
that stage, counted from the cycle of the MAC handshake (A0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - A0
     - ingress
     - MAC handshake, input register, write of the 64-bit pass-through half
       (handle, length, PDCP SN) into the ingress FIFO
   * - H1
     - header
     - bearer configuration read, RLC edges read from the arrival port
   * - H2
     - header
     - SN check against the RLC receive window, poll detection, ingress
       FIFO read
   * - R1
     - reassembly
     - segment-table lookup, RLC status and reception-map read,
       ``RX_DELIV[17:0]`` read for the AM store span
   * - R2
     - reassembly
     - window check repeated on the snooped edges, UM window move,
       byte-range merge, AM store span check, ingress FIFO entry consumed
   * - R3
     - reassembly
     - SDU completion, segment-table, RLC edge and reception-map update,
       return of merged segments
   * - P1
     - PDCP
     - reception bitmap (read from R3) and PDCP edges from the arrival port,
       with forwarding of the P2 and P3 updates, drain query for the item's
       bearer and slot
   * - P2
     - PDCP
     - COUNT derivation, span and duplicate check, slot and drain check on
       the registered answer of the query
   * - P3
     - PDCP
     - bitmap and edge update, store write, lag queue or cut-through, drain
       command, t-Reordering start and stop requests, ``RX_DELIV[31:13]``
       read from the delivery port for a cut-through PDU
   * - D1
     - delivery
     - bank write from the store register, egress queue write, from the
       cut-through register with the COUNT read at P3, or from a drain read
   * - D2
     - delivery
     - output register at ``dec_*``, fed from the egress queue

The timer unit is not a stage. It scans one bearer a cycle against
``time_base``, detects expiries and writes the deadlines of timers that were
started (section Timer scan). The control unit holds the AXI4-Lite slave,
the event counters, the timer durations and the MBIST status. The events
reach the counters through one register, because the port handshakes behind
them arrive late in the cycle, so each is counted one cycle after it happens
(the interface document, section Registers).

Edge register file
~~~~~~~~~~~~~~~~~~

The window edges of each bearer sit in the flop register file
``rre_edge_regfile``. A row holds ``RX_Next`` and ``RX_Next_Highest`` (18
bits each) and ``RX_NEXT``, ``RX_DELIV`` and ``RX_REORD`` (32 bits each), so
132 bits a bearer and 3,168 flops at 24 bearers. It has four read ports. The
arrival port reads the RLC columns at H1 and the PDCP columns at P1, each
with its own bearer address. The reassembly port gives ``RX_DELIV[17:0]``
of the R1 item's bearer (section AM store span). The timer port serves the
timer scan. The delivery port gives ``RX_DELIV[31:13]`` of the P3 item's
bearer, which becomes the upper part of a cut-through PDU's COUNT (section
COUNT in the egress queue).

The file has two write ports, the RLC columns from R3 and the PDCP columns
from P3. Timer expiries reach the edges as operations inserted into those
stages. Every edge update closes in one cycle. In the PDCP stage the result
of the P2 item, or the P3 register, is forwarded to the P1 item of the same
bearer, so the loop runs from the P2 register through the 32-bit modular
compares, the edge select and the P1 forwarding select back to the P2
register. The bearer compares behind the forwarding selects, P1 against P2
and P3 and P2 against P3, are made a cycle earlier and registered, so the
selects come from registers. The P3 item adds its offsets to its base and
writes the file at the end of its cycle. Stages that carry a copy of a
bearer's edges snoop the write bus and replace their copy on a bearer match,
so a segment and a timer expiry on one bearer always see each other. The
loop is the main timing risk of the block (section Timing budgets).

Memory ports
~~~~~~~~~~~~

Each memory that is read and later written is read and written by one unit,
within R1 to R3 or P1 to P3, and that unit forwards every update still in
flight to its read stage. When a read and a write meet on one row of a
two-port macro, the wrapper returns the write data from its forwarding
register instead of the macro's read data.

.. list-table::
   :header-rows: 1

   * - Memory
     - Read port
     - Write port
   * - Ingress FIFO
     - header, H2
     - ingress, A0
   * - Segment table
     - reassembly, R1
     - reassembly, R3
   * - Bearer configuration
     - header, H1, and AXI4-Lite reads in idle H1 slots
     - AXI4-Lite writes, and the clear after ``rst_n``
   * - RLC receive state
     - reassembly, R1
     - reassembly, R3
   * - Timer deadlines
     - timer scan
     - timer scan, its only writer
   * - Reception bitmap
     - PDCP, P1
     - PDCP, P3
   * - Descriptor banks (single port)
     - delivery drain, D1
     - store register at D1, loaded by a P3 store or, in a cycle without
       one, by the lag queue, and winning over a drain read
   * - Egress FIFO
     - delivery, when the head register of the queue is free
     - delivery, D1

A drain read that loses its bank to a store write waits one cycle. The
arrival pipeline starts and stops timers by setting request flags, one per
bearer and timer, because the deadline macro has one write port and several
stages start timers. The timer scan writes the deadline on its next visit,
within 32 cycles, and treats a requested timer as running and unexpired until
then.

Drain query
~~~~~~~~~~~

A PDU may be written only into a slot that the drain has read, and it may
be sent straight on only while its bearer has nothing to drain. The PDCP
stage therefore asks the delivery unit about the P1 item's bearer and slot
(COUNT[5:0]). The drain answers with the state that will stand in the next
cycle, so a read issued in the cycle of the query is taken off, and the
slots of commands that arrive, wait in the queue or apply in that cycle are
added. It answers with two bits, whether the slot is still to be read and
whether the bearer is draining. A slot also counts as still to be read while
an entry of the lag queue waits for it. A bearer counts as draining while it
has slots to read, a command arriving or held, a read in flight, an entry in
the capture buffer in front of the egress queue or a read-back in the
read-back buffer (section Release of a bearer). Both bits are registered
into P2, where the drain command of a P3 item of the same bearer is added. A
PDU whose slot is still to be read goes to the lag queue.

The drain keeps the bearer of the head of its command queue and the bearer
of each arriving command one-hot in registers. The compare of an arriving
command against the held queue is made as the command arrives and
registered, and the fit test (section COUNT in the egress queue) reads the
head of the bearer that the PDCP stage asked for through a registered
one-hot bearer, a cycle before that bearer's command arrives.

AM store span
~~~~~~~~~~~~~

The reassembly unit marks an AM SDU received at R3, and the PDCP stage finds
at P2 whether the store can take it. An SDU that RLC has marked must not be
discarded for the store span, because uplink RLC would then acknowledge a
PDU that was dropped (DR-16 in the design review). The decision is P2's, on
the ``RX_DELIV`` that the SDU meets there, and the mark follows it. R2 marks
at once only an SDU that P2 cannot discard for the span, and leaves every
other one to a late mark. R1 reads ``RX_DELIV[17:0]`` of its item's bearer
from the reassembly port of the edge register file and takes the PDCP edge
write of the same cycle. R2 derives the distance D of the SDU's PDCP SN (the
descriptor's, or for a completed SDU the one of the segment at offset 0) in
N bits, as P2 does.

The items of the bearer at R3, P1, P2 and P3, those that entered the
pipeline in the four cycles before the SDU, have not yet moved the
``RX_DELIV`` that R2 sees. They cannot be forwarded, because the items at R3
and P1 have not reached the PDCP stage. An AM bearer has no window move, so
its ``RX_DELIV`` only grows, and D falls by that growth between R2 and P2.
An arrival moves ``RX_DELIV`` by at most 48, to the first COUNT above it that
is not stored, so four arrivals lower D by at most 192. A t-Reordering
expiry moves it to ``RX_REORD`` or beyond, which after a span discard can lie
up to 2^(N-1) - 1 ahead (section AM receive span), so D at P2 can then take
any value. R2 acts as follows.

- No expiry of the bearer among the four, and D below 48 or at least
  2^(N-1) + 256: P2 finds the SDU within the span or below ``RX_DELIV``,
  never beyond the span, so it is marked at R3.
- Any other D, or an expiry of the bearer among the four: the SDU is not
  marked, does not raise ``RX_Next_Highest`` and does not close an open slot
  of its SN. P2 judges it like any PDU. If P2 discards it for the span (or
  for its slot), nothing has marked it. If P2 takes it, stored, delivered or
  as a duplicate, the reassembly unit sees at P3, three cycles after R3, that
  no span or lag discard was counted, and queues a late mark.

The margin of 256 covers the 192 and reduces the compare to the upper bits
of D. The expiries ahead are found at R1 by comparing the item's bearer with
the expiries at R2 and R3 and in two history registers behind R3, and the
result is registered into R2, so the R2 decision gains one gate. P2 asserts
that no SDU marked at R2 is discarded for the span.

A late mark is an operation inserted like an expiry. It carries the bearer
and the RLC SN through the header stage, and at R2 it acts as a kept AM full
SDU without a PDU: it marks the SN if it is within the receive span and not
yet marked, moves ``RX_Next`` when the SN is at the edge, raises
``RX_Next_Highest``, and closes an open slot of the SN with its reference
given back at R3.

No register shows ``RX_Next`` or the reception map (the interface document,
section Registers), and a status trigger carries only its causes. The RLC
state is therefore seen only in pipeline order, by the window checks of later
items at R2 and by the t-Reassembly starts and stops at R3, which drive the
status triggers. A mark reaches that state either at the SDU's own R3, for
an SDU that P2 cannot turn into a span discard, or at the R2 of a late mark,
which is inserted only after P3 has taken the SDU. An SDU that is
discarded for the span is therefore never seen as received, in any order of
events, and a later copy of its SN is accepted again. Between the SDU and its
late mark a later descriptor sees the SN as not received, so a copy is
accepted by RLC and discarded by PDCP as a duplicate, and ``RX_Next`` stops
at the SN until the mark.

The late mark is queued in the cycle after P3 and does not wait 16 cycles
for an idle slot: ``mac_ready`` falls for one cycle at once. An SDU accepted
in cycle k is at P3 in cycle k + 9, its late mark is inserted in cycle k + 11
and reaches R2 in cycle k + 16, and each late mark ahead of it in the queue
adds two cycles, and a flush or a release under way its remaining slots.
A descriptor at R2 before the mark sees
``RX_Next`` held at the unmarked SN. With SNs in order, one 32 beyond that SN
comes at least 32 cycles later and is checked after the mark. With SNs out
of order it can come sooner and is then discarded as outside the receive
window (DR-48 in the design review). Its SN is not acknowledged, so the peer
sends it again, and no delivered SDU is lost. The queue holds four late
marks. A jump of ``RX_DELIV`` or an expiry defers at most the four SDUs of
the bearer behind it, and the queue is emptied at one mark every two cycles.
A late mark that finds the queue full is dropped, and its SN is marked when
a copy of the SDU arrives again, which the peer sends because the SN was not
acknowledged. SDUs near the half window below ``RX_DELIV`` each take a late
mark too, so a run of them can fill the queue. They can only be copies sent
long after the edge has passed them, and a dropped mark costs the peer a
retransmission, not an SDU.

Without the late mark, normal traffic would lose PDUs. When a gap closes
with many PDUs stored, ``RX_DELIV`` jumps by up to 48, and the next in-order
PDUs at full rate see the old ``RX_DELIV`` at R2 for four cycles. PDCP takes
them at P2, and their late marks follow. The same holds for the SDUs that
follow a t-Reordering expiry of their bearer.

Release of a bearer
~~~~~~~~~~~~~~~~~~~

A CFG0 write that clears the enable bit of an enabled bearer makes the
bearer busy in the operation inserter, in the cycle after the write reaches
the configuration macro, and queues its release (DR-24 in the design
review). The header stage samples the busy bit with the configuration at H1,
and a busy bearer counts as disabled. CFG0 bit 5 reads the busy bit.

The release is an inserted operation of 8 consecutive slots, taken with the
flush machinery and under the same start condition of 24 free places. Each
slot closes the reassembly slot of its index and gives its reference back at
R3, as a flush slot does. The last slot clears the RLC edges and the
reception map in its R3 write and stops t-Reassembly, and then passes to the
PDCP stage, where it is the first attempt of the PDCP part. At P2 an attempt
looks at the registered answer of the drain query for its bearer and at the
bitmap:

- while the bearer is draining, the attempt has no effect and another
  follows,
- with stored PDUs, it issues a drain command for every bit of the bitmap,
  from the oldest stored slot, clears the bitmap in its P3 write and marks the
  bearer as returning, and another attempt follows,
- with nothing stored and nothing draining, it writes 0 to the PDCP edges,
  clears the running flag, ends the returning mark and the busy bit, and the
  release has ended.

Every attempt stops t-Reordering if it runs. The result of each attempt
goes from P3 back to the operation inserter, which holds one attempt in the
pipeline at a time and inserts a further one as a single slot, with the
wait of an expiry for an idle slot.

The delivery unit sends the reads of a returning bearer to the
buffer-return queue in place of the egress queue. The drain marks a pick as
a read-back when it loads a returning bearer, and the bank data of a
read-back goes to a read-back buffer of three handles instead of the
capture buffer. A read-back that waits for the queue therefore never holds
the drain reads of other bearers, which go on through the capture buffer.
The drain counts the read-backs issued and not yet taken by the queue.
While three are counted, a returning bearer leaves the rotation and a pick
of one is dropped, so the buffer never overflows and the other bearers keep
their turns. A read-back leaves the buffer two cycles after its read at the
earliest, so three places let a released bearer be read at one a cycle
while the queue takes one a cycle. The read-back takes its read off the
egress reservation count in the cycle after the read.

The head of the read-back buffer claims a place in the return queue in a
cycle with 24 free places, and the queue counts a claimed place as taken
from then on, so every start condition and watermark sees it (section
Flow-control thresholds). The read-back enters through the return port of P3
in a cycle where P3 gives nothing back, the same cycle as its claim if it
can. Room and port are therefore never needed in one cycle. The 16-cycle
count of lost ports (the interface document, section Enabling and disabling
a bearer) runs from the cycle after the claim and only while the claim is
held, so its inputs are registers, and the idle slot that it forces always
lets the read-back in, at most 26 cycles after the claim.

Nothing of a busy bearer follows a release item through the pipeline. A
descriptor of a busy or disabled bearer fails the static checks, and since
such a descriptor is no longer an RLC item it neither reads nor writes the
RLC state. Expiries and late marks of a busy bearer are dropped in the
inserter, and the bearer's attempts are one at a time. The release therefore
clears the edges, the map and the bitmap only in its own writes at R3 and P3
and leaves the forwarding and the edge update loop unchanged.

The reads of the release wait behind the bearer's delivered PDUs, because an
attempt issues its command only when the bearer is not draining, so the
returning mark sends only stored PDUs to the buffer manager. An attempt
also waits while the lag queue holds an entry of the bearer, because such a PDU has its bitmap bit but its slot is
not yet written. While a bearer is busy its stored PDUs are not delivered,
and its descriptors and expiries have no effect, so its state is clear when
the release ends and stays clear until it is enabled again. Enabling a
bearer therefore needs no operation, and no operation has to be ordered in
front of its first descriptor.

Lag queue
~~~~~~~~~

A PDU that P2 accepts for the store can find its slot still holding a PDU
that the drain has not read. This happens to a PDU far ahead that is in
flight when a long gap closes, to a PDU behind a drain backlog above 16, and
to a UM PDU whose window move hands the drain the PDU stored 64 COUNTs below
it in the same slot (DR-17, DR-26, DR-27 and DR-43 in the design review).
Such a PDU is kept. P2 treats it exactly as a stored PDU, so it sets the
bitmap bit, raises ``RX_NEXT`` and runs the t-Reordering rules, and a gap
closing, a window move or an expiry delivers it as any stored PDU (DR-30).
Only its write differs. At P3 it goes to the lag queue in the delivery unit
in place of the store register, and it is written into its slot once the
drain has read the slot.

P2 sends a PDU to the lag queue when the registered answer of the drain
query says that its slot is still to be read, when the drain command of the
P3 item of its bearer covers the slot, or when the PDU moves the window and
the bitmap has the bit of its slot. This decision only selects where the PDU
goes at P3, so it is not part of the edge update loop.

The queue has 12 entries. Each holds the bearer, the slot, the handle, the
length and one of three states.

.. list-table::
   :header-rows: 1

   * - State
     - The entry waits for
     - Then
   * - behind
     - an older entry of the same slot, whose index it keeps, to leave the
       queue
     - ready when a drain read took the older entry, unread when the older
       entry was written
   * - unread
     - the drain's read of the PDU in its slot
     - ready
   * - ready
     - the bank write, or a drain read that takes it
     - leaves the queue

The drain reads a slot once for every PDU written into it, in COUNT order,
so the first read of the slot after a PDU has been found waiting is the read
of the PDU before it. An entry arrives as behind when an older entry of its
slot is still in the queue, or as ready or unread when that entry leaves in
the same cycle by a read or by its write. Otherwise it arrives as unread
when the store register holds a write to its slot, as ready when the drain
read the slot in one of the cycles in which the PDU was at P1, P2 or P3, and
as unread in every other case. The count starts at P1 because the answer of
the query already takes off a read made in the cycle of the query.

In a cycle in which P3 stores nothing, the first ready entry is loaded into
the store register and leaves the queue, and the bank is written in the next
cycle. A ready entry on the slot that the drain has picked is not written,
because the read takes it, and no other entry is written in that cycle.

The queue closes these hazards.

- The drain must never read the slot for a waiting PDU's COUNT while the
  slot still holds the PDU before it. A drain command that covers the
  waiting COUNT lies 64 or more COUNTs above that PDU, so it joins the
  pending slots only after that PDU has been read (section COUNT in the
  egress queue), and the entry is then ready. A drain read of a slot that
  has a ready entry takes the entry's handle and length in place of the
  bank data, and the entry leaves the queue.
- The drain query sees every entry, so a later PDU of the same slot waits
  too, behind it. A waiting PDU whose COUNT is due belongs to a drain
  command that is at P3, arriving, held or pending, so its bearer counts as
  draining and no later PDU of the bearer is sent straight on ahead of it.
  The drain reads the slots of a bearer in COUNT order from its head, so the
  PDUs of a bearer leave in COUNT order.
- The bitmap bit of a waiting PDU is set at P3, so a copy that arrives while
  it waits is discarded in step 3 of the PDCP stage (the interface document),
  and a copy after its delivery in step 1.
- The bank write needs the store register, which a P3 store takes first.
  ``mac_ready`` is low while the queue holds an entry, so P3 stores end
  within 11 cycles of the first entry. From then on each cycle writes the
  first ready entry, unless the drain's picked slot has a ready entry, which
  then leaves with that read. A ready entry therefore leaves within 11
  cycles plus one for each ready entry ahead of it, at most 23 cycles,
  unless the egress holds a drain read back.
- A waiting PDU issues at most one drain command, as a stored PDU does. The
  11 descriptors in flight therefore still add at most 11 commands, the held
  one and those fit in the queue of 12, and the rule that holds a command
  until its bearer has drained is unchanged.

The RTL asserts that no PDU arrives at a full queue and that at most one
ready entry matches the drain's picked slot.

Inserted operations
~~~~~~~~~~~~~~~~~~~

Work that needs a memory owned by a pipeline unit enters the pipeline as an
operation in a slot that no arrival uses. An operation that has waited 16
cycles for such a slot gets one by ``mac_ready`` falling.

.. list-table::
   :header-rows: 1

   * - Operation
     - Owner
     - Slots
     - Start condition
   * - UM t-Reassembly flush
     - reassembly unit
     - 8 consecutive, ``mac_ready`` low for the 7 after the first
     - return queue has at least 24 free places
   * - t-Reordering expiry, a bitmap walk
     - PDCP stage
     - 1
     - idle slot, and room in the command queue (below)
   * - AXI4-Lite configuration read
     - header stage
     - 1
     - idle H1 slot
   * - Late mark of an AM SDU (section AM store span)
     - reassembly unit
     - 1
     - the next slot, ahead of every other operation
   * - Release of a disabled bearer (section Release of a bearer)
     - reassembly unit and PDCP stage
     - 8 consecutive, then 1 for each further attempt
     - 24 free places in the return queue for the first, idle slot for the
       others, one attempt in the pipeline
   * - Initialisation after ``rst_n``
     - every owner of a state memory
     - 32 cycles
     - ``rst_n`` rises

The start condition of the flush is derived in section Sizing decisions. An
expiry that cannot start stays pending until it can. Once a UM flush has
waited 16 cycles, for room or for a slot, ``mac_ready`` stays low until no
UM flush is left waiting. Arrivals that each give back two references could
otherwise keep the return queue above the start condition for good, and with
``mac_ready`` low the queue empties while ``buf_ready`` is high (section
Flow-control thresholds).

A late mark takes the next idle slot, and ``mac_ready`` falls for it at
once. The other operations form five kinds: configuration read, release
attempt, t-Reordering expiry, t-Reassembly expiry and release start. In the
four kinds that several bearers can have waiting, a round-robin arbiter
(``rre_round_robin``) picks the first waiting bearer after the one served
last. The pick is registered, so the choice among the bearers stays off the
path from ``mac_valid`` to the ready register. A pick whose pending bit has
been cleared since is not offered, and a kind offers nothing in the cycle
after it was served, while its pick moves on. Each kind has a 4-bit count of
the cycles in which it had an operation to offer and was not served, cleared
when it is served or has nothing to offer. A kind whose count has reached 15
is due. It makes ``mac_ready`` low in the next cycle, and again until it is
served, and due kinds go ahead of the others. The kinds are offered in
rotation from the one after the kind served last. A kind that keeps having
work, such as CFG0 polled back to back, is served once and then waits 16
cycles again, while every other due kind is served in the next idle slots
(DR-49 in the design review). A pick that is a flush waiting for room offers
nothing, so the t-Reassembly expiries of the bearers after it in the rotation
wait behind it.

A t-Reordering walk can issue a drain command that has to be held (section
COUNT in the egress queue). Descriptors are accepted only while no command
is held, and the queue of 12 is sized for the held command and the 11 items
in flight behind it (section Flow-control thresholds). An item's command
reaches the queue 10 cycles after A0. A walk is inserted under one of three
conditions.

- No command is held, as for a descriptor.
- The queue has a place for the walk and for each descriptor and walk that
  entered A0 in the 12 cycles before the previous cycle, and for one item of
  the previous cycle. The window is a cycle longer than needed. The test
  reads the queue's valid bits and a 12-bit history of such items, all
  registers, and its result is registered.
- The bearer has no slot to read and no command held in the drain
  (``drain_clear``, registered there), and no descriptor entered A0 in the
  last 12 cycles. Its command then applies at once, or takes the place of
  the head of the queue when that applies in the same cycle, so it never
  adds to the queue. Only a descriptor could give the bearer a command ahead
  of the walk, because a bearer has one walk at a time, and ``drain_clear``
  shows a command 12 cycles after its item entered A0.

Such a walk is not counted in the history. A release attempt issues its
command only while its bearer is not draining, so it never adds to the queue
either. With ``mac_ready`` low while a command is held, a walk waits for the
queue only while 11 or more commands are held and its bearer has slots to
read or a command held. The RTL asserts that no command arrives at a full
queue.

Timer scan
~~~~~~~~~~

The timer scan visits one bearer a cycle over all 32 bearer numbers, so each
bearer is visited once every 32 cycles at any bearer count. At a visit it
reads the bearer's deadline row, the timer durations of CFG1 and the bearer's
edges from the timer port, and it writes the row back when a timer starts,
stops or expires.

.. list-table::
   :header-rows: 1

   * - Bits of the deadline row
     - Content
   * - 15:0
     - t-Reassembly deadline
   * - 16
     - t-Reassembly running
   * - 32:17
     - t-Reordering deadline
   * - 33
     - t-Reordering running
   * - 45:34
     - zero

A started timer's deadline is the registered ``time_base`` at the visit plus
the duration. A start waits up to 32 cycles for its visit, and an expiry is
seen at the first visit after the deadline, so an expiry can come up to
2 x 32 cycles after the start plus the duration. A CFG1 write changes the
duration in the control unit's flops at once, so it applies from the next
start of that timer, and a running timer keeps its deadline (DR-23 in the
design review).

Each timer of each bearer has a generation of three bits, kept by the unit
that starts the timer (the reassembly unit for t-Reassembly, the PDCP stage
for t-Reordering) and stepped at every start request. An expiry that waits for
its slot is dropped when its timer is started or stopped. An inserted expiry
carries the generation of its timer as read at its insertion, and it is
carried out at R2 (t-Reassembly) or P2 (t-Reordering) only if the generation
has not changed and the timer still runs, which for t-Reassembly means that
the edges still differ. A stale expiry is dropped there with no effect, so a
timer that was started again after its expiry was inserted expires only at
its own deadline (DR-38 in the design review).

The generations are compared a stage early, at R1 and P1, on the registered
values and the start that the stage ahead makes in that cycle, and the start
of the next cycle is taken off at R2 and P2, so the compare stays out of the
edge update loop. Between the insertion and the compare at P1, at most seven
items of the bearer reach P3 (one a cycle), so at most seven starts fall in
between and three bits tell the generations apart. At R1 the figure is four.

Memories
--------

The 18 macros are the ASAP7 fake SRAMs of the platform. Sizes are taken from
their LEF views. Every macro sits behind a wrapper (``rre_mem_2p_*`` or
``rre_mem_1p_*``) that holds its BIST collar and scan bypass (section Test).
The wrappers carry their own simulation models, because the models shipped
with the fakeregfile macros do not match the pins of their LEF views.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - BIST_FAIL bits
   * - Segment table
     - ``fakeregfile_128x64``
     - 4
     - 8.360 x 33.600
     - 4 x 280.90 = 1,123.58
     - 0 to 3
   * - Bearer configuration
     - ``fakeregfile_32x46``
     - 1
     - 6.080 x 16.800
     - 102.14
     - 4
   * - RLC receive state
     - ``fakeregfile_32x46``
     - 1
     - 6.080 x 16.800
     - 102.14
     - 5
   * - Timer deadlines
     - ``fakeregfile_32x46``
     - 1
     - 6.080 x 16.800
     - 102.14
     - 6
   * - Reception bitmap
     - ``fakeregfile_64x64``
     - 1
     - 8.360 x 28.000
     - 234.08
     - 7
   * - Ingress FIFO
     - ``fakeregfile_64x64``
     - 1
     - 8.360 x 28.000
     - 234.08
     - 8
   * - Egress FIFO
     - ``fakeregfile_64x64``
     - 1
     - 8.360 x 28.000
     - 234.08
     - 9
   * - Descriptor banks
     - ``fakeram_256x64``
     - 8
     - 16.720 x 42.000
     - 8 x 702.24 = 5,617.92
     - 10 to 17
   * - Total
     -
     - 18
     -
     - 7,750.18
     -

The organisation of each memory follows the data flow.

- The segment table holds 512 records. An open SDU holds a context record
  (handle and PDCP SN) and a coverage record (two byte ranges and the
  last-segment flag). Macros 0 and 1 hold even SNs and macros 2 and 3 odd
  ones, at row {bearer, SN[2:1]}, so each bearer can reassemble 8 SNs.
- The three ``fakeregfile_32x46`` macros hold one row per bearer. The RLC
  receive-state row keeps the 32-bit reception map in 32 of its 46 bits.
- The reception bitmap has one row per bearer and one bit per COUNT[5:0].
  Rows at and above the bearer count are unused.
- The descriptor banks are interleaved by COUNT. The bank is COUNT[2:0] and
  the row is {bearer, COUNT[5:3]}, which gives each bearer 64 slots. A slot
  holds the handle and the length only. The drain takes the COUNT of each
  slot from its bearer's drain head.
- The egress FIFO row holds handle (32 bits), length (14), bearer (5) and
  COUNT[12:0], exactly 64 bits. COUNT[31:13] of each row sits in 64 x 19
  flops beside the macro, so every queued entry keeps its whole COUNT
  (section COUNT in the egress queue).
- The deadline macro holds the row of section Timer scan.

The configuration macro holds CFG0 only. After every ``rst_n`` its rows are
cleared to zero, one bearer a cycle, during the initialisation and before
``core_ready`` (``rst_n`` and not initialising) lets the AXI4-Lite port
accept. The two timer durations of CFG1 (24 x 24 bits) are kept in flops in
the control unit, because the timer scan needs them on every visit and the
macro's only read port belongs to H1 (DR-23 in the design review). No
function uses a write mask, so every macro ties it, and its pins need
neither collar nor hold buffers.

All pins of a macro are on M4 along its west edge in orientation R0. The
signal pins that carry a function are counted below, because they set the
channel widths of the floorplan.

.. list-table::
   :header-rows: 1

   * - Macro
     - Inputs with hold buffers
     - Read-data outputs
   * - ``fakeregfile_128x64``
     - 80 (7 + 7 address, 2 enables, 64 data)
     - 64
   * - ``fakeregfile_64x64``
     - 78 (6 + 6 address, 2 enables, 64 data)
     - 64
   * - ``fakeregfile_32x46``
     - 58 (5 + 5 address, 2 enables, 46 data)
     - 46
   * - ``fakeram_256x64``
     - 74 (8 address, chip and write enable, 64 data)
     - 64

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port ``clk``
     - 1,176 ps in func and mbist, 10 ns in shift
     - every register and macro
   * - ``axi_clk``
     - output pin of the clock-gate wrapper ``u_axil_clock_gate``, master
       ``clk``, edges 1, 2 and 5
     - 2,352 ps
     - AXI4-Lite slave

The chip's clock controller gives the phase of the divided clock as the
strobe ``axi_clk_en``, which is high in every second core cycle. The block
gates ``clk`` with it in an ICG wrapper near the clock root, so the AXI side
sees a 425 MHz clock with the controller's phase and both domains share one
tree. The gate passes the high phase of every second ``clk`` period, so
``axi_clk`` rises at edge 1, falls at edge 2 and rises again at edge 5 of
``clk``, with a duty cycle of 25%. The generated clock in the SDC is true only
while the strobe alternates, so the interface document requires that, and the
testbench asserts it. In shift the test enable of the gate is held by
``test_mode``, so every register shifts on ``clk``.

Paths between the two domains are timed as synchronous paths of one tree.
From ``axi_clk`` to ``clk`` and from ``clk`` to ``axi_clk`` the tightest
pair of edges is one core period apart, so such paths get 1,176 ps.

Both resets are synchronous and active low, because ASAP7 scan flops have no
asynchronous reset. A synchronous reset clears a register at the first edge
that samples it low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronous to
     - Input budget
     - Minimum low time
     - Clears
   * - ``rst_n``
     - ``clk``
     - 400 ps
     - 4 core cycles
     - the core, then 32 cycles of memory initialisation
   * - ``axil_rst_n``
     - ``axi_clk``
     - 1,060 ps
     - 4 core cycles
     - the AXI4-Lite protocol logic

The minimum of 4 core cycles gives two ``axi_clk`` edges in any phase, which
the AXI side needs. The core takes a registered copy of ``rst_n``
(``core_rst_n``), so its registers are cleared at the second edge with
``rst_n`` low, and only the ports that follow the pin (``mac_ready`` and the
output valids) react in the first cycle. No port accepts a transfer at an edge where the reset of the logic
behind it is low, with one exception. The AXI4-Lite port can still accept an
access at the first ``axi_clk`` edge at which ``rst_n`` is low, and that
access has no effect.

- ``mac_ready`` is its register ANDed with the raw ``rst_n`` and with
  ``~hold``, so it falls in the cycle in which ``rst_n`` falls. The path
  from the ``rst_n`` pin to ``mac_ready`` sets the 400 ps input budget of
  ``rst_n`` (section Timing budgets).
- ``axil_awready``, ``axil_wready`` and ``axil_arready`` are their registers
  ANDed with ``axil_rst_n`` and ``~hold`` only. ``rst_n`` reaches them
  through ``core_ready`` (``rst_n`` and not initialising), which their
  registers take at the next ``axi_clk`` edge. A raw ``rst_n`` path to these
  outputs had 116 ps against their 1,060 ps output budget (DR-22 in the
  design review). An access accepted at the first ``axi_clk`` edge at which
  ``rst_n`` is low therefore completes with SLVERR and has no effect, and a
  read returns 0.
- ``dec_valid``, ``buf_valid`` and ``sts_valid`` are their registers ANDed
  with ``core_rst_n`` and ``~hold``, and then with the raw ``rst_n`` as the
  last gate before the port. In the first cycle of a reset the queue behind
  a port can still count a transfer as taken that the port did not make,
  which the core reset at the next edge clears with the queue. The path from
  the ``rst_n`` pin to ``dec_valid`` has 151 ps of slack in the budgets
  (1,176 - 400 - 590 - 35 ps).

The MBIST status is cleared by ``bist_start`` and by a reset in which both
resets are low together, and is kept through ``rst_n`` alone, so it can be
read after the reset that ends a test.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
     - Timed
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
     - ``clk`` 1,176 ps, ``axi_clk`` 2,352 ps
     - functional paths and port budgets
   * - mbist
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
     - as func
     - BIST controller, collars and macro pins at speed, port budgets
   * - shift
     - ``test_mode`` 1, ``bist_mode`` 0, ``scan_en`` free
     - ``clk`` 10 ns
     - scan shift paths, capture paths and test ports

The shift mode leaves ``scan_en`` free, so that one mode times both the
shift paths and the capture paths, including those from the bypass
registers of the macros into the logic behind them. Hold is checked in every
mode at SS and FF.

Modes change only while ``rst_n`` is low. The signal ``hold`` (``test_mode``
or ``bist_mode``) gates every functional valid and ready directly at the
port, the AXI4-Lite outputs included, so no transfer enters or leaves while
a march or a scan load overwrites the state (the interface document, section
Modes).

In shift the test enable of the clock gate is held at 1 and no generated
clock is defined, so the AXI4-Lite registers and ports are timed on ``clk``.
The functional ports keep their func budgets in shift.

Test
----

Memory BIST
~~~~~~~~~~~

The MBIST controller runs March C- on all 18 macros at once at 850 MHz. Its
elements are w0 in either order, r0 w1 and r1 w0 upwards, r0 w1 and r1 w0
downwards, and r0 in either order, which is 10 operations a row. The march
runs twice, first with a solid background (every bit 0 or every bit 1) and
then with an alternating one (bits 01 or 10 repeated), so each row takes 20
operations. One address counter runs over 256 rows for all macros, and a
macro with fewer rows skips the addresses beyond its depth.

The operations take 20 x 256 = 5,120 cycles, and the test-port registers and
the collar pipeline add a few. The mbist bench run measured 5,125 cycles from
``bist_start`` to ``bist_done``, against the limit of 50,000.

The status (``bist_done``, ``bist_fail`` and BIST_FAIL) is cleared by
``bist_start`` and by a reset in which both resets are low, and is kept
through ``rst_n`` alone.

A collar muxes address, data and controls at the macro inputs in the same
cycle as the functional register, so BIST adds no cycle to any functional
memory path. The collar's own inputs are registered next to the macro, and a
comparator on the read data sets the macro's bit of BIST_FAIL.

In a two-port wrapper the forwarding register, which supplies the read data
when a read and a write meet on one row, and the scan bypass register are
one register, so each read-data bit passes a single mux. In test mode the
register captures the write data at the macro pins XOR the control pins
(enables and addresses), so every macro input is observed. A single-port
wrapper has no forwarding, and its bypass register captures the same fold
in every cycle and is selected only in test mode.

Scan
~~~~

Scan uses 16 chains with lengths within 10% of each other, stitched by
placement. The trial placement of commit 0e17dda stitched its 13,526 flops
into 16 chains of 845 and 846 flops, so a load takes about 8.5 us at
100 MHz. The largest groups of flops are listed in section Size.

Yosys maps flops to DFFHQNx1, with DFFHQx4 excluded because it has no scan
twin. The flow swaps them to SDFHx1 in the database. SDFHx1 has only a QN
output, so each chain inverts at every flop, and the scan description gives
the inversion of each chain position. The flow adds a lockup latch (DLLx1)
where a chain crosses between clock-tree branches whose skew needs one.

In ``test_mode`` the read data of each macro comes from its scan-loadable
bypass register (section Memory BIST), so the logic on both sides of every
macro is controllable and observable.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.5:1, wider in x, because data flows from west
to east. At the first synthesis the core area is set from the standard-cell
area of the scan-replaced netlist plus the macro area, at 56%, before taps,
buffering and the clock tree:

  core area = (cell area + 7,750 um2) / 0.56

With the planned 7,500 um2 of cells this gives 27,232 um2, so the core is
sqrt(1.5 x 27,232) = 202.1 um wide and 134.7 um high. The free area outside
the macros is 19,482 um2, so the cells start at 38% of it on average. Cell
area grows by 8 to 24% up to routing, and the hold buffers of the macro
inputs add about 400 to 550 um2, so the final cell density outside the
macros is expected between 44% and 51%. These figures are planned.

The trial placement of commit 0e17dda, with the outline set by this rule
from its 24-bearer netlist, has a core of 224.2 x 149.0 um, at 56.3%
utilization at the floorplan and 59.1% after placement. The outline becomes
the goal on ``die_area_um2`` at RTL freeze.

The lag queue (section Lag queue) came after RTL freeze. Its netlist fills
the frozen outline to 58.1% at the floorplan and 61.2% after placement
(trial placement with the core fixed at 224.208 x 149.040 um), above the
starting utilization of 56%. The rule above would give it a die of about
36,100 um2, above the ``die_area_um2`` goal of 35,047.1 um2.

Zones
~~~~~

.. list-table::
   :header-rows: 1

   * - Zone
     - x (um)
     - Contents
     - Macro area (um2)
   * - West
     - 0 to 40
     - input registers at the pins, ingress FIFO about 10 um inside the west
       edge, segment-table pair 0 on the north edge and pair 1 on the south
       edge, reassembly logic between them
     - 1,357.7
   * - Centre
     - 40 to 115
     - edge register file with the header and PDCP logic around it,
       configuration, RLC state and deadline macros on the north edge,
       bitmap on the south edge, timer and AXI4-Lite logic under the north
       opening
     - 540.5
   * - East
     - 115 to 202
     - descriptor banks, four on the north edge and four on the south edge,
       delivery logic in the band between them, egress FIFO about 10 um
       inside the east edge
     - 5,852.0

The centre is 75 um wide, because the edge register file (about 3,000 um2)
with the header, PDCP, timer, AXI4-Lite and collar logic needs about
4,200 um2. In 75 x 134.7 um less 540.5 um2 of macros that starts at 44%. The
east zone is fixed by the bank row, four banks of 16.72 um and two channels of
10 um, 86.9 um in all, measured from the east edge. The zone boundaries
above were planned for a core about 200 um wide, and the floorplan script
scales them with the core width. The netlist is larger than planned, but
in the trial placement of commit 0e17dda the cell density outside the
macros is 47.4% in the west, 50.0% in the centre and 43.5% in the east, so
the centre is not crowded (DR-09 in the design review).

Macro placement
~~~~~~~~~~~~~~~

Macros stand upright with their pin edge facing a channel. Where two macros
share a channel they form a facing pair, MY on the left and R0 on the right,
flush with the north or south core edge, so no short rows form beside them.
Macros that stand alone face their pins to the logic they serve.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - Segment table 0 and 1
     - west, north edge
     - MY, R0, 12 um channel
   * - Segment table 2 and 3
     - west, south edge
     - MY, R0, 12 um channel
   * - Ingress FIFO
     - west, middle band, about 10 um from the west edge
     - R0, pins toward the input registers
   * - Configuration and RLC state
     - centre, north edge
     - MY, R0, 12 um channel
   * - Timer deadlines
     - centre, north edge, back to back with the RLC state macro
     - MY, pins toward the timer logic
   * - Reception bitmap
     - centre, south edge
     - R0, pins toward the PDCP logic
   * - Banks 0 to 3
     - east, north edge
     - MY, R0, MY, R0, two 10 um channels
   * - Banks 4 to 7
     - east, south edge
     - MY, R0, MY, R0, two 10 um channels
   * - Egress FIFO
     - east, middle band, about 10 um from the east edge
     - MY, pins toward the output registers

The macro clock pins hang on the register tree, not on a separate macro
tree, so that they are not clocked early against the collar registers.

Channel widths
~~~~~~~~~~~~~~

A channel holds, for each macro input, the functional register next to the
macro (SDFHx1, 0.365 um2), the collar mux (AO22x1, 0.131 um2), five hold
buffers (HB1xp67, 0.292 um2 together) and one XOR for the bypass capture
(0.131 um2), so 0.92 um2 an input. For each read-data output it holds the
bypass register, the bypass mux and one comparator XOR, so 0.63 um2 an
output. Every macro input needs 50 ps of hold at every corner, about 63 ps
with derate and uncertainty, which is why five hold buffers an input are
reserved. The channel width follows from the pair's cell area over the
channel length at the starting utilization of 56%.

.. list-table::
   :header-rows: 1

   * - Pair
     - Cells a macro (um2)
     - Pair (um2)
     - Length (um)
     - Width at 56% (um)
     - Planned (um)
   * - Segment table
     - 80 x 0.92 + 64 x 0.63 = 113.9
     - 227.8
     - 33.6
     - 12.1
     - 12
   * - Configuration and RLC state
     - 58 x 0.92 + 46 x 0.63 = 82.3
     - 164.7
     - 16.8
     - 17.5
     - 12
   * - Descriptor banks
     - 74 x 0.92 + 64 x 0.63 = 108.4
     - 216.8
     - 42.0
     - 9.2
     - 10

The configuration and RLC state pair is short, so a 12 um channel holds only
113 um2 of its cells at 56%. The other 52 um2 are placed in the mouth of the
channel, about 8 um past the south ends of the macros, where the centre logic
begins. The banks get 10 um, which is the most the east zone allows (DR-12 in
the design review).

Pin escapes do not widen the channels further. The segment-table macro has
216 signal pins on 31.8 um of its edge, one on every third M4 track, and the
pins escape straight into the channel on M4. About 290 functional nets leave
a segment-table pair through the open end of its channel, which offers
12 x 64 = 770 vertical tracks on M3, M5 and M7, about half of them free of
power straps and pin access. Nets that run east or west cross the macros on
M6.

Pins
~~~~

Every port has a register within a few microns of its pin. Pins on the west
and east edges are on M4 and M6, those on the north and south edges on M5
and M7, four tracks apart (0.192 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length at 0.192 um (um)
   * - West
     - ``mac_*``
     - 130
     - 25.0
   * - East
     - ``dec_*``
     - 130
     - 25.0
   * - North
     - ``axil_*`` (106), ``axil_rst_n``, ``axi_clk_en``, ``time_base``
       (16), ``clk``, ``rst_n``
     - 126
     - 24.2
   * - South
     - ``buf_*`` (34), ``sts_*`` (66), test ports (38)
     - 138
     - 26.5

The west and east pins sit in the middle bands, in front of the FIFOs. The
north macro row leaves an opening of about 40 um between the deadline macro
and the bank row, and the north pins, with the clock root and the clock gate,
sit in it. The south pins sit in the opening between the bitmap and the bank
row.

Power grid
----------

Signals route on M1 to M7. M8 and M9 carry power only, and the block's supply
pins are its M9 straps. The grid is the same for VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4, and 2.7 over the macros
     - straps, which also reach the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4, and 2.7 over the macros
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8, and 2.7 over the macros
     - mesh
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and supply pins

The limit is 2.5% static drop on each rail, 17.5 mV of 0.7 V at the typical
corner. The requirements note that in a hierarchy this limit is shared out
between levels, because their drops add. The block is flat, so the whole
17.5 mV belongs to this level and is measured from the M9 supply pins.

The requirements give the macros 1.2 mW for a single-port and 1.8 mW for a
two-port macro (estimates). Sign-off adds these figures to the macros' own
Liberty power, so on the workload a two-port macro draws about 6.5 mW and a
single-port about 3.6 mW, and the 18 macros take about 94 mW of the 123.5 mW
of the first routed run. The macros, not the logic, therefore set the pitches.
The densest load is a ``fakeregfile_32x46``, 9.3 mA over 102 um2.

The first grid had M7 at 5.4 um over the macros, M8 at 10.8 um and M9 at
21.6 um. Sign-off measured 26.8 mV (3.83%) on VSS at ``u_deadline_mem``, whose
current left the macro on one M7 strap per net, met a single M8 strap across
the macro's 16.8 um height and then ran 10 um along it to the nearest M9
strap, with about 4.5 mA in each M8 segment. The grid now has two M7 straps
for each net over every macro, M8 at twice and M9 at four times the density
of the first grid. M8 and M9 carry no signals, so the denser straps cost no
routing tracks.

The pitches were chosen on the routed database of the first run, with its
grid rebuilt and OpenROAD's static analysis fed from the M9 supply pins, the
kit's layer resistances, the macro powers above and 30 mW of logic spread by
cell area. That analysis gave 26.8 mV on VSS and 15.7 mV on VDD for the first
grid, the same figures as sign-off, and 6.7 mV (0.96%) on VSS and 8.5 mV
(1.21%) on VDD for the present one (estimates). The via arrays between M6 and
M7 and between M8 and M9 use wider cut pitches (0.078 and 0.114 um), because
the default arrays break the spacing rules of the deck. The drop is checked
by sign-off on the routed block.

Clock tree
----------

``clk`` and ``axi_clk`` share one tree. Its root is a BUFx24 at the clock
pin, and BUFx12 buffers drive clusters of at most 20 sinks within 40 um, with
clock wires estimated on M5. The tree builder puts macros on a tree of their
own and clocks them early, so the 28 macro clock pins are taken off the root
net before the tree is built. Each macro then gets its own BUFx12 beside the
nearest leaf buffer of the register tree, because the 28 pins (about 25 fF
each) on the leaf nets made those leaves 75 ps late. A macro pin still loads
its own buffer more than a flop loads a leaf, and on the first routed run ten
read clocks came 9 to 13 ps after the latest register at SS. After the tree,
each macro that arrives more than 6 ps after the registers' mean late arrival
has its buffer moved one level up the tree, and back again where that leaves
it further from the mean. The tree builder leaves
the gated ``axi_clk`` branch about 134 ps early, so five BUFx4 ahead of the
clock gate bring it to the mean arrival of ``clk``. After the tree the
constraints are read again, so that the port budgets count from the measured
mean arrival, and setup and hold are repaired at SS and FF with a hold margin
of 10 ps. The HB delay cells are allowed for hold repair only.

A scan chain that passes from a branch to a later one by more than 40 ps
gets a lockup latch (DLLx1). The eight crossings between ``clk`` and
``axi_clk`` registers had at most 24 ps of skew, so no latch was needed.

Routing and finishing
---------------------

Global routing uses M2 to M7 with a layer adjustment of 0.25 and repairs
design rules, setup and hold on the routed estimate. The detailed router
runs at 8 threads. Rows are then filled with filler cells only, because decap
cells placed after routing can break spacing to the wires. The GDS is
streamed by KLayout from the DEF with the platform's layer map, and the
macros stay black boxes.

The flow constraints hold ``test_mode`` and ``bist_mode`` at 0, and
``repair_design`` does not touch a net under case analysis, so the clock-tree
and global-route stages lift that hold for one repair of their nets. Ports
that still meet logic get a buffer beside their pin at global route, after
the last timing repair, which can remove port buffers.

In shift the AXI4-Lite inputs count from the mean ``clk`` arrival, which lies
about 47 ps before the gated branch at SS. The flow constraints therefore let
these inputs arrive 60 ps early for hold, so that the flow repairs their hold
for both modes, and give the AXI4-Lite outputs the same 60 ps back, so that
the paths from ``axil_rst_n`` straight to the ready and valid outputs keep
their hold check. Their setup has 9.6 ps to spare at SS (release 1.0 run). A second hold budget against ``clk`` does not serve: with both
corners loaded, the flow takes the ``axi_clk`` latency up to the gate from SS
at FF too, and then sees a hold miss of 135 ps that sign-off, one corner at a
time, does not.

The ECO stage starts from the routed database with the final stage's
extracted parasitics. A first session for each of the func and mbist modes,
with the SS corner alone, mends setup by threshold voltage: each cell on a
path with less than 5 ps of slack is swapped for its SLVT twin, which has the
pins and outline of the LVT cell, so no wire moves. Where the worst path
still lies below 5 ps, each of its cells in turn takes the cell of its
family (BUFx2 to BUFx24, AND2x2 to AND2x6 and so on, in SLVT) that gives
the best worst slack without a new slew or capacitance miss, for up to four
paths. Setup repair by buffering cannot run on the routed database
(RSZ-0074, nets rebuilt from global routes that no longer reach every pin).
The hold session then loads
the FF corner alone, so that hold repair sees the clock latencies that
sign-off sees. It does not extract
again, because an extraction reorders every wire and drops the router's
patches, and the detailed router then finds markers all over the block. It
buffers bare ports, repairs the held trees and hold, legalises only the new
and resized cells, those sized up by the setup session among them, and
removes the wires of every net on them. The detailed
router then runs in a session of its own and keeps every other wire, moving
only those in the way of the new routes. A round that stops on a pin without
access point (DRT-1231), or that leaves markers, has the wires of those nets
removed as well and is run again. After three rounds, or a round that finds
no such net, the whole block is routed again from its guides. A patch
without changes leaves the wires as they are.

Timing budgets
--------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, all with
5% OCV, 35 ps of setup and 8 ps of hold uncertainty. The SRAM views have
typical timing only and carry a 10% derate. Port budgets count from the mean
clock arrival at the registers.

Ports
~~~~~

The table gives what is left inside the block for a registered port, the
period less the outside delay and the setup uncertainty, before OCV and the
setup of the capturing register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left inside (ps)
   * - ``mac_*``
     - ``clk``
     - 470
     - 470
     - 671
   * - ``dec_*``
     - ``clk``
     - 590
     - 590
     - 551
   * - ``buf_*``, ``sts_*``
     - ``clk``
     - 530
     - 530
     - 611
   * - ``axil_*``, ``axil_rst_n``
     - ``axi_clk``
     - 1,060
     - 1,060
     - 1,257
   * - ``time_base``
     - ``clk``
     - 420
     -
     - 721
   * - ``axi_clk_en``
     - ``clk``
     - 500
     -
     - about 370 to the clock gate
   * - ``rst_n``
     - ``clk``
     - 400
     -
     - 271 to ``mac_ready``
   * - ``bist_start``, ``bist_done``, ``bist_fail``, ``scan_in``,
       ``scan_out``
     - ``clk``
     - 588 in func and mbist, 5,000 in shift
     - 588 in func and mbist, 5,000 in shift
     - 553, or 4,965 in shift
   * - ``scan_en``
     - ``clk`` in shift
     - 5,000
     -
     - 4,965

The first five rows are the budgets of the requirements, and this
specification sets the others. The test ports get half of the period of
their mode's clock. In shift the functional ports keep their func budgets,
and the AXI4-Lite ports count from ``clk``, because that mode defines no
generated clock. ``test_mode`` and ``bist_mode`` are held by case analysis in
every mode, and ``scan_en`` is held at 0 in func and mbist.

The clock gate sees ``clk`` near the root, about 300 ps before the registers
(planned insertion delay), while the budget of ``axi_clk_en`` counts from the
registers. Its path to the gate therefore gets 1,176 - 500 - 35 - 250 - 20 =
about 370 ps, taking the gate's own clock at about 50 ps and its setup at
20 ps.

``rst_n`` reaches ``mac_ready`` through one AND gate. With the 470 ps output
budget that path has 1,176 - 400 - 470 - 35 = 271 ps for the port buffers,
the gate and the wires. The AXI readies take ``rst_n`` only through
``core_ready`` and their own registers (section Clocks and resets), because
a direct path had 116 ps against their output budget (DR-22 in the design
review). ``axil_rst_n`` to the AXI readies has 2,352 - 1,060 - 1,060 - 35 =
197 ps.

Macro read path
~~~~~~~~~~~~~~~

The macros' views give 218 ps from clock to read data. With the 10% derate
that is 240 ps at the pin, and the test-mode bypass mux on every read-data
bit adds 45 to 65 ps at SS, so macro read paths are budgeted from about
300 ps at the first gate. That leaves about 1,176 - 35 - 300 - 30 - 40 =
770 ps for the logic after a macro, taking 30 ps of setup and 40 ps of OCV.
On the input side the collar register sits next to the macro, so the 50 ps
setup of the macro (55 ps derated) is met with room, and hold is the concern
(section Floorplan).

In the trial placement of commit 0e17dda the worst macro read path, from
``u_deadline_mem.u_macro`` to ``u_op_insert.reassembly_pending[24]``, has
+144.2 ps of slack. The figure rests on the SRAM model, so it is an
estimate.

Edge update loop
~~~~~~~~~~~~~~~~

The loop of section Units and pipeline must close in 1,176 ps at SS, with the
read ports fanning out to the header, timer and delivery logic. The budget is
planned as follows. Long paths are fixed in the RTL before RTL freeze.

.. list-table::
   :header-rows: 1

   * - Step
     - Planned (ps)
   * - Clock to output of the edge register
     - 80
   * - Forwarding, bearer match of three candidates and select
     - 120
   * - 32-bit modular compare
     - 250
   * - Edge select and write enable
     - 100
   * - Write fan-out to 24 rows of 132 bits
     - 200
   * - Wires across the centre
     - 150
   * - Setup of the register, OCV and uncertainty
     - 115
   * - Total
     - 1,015

That leaves about 160 ps of margin. In the trial placement of commit 0e17dda
the worst path into the edge register file, from ``u_pdcp.p3_base[1]`` to
``u_edge_regfile.pdcp_rx_reord[1][30]``, has +80.9 ps of slack.

The offsets of ``RX_NEXT`` and ``RX_REORD`` are 18 bits wide, so the
subtraction of the advance at the start of P2 is as wide as that of the SN
distance and runs beside it. The compares that a span discard and an expiry
need on the whole offsets (the new ``RX_NEXT`` and the restart) are made on
the P2 registers before the advance is taken off, because both sides carry
it, so they add no adder to the loop. The tests for an edge 64 or more ahead
add a 12-bit OR after the subtraction.

The slot check of the drain query is no longer part of the loop. It only
selects at P3 whether a PDU goes to the store register or to the lag queue
(section Lag queue), and ``RX_NEXT`` is no longer clamped to ``RX_DELIV``. A
trial placement of the netlist with the lag queue in the frozen outline
(58.1% at the floorplan, SS, wires estimated from placement) gave +61.1 ps
for the worst path into the P2 registers and +60.5 ps into the edge register
file, where the placement of the release run had +26.3 ps and +78.9 ps. The
logic of the path into the register file is unchanged, so that difference
comes from the placement. Paths through the lag queue had +145 ps or more,
and the worst path of the block +41.1 ps.

Latency
~~~~~~~

An in-order, unsegmented PDU is accepted in cycle A0 and handed over in cycle
D2 when ``dec_ready`` is high, so its latency is planned at 10 cycles. The
workload bench run measured at most 11 cycles from the handshake at
``mac_*`` to the handshake at ``dec_*``, with every output ready. The limit
of 14 leaves three cycles for registers that placement may need on the long
wires. The BIST collars add no cycle.

Sizing decisions
----------------

The thresholds below count the descriptors still in flight when ``mac_ready``
falls. The nine stages A0 to P3 hold nine of them, and the registered count
and the registered ready add two cycles, so at most 11 descriptors reach a
queue or the store after the condition is seen.

Store span
~~~~~~~~~~

Each bearer has 64 store slots, one for each COUNT[5:0]. A PDU is kept only
when it lies less than 48 above ``RX_DELIV``, which leaves 16 slots behind
``RX_DELIV`` for PDUs that are delivered in COUNT order but not yet read by
the drain. A slot is free again only when the drain has read it. A PDU of
COUNT c lands on the slot of c - 64, which is still unread only when the
drain backlog b of its bearer is at least 64 - D, with D = c - ``RX_DELIV``.
When a gap of 47 closes, b reaches 47 plus the 11 PDUs in flight, 58, which
is below 64, so an in-order PDU (D = 0) always finds its slot. A PDU with
b at least 64 - D, such as a PDU far ahead that is in flight when a long gap
closes, finds its slot unread, and so does a UM PDU that lands on the slot of
a PDU that its own window move delivered. Such a PDU waits in the lag queue
until the slot has been read (section Lag queue), so no PDU within the span
is lost to drain lag, and neither the span of 48 nor the AM receive span of
32 is narrowed for it.

AM receive span
~~~~~~~~~~~~~~~

The RLC AM window of the protocol is 2,048 or 131,072 SNs, but the block keeps
only the 32 SNs from ``RX_Next`` up, because the reception map takes 32 bits
of the 46-bit RLC state row. SNs beyond are discarded and retransmitted by
the peer. While the RLC and PDCP edges of a bearer point at the same SDU, 32
is inside the PDCP span of 48.

A sender that discards SDUs before sending them (discardTimer in the PDCP
specification) separates the two edges. Its RLC SNs stay consecutive while
its COUNTs jump, and after a jump of 48 or more every later PDU is a span
discard, and no PDU from inside the gap arrives to close it. A span discard
therefore raises ``RX_NEXT`` up to its own COUNT, so t-Reordering starts and
its expiry moves ``RX_DELIV`` up to that COUNT. The SNs of the discarded PDUs
stay unmarked, so the peer sends them again, and the copies are then within
the span. ``RX_NEXT`` stops at the COUNT and does not pass it, because the
expiry would otherwise move ``RX_DELIV`` past the PDU, and its copy would be
discarded as late.

``RX_NEXT`` and ``RX_REORD`` can then lie up to 2^(N-1) - 1 above
``RX_DELIV``. The PDCP stage carries both as 18-bit offsets from its base,
and the arrival port of the edge register file gives their lower 18 bits.
The bitmap tests at P2 see 64 COUNTs, so an edge 64 or more ahead is taken as
beyond every stored PDU. An expiry to such an ``RX_REORD`` moves
``RX_DELIV`` by the offset and releases every stored PDU to the drain.

Reassembly slots
~~~~~~~~~~~~~~~~

The segment table holds 512 records, two for each open SDU, so 512 / (32 x 2)
gives 8 slots a bearer, one for each SN[2:0]. The macros keep this size at 24
bearers. A segment is admitted only when its SN lies less than 8 above
``RX_Next``, so the SNs that can be open always map to different slots.

A UM sender does not wait for the receiver, so its SNs come round again while
an SDU with a lost segment waits for t-Reassembly. A UM segment beyond the 8
slots therefore moves the window up to it, as the RLC specification moves its
own window of 32 or 2,048 SNs (the interface document, section Reassembly),
and an SN that comes round again always finds the slot of its predecessor
closed. The SNs that leave the window can hold up to 8 open slots, but the
reassembly unit has one return port and reads one slot an item. Their
references are therefore not given back by the move itself. Each slot has a
stale bit next to its valid bit, which marks a slot that still keeps the
reference of an SDU left behind. The move clears the valid bits of those slots
and sets their stale bits at R3, and each later item that writes a slot gives
back its stale reference through the return port that it would use anyway: a
kept segment that opens the slot (the moving segment for its own slot), and
each slot of a UM flush or of a release. t-Reassembly runs while ``RX_Next``
differs from ``RX_Next_Highest``, and every SN between them must be completed,
through its own slot, before they are equal. A stale slot is therefore given
back by a segment of the window, or at the latest by the flush that ends the
run of t-Reassembly in which the slot was left behind.

R2 decides the move. The segment lies beyond the slots (d of 8 or more) and
less than half the SN space above ``RX_Next_Highest``. R2 finds the second
condition from the low 7 bits of the SN's distance to the edge base, from
``RX_Next_Highest`` above that base (7 bits), and from bit N - 1 of the
distance and of the distance less 128, which R1 registers. The move rebases
the edges on SN - 7, which R1 computes from the SN and registers, so the new
base does not pass through the base adder. The R1 item of the same bearer
behind a move takes its distance from a second subtractor on that registered
base, and R2 selects between the two distances. The first missing SN from
SN - 7 up is found over the reception map in parallel with the advance of a
completed SDU. The R1 item also takes the valid and stale bits of its slot
with the changes that a move at R2 or R3 makes to it, from the 8-bit mask of
slots that the move leaves behind.

Flow-control thresholds
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Condition (the interface document, section Flow control)
     - Derivation
   * - egress queue above 48 of 64
     - 16 places for the 11 cut-through PDUs in flight. A drain writes the
       egress FIFO only when it has room.
   * - return queue below 20 free places of 32
     - 19 handles from items in flight, 8 at R3 and 11 at P3 (below), plus
       one
   * - drain backlog of 16
     - keeps the drain close behind ``RX_DELIV``, so that few PDUs meet an
       unread slot
   * - a PDU in the lag queue
     - the first PDU in the queue and the 11 descriptors in flight, each
       with at most one PDU for the queue, fit in its 12 places
   * - a kind of inserted operation waiting 16 cycles, until it is served
     - bounds the wait of every inserted operation under full load (section
       Inserted operations)
   * - UM flush waiting 16 cycles, until none waits
     - bounds the wait of a flush for room in the return queue
   * - drain losing the egress write 16 cycles in a row
     - bounds the wait of a draining bearer under full cut-through load
   * - a drain command held
     - the 11 descriptors in flight can add at most 11 commands, so the held
       one and those fit in the queue of 12

Handles reach the return queue through two ports, one at R3 and one at P3,
and each takes at most one handle a cycle. One descriptor can give a handle
at both. A segment that completes its SDU gives its own reference back at R3
and the SDU's reference at P3 when PDCP discards the SDU, and an AM full SDU
whose SN has an open slot gives the slot's reference at R3 and its own at P3
(DR-40 in the design review). A descriptor accepted in cycle k is at R3 in
cycle k + 6 and at P3 in cycle k + 9. Let t be the last cycle whose count of
free places lets ``mac_ready`` rise, so that a descriptor can still be
accepted in cycle t + 1. The count of cycle t holds every handle given back
before cycle t and every place claimed by a read-back. The handles still to
come are the R3 handles of the items accepted or inserted in cycles t - 6 to
t + 1, at most 8, and the P3 handles of the descriptors accepted in cycles
t - 9 to t + 1, at most 11. A flush slot takes the place of a descriptor at
R3 and gives nothing at P3, so the 19 hold with a flush under way too, and
20 free places leave one to spare.

A flush that starts in cycle f takes the slots of cycles f to f + 7, in
which no descriptor is accepted. The handles still to come are then at most
6 at R3 from the items of cycles f - 6 to f - 1, 9 at P3 from the
descriptors of cycles f - 9 to f - 1, and the 8 of the flush, 23 in all. A
flush therefore starts only with 24 free places, one to spare. The first
attempt of a release takes 8 slots in the same way and under the same
condition.

A stored PDU read back for a release claims its place in a cycle d with 24
free places, and the count holds it from cycle d on, as if it had arrived
then. It enters later through the P3 port in a cycle where P3 gives nothing
back, which adds nothing to the count. If a flush or release started in
cycle d - 1, the R3 port then takes at most the 13 items of cycles d - 6 to
d + 6, and the P3 port the handles of the descriptors of cycles d - 9 to
d - 2, 8, so 22 in all with the read-back. Otherwise a descriptor can still
be accepted in cycle d + 1, and the count is 8 at R3, 11 at P3 and the
read-back, 20. The return queue never overflows.

Let s be the first cycle in which a UM flush is pending. ``mac_ready`` is
low from cycle s + 16, so the last descriptor is accepted in cycle s + 15
at the latest and gives its last handle at P3 in cycle s + 24. The queue
then holds at most 32 handles, and with ``buf_ready`` high it gives one back
a cycle, so from cycle s + 49 it has 24 free places and the flush starts in
the idle slot of that cycle. The expiry was seen in cycle s - 1, so the
flush starts at most 50 cycles after its expiry is seen (DR-28 in the design
review). Each configuration read, release attempt or other expiry taken
first costs one cycle. A flush of another bearer or a release start taken
first costs its 8 slots, because it starts with 24 free places and its 8
handles arrive no faster than the queue gives them back, so the next flush
finds 24 free places when it ends.
Each cycle in which ``buf_valid`` is high and ``buf_ready`` low adds one.

The egress takes one new entry a cycle, and a cut-through PDU, which cannot
wait, takes the egress write before a drain read. Draining bearers are served
in rotation, one entry a turn (DR-19 in the design review). A drain that has
lost the egress write for 16 cycles in a row makes ``mac_ready`` low for one
cycle, so an idle slot reaches the delivery unit. Under a full load of
in-order PDUs on other bearers one drained entry then leaves about every 17
cycles (DR-25).

``mac_ready`` also falls when a bearer's backlog reaches 16. Up to 11
descriptors are then still in flight, each adding one slot to the backlog
unless it closes a gap, so in steady rotation the backlog reaches 27. A PDU
with D of 37 or more can then meet an unread slot, and it waits in the lag
queue (DR-26). The threshold is not lowered to 6, which would keep the
backlog at 16 outside the closing of a gap, because ``mac_ready`` would then
fall after every gap of 6 or more and the lag queue already keeps those
PDUs. While the lag queue holds a PDU, ``mac_ready`` is low, so the first
PDU and the 11 descriptors in flight when it arrives fill at most the 12
places of the queue, and no descriptor is accepted until the queue is empty
again.

COUNT in the egress queue
~~~~~~~~~~~~~~~~~~~~~~~~~

Every entry of the egress queue keeps its whole COUNT, COUNT[12:0] in the
FIFO macro and COUNT[31:13] in 64 x 19 flops beside it. The whole COUNT is
kept because a UM window move can move ``RX_DELIV`` by up to the PDCP window
in one step while entries of the bearer wait at ``dec_*``, and a restore from
``RX_DELIV`` at the output cannot follow such a move (DR-20 in the design
review).

A drained entry takes its COUNT from its bearer's drain head. A cut-through
PDU is the one at ``RX_DELIV``, so its COUNT equals ``RX_DELIV`` before its
own update. It leaves the PDCP stage with COUNT[12:0], and at P3 the egress
reads ``RX_DELIV[31:13]`` of its bearer from the delivery port, before the
P3 edge write of the same cycle takes effect. Both are registered into the
cut-through register and enter the queue at D1 with the whole COUNT, so no
compare or borrow is needed (DR-11 in the design review).

The drain head gives the right COUNT only while every pending slot of its
bearer lies within 64 COUNTs of the head. A drain command therefore joins its
bearer's pending slots only when each of its slots lies less than 64 above
the head. Otherwise, or while an older command of the bearer is held, it
waits in a queue of 12 held commands and is applied once the bearer has
drained (DR-39). ``mac_ready`` falls while a command is held (section
Flow-control thresholds).

Verification
------------

The testbench is self-checking against the reference model and runs under
Verilator (``--binary --timing``). Each run is selected by its plusarg
(``+test=NAME``).

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - ``workload``
     - sustained mixed traffic over every bearer, every output ready
     - pass, segment rate 1.0, latency 11 cycles
   * - ``mbist``
     - march entered and left under ``rst_n`` alone, status kept, cleared by
       a second start
     - pass, 5,125 cycles
   * - ``reset``
     - each reset alone in mid-traffic and at its minimum length, accesses
       in the first cycle after it, both resets from a random start
     - pass
   * - ``registers``
     - register map, byte strobes, channel order, counter clears against
       events, a release polled back to back under full load
     - pass
   * - ``rlc``
     - RLC checks, segment admission at offsets 7 and 8 and at the SN wrap,
       byte-range merges, t-Reassembly, UM window moves and SNs that come
       round again over an open slot, UM streams with lost segments
     - pass
   * - ``pdcp``
     - reordering, duplicates, t-Reordering, UM window moves, HFN steps, two
       gaps closing together, AM span discards and their marks, a drain read
       that takes a waiting lag-queue entry in the cycle in which the next
       PDU of its slot asks for the slot
     - pass
   * - ``count``
     - COUNTs 8,191 and 8,192 below the edge, window moves while entries
       wait, consecutive UM window moves on one bearer, the 32-bit wrap
     - pass
   * - ``stall``
     - outputs stalled across mass t-Reassembly expiry
     - pass
   * - ``timers``
     - timers started, stopped and restarted in nearby cycles, deadlines,
       t-Reassembly expiries of 13 bearers taking turns under full load
     - pass
   * - ``drain``
     - rotation over every bearer, a drain under full cut-through load, a
       drained PDU waiting for the egress write while the next PDU of its
       bearer arrives (DR-42), t-Reordering expiries beside held commands
     - pass
   * - ``modes``
     - ports held in test and bist mode, the ending reset clears the state
     - pass
   * - ``random``
     - random traffic, readies and time base moves over seeds 7, 8, 14, 40,
       45, 54, 58 and 3 in one run, ``LAG_DISCARDS`` read 0
     - pass

The directed cases added after the freeze sit inside these runs (the bench
allows twelve), each named in the last column of the design review. Runs by
hand of the RTL of commit 0fdde27 with the lag queue showed seeds 8, 14, 40,
45, 54 and 58, which had failed on one lag discard each (DR-17), passing.

Mutants
~~~~~~~

The sign-off command draws 30 mutants over every module and 20 over the
control logic, and the bench catches 27 and 18. Survivors 3, 6, 24, 104
and 107 were worked through against the RTL and the interface document, and
none can be told apart at the ports.

Mutant 103 holds the slot compare of ``p2_read`` in the lag queue at 0, so a
drain read of the queried slot in the P1 cycle of a PDU is forgotten. That
read matters only where it takes a ready lag-queue entry of the same slot in
place of the bank data, since any other read at P1 already clears the slot's
busy flag and the PDU goes to the bank. The PDU then enters the lag queue as
unread, and its own drain read returns the stale bank word, so an SDU leaves
with the handle of an older one. The ``pdcp`` run makes that read land on
the query cycle of the next PDU and fails with the mutant.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no input shows it
   * - 3
     - a descriptor of bearer 24 passes the bearer check in the header stage
     - the configuration row of bearer 24 is cleared by the initialisation
       after every ``rst_n`` and cannot be written (an access to bearer 24
       or above gets SLVERR), so the descriptor still fails on its enable
       bit
   * - 6
     - the march controller sets its second-pass flag at start
     - the flag is read only in later march elements and is overwritten
       in the cycle after start. A formal equivalence run of the controller
       with and without the change (SymbiYosys, abc pdr) found no difference
   * - 24
     - the slot write of bearer 9, slot 6, also acts while the core reset
       is low
     - the write needs the R3 slot-write flag, which the reset clears at
       its first edge, so only that edge can keep the bit set. ``rst_n``
       stays low for at least 4 cycles, and every later edge of the reset
       clears the slot valid bits again
   * - 104
     - segment-table macro 1 reads in every cycle
     - its data is used only by an item that enabled the read in the cycle
       before. In test mode the difference reaches one bit of a capture
       register, which the RTL has no chain to shift out (the chains are
       stitched in the layout flow)
   * - 107
     - the stale bit of bearer 12, slot 5, is also set by a window move
       while the core reset is low
     - as for survivor 24, with the R3 window-move flag, which the reset
       also clears at its first edge

The RTL of commit 0e17dda went through the whole flow and sign-off to
SIGNOFF PASS (the release run of that RTL in the run records). The changed
RTL went through one ``make signoff`` from a clean clone of commit 014bb2c,
which passed every check but two: setup, with 10 register endpoints 14.3 ps
short at SS and the ``axil_rst_n`` feed-through 105.1 ps short behind a hold
buffer of the ECO, and the record of the figures, which moved with the RTL.
The ECO stage was changed for both (section Routing and finishing), and
``make signoff`` of commit 2ec5961, the same RTL, from a clean clone then
ended in SIGNOFF PASS, with the own checks passing (release 1.0, the run
record "Release 1.0: make signoff from a clean clone, and the release
run").
