-- protocol messages of the block, one descriptor or event a step

-- The sizes are scaled down from the specification: segment slots 8 to 2,
-- receive span 32 to 3, store slots 64 to 4, store span 48 to 2, drain limit
-- 16 to 2, egress and return queues to 2 and 3 entries, late marks 4 to 1.
-- RLC SNs are 4 bits, PDCP SNs 4 bits and COUNTs 5 bits, and traffic starts
-- just below the wrap of all three. Bearer 0 sends six SDUs as full SDUs or
-- first and last segments, in any order and any number of times. Bearer 1
-- sends the first two SDUs as full SDUs only, to keep the run short. It still
-- shares the queues, the drain and the flow control with bearer 0. Status
-- triggers and the AM t-Reassembly expiry, which only raises a cause, are
-- left out because they carry no reference. Bearer 1 can be disabled once,
-- which drops its late marks, releases every reference that it holds and
-- clears its state, and then enabled again.
--
-- The PDCP stage decides first and the RLC mark follows. An AM full SDU of
-- bearer 0 that it takes is marked at once or gets a late mark, chosen
-- freely, since the RX_DELIV that the reassembly unit judges by can be older
-- than the one that the PDCP stage meets. Completed SDUs and bearer 1 are
-- marked at once, and mac_ready stays low while a late mark waits, so drains,
-- expiries and the release can come before the mark but no descriptor. Late
-- marks on every SDU with descriptors in between did not finish within
-- fifteen minutes, and the pipeline model has the descriptors that pass a
-- late mark. A late mark waits for room in the return queue, which the
-- thresholds of the block give it.
--
-- The drain backlog is counted in COUNTs from the drain head to RX_DELIV, not
-- in stored PDUs. After a t-Reordering expiry that jumps past a span discard
-- this holds descriptors back until the drain has caught up, so no PDU ever
-- meets an unread slot here, and the lag queue is left to the pipeline model.
-- To keep the run short the release also waits until the PDUs that bearer 1
-- delivered have left dec_*, which the block does not need, and it gives back
-- its references in one step, so its read-backs never meet the drain of
-- bearer 0.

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
  STORE_SPAN: 2;
  DRAIN_LIMIT: 2;
  EGRESS_DEPTH: 2;
  RETURN_DEPTH: 3;
  FIRST_SN: 14;
  FIRST_COUNT: 30;
  MAX_HELD: 6;
  LATE_MARKS: 1;

type
  bearer_t: 0..BEARERS-1;
  sdu_t: 0..SDUS-1;
  sn_t: 0..SN_SPACE-1;
  count_t: 0..COUNT_SPACE-1;
  pdcp_sn_t: 0..PDCP_SN_SPACE-1;
  segment_index_t: 0..SEGMENT_SLOTS-1;
  store_index_t: 0..STORE_SLOTS-1;
  egress_index_t: 0..EGRESS_DEPTH-1;
  mode_t: enum { AM, UM };
  kind_t: enum { FULL, FIRST, LAST };

  -- a stale slot keeps the reference of an sdu that a window move left behind
  segment_slot_t: record
    open: boolean;
    stale: boolean;
    sdu: sdu_t;
    first: boolean;
    last: boolean;
  end;

  store_entry_t: record
    valid: boolean;
    sdu: sdu_t;
    count: count_t;
  end;

  egress_entry_t: record
    bearer: bearer_t;
    sdu: sdu_t;
    count: count_t;
  end;

var
  mode: array [bearer_t] of mode_t;

  -- rlc receive state
  rx_next: array [bearer_t] of sn_t;
  rx_next_highest: array [bearer_t] of sn_t;
  received: array [bearer_t] of array [sn_t] of boolean;
  segment: array [bearer_t] of array [segment_index_t] of segment_slot_t;
  reassembly_timer: array [bearer_t] of boolean;
  late: array [bearer_t] of array [sdu_t] of boolean;

  -- pdcp receive state
  pdcp_next: array [bearer_t] of count_t;
  deliv: array [bearer_t] of count_t;
  reord: array [bearer_t] of count_t;
  reordering_timer: array [bearer_t] of boolean;
  bitmap: array [bearer_t] of array [store_index_t] of boolean;
  store: array [bearer_t] of array [store_index_t] of store_entry_t;
  drain_head: array [bearer_t] of count_t;

  -- output queues
  egress: array [egress_index_t] of egress_entry_t;
  egress_length: 0..EGRESS_DEPTH;
  returning_length: 0..RETURN_DEPTH;

  -- references held by the block, and the last COUNT seen at dec_*
  held: array [bearer_t] of array [sdu_t] of 0..MAX_HELD;
  last_count: array [bearer_t] of count_t;
  enabled: array [bearer_t] of boolean;
  disabled_once: boolean;

function sdus_of(b: bearer_t): sdu_t;
begin
  if b = 0 then
    return SDUS - 1;
  end;
  return 1;
end;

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

-- signed compare of COUNTs, a below b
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

-- output queues

-- the order at buf_* is free, so the queue keeps a length and the ledger
-- takes the reference back when it is queued
procedure give_back(b: bearer_t; k: sdu_t);
begin
  assert returning_length < RETURN_DEPTH "return queue overflow";
  assert held[b][k] > 0 "returned a reference that was not given";
  held[b][k] := held[b][k] - 1;
  returning_length := returning_length + 1;
end;

procedure push_egress(b: bearer_t; k: sdu_t; c: count_t);
begin
  assert egress_length < EGRESS_DEPTH "egress queue overflow";
  egress[egress_length].bearer := b;
  egress[egress_length].sdu := k;
  egress[egress_length].count := c;
  egress_length := egress_length + 1;
end;

-- pdcp store and window

procedure settle_drain_head(b: bearer_t);
var
  head: count_t;
begin
  head := drain_head[b];
  while head != deliv[b] & !(store[b][head % STORE_SLOTS].valid & store[b][head % STORE_SLOTS].count = head) do
    head := next_count(head);
  end;
  drain_head[b] := head;
end;

-- deliver every stored pdu below edge, then the stored ones consecutive from it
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

procedure store_pdu(b: bearer_t; k: sdu_t; c: count_t);
var
  i: store_index_t;
begin
  i := c % STORE_SLOTS;
  store[b][i].valid := true;
  store[b][i].sdu := k;
  store[b][i].count := c;
  bitmap[b][i] := true;
end;

procedure reordering_update(b: bearer_t);
begin
  if reordering_timer[b] & !below(deliv[b], reord[b]) then
    reordering_timer[b] := false;
    undefine reord[b];
  end;
  if !reordering_timer[b] & below(deliv[b], pdcp_next[b]) then
    reord[b] := pdcp_next[b];
    reordering_timer[b] := true;
  end;
end;

procedure pdcp_accept(b: bearer_t; k: sdu_t; c: count_t);
begin
  -- A UM PDU that moves the window can land on a slot that the same move has
  -- just handed to the drain. The flow control keeps every other PDU off an
  -- unread slot.
  if !(c = deliv[b] & drain_head[b] = deliv[b]) & store[b][c % STORE_SLOTS].valid then
    assert mode[b] = UM "am pdu discarded because the drain lags";
    give_back(b, k);
    return;
  end;

  if below(pdcp_next[b], next_count(c)) then
    pdcp_next[b] := next_count(c);
  end;

  if c = deliv[b] & drain_head[b] = deliv[b] then
    push_egress(b, k, c);
    deliv[b] := next_count(c);
    drain_head[b] := deliv[b];
    deliver_up_to(b, deliv[b]);
  elsif c = deliv[b] then
    store_pdu(b, k, c);
    deliver_up_to(b, c);
  else
    store_pdu(b, k, c);
  end;

  reordering_update(b);
end;

-- an am pdu beyond the store span is discarded and only raises RX_NEXT, up
-- to its own count so that the t-reordering expiry stops short of it
procedure pdcp_arrive(b: bearer_t; k: sdu_t; var span_discard: boolean);
var
  c: count_t;
  distance: count_t;
begin
  c := derive_count(count_of(k) % PDCP_SN_SPACE, deliv[b]);
  distance := count_distance(c, deliv[b]);
  span_discard := false;

  if distance >= COUNT_HALF then
    give_back(b, k);
  elsif distance >= STORE_SPAN & mode[b] = AM then
    assert !received[b][rlc_sn(k)] & !late[b][k] "am sdu marked received and discarded beyond the store span";
    give_back(b, k);
    span_discard := true;
    if below(pdcp_next[b], c) then
      pdcp_next[b] := c;
    end;
    reordering_update(b);
  elsif distance >= STORE_SPAN then
    deliver_up_to(b, (c + COUNT_SPACE - (STORE_SPAN - 1)) % COUNT_SPACE);
    pdcp_accept(b, k, c);
  elsif stored(b, c) then
    give_back(b, k);
  else
    pdcp_accept(b, k, c);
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
  elsif reassembly_timer[b] & rx_next[b] = rx_next_highest[b] then
    reassembly_timer[b] := false;
  end;
end;

procedure raise_highest(b: bearer_t; sn: sn_t);
begin
  if sn_distance(sn, rx_next[b]) + 1 > sn_distance(rx_next_highest[b], rx_next[b]) then
    rx_next_highest[b] := (sn + 1) % SN_SPACE;
  end;
end;

procedure close_slot(b: bearer_t; i: segment_index_t);
begin
  segment[b][i].open := false;
  undefine segment[b][i].first;
  undefine segment[b][i].last;
  if !segment[b][i].stale then
    undefine segment[b][i].sdu;
  end;
end;

-- a flush or the release gives back open and stale slots alike
procedure empty_slot(b: bearer_t; i: segment_index_t);
begin
  if segment[b][i].open | segment[b][i].stale then
    give_back(b, segment[b][i].sdu);
  end;
  segment[b][i].open := false;
  segment[b][i].stale := false;
  undefine segment[b][i].sdu;
  undefine segment[b][i].first;
  undefine segment[b][i].last;
end;

-- the mark of an am sdu that the pdcp stage took, at once or late
procedure mark(b: bearer_t; k: sdu_t);
var
  sn: sn_t;
  i: segment_index_t;
begin
  sn := rlc_sn(k);
  i := sn % SEGMENT_SLOTS;
  if sn_distance(sn, rx_next[b]) < AM_SPAN & !received[b][sn] then
    raise_highest(b, sn);
    if segment[b][i].open then
      if segment[b][i].sdu = k then
        give_back(b, k);
        close_slot(b, i);
      end;
    end;
    received[b][sn] := true;
    if sn = rx_next[b] then
      advance_rx_next(b);
    end;
  end;
end;

-- a late mark that finds the queue full is dropped
procedure taken(b: bearer_t; k: sdu_t; deferred: boolean);
var
  pending: 0..BEARERS * SDUS;
begin
  if !deferred then
    mark(b, k);
    return;
  end;
  pending := 0;
  for x: bearer_t do
    for y: sdu_t do
      if late[x][y] then
        pending := pending + 1;
      end;
    end;
  end;
  if pending < LATE_MARKS then
    late[b][k] := true;
  end;
end;

-- um window move: the slots behind the new window go stale
procedure move_window(b: bearer_t; sn: sn_t);
var
  base: sn_t;
begin
  base := (sn + SN_SPACE - (SEGMENT_SLOTS - 1)) % SN_SPACE;
  rx_next_highest[b] := (sn + 1) % SN_SPACE;
  for s: sn_t do
    if sn_distance(s, base) >= SEGMENT_SLOTS then
      received[b][s] := false;
    end;
  end;
  for i: segment_index_t do
    if segment[b][i].open then
      if sn_distance(rlc_sn(segment[b][i].sdu), base) >= SEGMENT_SLOTS then
        segment[b][i].stale := true;
        close_slot(b, i);
      end;
    end;
  end;
  rx_next[b] := base;
  advance_rx_next(b);
end;

procedure rlc_arrive(b: bearer_t; k: sdu_t; kind: kind_t; deferred: boolean);
var
  sn: sn_t;
  distance: sn_t;
  i: segment_index_t;
  span_discard: boolean;
begin
  sn := rlc_sn(k);
  distance := sn_distance(sn, rx_next[b]);
  i := sn % SEGMENT_SLOTS;

  -- window checks
  if mode[b] = AM & (distance >= AM_SPAN | received[b][sn]) then
    give_back(b, k);
    return;
  end;
  if mode[b] = AM & kind != FULL & distance >= SEGMENT_SLOTS then
    give_back(b, k);
    return;
  end;
  if mode[b] = UM & distance >= SEGMENT_SLOTS then
    if sn_distance(sn, rx_next_highest[b]) >= SN_SPACE / 2 then
      give_back(b, k);
      return;
    end;
    move_window(b, sn);
  end;
  if mode[b] = UM & received[b][sn] then
    give_back(b, k);
    return;
  end;

  if kind = FULL then
    pdcp_arrive(b, k, span_discard);
    if !span_discard then
      taken(b, k, deferred);
    end;
    return;
  end;

  raise_highest(b, sn);
  if !segment[b][i].open then
    if segment[b][i].stale then
      give_back(b, segment[b][i].sdu);
      segment[b][i].stale := false;
    end;
    segment[b][i].open := true;
    segment[b][i].sdu := k;
    segment[b][i].first := (kind = FIRST);
    segment[b][i].last := (kind = LAST);
  else
    assert segment[b][i].sdu = k "segment merged into the slot of another sn";
    give_back(b, k);
    if kind = FIRST then
      segment[b][i].first := true;
    else
      segment[b][i].last := true;
    end;
  end;

  if segment[b][i].first & segment[b][i].last then
    close_slot(b, i);
    if mode[b] = UM then
      received[b][sn] := true;
      pdcp_arrive(b, k, span_discard);
      if sn = rx_next[b] then
        advance_rx_next(b);
      end;
    else
      pdcp_arrive(b, k, span_discard);
      if !span_discard then
        taken(b, k, deferred);
      end;
    end;
  end;
end;

-- flow control at mac_ready. One descriptor can give back two references: a
-- full sdu closes its own open slot and is then discarded as a duplicate.
function mac_ready(): boolean;
begin
  return egress_length < EGRESS_DEPTH
       & !exists x: bearer_t do exists y: sdu_t do late[x][y] endexists endexists
       & returning_length + 1 < RETURN_DEPTH
       & forall b: bearer_t do count_distance(deliv[b], drain_head[b]) < DRAIN_LIMIT endforall;
end;

function slot_references(b: bearer_t): 0..SEGMENT_SLOTS;
var
  n: 0..SEGMENT_SLOTS;
begin
  n := 0;
  for i: segment_index_t do
    if segment[b][i].open | segment[b][i].stale then
      n := n + 1;
    end;
  end;
  return n;
end;

function stored_count(b: bearer_t): 0..STORE_SLOTS;
var
  n: 0..STORE_SLOTS;
begin
  n := 0;
  for i: store_index_t do
    if store[b][i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function references(b: bearer_t; k: sdu_t): 0..MAX_HELD;
var
  n: 0..MAX_HELD;
begin
  n := 0;
  for i: segment_index_t do
    if segment[b][i].open | segment[b][i].stale then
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
  for i: egress_index_t do
    if i < egress_length then
      if egress[i].bearer = b & egress[i].sdu = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

ruleset am0: mode_t; am1: mode_t do
  startstate "reset"
  begin
    mode[0] := am0;
    mode[1] := am1;
    for b: bearer_t do
      rx_next[b] := FIRST_SN;
      rx_next_highest[b] := FIRST_SN;
      for s: sn_t do
        received[b][s] := false;
      end;
      for i: segment_index_t do
        segment[b][i].open := false;
        segment[b][i].stale := false;
      end;
      reassembly_timer[b] := false;
      pdcp_next[b] := FIRST_COUNT;
      deliv[b] := FIRST_COUNT;
      reordering_timer[b] := false;
      for i: store_index_t do
        bitmap[b][i] := false;
        store[b][i].valid := false;
      end;
      drain_head[b] := FIRST_COUNT;
      for k: sdu_t do
        held[b][k] := 0;
        late[b][k] := false;
      end;
      last_count[b] := (FIRST_COUNT + COUNT_SPACE - 1) % COUNT_SPACE;
      enabled[b] := true;
    end;
    disabled_once := false;
    egress_length := 0;
    returning_length := 0;
  end;
endruleset;

-- a descriptor at mac_*, any sdu, first transmission or a copy
ruleset b: bearer_t; k: sdu_t; kind: kind_t; deferred: boolean do
  rule "descriptor"
    k <= sdus_of(b) & (b = 0 | kind = FULL) & (!deferred | (b = 0 & mode[b] = AM & kind = FULL)) & mac_ready()
  ==>
  var
    span_discard: boolean;
  begin
    assert held[b][k] < MAX_HELD "too many references held";
    held[b][k] := held[b][k] + 1;
    if !enabled[b] then
      give_back(b, k);
    elsif mode[b] = UM & kind = FULL then
      pdcp_arrive(b, k, span_discard);
    else
      rlc_arrive(b, k, kind, deferred);
      reassembly_update(b);
    end;
  end;
endruleset;

ruleset b: bearer_t; k: sdu_t do
  rule "late mark"
    late[b][k] & returning_length < RETURN_DEPTH
  ==>
  begin
    late[b][k] := false;
    mark(b, k);
    reassembly_update(b);
  end;
endruleset;

-- drain of stored pdus that the window has passed
ruleset b: bearer_t do
  rule "drain"
    drain_head[b] != deliv[b] & egress_length < EGRESS_DEPTH
  ==>
  var
    i: store_index_t;
  begin
    i := drain_head[b] % STORE_SLOTS;
    assert store[b][i].valid & store[b][i].count = drain_head[b] "drain head on a slot it does not own";
    push_egress(b, store[b][i].sdu, store[b][i].count);
    store[b][i].valid := false;
    undefine store[b][i].sdu;
    undefine store[b][i].count;
    drain_head[b] := next_count(drain_head[b]);
    settle_drain_head(b);
  end;
endruleset;

rule "dec"
  egress_length > 0
==>
var
  e: egress_entry_t;
begin
  e := egress[0];
  assert held[e.bearer][e.sdu] > 0 "delivered a reference that was not given";
  assert e.count = count_of(e.sdu) "delivered with the count of another sdu";
  assert !below(e.count, next_count(last_count[e.bearer])) "delivered out of count order";
  held[e.bearer][e.sdu] := held[e.bearer][e.sdu] - 1;
  last_count[e.bearer] := e.count;
  for i: egress_index_t do
    if i + 1 < egress_length then
      egress[i] := egress[i + 1];
    end;
  end;
  egress_length := egress_length - 1;
  undefine egress[egress_length];
end;

rule "buf"
  returning_length > 0
==>
begin
  returning_length := returning_length - 1;
end;

-- um t-reassembly expiry, a flush of every open and stale slot
ruleset b: bearer_t do
  rule "t-reassembly expiry"
    enabled[b] & mode[b] = UM & reassembly_timer[b] & returning_length + slot_references(b) <= RETURN_DEPTH
  ==>
  begin
    for i: segment_index_t do
      empty_slot(b, i);
    end;
    for s: sn_t do
      received[b][s] := false;
    end;
    rx_next[b] := rx_next_highest[b];
    reassembly_update(b);
  end;
endruleset;

ruleset b: bearer_t do
  rule "t-reordering expiry"
    enabled[b] & reordering_timer[b]
  ==>
  begin
    deliver_up_to(b, reord[b]);
    reordering_timer[b] := false;
    undefine reord[b];
    reordering_update(b);
  end;
endruleset;

-- disabling bearer 1: its release waits until nothing is left to drain,
-- gives back its open and stale slots and stored pdus and clears its state
function in_egress(b: bearer_t): boolean;
begin
  return exists i: egress_index_t do i < egress_length & egress[i].bearer = b endexists;
end;

rule "release"
  !enabled[1] & drain_head[1] = deliv[1] & !in_egress(1)
  & returning_length + slot_references(1) + stored_count(1) <= RETURN_DEPTH
  & (rx_next[1] != FIRST_SN | rx_next_highest[1] != FIRST_SN | deliv[1] != FIRST_COUNT
     | pdcp_next[1] != FIRST_COUNT | slot_references(1) > 0 | stored_count(1) > 0)
==>
begin
  for i: segment_index_t do
    empty_slot(1, i);
  end;
  for i: store_index_t do
    if store[1][i].valid then
      give_back(1, store[1][i].sdu);
      store[1][i].valid := false;
      undefine store[1][i].sdu;
      undefine store[1][i].count;
    end;
    bitmap[1][i] := false;
  end;
  for s: sn_t do
    received[1][s] := false;
  end;
  rx_next[1] := FIRST_SN;
  rx_next_highest[1] := FIRST_SN;
  reassembly_timer[1] := false;
  pdcp_next[1] := FIRST_COUNT;
  deliv[1] := FIRST_COUNT;
  drain_head[1] := FIRST_COUNT;
  reordering_timer[1] := false;
  undefine reord[1];
  last_count[1] := (FIRST_COUNT + COUNT_SPACE - 1) % COUNT_SPACE;
end;

rule "disable"
  enabled[1] & !disabled_once
==>
begin
  enabled[1] := false;
  disabled_once := true;
  for k: sdu_t do
    late[1][k] := false;
  end;
end;

rule "enable"
  !enabled[1] & rx_next[1] = FIRST_SN & rx_next_highest[1] = FIRST_SN & deliv[1] = FIRST_COUNT
  & pdcp_next[1] = FIRST_COUNT & slot_references(1) = 0 & stored_count(1) = 0
==>
begin
  enabled[1] := true;
end;

invariant "every reference is held exactly once"
  forall b: bearer_t do forall k: sdu_t do
    held[b][k] = references(b, k)
  endforall endforall;

invariant "stored pdus lie within the span of the drain head"
  forall b: bearer_t do forall i: store_index_t do
    store[b][i].valid -> count_distance(store[b][i].count, drain_head[b]) < STORE_SLOTS
  endforall endforall;

liveness "every reference comes back"
  returning_length = 0
  & forall b: bearer_t do forall k: sdu_t do
      held[b][k] = 0
    endforall endforall;

cover "both segment slots open"
  segment[0][0].open & segment[0][1].open;

cover "drain behind the window with pdus stored above it"
  drain_head[0] != deliv[0] & exists i: store_index_t do store[0][i].valid & !below(store[0][i].count, deliv[0]) endexists;

cover "a store slot used by its second count"
  exists i: store_index_t do store[0][i].valid & store[0][i].count = count_of(4) endexists;

cover "queues full"
  egress_length = EGRESS_DEPTH & returning_length = RETURN_DEPTH;

cover "both bearers draining"
  drain_head[0] != deliv[0] & drain_head[1] != deliv[1];

cover "a slot left behind by a window move"
  exists i: segment_index_t do segment[0][i].stale endexists;

cover "a late mark waiting"
  exists k: sdu_t do late[0][k] endexists;

cover "t-reordering running for a span discard alone"
  mode[0] = AM & reordering_timer[0] & forall i: store_index_t do !bitmap[0][i] endforall;
