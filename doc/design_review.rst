Enshrine-RRE design review
==========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Only faults
shown by a failing case are kept. Rows DR-01 to DR-13 come from the review of
the architecture, DR-14 to DR-19 from a second review of the specification,
and DR-20 to DR-37 from a review of the interface document and the plan as
written. DR-38 and DR-39 are faults found in the RTL, both fixed.
DR-40 to DR-43 come from the two protocol models, and DR-44 from a
gate-level simulation. Rows DR-45 to DR-48 come from a review of the plan as
changed after the freeze, and DR-49 to DR-52 from a review of the read-back
change of release 1.1, each shown by a probe bench run on the patched RTL.
DR-53 to DR-59 are faults shown at the ports of release 1.1 with legal
input, against the interface document, the requirements and TS 38.322 and
TS 38.323. Each of their bench cases fails on the RTL of release 1.1.

The last column names the bench run that covers a row by its plusarg
(``+test=NAME``), or the model or flow run. Every bench run passes on the
RTL after the fixes. The cases added after the freeze of 0e17dda for DR-16,
DR-17, DR-24, DR-26, DR-27, DR-28 and DR-43 fail on the frozen RTL, and
those for DR-38 and DR-40 pass there, because its stop flags already drop a
stale expiry and its watermark of 20 already holds.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - A bearer with ``RX_DELIV`` 200 and COUNTs 201 to 263 stored gets 200,
       and a long drain starts that shares the egress with another bearer.
       COUNT 265 passes the span check against the new ``RX_DELIV`` and
       overwrites the unread slot of 201, so one handle is lost and another
       sent twice.
     - serious
     - Fixed. A slot is free only once the drain has read it, and ingress
       yields cycles when a backlog nears the span.
     - ``+test=pdcp`` (two gaps closing together), ``+test=drain``,
       pipeline model
   * - DR-02
     - With the reassembly edge at 100 and SN 100 open, a segment of SN 108
       is admitted as "not more than 8 above" and merges into the slot of
       SN 100.
     - serious
     - Fixed. A segment is admitted only less than 8 above the edge (see
       also DR-15).
     - ``+test=rlc`` at offsets 7 and 8 and at the SN wrap
   * - DR-03
     - With ``buf_ready`` low and the return queue at its watermark, mass
       t-Reassembly expiry on 32 UM bearers pushes up to 256 handles into a
       full queue. AM expiries do the same to the status queue.
     - serious
     - Fixed. A flush starts only with 24 free places, and an expiry that
       cannot start stays pending. Status triggers are pending bits.
     - ``+test=stall``
   * - DR-04
     - ``rst_n`` falls while the registered ``mac_ready`` is still 1, so a
       descriptor is accepted at the edge that resets the input register
       and is lost. AWREADY can stay high for two core cycles of reset.
     - serious
     - Fixed. ``mac_ready`` is its register ANDed with the raw ``rst_n``.
       The AXI4-Lite readies are ANDed with ``axil_rst_n``, and they follow
       ``rst_n`` through ``core_ready`` at the next ``axi_clk`` edge (DR-22).
     - ``+test=reset``, in every phase of ``axi_clk_en``
   * - DR-05
     - ``bist_mode`` rises while the egress FIFO holds 10 entries and
       ``dec_ready`` is low. ``dec_valid`` later carries march data,
       ``mac_ready`` still accepts, and pointers describe erased records.
     - serious
     - Fixed. Modes change only under ``rst_n``, functional valids and
       readies are low in test modes, and MBIST status survives ``rst_n``.
     - ``+test=modes``, ``+test=mbist``
   * - DR-06
     - An AM bearer at ``RX_Next`` 5 gets SN 6 and SN 5 back to back. SN 5
       reads the RLC state at H1 before SN 6 writes it at R3, so bit 6 is
       erased and a delivered PDU is NACKed.
     - serious
     - Fixed. The RLC state is read at R1 and written at R3 by one unit,
       with forwarding.
     - ``+test=rlc``, pipeline model
   * - DR-07
     - A segment completes SN 10 of an AM bearer and a duplicate of it
       follows one cycle later. The duplicate passed the check before the
       edge moved, reopens SN 10 and its reference is never returned.
     - serious
     - Fixed. The window check is repeated at R2 on the snooped edges.
     - ``+test=rlc``, pipeline model
   * - DR-08
     - t-Reordering of one bearer starts at P3 in the same cycle as
       t-Reassembly of another at R3. The deadline macro has one write
       port, so one start is lost and that bearer stalls.
     - serious
     - Fixed. Stages set request flags, and the timer scan is the only
       writer of the deadline macro.
     - ``+test=timers``
   * - DR-09
     - With a 50 um centre, the edge register file and the logic around it
       fill about 68% of the centre's free area at the start, and growth
       takes it past 75%, where legalisation costs slack on the edge loop.
     - serious
     - Fixed. The centre is 75 um wide and starts near 44%.
     - density per zone in the trial placement of commit 0e17dda, 47.4%
       west, 50.0% centre and 43.5% east
   * - DR-10
     - Every macro input needs about 63 ps of hold with derate and
       uncertainty. A collar register and its mux give 49 to 62 ps at FF,
       and 1,300 to 1,900 inputs need up to 9,500 hold buffers that no
       channel had room for.
     - serious
     - Fixed. Channels reserve five hold buffers an input, unused write
       masks are tied, and macro clock pins hang on the register tree.
     - first routed run, hold at FF and hold buffers per macro (planned)
   * - DR-11
     - A queued COUNT 0x1FFF with ``RX_DELIV`` 0x2000 is restored as 0x3FFF,
       because the upper bits are copied without a borrow.
     - minor
     - Fixed, and no borrow is needed any longer. Since DR-20 only
       cut-through entries take their upper bits from ``RX_DELIV``. A
       cut-through PDU's COUNT equals ``RX_DELIV`` before its own update, so
       COUNT[31:13] is read from the delivery port at P3 and registered with
       the entry, and nothing is restored at D1.
     - ``+test=count``, which still covers 8,191, 8,192 and the 32-bit wrap
   * - DR-12
     - Four banks (66.9 um) and two 12 um channels need 90.9 um of an east
       zone of about 91 um.
     - minor
     - Fixed. Bank channels are at most 10 um, 87 um in all.
     - floorplan legality check, floorplan rules script
   * - DR-13
     - The macro read path was budgeted at 240 ps at the pin, but the
       bypass mux on every read-data bit adds 45 to 65 ps at SS.
     - minor
     - Fixed. Read paths are budgeted from about 300 ps at the first gate.
     - placed timing at SS, worst macro read +144.2 ps in the trial
       placement of commit 0e17dda (estimate)
   * - DR-14
     - A loss of 64 PDUs on a UM bearer puts every later PDU beyond
       ``RX_DELIV`` + 63, so all are discarded, ``RX_DELIV`` never moves,
       and after 4,096 SNs the derived HFN is wrong.
     - serious
     - Fixed. A UM PDU beyond the span moves the window.
     - ``+test=pdcp``
   * - DR-15
     - The store limit counted from the oldest stored COUNT and the
       segment-table limit from the oldest open slot, so valid PDUs below
       them were rejected, such as SN 10 after SN 11 with 6-bit SNs.
     - serious
     - Fixed. The store span counts from ``RX_DELIV`` and segment admission
       from ``RX_Next``.
     - ``+test=pdcp``, ``+test=rlc``
   * - DR-16
     - An AM SDU is marked received at R3 and then discarded by PDCP beyond
       the store span, so uplink RLC acknowledges a PDU that was dropped.
     - serious
     - Fixed. An SDU discarded for the span is never marked received, and a
       later copy is accepted. The mark follows the PDCP stage's decision
       (DR-54): the reassembly unit marks at once only an SDU that P2 cannot
       discard for the span, and a late mark operation marks any other SDU
       that P2 takes (the specification, section AM store span).
     - ``+test=pdcp`` (an AM SDU beyond the span stays unmarked and its copy is accepted), ``+test=random``
   * - DR-17
     - When a gap closes with a full store, PDUs already in the pipeline
       have no free slot while the drain lags (165 - 101 = 64).
     - serious
     - Fixed. A PDU whose slot the drain has not read counts as stored at
       P3 and waits in a lag queue of 12 in front of the store. It is
       written into the slot once the drain has read it, and a drain read
       that reaches its COUNT first takes it from the queue. ``mac_ready``
       is low while the queue holds a PDU (the specification, section Lag
       queue). Seeds 8, 14, 40, 45, 54 and 58 of ``+test=random`` pass with
       LAG_DISCARDS 0 (runs by hand).
     - ``+test=pdcp`` (PDUs far ahead in flight when a gap closes, UM and AM), ``+test=random`` (seeds 7, 8, 14, 40, 45, 54, 58, 3)
   * - DR-18
     - Capture paths from the macro bypass registers were timed in no mode,
       because func and mbist hold ``test_mode`` at 0 and shift held
       ``scan_en`` at 1.
     - serious
     - Fixed. The shift mode holds ``test_mode`` at 1 and ``bist_mode`` at
       0 and leaves ``scan_en`` free, so shift and capture paths are both
       timed.
     - shift-mode timing at SS and FF (planned)
   * - DR-19
     - Deepest-first draining leaves a bearer with a small backlog waiting
       while deeper backlogs keep forming.
     - serious
     - Fixed. Draining bearers are served in rotation, and a drain that
       keeps losing the egress write gets an idle slot (DR-25).
     - ``+test=drain``
   * - DR-20
     - UM bearer, 18-bit PDCP SN, ``RX_DELIV`` 1,000, COUNT 999 queued in
       the egress FIFO with ``dec_ready`` low. SN 11,000 arrives, D is
       10,000 and the window move sets ``RX_DELIV`` to 10,953. The queued
       entry is restored from ``RX_DELIV[31:13]`` = 1 as 9,191. With 12-bit
       SNs five moves of about 2,000 do the same.
     - serious
     - Fixed. The egress queue keeps the whole COUNT, COUNT[12:0] in the
       FIFO macro and COUNT[31:13] in 64 x 19 flops beside it. Drained
       entries take their COUNT from the drain head, and cut-through entries
       take COUNT[31:13] from ``RX_DELIV`` at P3 (DR-11).
     - ``+test=count`` (a window move far beyond the restore range while
       entries wait)
   * - DR-21
     - AM bearer at ``RX_Next`` 10. The first segment of SN 10 opens slot 2
       and keeps its reference. A retransmission of SN 10 as a full SDU is
       kept, marked received and delivered. Slot 2 stays open, its
       reference is never returned, and a later segment of SN 18 merges
       into the stale slot.
     - serious
     - Fixed. An AM full SDU whose SN has an open slot closes the slot and
       returns the slot's reference (the interface document, section
       Reassembly).
     - ``+test=rlc`` (the trace of ``tests/cases/model_am_full_over_open_slot.txt``)
   * - DR-22
     - ``rst_n`` changes one core period before an ``axi_clk`` edge. Its
       path through the AND gate to ``axil_arready`` has 1,176 - 1,060 -
       35 - 60 = 21 ps, while an AND2x2 at SS takes about 30 ps and each
       port buffer about 25 ps.
     - serious
     - Fixed. AWREADY, WREADY and ARREADY are their registers ANDed with
       ``axil_rst_n`` and ``~hold`` only. ``rst_n`` reaches them through
       ``core_ready``, registered at the next ``axi_clk`` edge, because a
       raw ``rst_n`` path had 116 ps against their 1,060 ps output budget.
       An access accepted at the first ``axi_clk`` edge at which ``rst_n``
       is low completes with SLVERR and no effect, a read with 0. ``rst_n``
       has an input budget of 400 ps, set by its path to ``mac_ready``.
     - ``+test=reset``, func timing at SS (planned)
   * - DR-23
     - A t-Reordering start of bearer 5 is requested at P3. On its next
       visit the timer scan must write ``time_base`` plus CFG1[27:16] of
       bearer 5, but that duration sits in the configuration macro, whose
       only read port belongs to H1 and is busy at full load.
     - serious
     - Fixed. Both durations are kept in flops (24 x 24) in the control
       unit and read by the timer scan, and the configuration macro holds
       CFG0. A new duration applies at the next start of the timer, and a
       running timer keeps its deadline.
     - ``+test=timers``
   * - DR-24
     - Bearer 4 carried UM traffic to ``RX_DELIV`` 5,000 and is set up again
       for a new bearer with 12-bit SNs from 0. Its edges are cleared only
       by ``rst_n``, so SNs 0 to 903 derive COUNTs below 5,000 and are
       discarded, and SN 904 gets COUNT 5,000 with a wrong HFN. A core reset
       drops every other bearer.
     - serious
     - Fixed. Disabling a bearer makes it busy (CFG0 bit 5) and starts its
       release, an inserted operation of 8 slots and then single attempts,
       which gives back the references of its open slots at R3 and, once
       the bearer has nothing left to drain, reads its stored PDUs back to
       ``buf_*``, then clears its edges, map, bitmap, slots and timers. A
       busy bearer counts as disabled, so a bearer enabled again starts
       from 0 after its release, and enabling needs no operation (the
       specification, section Release of a bearer).
     - ``+test=registers`` (a bearer set up again, releases beside drains)
   * - DR-25
     - Bearer 0 has 10 PDUs to drain after a gap closes. The other bearers
       send in-order unsegmented PDUs at one a cycle in total, and each
       takes the egress FIFO's write port by cut-through. Bearer 0 waits as
       long as that load lasts, which breaks the bound of the interface
       document, section Delivery.
     - serious
     - Fixed. Draining bearers are served in rotation, and a cut-through
       PDU takes the egress write before a drain read. A drain that has
       lost the egress write for 16 cycles in a row makes ``mac_ready`` low
       for one cycle. Under full load one drained entry then leaves about
       every 17 cycles.
     - ``+test=drain`` (a drain under full cut-through load)
   * - DR-26
     - ``mac_ready`` falls at a backlog of 16, but up to 11 descriptors are
       in flight, so the backlog reaches about 26 in steady rotation. A PDU
       with D = 40 then lands on the slot of ``RX_DELIV`` - 24, still unread,
       and is discarded although D is below 48.
     - minor
     - Fixed by the lag queue (DR-17). Counting the 11 descriptors in
       flight, the backlog reaches 27 in steady rotation, and a PDU that
       then meets an unread slot waits in the lag queue instead of being
       discarded. The threshold stays 16, since 6 would hold ``mac_ready``
       low after every gap of 6 or more (the specification, section
       Flow-control thresholds).
     - ``+test=drain`` (a backlog past 16 from descriptors in flight, UM and AM)
   * - DR-27
     - UM bearer with ``RX_DELIV`` 100 and 101 to 147 stored. COUNT 1,000
       moves the window and delivers all 47, then lands on slot 40, which
       still holds the unread 104, so the PDU that moved the window is
       discarded, and some of those following it too.
     - minor
     - Fixed. The PDU that moved the window, and any that land on unread
       slots after it, wait in the lag queue until the drain has read their
       slots, and count as stored meanwhile (DR-17).
     - ``+test=pdcp`` (the trace of ``tests/cases/model_um_window_move_lag.txt``)
   * - DR-28
     - The return queue has fewer than 8 free places with ``buf_ready``
       low when a UM t-Reassembly timer expires. The flush cannot start,
       but the interface document says an expiry is seen within 32 cycles
       of the tick.
     - minor
     - Fixed. The interface document, sections Timers and Flow control,
       gives the start condition (24 free places) and a bound. Arrivals
       that give back two references each could keep the queue above the
       start condition for good, so once a UM flush has waited 16 cycles
       ``mac_ready`` stays low until no flush waits. With ``buf_ready``
       high a flush then starts at most 50 cycles after its expiry is seen,
       82 after the tick, plus one cycle for each operation and 8 for each
       flush taken before it (the specification, section Flow-control
       thresholds).
     - ``+test=stall`` (a flush waiting for room while arrivals give back two references)
   * - DR-29
     - With ``mac_valid`` low, a UM flush starts in an idle slot. Its 8
       consecutive slots need ``mac_ready`` low for the next 7 cycles,
       although it has not waited 16 cycles, so ``mac_ready`` is low with
       no condition of the list holding.
     - minor
     - Fixed. A flush holds ``mac_ready`` low for the 7 cycles after its
       first slot (the interface document, section Flow control).
     - ``+test=timers``
   * - DR-30
     - A PDU with D = 40 is discarded for its unread slot. The interface
       document does not say whether it still sets ``RX_NEXT``, its bitmap
       bit and t-Reordering, so whether a later copy is accepted is open.
     - minor
     - Fixed. No PDU is discarded for lag. Such a PDU is accepted in step 4
       of the interface document, section PDCP stage, and counts as stored,
       so it sets ``RX_NEXT``, its bitmap bit and t-Reordering, and a later
       copy is discarded as a duplicate.
     - ``+test=pdcp`` (lag queue entries delivered by gap closings and window moves)
   * - DR-31
     - The poll trigger of bearer 3 is sent at the edge at which a new poll
       of bearer 3 is raised. Whether a second trigger follows is not said.
     - minor
     - Fixed in wording. A cause raised while a trigger of its bearer
       waits, also at the edge where it is sent, goes out in a later
       trigger (the interface document, section Status triggers).
     - ``+test=stall``
   * - DR-32
     - A counter is read twice with no traffic. Access RC usually means
       clear on read, but the text only says that a write clears.
     - minor
     - Fixed in wording. A read does not clear a counter (the interface
       document, section Registers).
     - none yet, since the bench clears the counters after each read
   * - DR-33
     - A write to ID, BEARERS or BIST_STATUS gets a response that the
       interface document does not give.
     - minor
     - Fixed in wording. Such writes are ignored with OKAY.
     - none yet, since ``+test=registers`` writes no read-only register
   * - DR-34
     - A bearer with 12-bit PDCP SNs receives ``pdcp_sn`` 0x1000. Whether
       bits above the configured length are ignored is not said.
     - minor
     - Fixed in wording. Bits at and above the configured length are
       ignored (the interface document, section PDCP stage).
     - none yet
   * - DR-35
     - After ``rst_n`` alone, ID reads 0x52524501 and BIST_FAIL keeps its
       bits, against "every register resets to 0".
     - minor
     - Fixed in wording. The rule covers the RW and RC registers.
     - ``+test=registers``, ``+test=mbist``
   * - DR-36
     - A UM full SDU of a disabled bearer "skips the RLC checks", so by the
       text it is delivered.
     - minor
     - Fixed in wording. It skips only the three SN checks.
     - ``+test=rlc``
   * - DR-37
     - Bearer 0 has 16 PDUs stored behind a gap. "Stored PDUs waiting to
       be delivered" can be read to lower ``mac_ready`` until the
       t-Reordering expiry.
     - minor
     - Fixed in wording. The condition is the drain backlog below
       ``RX_DELIV``.
     - ``+test=drain``
   * - DR-38
     - A t-Reordering expiry of a bearer is still on its way when the
       bearer's timer has been started again. An expiry carries no
       generation bit, so nothing tells the stale expiry from one of the
       new timer, and it is carried out before the new deadline.
     - serious
     - Fixed. Each timer of a bearer has a three-bit generation that steps
       at every start. An expiry carries the generation read at its
       insertion and is carried out at R2 or P2 only while it is unchanged,
       and an expiry that waits for its slot is dropped at a start or a
       stop (the specification, section Timer scan). The generation
       replaces the stop flags that dropped an inserted expiry after a stop.
     - ``+test=timers`` (stale t-Reordering and t-Reassembly expiries against restarted timers)
   * - DR-39
     - A UM bearer gets window moves of 131,070 COUNTs in consecutive
       cycles. The drain derives each slot's COUNT from the bearer's drain
       head, which holds only while every pending slot lies within 64
       COUNTs of the head, so wrong COUNTs leave at ``dec_*``.
     - serious
     - Fixed. A drain command of a bearer that is still draining waits in
       a queue and starts when the bearer's pending slots are read, and
       ``mac_ready`` falls before the queue fills.
     - ``+test=count``
   * - DR-40
     - An AM full SDU arrives for an SN whose slot is open. It closes the
       slot and gives its reference back, while a segment of another
       descriptor in flight gives one back too, so one descriptor in flight
       can return two references. The return-queue watermark of 20 free
       places assumed one (protocol model of the messages).
     - minor
     - Fixed. Handles enter the queue at two ports, R3 and P3, one a cycle
       each, and a descriptor gives at most one at each. Counted by port,
       the items in flight give at most 19 handles, 8 at R3 and 11 at P3,
       so the watermark of 20 holds with two references a descriptor. A
       flush needs 23, so it starts with 24 free places instead of 28 (the
       specification, section Flow-control thresholds).
     - ``+test=stall`` (two references a descriptor with ``buf_ready`` low)
   * - DR-41
     - A segment completes SN 10 at R3 while its duplicate is at R2. If R2
       checks against the edge from the start of the cycle, the duplicate
       reopens the slot (pipeline model, with the R3 forwarding removed).
     - serious
     - The RTL forwards the state computed for the items at R2 and R3,
       edges included, to the item at R1. The bench replays the model's
       trace.
     - ``+test=rlc`` (the trace of ``tests/cases/model_segment_duplicate_after_completion.txt``)
   * - DR-42
     - Another bearer's PDU sent straight on holds the egress write while
       bearer 0's COUNT 1 waits between its store read and the egress
       write, and bearer 0's COUNT 2 is then sent straight on ahead of it
       (pipeline model).
     - serious
     - Fixed. ``query_draining`` counts a bearer as draining while a
       descriptor it read from the store is in flight or waits in the
       capture buffer for the egress write.
     - ``+test=drain`` (the model's trace, then COUNT 2 arriving 1 to 18
       cycles after COUNT 0 while bearer 1 takes the egress write at one a
       cycle, alone and behind a drained PDU of bearer 2). The run fails
       when the read in flight or either capture entry is left out of
       ``query_draining``. ``tests/cases/model_cut_through_passes_drain.txt``
   * - DR-43
     - AM PDUs already in flight when a long gap closes land on slots that
       the drain has not read, after RLC has marked their SNs received, so
       the SDUs are lost for good (pipeline model with the lag discard made
       an error).
     - serious
     - Fixed. The SDU waits in the lag queue instead of being discarded, so
       every SDU that RLC marks received reaches PDCP's store, and the AM
       receive span stays 32 (DR-17). The pipeline model now keeps such a
       PDU in a lag queue and finds no error.
     - ``+test=drain`` (the trace of ``tests/cases/model_am_lag_discard.txt``)
   * - DR-44
     - The modes run shifts random data through the chains in test mode and
       ends the test with ``rst_n`` alone. On the scanned netlist the
       AXI4-Lite registers keep shifted values, so every later access gets
       no response (gate-level simulation of the routed netlist of commit
       9184f5f).
     - serious
     - Fixed in the interface document. A scan test ends with both resets
       low together, and the modes run does so.
     - ``+test=modes`` at gate level
   * - DR-45
     - Bearer 0 is enabled and CFG0 is written 0, then 1, then 0 while bit 5
       still reads 1. The operation inserter keeps its own copy of the enable
       bit, which follows every CFG0 write, so the third write counts as
       disabling an enabled bearer and queues a second release. The first
       release clears the busy bit, and bit 5 reads 0 while the second is
       still pending. It then runs with the bearer not busy, so a bearer
       enabled again on bit 5 reading 0 gets its edges, slots and bitmap
       cleared under traffic and its stored PDUs given back at ``buf_*``
       instead of delivered. In a Verilator simulation of the RTL of commit
       55921b6 with the three writes back to back, they reached the inserter
       in cycles 2, 9 and 14, the busy bit fell in cycle 20, the second
       release took its 8 slots from cycle 22 with the busy bit at 0, bit 5
       read 0 in cycle 27, and a write of 1 to the enable bit that followed
       completed about 5 cycles before the second release ended.
     - serious
     - Fixed. A CFG0 write starts a release only for a bearer that is
       enabled and not busy, because the release under way already covers a
       second disable (the interface document, section Registers).
     - ``+test=registers`` (the three writes while the read-back of 12
       stored PDUs waits for ``buf_ready``, with in-order PDUs of bearer 1
       meanwhile, then the bearer enabled again on bit 5 reading 0). The
       run fails on the RTL before the fix, where the queued second release
       holds ``mac_ready`` low from 16 cycles after the third write until it
       has taken its slots, so bearer 1 is held for the whole release.
   * - DR-46
     - Bearer 0 is released with 3 stored PDUs. A read-back PDU enters the
       return queue only in a cycle in which P3 gives nothing back. Bearer 1
       sends PDUs that PDCP discards as duplicates, one a cycle, so P3 gives
       back a handle in every cycle. The read-back entry waits in the capture
       register in front of the egress queue and blocks the drain reads of
       every bearer, so bearer 2 with 5 delivered PDUs to drain waits for as
       long as the duplicates last. Its backlog stays below 16, and the
       16-cycle rule counts only losses of the egress write, so ``mac_ready``
       never falls. The bound of the interface document, section Delivery,
       is broken and CFG0 bit 5 stays 1.
     - minor
     - The case does not fail on release 1.0. While a read-back waits, the
       release still has PDUs to read, so its next attempt waits for an idle
       slot, forces one after 16 cycles, and that slot frees the return port
       9 cycles later: read-backs left 26 cycles apart and bearer 2 drained
       (bench case ``readback_under_copies`` on the 1.0 RTL). Release 1.1
       (the read-back ECO) lets a read-back that has lost the port to P3 for
       16 cycles in a row make ``mac_ready`` low for one cycle itself, which
       does not rest on the attempts and shortens the release under
       duplicate load (last read-back 114 cycles after the release's slots on
       1.0, 67 on 1.1). The interface document bounds each read-back's wait
       at 26 cycles. A read-back now waits outside the capture buffer
       (DR-56), and bearer 2 drains 21 cycles after its gap closes.
     - ``+test=registers`` (``readback_under_copies``),
       ``+test=random`` (a release under duplicates in each seed); a copy
       whose release attempts force no slot fails the case
       (``tests/cases/readback_fault.sh``)
   * - DR-47
     - An AM SDU accepted in cycle k needs a late mark, and a release of
       another bearer takes its first slot in cycle k + 10. The late mark
       waits for the 7 remaining slots of the release, because the release
       uses the flush sequence, and reaches its slot after k + 11 plus the
       additions that the interface document, section Reassembly, lists,
       which name only a UM t-Reassembly flush under way.
     - minor
     - Fixed in the documents. The late-mark bound in the interface
       document, section Reassembly, and in the specification, section AM
       store span, adds the remaining slots of a release under way.
     - none, the behaviour is unchanged
   * - DR-48
     - AM bearer with 12-bit SNs, ``RX_Next`` 100 and ``RX_DELIV`` 1,000.
       SN 101 with COUNT 1,001 is stored, and the peer skipped COUNTs 1,002
       to 1,047. SN 100 (COUNT 1,000), SN 102 (COUNT 1,048) and SN 134 come
       in three consecutive cycles. SN 102 sees ``RX_DELIV`` 1,000 at R2 (D =
       48) and is left unmarked, and P2 stores it (D = 46). SN 100 moves
       ``RX_Next`` to 102, so SN 134 has d = 32 at R2 and is discarded,
       although it would have been kept with SN 102 marked. The
       specification, section AM store span, says that a descriptor 32 SNs
       beyond comes at least 32 cycles later, which does not hold when SNs
       arrive out of order.
     - minor
     - Fixed in the documents. The specification, section AM store span,
       drops the claim and states that such a descriptor is discarded
       outside the receive window, is not acknowledged and is sent again by
       the peer. The interface document, section Reassembly, says the same.
       Counting the late marks in flight at R2 would need a comparison
       against every queued mark in the one-cycle edge loop.
     - none, the behaviour is unchanged
   * - DR-49
     - Bearer 0 is released with 4 stored PDUs while bearer 1 sends
       duplicates one a cycle, and CFG0 of bearer 0 is read back to back from
       the disabling write. The waiting operations share one 16-cycle count
       and a forced slot goes to the configuration read first, so each read
       takes the slot that the release attempt waited for. All 4 PDUs are
       given back within 94 cycles, but 100 reads over 1,696 cycles return
       bit 5 as 1; one read after a pause returns 0. The same holds on
       release 1.0 (1,712 cycles).
     - serious
     - Fixed. Each kind of inserted operation keeps its own 16-cycle count,
       a kind whose count has run out holds ``mac_ready`` low and goes ahead
       of the others, and the kinds take turns, so a configuration read
       served once waits 16 cycles again while the due release attempt takes
       the next idle slot (the interface document, section Where requests
       meet).
     - ``+test=registers`` (``release_under_polling``: UM bearer 6 with 12 stored PDUs disabled while bearer 15 sends one PDU a cycle and CFG0 is read back to back from the write's response; bit 5 reads 0 at the third read, 80 cycles after the write)
   * - DR-50
     - Bearer 1 sends duplicates one a cycle and bearer 0 is released with 4
       stored PDUs. ``buf_ready`` is low only in the cycle before each idle
       slot reaches P3, so the return queue holds 9 handles exactly then. The
       read-back never finds 24 free places when the port is free, the count
       starts again each time, and the first read-back stays at the head for
       5,014 cycles (on 1.0 and 1.1).
     - minor
     - Fixed in part. A read-back claims its place in any cycle with 24 free
       places and holds it until P3 gives nothing back, so room and port are
       never needed in the same cycle, and it waits outside the capture
       buffer (DR-56). In the case the first read-back reaches ``buf_*`` 44
       cycles after the release's slots and bearer 2 drains 21 cycles after
       its gap closes. This ``buf_ready`` pattern gives back one handle fewer
       for each slot in which P3 gives nothing back, so each read-back that
       enters raises the level that the queue keeps by one, and the later
       read-backs wait for room while the pattern lasts. That delays only the
       release, and the interface document, section Enabling and disabling a
       bearer, says so.
     - ``+test=registers`` (``readback_room_at_idle_slots``)
   * - DR-51
     - The read-back case (``readback_under_copies``) passed on release 1.0
       as on 1.1, because the release attempts already bound each read-back
       at 26 cycles. No bench case told the read-back's own 16-cycle count
       from none.
     - minor
     - Fixed in the bench. The case leaves one slot idle between two release
       attempts, so that the read-back after the one that the slot lets in
       must make ``mac_ready`` low for a slot of its own, and it checks that
       a read-back that has lost the port for 16 cycles in a row from its
       claim makes ``mac_ready`` low in the next cycle. A copy whose count
       never fires fails it (the sign-off command's mutant of the count is
       caught).
     - ``+test=registers`` (``readback_under_copies``)
   * - DR-52
     - The queue holds 12 handles (20 free places) under duplicates when
       bearer 0 is disabled. The release waits 30 cycles to start, and the
       start rule holds ``mac_ready`` low for 15 of them, which the list of
       holds in the interface document, section Enabling and disabling a
       bearer, left out (section Flow control has it).
     - note
     - Fixed in the documents. The sentence names the start hold.
     - none, the behaviour is unchanged
   * - DR-53
     - AM bearer, 12-bit SNs, ``RX_DELIV`` = ``RX_NEXT`` = 10. The sender's
       discard timer drops PDCP SNs 10 to 59, so RLC SNs 10 to 29 carry
       COUNTs 60 to 79. Each is a span discard that leaves ``RX_NEXT`` at
       10, so t-Reordering never starts, SN 10 is never marked, and
       SPAN_DISCARDS rises until the bearer is disabled.
     - serious
     - Fixed. An AM span discard raises ``RX_NEXT`` up to its COUNT, not
       past it, and t-Reordering follows its usual rule, so the expiry
       moves ``RX_DELIV`` to that COUNT and the copies fall within the span.
       ``RX_NEXT`` and ``RX_REORD`` are carried as 18-bit offsets, and an
       edge 64 or more ahead counts as beyond every stored PDU (the
       interface document, section PDCP stage; the specification, section
       AM receive span).
     - ``+test=pdcp`` (skips of 50, 100 and 2,000 COUNTs, the 20 SDUs delivered in COUNT order), ``+test=random``
   * - DR-54
     - 12-bit PDCP SNs, ``RX_DELIV`` 100, COUNTs 101 to 109 stored. COUNT
       100 moves ``RX_DELIV`` to 110, and 1 to 4 cycles later an SDU with
       PDCP SN 2,148 + j arrives (j from 2 to 8). R2 judges it below 100 on
       the edge read at R1 and marks it, and P2 discards it as a duplicate,
       although against 110 it is a span discard. The SN is acknowledged
       and the SDU is lost.
     - serious
     - Fixed. P2 decides on the ``RX_DELIV`` that the PDU meets, and the
       mark follows. R2 marks at once only for D < 48 or D >= 2^(N-1) + 256,
       with no t-Reordering expiry of the bearer among the four items ahead.
       Every other AM SDU gets a late mark if P2 stores, delivers or
       discards it as a duplicate. P2 asserts that no SDU marked at R2 is
       discarded for the span (the interface document, section Reassembly;
       the specification, section AM store span).
     - ``+test=pdcp`` (1 to 5 cycles behind, j = 2 and 8, the copy accepted; SDUs 2 to 5 slots behind an expiry that moves ``RX_DELIV`` from 10 to 2,010)
   * - DR-55
     - UM bearer, 6-bit RLC and 12-bit PDCP SNs, t-Reassembly 4,000 ticks.
       SN 0 arrives as [0, 300) and [400, 1,000), SNs 1 to 63 in two
       segments each, then SN 0 again with PDCP SN 64 as [0, 2,000) and
       [2,000, 3,000). SNs 8 to 63 are discarded because RX_Next stays at
       0. The new first segment merges into SN 0's open slot and completes
       it, so ``dec_*`` carries the old handle with COUNT 64 and length
       1,000, and the new handle comes back at ``buf_*``. With 12-bit SNs
       the same happens after 4,096 SDUs.
     - serious
     - Fixed. A UM segment 8 or more above RX_Next and less than half the
       SN space above RX_Next_Highest moves the window within the 8 slots,
       as TS 38.322 section 5.2.2.2 does: RX_Next_Highest becomes SN + 1,
       and RX_Next the first SN at or above SN - 7 that is not received.
       The slots that leave are closed and keep their reference in a stale
       bit until a segment opens the slot, a UM flush or the release gives
       it back. A segment half the SN space or more above RX_Next_Highest
       is discarded as old (the interface document, section Reassembly;
       the specification, section Reassembly slots).
     - ``+test=rlc`` (the case above at 6 and 12 bits, window moves, segments behind the window, lossy UM streams)
   * - DR-56
     - Bearer 0 holds counts 1 to 14 behind a gap and bearer 1 counts 1 to 20
       when bearer 0 is disabled with ``buf_ready`` low. The read-backs fill
       the return queue to 9 handles, and the next one waits in the drain's
       two-entry capture buffer for 24 free places while ``mac_ready`` stays
       high. The buffer is shared by every bearer and kept in order, so no
       drain read is issued. Bearer 1's gap-closing PDU is accepted 80 cycles
       later and leaves, but its 20 stored PDUs stay in the store until
       ``buf_ready`` rises. The bound of the interface document, section
       Delivery, is broken.
     - serious
     - Fixed. Reads of a returning bearer go to a read-back buffer of three
       handles beside the capture buffer. A returning bearer leaves the
       rotation while three read-backs are issued and not yet taken, so a
       read-back never waits in the capture buffer. The head read-back
       claims a place in any cycle with 24 free places, the queue counts the
       claimed place as taken, and the read-back enters in the first cycle
       in which P3 gives nothing back. Its 16-cycle count runs only while it
       holds the claim. The interface document, section Enabling and
       disabling a bearer, bounds each read-back at 26 cycles from its
       claim; the specification, sections Release of a bearer and
       Flow-control thresholds, derives the buffer size and the return
       queue's bound.
     - ``+test=registers`` (``readback_waits_for_room``: bearer 1 drained 34 cycles after its gap closed, bound 42)
   * - DR-57
     - A descriptor, a handle and a trigger wait with ``dec_ready``,
       ``buf_ready`` and ``sts_ready`` low. In one cycle ``rst_n`` is low and
       all three readies are high. The three valids are their registers
       ANDed with the registered core reset, one cycle behind the pin, so
       all three transfers complete at the edge at which ``rst_n`` is low.
     - minor
     - Fixed. Each of the three valids is ANDed with the raw ``rst_n`` as
       its last gate before the port (the specification, section Clocks and
       resets).
     - ``+test=reset`` (the case above; the bench fails any of the three valids high in a cycle with ``rst_n`` low, in every run)
   * - DR-58
     - AM bearers 0 to 11 with t-Reassembly 0 miss SN 0, so their timers
       expire at every visit and start again. UM bearer 20 sends one
       in-order PDU a cycle, and ticks come every 4 cycles. AM bearer 23
       (t-Reassembly 20 ticks) misses SN 0 from cycle 737. Expiries are
       inserted lowest bearer first under one shared count, so bearer 23,
       and bearers 5 to 11, send no trigger while the load lasts (about
       8,500 cycles).
     - serious
     - Fixed. The bearers of each kind take turns from the one after the
       bearer last served (``rre_round_robin``, the pick registered), and
       each kind has its own count. An operation is inserted at most 18
       cycles after the previous one of its kind, plus the operations of
       other kinds inserted in between (the interface document, section
       Where requests meet).
     - ``+test=timers`` (``reassembly_turns``: bearer 23 triggers 56 cycles after its deadline, bound 284); ``+test=registers`` (``release_start_turns``)
   * - DR-59
     - Bearer 14 has COUNTs 1 and 3 stored behind holes at 0 and 2 with
       t-Reordering 30 ticks, and bearer 10 holds a PDU in the lag queue, so
       a drain command is held while ``dec_ready`` is low. The t-Reordering
       walk is inserted only while no drain command is held, so COUNT 3
       leaves 605 cycles after COUNT 1, and the next run expires 30 ticks
       after the late expiry.
     - serious
     - Fixed. A walk is also inserted while the command queue has a place
       for it and for every descriptor and walk that entered in the last 12
       cycles (``walk_room``, from the queue's valid bits and a 12-cycle
       history), or when its bearer has nothing to read and no command held
       and no descriptor was accepted for 12 cycles (``drain_clear``), whose
       command then never adds to the queue. The queue never overflows
       (assertion ``queue_never_full``, also with the queue filled to 12).
     - ``+test=drain`` (``expiry_beside_held_command``: COUNT 3 leaves 2 cycles after COUNT 1 with one command held, 22 with the queue full)
   * - DR-60
     - In the full-queue rounds of the DR-59 case, bearer 14's second
       expiry, with PDUs of its own still to read, waits while 11 or more
       commands are held, until ``dec_ready`` rises (about 1,800 cycles
       late).
     - minor
     - Open. Its deliveries cannot leave before its own reads anyway, but
       the next run of its timer starts late.
     - ``+test=drain`` (the full-queue rounds show the wait; no bound is checked)

