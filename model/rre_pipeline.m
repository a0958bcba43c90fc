-- arrival pipeline of the block, one rule firing a clock cycle

-- Stages A0, R1, R2, R3, P1, P2 and P3 are kept, with the cut-through and
-- drain registers in front of the egress queue. H1 and H2 are folded into A0,
-- because the configuration is constant here and the window check that
-- decides is the one at R2. R1 reads through the wrapper's same-cycle forward
-- and R2 takes the R3 update, so R2 sees the segment table and reception map
-- as R3 leaves them, and the model reads them there. The same holds for the
-- bitmap at P3. The edges are registers: P2 sees them as they stood at the
-- start of the cycle, and a copy carried down the pipeline is replaced at
-- each clock edge, so P3 sees them fresh. The window check at R2 also takes
-- the edge that R3 writes in the same cycle.
--
-- Sizes are those of the message model, and the queue depths follow from the
-- number of descriptors in flight. To stay under five minutes the model is
-- cut down as follows. Traffic comes from one of two pools of descriptors,
-- each sent once, in any order. A segment can be sent again while the
-- pipeline is empty, as an AM sender would retransmit it. While descriptors
-- remain, a cycle is idle only when mac_ready is low or an expiry waits for
-- the slot. dec_ready and buf_ready move together. The timer scan and the
-- deadline macro are left out, so an expiry can come in any idle cycle while
-- its timer runs. That covers an expiry seen in any earlier cycle, because
-- the operation waits for an idle slot anyway. An expiry is dropped when its
-- timer starts or stops before it is inserted, and has no effect when its
-- timer starts again after it, as the timer generation makes it. Inserted
-- operations that wait together go in a fixed order of kind and bearer, and
-- other orders come from the cycles in which the expiries arrive. Status
-- triggers are left out. A PDU whose slot still holds an unread PDU waits in
-- the lag queue. The model writes the oldest waiting PDU whose slot is empty,
-- in a cycle without a P3 store and unless the drain is about to read it, in
-- place of the RTL's tracking of the read of the slot. The write lands in the
-- same cycle, where the RTL's store register lands it one cycle later.
--
-- R1 takes RX_DELIV with the P3 write of its cycle, and R2 marks an AM SDU at
-- once only when its distance is below the span and no t-Reordering expiry of
-- its bearer is at R3 to P3. The margin below RX_DELIV covers four moves of
-- the store span, which is the whole half window at these sizes, so every SDU
-- below RX_DELIV takes a late mark here. An unmarked SDU that P3 takes queues
-- a late mark, which holds mac_ready low and goes ahead of the expiries. Two
-- late marks can wait. A UM segment beyond the slots is discarded, because
-- the window move is checked in the message model. The two
-- pools are checked in separate runs (STORE_POOL below), because rumur did not
-- settle the liveness property of both in one run within 15 minutes.

const
  BEARERS: 2;
  SDUS: 6;
  SN_SPACE: 16;
  AM_SPAN: 3;
  SEGMENT_SLOTS: 2;
  PDCP_SN_SPACE: 16;
  PDCP_WINDOW: 8;
  COUNT_SPACE: 32;
  COUNT_HALF: 16;
  STORE_SLOTS: 4;
  STORE_BANKS: 2;
  STORE_SPAN: 2;
  DRAIN_LIMIT: 2;
  FIRST_SN: 14;
  FIRST_COUNT: 30;
  POOL: 8;

  -- the pool: false for segments, duplicates and flushes, true for the store
  -- and the drain of two bearers
  STORE_POOL: false;
  MAX_HELD: 4;

  -- late marks, and the fall of RX_DELIV that four items ahead can make
  LATE_DEPTH: 2;
  MARK_MARGIN: 4 * STORE_SPAN;

  -- descriptors past a registered mac_ready and not yet through P3
  IN_FLIGHT: 8;
  LAG_DEPTH: IN_FLIGHT + 1;
  EGRESS_WATERMARK: 1;
  EGRESS_DEPTH: EGRESS_WATERMARK + IN_FLIGHT + 1;
  RETURN_FREE: 2 * IN_FLIGHT + SEGMENT_SLOTS;
  RETURN_DEPTH: RETURN_FREE + 1;

type
  bearer_t: 0..BEARERS-1;
  sdu_t: 0..SDUS-1;
  sn_t: 0..SN_SPACE-1;
  count_t: 0..COUNT_SPACE-1;
  pdcp_sn_t: 0..PDCP_SN_SPACE-1;
  segment_index_t: 0..SEGMENT_SLOTS-1;
  store_index_t: 0..STORE_SLOTS-1;
  lag_index_t: 0..LAG_DEPTH-1;
  late_index_t: 0..LATE_DEPTH-1;
  pool_index_t: 0..POOL-1;
  mode_t: enum { AM, UM };
  form_t: enum { FULL, FIRST, LAST };
  operation_t: enum { IDLE, DESCRIPTOR, FLUSH, REORDER, MARK };

  descriptor_t: record
    bearer: bearer_t;
    sdu: sdu_t;
    form: form_t;
  end;

  stage_t: record
    operation: operation_t;
    bearer: bearer_t;
    sdu: sdu_t;
    form: form_t;
    slot: segment_index_t;
    kept: boolean;
    count: count_t;
    stale: boolean;
    edge: count_t;
    marked: boolean;
  end;

  segment_slot_t: record
    open: boolean;
    sdu: sdu_t;
    first: boolean;
    last: boolean;
  end;

  store_entry_t: record
    valid: boolean;
    sdu: sdu_t;
    count: count_t;
  end;

  output_t: record
    valid: boolean;
    bearer: bearer_t;
    sdu: sdu_t;
    count: count_t;
  end;

  lag_entry_t: record
    bearer: bearer_t;
    sdu: sdu_t;
    count: count_t;
  end;

  late_entry_t: record
    bearer: bearer_t;
    sdu: sdu_t;
  end;

var
  mode: array [bearer_t] of mode_t;
  pool: array [pool_index_t] of descriptor_t;
  pool_size: 0..POOL;
  sent: array [pool_index_t] of boolean;

  -- pipeline registers
  a0: stage_t;
  r1: stage_t;
  r2: stage_t;
  r3: stage_t;
  p1: stage_t;
  p2: stage_t;
  p3: stage_t;
  cut: output_t;
  drained: output_t;
  mac_ready: boolean;
  flush_left: 0..SEGMENT_SLOTS;
  flush_bearer: bearer_t;
  flush_stale: boolean;

  -- rlc receive state
  rx_next: array [bearer_t] of sn_t;
  rx_next_highest: array [bearer_t] of sn_t;
  received: array [bearer_t] of array [sn_t] of boolean;
  segment: array [bearer_t] of array [segment_index_t] of segment_slot_t;
  reassembly_timer: array [bearer_t] of boolean;
  flush_pending: array [bearer_t] of boolean;

  -- pdcp receive state
  pdcp_next: array [bearer_t] of count_t;
  deliv: array [bearer_t] of count_t;
  reord: array [bearer_t] of count_t;
  reordering_timer: array [bearer_t] of boolean;
  reorder_pending: array [bearer_t] of boolean;
  bitmap: array [bearer_t] of array [store_index_t] of boolean;
  store: array [bearer_t] of array [store_index_t] of store_entry_t;
  drain_head: array [bearer_t] of count_t;
  drain_turn: bearer_t;

  -- accepted PDUs whose slot is not read yet, oldest first
  lag_queue: array [lag_index_t] of lag_entry_t;
  lag_length: 0..LAG_DEPTH;

  -- am sdus taken at P3 without a mark at R2, oldest first
  late_queue: array [late_index_t] of late_entry_t;
  late_length: 0..LATE_DEPTH;

  -- output queues, checked when written since they keep their order
  egress_length: 0..EGRESS_DEPTH;
  returning_length: 0..RETURN_DEPTH;

  held: array [bearer_t] of array [sdu_t] of 0..MAX_HELD;
  last_count: array [bearer_t] of count_t;
  lag_used: boolean;
  lag_read: boolean;

function rlc_sn(k: sdu_t): sn_t;
begin
  return (FIRST_SN + k) % SN_SPACE;
end;

function count_of(k: sdu_t): count_t;
begin
  return (FIRST_COUNT + k) % COUNT_SPACE;
end;

function sn_distance(a: sn_t; b: sn_t): sn_t;
begin
  return (a + SN_SPACE - b) % SN_SPACE;
end;

function count_distance(a: count_t; b: count_t): count_t;
begin
  return (a + COUNT_SPACE - b) % COUNT_SPACE;
end;

function below(a: count_t; b: count_t): boolean;
begin
  return count_distance(a, b) >= COUNT_HALF;
end;

function next_count(c: count_t): count_t;
begin
  return (c + 1) % COUNT_SPACE;
end;

function derive_count(sn: pdcp_sn_t; reference: count_t): count_t;
var
  hfn: 0..1;
  reference_sn: pdcp_sn_t;
begin
  hfn := reference / PDCP_SN_SPACE;
  reference_sn := reference % PDCP_SN_SPACE;
  if sn + PDCP_WINDOW < reference_sn then
    hfn := (hfn + 1) % 2;
  elsif sn >= reference_sn + PDCP_WINDOW then
    hfn := (hfn + 1) % 2;
  end;
  return hfn * PDCP_SN_SPACE + sn;
end;

function stored(b: bearer_t; c: count_t): boolean;
begin
  return bitmap[b][c % STORE_SLOTS];
end;

function lag_holds(b: bearer_t; c: count_t): boolean;
begin
  return exists j: lag_index_t do j < lag_length & lag_queue[j].bearer = b & lag_queue[j].count = c endexists;
end;

function lag_on_slot(b: bearer_t; i: store_index_t): boolean;
begin
  return exists j: lag_index_t do j < lag_length & lag_queue[j].bearer = b & lag_queue[j].count % STORE_SLOTS = i endexists;
end;

function lag_on_slot_before(j: lag_index_t; b: bearer_t; i: store_index_t): boolean;
begin
  return exists x: lag_index_t do x < j & lag_queue[x].bearer = b & lag_queue[x].count % STORE_SLOTS = i endexists;
end;

procedure lag_remove(j: lag_index_t);
begin
  for x: lag_index_t do
    if x >= j & x + 1 < lag_length then
      lag_queue[x] := lag_queue[x + 1];
    end;
  end;
  lag_length := lag_length - 1;
  undefine lag_queue[lag_length];
end;

procedure idle(var s: stage_t);
begin
  undefine s;
  s.operation := IDLE;
end;

-- output queues

procedure give_back(b: bearer_t; k: sdu_t);
begin
  assert returning_length < RETURN_DEPTH "return queue overflow";
  assert held[b][k] > 0 "returned a reference that was not given";
  held[b][k] := held[b][k] - 1;
  returning_length := returning_length + 1;
end;

procedure push_egress(o: output_t);
begin
  assert egress_length < EGRESS_DEPTH "egress queue overflow";
  assert held[o.bearer][o.sdu] > 0 "delivered a reference that was not given";
  assert o.count = count_of(o.sdu) "delivered with the count of another sdu";
  assert !below(o.count, next_count(last_count[o.bearer])) "delivered out of count order";
  held[o.bearer][o.sdu] := held[o.bearer][o.sdu] - 1;
  last_count[o.bearer] := o.count;
  egress_length := egress_length + 1;
end;

-- pdcp store and window, at P3

procedure settle_drain_head(b: bearer_t);
var
  head: count_t;
begin
  head := drain_head[b];
  while head != deliv[b] & !(store[b][head % STORE_SLOTS].valid & store[b][head % STORE_SLOTS].count = head)
        & !lag_holds(b, head) do
    head := next_count(head);
  end;
  drain_head[b] := head;
end;

procedure deliver_up_to(b: bearer_t; edge: count_t);
var
  c: count_t;
begin
  c := deliv[b];
  while c != edge do
    bitmap[b][c % STORE_SLOTS] := false;
    c := next_count(c);
  end;
  while stored(b, c) do
    bitmap[b][c % STORE_SLOTS] := false;
    c := next_count(c);
  end;
  deliv[b] := c;
  settle_drain_head(b);
end;

-- a start of a timer makes its expiries in the pipeline stale, as the
-- generation does, and a start or stop drops its waiting expiry
procedure make_stale(b: bearer_t; op: operation_t);
begin
  if a0.operation = op then if a0.bearer = b then a0.stale := true; end; end;
  if r1.operation = op then if r1.bearer = b then r1.stale := true; end; end;
  if r2.operation = op then if r2.bearer = b then r2.stale := true; end; end;
  if r3.operation = op then if r3.bearer = b then r3.stale := true; end; end;
  if p1.operation = op then if p1.bearer = b then p1.stale := true; end; end;
  if p2.operation = op then if p2.bearer = b then p2.stale := true; end; end;
  -- the slots of one flush follow the decision of its first
  if op = FLUSH & flush_left > 0 then if flush_bearer = b then flush_stale := true; end; end;
end;

procedure reordering_update(b: bearer_t);
begin
  if reordering_timer[b] & !below(deliv[b], reord[b]) then
    reordering_timer[b] := false;
    undefine reord[b];
    reorder_pending[b] := false;
  end;
  if !reordering_timer[b] & below(deliv[b], pdcp_next[b]) then
    reord[b] := pdcp_next[b];
    reordering_timer[b] := true;
    reorder_pending[b] := false;
    make_stale(b, REORDER);
  end;
end;

-- a read that waits in the drain register is still part of the drain
function draining(b: bearer_t): boolean;
begin
  return drain_head[b] != deliv[b] | (drained.valid & drained.bearer = b);
end;

procedure pdcp_accept(b: bearer_t; k: sdu_t; c: count_t; var bank: 0..STORE_BANKS);
var
  i: store_index_t;
  waits: boolean;
begin
  i := c % STORE_SLOTS;
  waits := !(c = deliv[b] & !draining(b)) & (store[b][i].valid | lag_on_slot(b, i));

  if below(pdcp_next[b], next_count(c)) then
    pdcp_next[b] := next_count(c);
  end;

  if c = deliv[b] & !draining(b) then
    cut.valid := true;
    cut.bearer := b;
    cut.sdu := k;
    cut.count := c;
    deliv[b] := next_count(c);
    drain_head[b] := deliv[b];
    deliver_up_to(b, deliv[b]);
  elsif waits then
    -- the slot still holds an unread PDU, so this one waits in the lag queue
    assert lag_length < LAG_DEPTH "lag queue overflow";
    lag_queue[lag_length].bearer := b;
    lag_queue[lag_length].sdu := k;
    lag_queue[lag_length].count := c;
    lag_length := lag_length + 1;
    lag_used := true;
    bitmap[b][i] := true;
    if c = deliv[b] then
      deliver_up_to(b, c);
    end;
  else
    store[b][i].valid := true;
    store[b][i].sdu := k;
    store[b][i].count := c;
    bitmap[b][i] := true;
    bank := c % STORE_BANKS;
    if c = deliv[b] then
      deliver_up_to(b, c);
    end;
  end;

  reordering_update(b);
end;

-- an am span discard raises RX_NEXT up to its own count, not past it
procedure pdcp_arrive(b: bearer_t; k: sdu_t; c: count_t; var bank: 0..STORE_BANKS; var span_discard: boolean);
var
  distance: count_t;
begin
  distance := count_distance(c, deliv[b]);
  span_discard := false;
  if distance >= COUNT_HALF then
    give_back(b, k);
  elsif distance >= STORE_SPAN & mode[b] = AM then
    give_back(b, k);
    span_discard := true;
    if below(pdcp_next[b], c) then
      pdcp_next[b] := c;
    end;
    reordering_update(b);
  elsif distance >= STORE_SPAN then
    deliver_up_to(b, (c + COUNT_SPACE - (STORE_SPAN - 1)) % COUNT_SPACE);
    pdcp_accept(b, k, c, bank);
  elsif stored(b, c) then
    give_back(b, k);
  else
    pdcp_accept(b, k, c, bank);
  end;
end;

-- rlc receive window and reassembly

procedure advance_rx_next(b: bearer_t);
var
  sn: sn_t;
begin
  sn := rx_next[b];
  while received[b][sn] do
    received[b][sn] := false;
    sn := (sn + 1) % SN_SPACE;
  end;
  rx_next[b] := sn;
end;

procedure reassembly_update(b: bearer_t);
begin
  if !reassembly_timer[b] & rx_next[b] != rx_next_highest[b] then
    reassembly_timer[b] := true;
    flush_pending[b] := false;
    make_stale(b, FLUSH);
  elsif reassembly_timer[b] & rx_next[b] = rx_next_highest[b] then
    reassembly_timer[b] := false;
    flush_pending[b] := false;
  end;
end;

procedure close_slot(b: bearer_t; i: segment_index_t);
begin
  segment[b][i].open := false;
  undefine segment[b][i].sdu;
  undefine segment[b][i].first;
  undefine segment[b][i].last;
end;

-- window check at R2
function window_check(s: stage_t; edge: sn_t): boolean;
var
  sn: sn_t;
  distance: sn_t;
begin
  sn := rlc_sn(s.sdu);
  distance := sn_distance(sn, edge);
  if mode[s.bearer] = AM & (distance >= AM_SPAN | received[s.bearer][sn]) then
    return false;
  end;
  if s.form != FULL & distance >= SEGMENT_SLOTS then
    return false;
  end;
  if mode[s.bearer] = UM & received[s.bearer][sn] then
    return false;
  end;
  return true;
end;

-- R3: merge, completion, edge and map update; a completed sdu goes to P1
procedure reassemble(s: stage_t; var out: stage_t);
var
  b: bearer_t;
  k: sdu_t;
  sn: sn_t;
  i: segment_index_t;
begin
  b := s.bearer;
  k := s.sdu;
  sn := rlc_sn(k);
  i := sn % SEGMENT_SLOTS;

  if !s.kept then
    give_back(b, k);
    return;
  end;

  if s.form = FULL then
    assert sn_distance(sn, rx_next[b]) < AM_SPAN & !received[b][sn] "sdu admitted outside the receive window";
  else
    assert sn_distance(sn, rx_next[b]) < SEGMENT_SLOTS & !received[b][sn] "segment admitted outside the receive window";
  end;

  -- an unmarked full sdu leaves the rlc state to its late mark
  if s.form != FULL | s.marked then
    if sn_distance(sn, rx_next[b]) + 1 > sn_distance(rx_next_highest[b], rx_next[b]) then
      rx_next_highest[b] := (sn + 1) % SN_SPACE;
    end;
  end;

  if s.form = FULL & s.marked & segment[b][i].open then
    if segment[b][i].sdu = k then
      give_back(b, k);
      close_slot(b, i);
    end;
  end;

  if s.form = FULL then
    if s.marked then
      received[b][sn] := true;
    end;
    out := s;
  elsif !segment[b][i].open then
    segment[b][i].open := true;
    segment[b][i].sdu := k;
    segment[b][i].first := (s.form = FIRST);
    segment[b][i].last := (s.form = LAST);
  else
    assert segment[b][i].sdu = k "segment merged into the slot of another sn";
    give_back(b, k);
    if s.form = FIRST then
      segment[b][i].first := true;
    else
      segment[b][i].last := true;
    end;
  end;

  if s.form != FULL & segment[b][i].first & segment[b][i].last then
    if mode[b] = UM | s.marked then
      received[b][sn] := true;
    end;
    close_slot(b, i);
    out := s;
  end;

  if sn = rx_next[b] then
    advance_rx_next(b);
  end;
end;

-- R3 of one flush slot; the last one moves the edge
procedure flush_slot(s: stage_t);
var
  b: bearer_t;
begin
  b := s.bearer;
  if s.stale then
    return;
  end;
  if segment[b][s.slot].open then
    give_back(b, segment[b][s.slot].sdu);
    close_slot(b, s.slot);
  end;
  if s.slot = SEGMENT_SLOTS - 1 then
    for sn: sn_t do
      received[b][sn] := false;
    end;
    rx_next[b] := rx_next_highest[b];
    reassembly_update(b);
  end;
end;

-- R3 of a late mark, a kept am full sdu without a pdu
procedure late_mark(s: stage_t);
var
  b: bearer_t;
  sn: sn_t;
  i: segment_index_t;
begin
  b := s.bearer;
  sn := rlc_sn(s.sdu);
  i := sn % SEGMENT_SLOTS;
  if !s.kept then
    return;
  end;
  if sn_distance(sn, rx_next[b]) + 1 > sn_distance(rx_next_highest[b], rx_next[b]) then
    rx_next_highest[b] := (sn + 1) % SN_SPACE;
  end;
  if segment[b][i].open then
    if segment[b][i].sdu = s.sdu then
      give_back(b, s.sdu);
      close_slot(b, i);
    end;
  end;
  received[b][sn] := true;
  if sn = rx_next[b] then
    advance_rx_next(b);
  end;
end;

-- an expiry of the bearer at R3 to P3 can move RX_DELIV without bound
function expiry_ahead(b: bearer_t): boolean;
begin
  if r3.operation = REORDER then if r3.bearer = b then return true; end; end;
  if p1.operation = REORDER then if p1.bearer = b then return true; end; end;
  if p2.operation = REORDER then if p2.bearer = b then return true; end; end;
  if p3.operation = REORDER then if p3.bearer = b then return true; end; end;
  return false;
end;

-- R2 marks at once only an sdu that P3 cannot discard for the span
function mark_at_once(s: stage_t): boolean;
var
  distance: pdcp_sn_t;
begin
  distance := (count_of(s.sdu) + PDCP_SN_SPACE - s.edge % PDCP_SN_SPACE) % PDCP_SN_SPACE;
  return !expiry_ahead(s.bearer) & (distance < STORE_SPAN | distance >= PDCP_WINDOW + MARK_MARGIN);
end;

function lag(b: bearer_t): count_t;
begin
  return count_distance(deliv[b], drain_head[b]);
end;

function references(b: bearer_t; k: sdu_t): 0..MAX_HELD;
var
  n: 0..MAX_HELD;
begin
  n := 0;
  for i: segment_index_t do
    if segment[b][i].open then
      if segment[b][i].sdu = k then
        n := n + 1;
      end;
    end;
  end;
  for i: store_index_t do
    if store[b][i].valid then
      if store[b][i].sdu = k then
        n := n + 1;
      end;
    end;
  end;
  if a0.operation = DESCRIPTOR then if a0.bearer = b & a0.sdu = k then n := n + 1; end; end;
  if r1.operation = DESCRIPTOR then if r1.bearer = b & r1.sdu = k then n := n + 1; end; end;
  if r2.operation = DESCRIPTOR then if r2.bearer = b & r2.sdu = k then n := n + 1; end; end;
  if r3.operation = DESCRIPTOR then if r3.bearer = b & r3.sdu = k then n := n + 1; end; end;
  if p1.operation = DESCRIPTOR then if p1.bearer = b & p1.sdu = k then n := n + 1; end; end;
  if p2.operation = DESCRIPTOR then if p2.bearer = b & p2.sdu = k then n := n + 1; end; end;
  if p3.operation = DESCRIPTOR then if p3.bearer = b & p3.sdu = k then n := n + 1; end; end;
  if cut.valid then if cut.bearer = b & cut.sdu = k then n := n + 1; end; end;
  if drained.valid then if drained.bearer = b & drained.sdu = k then n := n + 1; end; end;
  for j: lag_index_t do
    if j < lag_length then
      if lag_queue[j].bearer = b & lag_queue[j].sdu = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pipeline_empty(): boolean;
begin
  return a0.operation = IDLE & r1.operation = IDLE & r2.operation = IDLE & r3.operation = IDLE
       & p1.operation = IDLE & p2.operation = IDLE & p3.operation = IDLE
       & !cut.valid & !drained.valid;
end;

function operation_pending(): boolean;
begin
  return late_length > 0 | exists x: bearer_t do flush_pending[x] | reorder_pending[x] endexists;
end;

function pool_used(): boolean;
begin
  return forall i: pool_index_t do i >= pool_size | sent[i] endforall;
end;

procedure add(var n: 0..POOL; b: bearer_t; k: sdu_t; form: form_t);
begin
  pool[n].bearer := b;
  pool[n].sdu := k;
  pool[n].form := form;
  n := n + 1;
end;

ruleset first_mode: mode_t do
  startstate "reset"
  var
    n: 0..POOL;
  begin
    undefine pool;
    n := 0;
    mode[0] := first_mode;
    mode[1] := AM;
    if !STORE_POOL then
      -- completion and its duplicate, a full sdu over its own segment,
      -- reverse order, slot reuse, flush
      add(n, 0, 0, FIRST);
      add(n, 0, 0, LAST);
      add(n, 0, 0, LAST);
      add(n, 0, 0, FULL);
      add(n, 0, 1, FULL);
      add(n, 0, 2, FIRST);
      add(n, 0, 2, LAST);
      add(n, 1, 0, FULL);
    else
      -- reordering, slot reuse behind a lagging drain, two bearers draining
      add(n, 0, 1, FULL);
      add(n, 0, 0, FULL);
      add(n, 0, 2, FULL);
      add(n, 0, 3, FULL);
      add(n, 0, 5, FULL);
      add(n, 1, 1, FULL);
      add(n, 1, 0, FULL);
    end;
    pool_size := n;
    for i: pool_index_t do
      sent[i] := false;
    end;

    idle(a0);
    idle(r1);
    idle(r2);
    idle(r3);
    idle(p1);
    idle(p2);
    idle(p3);
    undefine cut;
    cut.valid := false;
    undefine drained;
    drained.valid := false;
    mac_ready := true;
    flush_left := 0;
    undefine flush_bearer;
    undefine flush_stale;

    for b: bearer_t do
      rx_next[b] := FIRST_SN;
      rx_next_highest[b] := FIRST_SN;
      for sn: sn_t do
        received[b][sn] := false;
      end;
      for i: segment_index_t do
        undefine segment[b][i];
        segment[b][i].open := false;
      end;
      reassembly_timer[b] := false;
      flush_pending[b] := false;
      pdcp_next[b] := FIRST_COUNT;
      deliv[b] := FIRST_COUNT;
      undefine reord[b];
      reordering_timer[b] := false;
      reorder_pending[b] := false;
      for i: store_index_t do
        bitmap[b][i] := false;
        undefine store[b][i];
        store[b][i].valid := false;
      end;
      drain_head[b] := FIRST_COUNT;
      for k: sdu_t do
        held[b][k] := 0;
      end;
      last_count[b] := (FIRST_COUNT + COUNT_SPACE - 1) % COUNT_SPACE;
    end;
    drain_turn := 0;
    egress_length := 0;
    returning_length := 0;
    undefine lag_queue;
    lag_length := 0;
    undefine late_queue;
    late_length := 0;
    lag_used := false;
    lag_read := false;
  end;
endruleset;

-- one clock cycle; choice POOL is a cycle without a descriptor
ruleset choice: 0..POOL; ready: boolean; expiry: 0..2 * BEARERS do
  rule "cycle"
    ((choice = POOL & (!mac_ready | pool_used() | operation_pending()))
     | (choice < pool_size & mac_ready & (!sent[choice] | (pipeline_empty() & pool[choice].form != FULL))))
    & (expiry = 0
       | (choice = POOL & expiry <= BEARERS & mode[expiry - 1] = UM & reassembly_timer[expiry - 1] & !flush_pending[expiry - 1])
       | (choice = POOL & expiry > BEARERS & reordering_timer[expiry - BEARERS - 1] & !reorder_pending[expiry - BEARERS - 1]))
  ==>
  var
    start_deliv: array [bearer_t] of count_t;
    start_head: array [bearer_t] of count_t;
    written_bank: 0..STORE_BANKS;
    to_p1: stage_t;
    b: bearer_t;
    i: store_index_t;
    started: boolean;
    span_discard: boolean;
    late_new: boolean;
    late_entry: late_entry_t;
  begin
    for x: bearer_t do
      start_deliv[x] := deliv[x];
      start_head[x] := drain_head[x];
    end;

    -- output ports
    if ready & egress_length > 0 then
      egress_length := egress_length - 1;
    end;
    if ready & returning_length > 0 then
      returning_length := returning_length - 1;
    end;

    -- the egress queue has one write port, and a cut-through wins it
    if cut.valid then
      push_egress(cut);
      undefine cut;
      cut.valid := false;
    elsif drained.valid then
      push_egress(drained);
      undefine drained;
      drained.valid := false;
    end;

    -- P3
    written_bank := STORE_BANKS;
    late_new := false;
    undefine late_entry;
    if p3.operation = DESCRIPTOR then
      pdcp_arrive(p3.bearer, p3.sdu, p3.count, written_bank, span_discard);
      if mode[p3.bearer] = AM then
        if span_discard then
          assert !p3.marked "sdu marked at R2 and discarded for the span";
        elsif !p3.marked then
          late_new := true;
          late_entry.bearer := p3.bearer;
          late_entry.sdu := p3.sdu;
        end;
      end;
    elsif p3.operation = REORDER then
      if reordering_timer[p3.bearer] & !p3.stale then
        deliver_up_to(p3.bearer, reord[p3.bearer]);
        reordering_timer[p3.bearer] := false;
        undefine reord[p3.bearer];
        reordering_update(p3.bearer);
      end;
    end;

    -- the drain picks its bearer from the start-of-cycle heads
    b := drain_turn;
    if start_head[b] = start_deliv[b] then
      b := (b + 1) % BEARERS;
    end;

    -- in a cycle without a P3 store, the oldest lag entry whose slot has been read is written,
    -- except the one that the drain's read may take
    if written_bank = STORE_BANKS then
      started := false;
      for j: lag_index_t do
        if !started & j < lag_length then
          if !store[lag_queue[j].bearer][lag_queue[j].count % STORE_SLOTS].valid
             & !(lag_queue[j].bearer = b & lag_queue[j].count = start_head[b]) then
            started := true;
            i := lag_queue[j].count % STORE_SLOTS;
            store[lag_queue[j].bearer][i].valid := true;
            store[lag_queue[j].bearer][i].sdu := lag_queue[j].sdu;
            store[lag_queue[j].bearer][i].count := lag_queue[j].count;
            written_bank := lag_queue[j].count % STORE_BANKS;
            lag_remove(j);
          end;
        end;
      end;
    end;

    -- drain read on the start-of-cycle head; a store write to its bank wins, and a head
    -- still in the lag queue is read from there
    if !drained.valid & egress_length < EGRESS_WATERMARK then
      if start_head[b] != start_deliv[b] & start_head[b] % STORE_BANKS != written_bank then
        i := start_head[b] % STORE_SLOTS;
        drained.valid := true;
        drained.bearer := b;
        drained.count := start_head[b];
        if store[b][i].valid & store[b][i].count = start_head[b] then
          drained.sdu := store[b][i].sdu;
          undefine store[b][i];
          store[b][i].valid := false;
        else
          assert !store[b][i].valid & lag_holds(b, start_head[b]) "drain head on a slot it does not own";
          lag_read := true;
          started := false;
          for j: lag_index_t do
            if !started & j < lag_length then
              if lag_queue[j].bearer = b & lag_queue[j].count = start_head[b] then
                started := true;
                assert !lag_on_slot_before(j, b, i) "lag entry read before an older one of its slot";
                drained.sdu := lag_queue[j].sdu;
                lag_remove(j);
              end;
            end;
          end;
        end;
        drain_head[b] := next_count(start_head[b]);
        settle_drain_head(b);
        drain_turn := (b + 1) % BEARERS;
      end;
    end;

    -- P2 derives the count on the start-of-cycle RX_DELIV
    if p2.operation = DESCRIPTOR then
      p2.count := derive_count(count_of(p2.sdu) % PDCP_SN_SPACE, start_deliv[p2.bearer]);
    end;

    -- R3
    idle(to_p1);
    if r3.operation = DESCRIPTOR then
      if mode[r3.bearer] = UM & r3.form = FULL then
        to_p1 := r3;
      else
        reassemble(r3, to_p1);
        reassembly_update(r3.bearer);
      end;
    elsif r3.operation = FLUSH then
      flush_slot(r3);
    elsif r3.operation = MARK then
      late_mark(r3);
      reassembly_update(r3.bearer);
    elsif r3.operation = REORDER then
      to_p1 := r3;
    end;

    -- R2 takes the edge that R3 writes in the same cycle
    if r2.operation = DESCRIPTOR then
      r2.marked := false;
      if !(mode[r2.bearer] = UM & r2.form = FULL) then
        r2.kept := window_check(r2, rx_next[r2.bearer]);
        if mode[r2.bearer] = AM & r2.kept then
          r2.marked := mark_at_once(r2);
        end;
      end;
      undefine r2.edge;
    elsif r2.operation = MARK then
      r2.kept := sn_distance(rlc_sn(r2.sdu), rx_next[r2.bearer]) < AM_SPAN & !received[r2.bearer][rlc_sn(r2.sdu)];
    end;

    -- R1 reads RX_DELIV with the P3 write of the same cycle
    if r1.operation = DESCRIPTOR then
      r1.edge := deliv[r1.bearer];
    end;

    -- advance
    p3 := p2;
    p2 := p1;
    p1 := to_p1;
    r3 := r2;
    r2 := r1;
    r1 := a0;
    idle(a0);

    -- A0: a descriptor, the rest of a flush, or an inserted operation
    if choice < POOL then
      sent[choice] := true;
      a0.operation := DESCRIPTOR;
      a0.bearer := pool[choice].bearer;
      a0.sdu := pool[choice].sdu;
      a0.form := pool[choice].form;
      assert held[a0.bearer][a0.sdu] < MAX_HELD "too many references held";
      held[a0.bearer][a0.sdu] := held[a0.bearer][a0.sdu] + 1;
    elsif flush_left > 0 then
      a0.operation := FLUSH;
      a0.bearer := flush_bearer;
      a0.slot := SEGMENT_SLOTS - flush_left;
      a0.stale := flush_stale;
      flush_left := flush_left - 1;
    elsif late_length > 0 then
      a0.operation := MARK;
      a0.bearer := late_queue[0].bearer;
      a0.sdu := late_queue[0].sdu;
      for x: late_index_t do
        if x + 1 < late_length then
          late_queue[x] := late_queue[x + 1];
        end;
      end;
      late_length := late_length - 1;
      undefine late_queue[late_length];
    else
      started := false;
      for x: bearer_t do
        if !started & flush_pending[x] & returning_length + SEGMENT_SLOTS <= RETURN_DEPTH then
          started := true;
          flush_pending[x] := false;
          a0.operation := FLUSH;
          a0.bearer := x;
          a0.slot := 0;
          a0.stale := false;
          flush_left := SEGMENT_SLOTS - 1;
          if flush_left > 0 then
            flush_bearer := x;
            flush_stale := false;
          end;
        end;
      end;
      for x: bearer_t do
        if !started & reorder_pending[x] then
          started := true;
          reorder_pending[x] := false;
          a0.operation := REORDER;
          a0.bearer := x;
          a0.stale := false;
        end;
      end;
    end;
    if flush_left = 0 then
      undefine flush_bearer;
      undefine flush_stale;
    end;

    -- a late mark is queued in the cycle after P3, and one that finds the queue full is dropped
    if late_new & late_length < LATE_DEPTH then
      late_queue[late_length] := late_entry;
      late_length := late_length + 1;
    end;

    -- timer scan
    if expiry > 0 & expiry <= BEARERS then
      flush_pending[expiry - 1] := true;
    elsif expiry > BEARERS then
      reorder_pending[expiry - BEARERS - 1] := true;
    end;

    -- registered flow control
    mac_ready := flush_left = 0
               & lag_length = 0
               & late_length = 0
               & egress_length < EGRESS_WATERMARK
               & returning_length + RETURN_FREE <= RETURN_DEPTH
               & forall x: bearer_t do lag(x) < DRAIN_LIMIT endforall;
  end;
endruleset;

invariant "every reference is held exactly once"
  forall b: bearer_t do forall k: sdu_t do
    held[b][k] = references(b, k)
  endforall endforall;

invariant "stored pdus lie within the span of the drain head"
  forall b: bearer_t do forall i: store_index_t do
    store[b][i].valid -> count_distance(store[b][i].count, drain_head[b]) < STORE_SLOTS
  endforall endforall;

liveness "every reference comes back"
  pipeline_empty() & egress_length = 0 & returning_length = 0
  & forall b: bearer_t do forall k: sdu_t do
      held[b][k] = 0
    endforall endforall;

-- each cover belongs to one pool and holds trivially in the other

cover "a pdu waiting because the drain lags"
  !STORE_POOL | lag_used;

cover "a drain read taken from the lag queue"
  !STORE_POOL | lag_read;

cover "both bearers draining"
  !STORE_POOL | (drain_head[0] != deliv[0] & drain_head[1] != deliv[1]);

cover "flush in the pipeline behind a segment"
  STORE_POOL | (r1.operation = FLUSH & r2.operation = DESCRIPTOR);

cover "segment right behind the segment that completes its sdu"
  STORE_POOL | (r2.operation = DESCRIPTOR & r3.operation = DESCRIPTOR & r2.form = LAST & r3.form = LAST);

cover "a late mark in the pipeline"
  r2.operation = MARK | r3.operation = MARK;
