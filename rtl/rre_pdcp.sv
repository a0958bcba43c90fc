module rre_pdcp
  import rre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_active,
  input  logic [4:0]  init_row,

  // R3 item
  input  logic        r3_pdu_valid,
  input  logic        r3_walk_valid,
  input  logic        r3_release_valid,
  input  logic [GENERATION_BITS-1:0] r3_walk_generation,
  input  logic [4:0]  r3_bearer,
  input  logic [31:0] r3_handle,
  input  logic [13:0] r3_length,
  input  logic [17:0] r3_pdcp_sn,
  input  logic        r3_am,
  input  logic        r3_am_marked,
  input  logic        r3_pdcp_long,

  // reception bitmap memory
  output logic        bitmap_rd_en,
  output logic [5:0]  bitmap_rd_addr,
  input  logic [63:0] bitmap_rd_data,
  output logic        bitmap_wr_en,
  output logic [5:0]  bitmap_wr_addr,
  output logic [63:0] bitmap_wr_data,

  // pdcp edge read at P1
  output logic [4:0]  edge_bearer,
  input  logic [17:0] edge_rx_next_low,
  input  logic [31:0] edge_rx_deliv,
  input  logic [17:0] edge_rx_reord_low,

  // pdcp edge write
  output logic        edge_write_valid,
  output logic [4:0]  edge_write_bearer,
  output logic [31:0] edge_write_rx_next,
  output logic [31:0] edge_write_rx_deliv,
  output logic [31:0] edge_write_rx_reord,

  // drain state of the P1 item's bearer and slot, as it will stand at P2
  output logic [4:0]  query_bearer,
  output logic [5:0]  query_slot,
  input  logic        query_busy,
  input  logic        query_draining,
  input  logic        query_lag,

  // delivery commands
  output logic        cut_valid,
  output logic [4:0]  cut_bearer,
  output logic [31:0] cut_handle,
  output logic [13:0] cut_length,
  output logic [12:0] cut_count,
  output logic        store_valid,
  output logic [4:0]  store_bearer,
  output logic [5:0]  store_slot,
  output logic [31:0] store_handle,
  output logic [13:0] store_length,
  output logic [12:0] store_count,
  output logic        store_lag,
  output logic        drain_valid,
  output logic [4:0]  drain_bearer,
  output logic [63:0] drain_mask,
  output logic [5:0]  drain_first,
  output logic [31:0] drain_count,

  // buffer return and discard counts
  output logic        return1_valid,
  output logic [31:0] return1_handle,
  output logic        ev_discard_duplicate,
  output logic        ev_discard_span,

  // t-Reordering requests
  output logic        reordering_start_valid,
  output logic [4:0]  reordering_start_bearer,
  output logic        reordering_stop_valid,
  output logic [4:0]  reordering_stop_bearer,
  output logic [NUM_BEARERS-1:0][GENERATION_BITS-1:0] reordering_generation,

  // release of a disabled bearer: the result of each attempt, and the bearers whose stored PDUs are read back
  output logic        release_result_valid,
  output logic [4:0]  release_result_bearer,
  output logic        release_result_done,
  output logic [NUM_BEARERS-1:0] returning
);

  function automatic logic [63:0] from_mask(input logic [5:0] position);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = 6'(i) >= position;
    end
    return result;
  endfunction

  // index of a one-hot slot
  function automatic logic [5:0] slot_index(input logic [63:0] onehot);
    logic [63:0] weight;
    logic [5:0]  result;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 64; i++) begin
        weight[i] = ((i >> k) & 1) == 1;
      end
      result[k] = |(onehot & weight);
    end
    return result;
  endfunction

  // stored run from a start slot, wrapping round: the increment carries through
  // the run, so the first empty slot and the run need no index search
  //   [127:64] first empty slot at or after the start, one-hot
  //   [63:0]   stored slots from the start up to it
  function automatic logic [127:0] run_from(input logic [63:0] stored, input logic [63:0] start_mask);
    logic [127:0] ones;
    logic [127:0] sum;
    logic [127:0] first_empty;
    logic [127:0] passed;
    ones = {stored, stored | ~start_mask};
    sum = ones + 128'd1;
    first_empty = ~ones & sum;
    passed = ones & ~sum;
    return {first_empty[127:64] | first_empty[63:0], passed[127:64] | (passed[63:0] & start_mask)};
  endfunction

  // first clear bit at or after a start slot, wrapping round, one-hot
  function automatic logic [63:0] first_clear(input logic [63:0] bits, input logic [63:0] start_mask);
    logic [127:0] ones;
    logic [127:0] clear;
    ones = {bits, bits | ~start_mask};
    clear = ~ones & (ones + 128'd1);
    return clear[127:64] | clear[63:0];
  endfunction

  // slots from start up to but not including stop, wrapping round
  function automatic logic [63:0] span_mask(input logic [5:0] start, input logic [5:0] stop);
    return (stop > start) ? (from_mask(start) & ~from_mask(stop)) : (from_mask(start) | ~from_mask(stop));
  endfunction

  // no clear bit in such a span, with the wrap compare after both reductions so it stays off the long path
  function automatic logic span_full(input logic [63:0] bits, input logic [5:0] start, input logic [5:0] stop);
    logic [63:0] between;
    between = from_mask(start) ^ from_mask(stop);
    return (stop > start) ? ~|(~bits & between) : ~|(~bits & ~between);
  endfunction

  // bitmap read at R3, data at P1
  assign bitmap_rd_en = r3_pdu_valid | r3_walk_valid | r3_release_valid;
  assign bitmap_rd_addr = {1'b0, r3_bearer};

  // P1 register
  logic        p1_pdu;
  logic        p1_walk;
  logic        p1_release;
  logic [4:0]  p1_bearer;
  logic [31:0] p1_handle;
  logic [13:0] p1_length;
  logic [17:0] p1_sn;
  logic        p1_am;
  logic        p1_am_marked;
  logic        p1_long;
  logic [GENERATION_BITS-1:0] p1_generation;
  logic        p1_from_p2;
  logic        p1_from_p3;
  logic        p2_item;
  logic [4:0]  p2_bearer;

  // the forwarding select compares the bearers a cycle ahead, so it comes from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_pdu <= 1'b0;
      p1_walk <= 1'b0;
      p1_release <= 1'b0;
      p1_from_p2 <= 1'b0;
      p1_from_p3 <= 1'b0;
    end else begin
      p1_pdu <= r3_pdu_valid;
      p1_walk <= r3_walk_valid;
      p1_release <= r3_release_valid;
      p1_from_p2 <= (p1_pdu | p1_walk | p1_release) & (p1_bearer == r3_bearer);
      p1_from_p3 <= p2_item & (p2_bearer == r3_bearer);
    end
  end

  always_ff @(posedge clk) begin
    p1_bearer <= r3_bearer;
    p1_handle <= r3_handle;
    p1_length <= r3_length;
    p1_sn <= r3_pdcp_sn;
    p1_am <= r3_am;
    p1_am_marked <= r3_am_marked;
    p1_long <= r3_pdcp_long;
    p1_generation <= r3_walk_generation;
  end

  // bearer state, kept relative to RX_DELIV = base + advance
  //   next and reord offsets are RX_NEXT and RX_REORD less base, in 18 bits,
  //   so the advance of the previous PDU is taken off at the start of P2
  //   the low fields are bits 5:0 of RX_DELIV, RX_NEXT and RX_REORD
  logic [31:0] p2_next_base;
  logic [17:0] p2_next_advance;
  logic [5:0]  p2_next_deliv_low;
  logic [17:0] p2_next_next_offset;
  logic [5:0]  p2_next_next_low;
  logic [17:0] p2_next_reord_offset;
  logic [5:0]  p2_next_reord_low;
  logic        p2_next_running;
  logic [63:0] p2_next_bitmap;

  logic        p3_item;
  logic        p3_start;
  logic [31:0] p3_base;
  logic [17:0] p3_advance;
  logic [5:0]  p3_deliv_low;
  logic [17:0] p3_next_offset;
  logic [5:0]  p3_next_low;
  logic [17:0] p3_reord_offset;
  logic [5:0]  p3_reord_low;
  logic        p3_running;
  logic [63:0] p3_bitmap;
  logic [4:0]  p3_bearer;

  logic [31:0] running_q;

  // P1 state select: P2 update, then P3 write, then edges and memory
  logic [31:0] p1_base;
  logic [17:0] p1_advance;
  logic [5:0]  p1_deliv_low;
  logic [17:0] p1_next_offset;
  logic [5:0]  p1_next_low;
  logic [17:0] p1_reord_offset;
  logic [5:0]  p1_reord_low;
  logic        p1_running;
  logic [63:0] p1_bitmap;
  logic [17:0] p1_edge_next_offset;
  logic [17:0] p1_edge_reord_offset;

  assign edge_bearer = p1_bearer;
  assign p1_edge_next_offset = edge_rx_next_low - edge_rx_deliv[17:0];
  assign p1_edge_reord_offset = edge_rx_reord_low - edge_rx_deliv[17:0];

  always_comb begin
    if (p1_from_p2) begin
      p1_base = p2_next_base;
      p1_advance = p2_next_advance;
      p1_deliv_low = p2_next_deliv_low;
      p1_next_offset = p2_next_next_offset;
      p1_next_low = p2_next_next_low;
      p1_reord_offset = p2_next_reord_offset;
      p1_reord_low = p2_next_reord_low;
      p1_running = p2_next_running;
      p1_bitmap = p2_next_bitmap;
    end else if (p1_from_p3) begin
      p1_base = p3_base;
      p1_advance = p3_advance;
      p1_deliv_low = p3_deliv_low;
      p1_next_offset = p3_next_offset;
      p1_next_low = p3_next_low;
      p1_reord_offset = p3_reord_offset;
      p1_reord_low = p3_reord_low;
      p1_running = p3_running;
      p1_bitmap = p3_bitmap;
    end else begin
      p1_base = edge_rx_deliv;
      p1_advance = 18'd0;
      p1_deliv_low = edge_rx_deliv[5:0];
      p1_next_offset = p1_edge_next_offset;
      p1_next_low = edge_rx_next_low[5:0];
      p1_reord_offset = p1_edge_reord_offset;
      p1_reord_low = edge_rx_reord_low[5:0];
      p1_running = running_q[p1_bearer];
      p1_bitmap = bitmap_rd_data;
    end
  end

  // item fields that do not depend on the state
  logic [17:0] p1_sn_mask;
  logic [5:0]  p1_sn_low;

  assign p1_sn_mask = p1_long ? 18'h3ffff : 18'h00fff;
  assign p1_sn_low = p1_sn[5:0];

  // generation of the P1 item's timer, compared a cycle ahead with the start that P3 makes now
  logic [GENERATION_BITS-1:0] p1_generation_now;
  logic                       p1_generation_match;

  always_comb begin
    p1_generation_now = '0;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      if (p1_bearer == 5'(b)) begin
        p1_generation_now = reordering_generation[b];
      end
    end
  end

  assign p1_generation_match = (p1_generation == p1_generation_now) & ~(p3_start & p1_from_p3);

  // P2 register
  logic        p2_pdu;
  logic        p2_walk;
  logic        p2_release;
  logic [31:0] p2_handle;
  logic [13:0] p2_length;
  logic        p2_am;
  logic        p2_am_marked;
  logic        p2_long;
  logic [17:0] p2_sn_mask;
  logic [17:0] p2_distance_base;
  logic [63:0] p2_sn_bit;
  logic [5:0]  p2_sn_low;
  logic [5:0]  p2_after_low;
  logic [5:0]  p2_window_low;
  logic [63:0] p2_after_mask;
  logic [63:0] p2_window_mask;
  logic [31:0] p2_base;
  logic [17:0] p2_advance;
  logic [5:0]  p2_deliv_low;
  logic [17:0] p2_next_offset;
  logic [5:0]  p2_next_low;
  logic [17:0] p2_reord_offset;
  logic [5:0]  p2_reord_low;
  logic        p2_running;
  logic [63:0] p2_bitmap;
  logic        p2_slot_pending;
  logic        p2_bearer_draining;
  logic        p2_bearer_lag;
  logic        p2_same_as_p3;
  logic        p2_generation_match;

  // the delivery unit answers for the P1 item's bearer and slot with the state that stands at P2
  assign query_bearer = p1_bearer;
  assign query_slot = p1_sn_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_pdu <= 1'b0;
      p2_walk <= 1'b0;
      p2_release <= 1'b0;
      p2_item <= 1'b0;
    end else begin
      p2_pdu <= p1_pdu;
      p2_walk <= p1_walk;
      p2_release <= p1_release;
      p2_item <= p1_pdu | p1_walk | p1_release;
    end
  end

  always_ff @(posedge clk) begin
    p2_bearer <= p1_bearer;
    p2_handle <= p1_handle;
    p2_length <= p1_length;
    p2_am <= p1_am;
    p2_am_marked <= p1_am_marked;
    p2_long <= p1_long;
    p2_sn_mask <= p1_sn_mask;
    p2_distance_base <= (p1_sn - p1_base[17:0]) & p1_sn_mask;
    p2_sn_bit <= 64'd1 << p1_sn_low;
    p2_sn_low <= p1_sn_low;
    p2_after_low <= p1_sn_low + 6'd1;
    p2_window_low <= p1_sn_low - 6'(STORE_SPAN - 1);
    p2_after_mask <= from_mask(p1_sn_low + 6'd1);
    p2_window_mask <= from_mask(p1_sn_low - 6'(STORE_SPAN - 1));
    p2_base <= p1_base;
    p2_advance <= p1_advance;
    p2_deliv_low <= p1_deliv_low;
    p2_next_offset <= p1_next_offset;
    p2_next_low <= p1_next_low;
    p2_reord_offset <= p1_reord_offset;
    p2_reord_low <= p1_reord_low;
    p2_running <= p1_running;
    p2_bitmap <= p1_bitmap;
    p2_slot_pending <= query_busy;
    p2_bearer_draining <= query_draining;
    p2_bearer_lag <= query_lag;
    p2_same_as_p3 <= p1_bearer == p2_bearer;
    p2_generation_match <= p1_generation_match;
  end

  // an expiry is stale when its timer was started again after the expiry was inserted
  logic p3_stop;
  logic p2_current;

  assign p2_current = p2_generation_match & ~(p3_start & p2_same_as_p3);

  // slots still waiting for the drain, with the command in flight
  logic        p3_drain;
  logic [63:0] p3_drain_mask;
  logic        p2_drain_in_flight;
  logic        p2_draining;

  assign p2_drain_in_flight = p3_drain & p2_same_as_p3;
  assign p2_draining = p2_bearer_draining | p2_drain_in_flight;

  // SN distance to RX_DELIV, signed in N bits
  logic [17:0] distance;
  logic        below;
  logic        in_order;
  logic        beyond_span;
  logic        far_beyond;
  logic        in_bitmap;
  logic        slot_busy;

  assign distance = (p2_distance_base - p2_advance) & p2_sn_mask;
  assign below = p2_long ? distance[17] : distance[11];
  assign in_order = p2_distance_base == p2_advance;
  assign beyond_span = distance >= 18'(STORE_SPAN);
  assign far_beyond = distance >= 18'(2 * STORE_SPAN - 1);
  assign in_bitmap = |(p2_bitmap & p2_sn_bit);
  assign slot_busy = p2_slot_pending | (p2_drain_in_flight & |(p3_drain_mask & p2_sn_bit));

  // stored runs from each start point
  logic [63:0] empty;
  logic [63:0] reord_mask;
  logic [63:0] after_first;
  logic [63:0] after_passed;
  logic [63:0] window_first;
  logic [63:0] window_passed;
  logic [63:0] reord_first;
  logic [63:0] reord_passed;
  logic [5:0]  after_stop;
  logic [5:0]  window_stop;
  logic [5:0]  reord_stop;
  logic [5:0]  after_run;
  logic [5:0]  window_run;
  logic [5:0]  reord_run;
  logic [5:0]  span_end_low;
  logic        window_reaches;

  assign empty = ~p2_bitmap;
  assign reord_mask = from_mask(p2_reord_low);
  assign {after_first, after_passed} = run_from(p2_bitmap, p2_after_mask);
  assign {window_first, window_passed} = run_from(p2_bitmap, p2_window_mask);
  assign {reord_first, reord_passed} = run_from(p2_bitmap, reord_mask);
  assign after_stop = slot_index(after_first);
  assign window_stop = slot_index(window_first);
  assign reord_stop = slot_index(reord_first);
  assign after_run = after_stop - p2_deliv_low;
  assign window_run = window_stop - p2_deliv_low;
  assign reord_run = reord_stop - p2_deliv_low;
  assign span_end_low = p2_deliv_low + 6'(STORE_SPAN);
  assign window_reaches = |(window_first & (64'd1 << span_end_low));

  // oldest stored slot, the first of a drain unless the PDU itself is the oldest
  logic [5:0] oldest_slot;
  logic [5:0] drain_slot;

  assign oldest_slot = slot_index(first_clear(empty, from_mask(p2_deliv_low)));

  // PDU outcome
  logic duplicate;
  logic span_discard;
  logic window_move;
  logic lag;
  logic accepted;
  logic in_order_taken;
  logic move_taken;
  logic far_move;
  logic move_reaches;
  logic cut;
  logic store;
  logic own_drained;
  logic walk_go;

  assign duplicate = p2_pdu & (below | (~beyond_span & in_bitmap));
  assign span_discard = p2_pdu & ~below & beyond_span & p2_am;
  assign window_move = p2_pdu & ~below & beyond_span & ~p2_am;
  assign accepted = p2_pdu & ~duplicate & ~span_discard;
  assign in_order_taken = accepted & ~beyond_span & in_order;
  assign move_taken = window_move;
  assign far_move = move_taken & far_beyond;
  assign move_reaches = accepted & move_taken & ~far_beyond & (distance[6:0] == 7'(STORE_SPAN)) & window_reaches;
  assign cut = in_order_taken & ~p2_draining;
  assign store = accepted & ~cut;
  // a move hands the drain any PDU stored in the slot of its COUNT, so that slot is unread too
  assign lag = store & (slot_busy | (window_move & in_bitmap));
  assign own_drained = (in_order_taken & p2_draining) | move_reaches;
  assign walk_go = p2_walk & p2_running & p2_current;
  assign drain_slot = (in_order_taken & p2_draining) ? p2_sn_low : oldest_slot;

  // RX_NEXT and RX_REORD less RX_DELIV before this PDU
  logic [17:0] next_offset;
  logic [17:0] reord_offset;
  logic        next_far;
  logic        reord_far;
  logic        span_raise;
  logic        next_above_reord;

  assign next_offset = p2_next_offset - p2_advance;
  assign reord_offset = p2_reord_offset - p2_advance;

  // after a span discard the edges can lie up to half the SN space ahead, and the bitmap tests see only 64
  // COUNTs, so an edge 64 or more ahead is taken as beyond every stored PDU
  assign next_far = next_offset[17:6] != 12'd0;
  assign reord_far = reord_offset[17:6] != 12'd0;

  // both sides still carry the advance, so these compares need not wait for it
  assign span_raise = span_discard & (p2_distance_base > p2_next_offset);
  assign next_above_reord = p2_next_offset > p2_reord_offset;

  // RX_DELIV move and the slots it releases
  logic [17:0] advance_updated;
  logic [63:0] released;
  logic [63:0] window_below;
  logic [63:0] reord_below;

  assign window_below = p2_bitmap & span_mask(p2_deliv_low, p2_window_low);
  assign reord_below = p2_bitmap & span_mask(p2_deliv_low, p2_reord_low);

  always_comb begin
    advance_updated = 18'd0;
    p2_next_deliv_low = p2_deliv_low;
    released = 64'd0;
    if (in_order_taken) begin
      advance_updated = 18'(after_run);
      p2_next_deliv_low = after_stop;
      released = after_passed;
    end else if (far_move) begin
      advance_updated = distance - 18'(STORE_SPAN - 1);
      p2_next_deliv_low = p2_window_low;
      released = p2_bitmap;
    end else if (move_reaches) begin
      advance_updated = 18'(STORE_SPAN + 1);
      p2_next_deliv_low = p2_after_low;
      released = window_below | window_passed;
    end else if (move_taken) begin
      advance_updated = 18'(window_run);
      p2_next_deliv_low = window_stop;
      released = window_below | window_passed;
    end else if (walk_go && reord_far) begin
      advance_updated = reord_offset;
      p2_next_deliv_low = p2_reord_low;
      released = p2_bitmap;
    end else if (walk_go) begin
      advance_updated = 18'(reord_run);
      p2_next_deliv_low = reord_stop;
      released = reord_below | reord_passed;
    end
  end

  // the checks start at the first edge that resets the module, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // every accepted PDU raises RX_NEXT past itself, so RX_NEXT never falls below RX_DELIV
  next_not_below: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !((p2_pdu || p2_walk) && next_offset[17]));

  // the reassembly unit marks an AM SDU ahead of P2 only when P2 cannot discard it for the span
  marked_within_span: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(span_discard && p2_am_marked));

  // RX_NEXT moves past an accepted PDU, but only up to a PDU discarded for the span, so that a t-Reordering
  // expiry stops at that COUNT and a copy of the PDU is taken
  logic [17:0] next_candidate;
  logic        next_raise;
  logic [17:0] next_updated;

  assign next_candidate = distance + 18'd1;
  assign next_raise = accepted & (far_move | (~next_far & (next_candidate[7:0] > {1'b0, next_offset[6:0]})));
  assign next_updated = next_raise ? next_candidate : (span_raise ? distance : next_offset);
  assign p2_next_next_offset = next_updated;
  assign p2_next_next_low = next_raise ? p2_after_low : (span_raise ? p2_sn_low : p2_next_low);

  // t-Reordering, tested on the bitmap next to the search so the loop stays short
  logic [6:0] move_start;
  logic       after_full_to_reord;
  logic       after_full_to_next;
  logic       window_full_to_reord;
  logic       reord_full_to_next;
  logic       reord_reached;
  logic       next_ahead;
  logic       stop_event;
  logic       running_kept;
  logic       start_event;
  logic       restart;

  assign move_start = distance[6:0] - 7'(STORE_SPAN - 1);
  assign after_full_to_reord = span_full(p2_bitmap, p2_after_low, p2_reord_low);
  assign after_full_to_next = span_full(p2_bitmap, p2_after_low, p2_next_low);
  assign window_full_to_reord = span_full(p2_bitmap, p2_window_low, p2_reord_low);
  assign reord_full_to_next = span_full(p2_bitmap, p2_reord_low, p2_next_low);

  always_comb begin
    reord_reached = 1'b0;
    next_ahead = 1'b1;
    if (in_order_taken) begin
      reord_reached = ~reord_far & ((reord_offset[5:0] <= 6'd1) | after_full_to_reord);
      next_ahead = next_far | ((next_offset[6:0] > 7'd1) & ~after_full_to_next);
    end else if (far_move) begin
      reord_reached = 1'b1;
    end else if (move_reaches) begin
      reord_reached = 1'b1;
      next_ahead = 1'b0;
    end else if (move_taken) begin
      reord_reached = (move_start >= reord_offset[6:0]) | window_full_to_reord;
    end
  end

  assign stop_event = accepted & p2_running & reord_reached;
  assign running_kept = p2_running & ~stop_event;
  assign start_event = (accepted | span_discard) & ~running_kept & next_ahead;
  assign restart = walk_go & next_above_reord & (next_far | ~reord_full_to_next);

  always_comb begin
    p2_next_running = p2_running;
    if (accepted || span_discard) begin
      p2_next_running = running_kept | start_event;
    end else if (walk_go) begin
      p2_next_running = restart;
    end
  end

  assign p2_next_reord_offset = (start_event | restart) ? next_updated : reord_offset;
  assign p2_next_reord_low = (start_event | restart) ? p2_next_next_low : p2_reord_low;

  // forwarded state
  logic [63:0] own_bit_kept;
  logic [63:0] drain_bits;

  assign own_bit_kept = (store & ~own_drained) ? p2_sn_bit : 64'd0;
  assign drain_bits = released | (own_drained ? p2_sn_bit : 64'd0);
  assign p2_next_base = p2_base + 32'(p2_advance);
  assign p2_next_advance = advance_updated;
  assign p2_next_bitmap = (p2_bitmap & ~released) | own_bit_kept;

  // release of a disabled bearer, once nothing of it is left to drain: its stored PDUs are read back
  // to the buffer manager by a drain command, and an attempt that finds none left ends the release
  logic release_go;
  logic release_issue;
  logic release_done;

  assign release_go = p2_release & ~p2_draining & ~p2_bearer_lag;
  assign release_issue = release_go & (p2_bitmap != 64'd0);
  assign release_done = release_go & (p2_bitmap == 64'd0);

  // P3 register
  logic        p3_release;
  logic        p3_release_issue;
  logic        p3_release_done;
  logic        p3_release_stop;
  logic        p3_cut;
  logic        p3_store;
  logic        p3_return;
  logic        p3_duplicate;
  logic        p3_span;
  logic        p3_lag;
  logic [31:0] p3_handle;
  logic [13:0] p3_length;
  logic [12:0] p3_distance;
  logic [5:0]  p3_sn_low;
  logic [5:0]  p3_drain_first;
  logic [5:0]  p3_drain_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_item <= 1'b0;
      p3_cut <= 1'b0;
      p3_store <= 1'b0;
      p3_return <= 1'b0;
      p3_duplicate <= 1'b0;
      p3_span <= 1'b0;
      p3_lag <= 1'b0;
      p3_start <= 1'b0;
      p3_stop <= 1'b0;
      p3_release <= 1'b0;
      p3_release_issue <= 1'b0;
      p3_release_done <= 1'b0;
      p3_release_stop <= 1'b0;
    end else begin
      p3_item <= p2_item;
      p3_cut <= cut;
      p3_store <= store;
      p3_return <= duplicate | span_discard;
      p3_duplicate <= duplicate;
      p3_span <= span_discard;
      p3_lag <= lag;
      p3_start <= start_event | restart;
      p3_stop <= stop_event;
      p3_release <= p2_release;
      p3_release_issue <= release_issue;
      p3_release_done <= release_done;
      p3_release_stop <= p2_release & p2_running;
    end
  end

  always_ff @(posedge clk) begin
    p3_bearer <= p2_bearer;
    p3_base <= p2_next_base;
    p3_advance <= p2_next_advance;
    p3_deliv_low <= p2_next_deliv_low;
    p3_next_offset <= p2_next_next_offset;
    p3_next_low <= p2_next_next_low;
    p3_reord_offset <= p2_next_reord_offset;
    p3_reord_low <= p2_next_reord_low;
    p3_running <= p2_next_running;
    p3_bitmap <= p2_next_bitmap;
    p3_drain_mask <= release_issue ? p2_bitmap : drain_bits;
    p3_handle <= p2_handle;
    p3_length <= p2_length;
    p3_distance <= distance[12:0];
    p3_sn_low <= p2_sn_low;
    p3_drain_first <= drain_slot;
    p3_drain_offset <= drain_slot - p2_deliv_low;
  end

  assign p3_drain = p3_drain_mask != 64'd0;

  // absolute edges
  logic [31:0] deliv_after;
  logic [12:0] count_low;

  assign deliv_after = p3_base + 32'(p3_advance);
  assign count_low = p3_base[12:0] + p3_distance;

  assign edge_write_valid = p3_item;
  assign edge_write_bearer = p3_bearer;
  // no item of a bearer follows its release while it is busy, so the release clears only what it writes
  assign edge_write_rx_deliv = p3_release_done ? 32'd0 : deliv_after;
  assign edge_write_rx_next = p3_release_done ? 32'd0 : p3_base + 32'(p3_next_offset);
  assign edge_write_rx_reord = p3_release_done ? 32'd0 : p3_base + 32'(p3_reord_offset);

  // bitmap and running flags
  assign bitmap_wr_en = init_active | p3_item;
  assign bitmap_wr_addr = init_active ? {1'b0, init_row} : {1'b0, p3_bearer};
  assign bitmap_wr_data = (init_active | p3_release_issue) ? 64'd0 : p3_bitmap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 32'd0;
    end else if (p3_item) begin
      running_q[p3_bearer] <= p3_running & ~p3_release;
    end
  end

  // t-Reordering generation, one step at every start
  for (genvar b = 0; b < NUM_BEARERS; b++) begin : g_generation
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reordering_generation[b] <= '0;
      end else if (p3_start && p3_bearer == 5'(b)) begin
        reordering_generation[b] <= reordering_generation[b] + 1'b1;
      end
    end
  end

  // delivery commands
  assign cut_valid = p3_cut;
  assign cut_bearer = p3_bearer;
  assign cut_handle = p3_handle;
  assign cut_length = p3_length;
  assign cut_count = count_low;

  assign store_valid = p3_store;
  assign store_bearer = p3_bearer;
  assign store_slot = p3_sn_low;
  assign store_handle = p3_handle;
  assign store_length = p3_length;
  assign store_count = count_low;
  assign store_lag = p3_lag;

  assign drain_valid = p3_drain;
  assign drain_bearer = p3_bearer;
  assign drain_mask = p3_drain_mask;
  assign drain_first = p3_drain_first;
  assign drain_count = p3_base + 32'(p3_drain_offset);

  assign return1_valid = p3_return;
  assign return1_handle = p3_handle;
  assign ev_discard_duplicate = p3_duplicate;
  assign ev_discard_span = p3_span;

  assign reordering_start_valid = p3_start;
  assign reordering_start_bearer = p3_bearer;
  assign reordering_stop_valid = p3_stop | p3_release_stop;
  assign reordering_stop_bearer = p3_bearer;

  // release results, and the bearers whose stored PDUs go to the buffer manager
  for (genvar b = 0; b < NUM_BEARERS; b++) begin : g_returning
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        returning[b] <= 1'b0;
      end else if (p3_release_issue && p3_bearer == 5'(b)) begin
        returning[b] <= 1'b1;
      end else if (p3_release_done && p3_bearer == 5'(b)) begin
        returning[b] <= 1'b0;
      end
    end
  end

  assign release_result_valid = p3_release;
  assign release_result_bearer = p3_bearer;
  assign release_result_done = p3_release_done;

endmodule
