module rre_reassembly
  import rre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_active,
  input  logic [4:0]       init_row,

  // H2 item
  input  logic [2:0]       h2_kind,
  input  logic [4:0]       h2_bearer,
  input  logic [2:0]       h2_index,
  input  logic [GENERATION_BITS-1:0] h2_generation,
  input  logic [1:0]       h2_si,
  input  logic [17:0]      h2_rlc_sn,
  input  logic [15:0]      h2_so,
  input  logic             h2_legal,
  input  logic             h2_am,
  input  logic [17:0]      h2_sn_mask,
  input  logic             h2_pdcp_long,
  input  logic             h2_static_fail,
  input  logic [17:0]      h2_rx_next,
  input  logic [6:0]       h2_rx_next_highest,

  // pass-through half from the ingress fifo, at R1
  input  logic [63:0]      fifo_rd_data,

  // RX_DELIV of the R1 item's bearer, and the pdcp edge write that it may miss
  output logic [4:0]       deliv_bearer,
  input  logic [17:0]      deliv_low,
  input  logic             deliv_write_valid,
  input  logic [4:0]       deliv_write_bearer,
  input  logic [17:0]      deliv_write_low,

  // rlc receive state memory
  output logic             rlc_rd_en,
  output logic [4:0]       rlc_rd_addr,
  // the row holds the reception map in its low bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0]      rlc_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             rlc_wr_en,
  output logic [4:0]       rlc_wr_addr,
  output logic [45:0]      rlc_wr_data,

  // segment table, 0 and 1 even SNs, 2 and 3 odd SNs
  output logic [3:0]       seg_rd_en,
  output logic [6:0]       seg_rd_addr,
  input  logic [3:0][63:0] seg_rd_data,
  output logic [3:0]       seg_wr_en,
  output logic [6:0]       seg_wr_addr,
  output logic [63:0]      seg_context_wr_data,
  output logic [63:0]      seg_coverage_wr_data,

  // rlc edge write, also snooped by the header stage
  output logic             edge_write_valid,
  output logic [4:0]       edge_write_bearer,
  output logic [17:0]      edge_write_rx_next,
  output logic [17:0]      edge_write_rx_next_highest,

  // buffer return and discard count
  output logic             return0_valid,
  output logic [31:0]      return0_handle,
  output logic             ev_discard_window,

  // t-Reassembly requests and status cause
  output logic             reassembly_start_valid,
  output logic [4:0]       reassembly_start_bearer,
  output logic             reassembly_stop_valid,
  output logic [4:0]       reassembly_stop_bearer,
  output logic             reassembly_cause_valid,
  output logic [4:0]       reassembly_cause_bearer,
  output logic [NUM_BEARERS-1:0][GENERATION_BITS-1:0] reassembly_generation,

  // R3 item for the pdcp stage
  output logic             r3_pdu_valid,
  output logic             r3_walk_valid,
  output logic             r3_release_valid,
  output logic [GENERATION_BITS-1:0] r3_walk_generation,
  output logic [4:0]       r3_bearer,
  output logic [31:0]      r3_handle,
  output logic [13:0]      r3_length,
  output logic [17:0]      r3_pdcp_sn,
  output logic             r3_am,
  output logic             r3_am_marked,

  // late mark of an AM SDU left unmarked here, once PDCP has taken it
  input  logic             p3_dropped,
  output logic             late_mark_valid,
  output logic [4:0]       late_mark_bearer,
  output logic [17:0]      late_mark_sn,
  output logic             r3_pdcp_long
);

  // context record
  //   [31:0]  handle of the SDU
  //   [49:32] pdcp SN, from the segment at offset 0
  //   [63:50] end of the last segment
  // coverage record
  //   [13:0]  range 0 start     [27:14] range 0 end
  //   [41:28] range 1 start     [55:42] range 1 end
  //   [56]    range 0 valid     [57]    range 1 valid
  //   [58]    last segment seen [59]    offset 0 seen
  // range 0 lies below range 1, and a single range is range 0

  function automatic logic [31:0] above_mask(input logic [4:0] position);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = 5'(i) > position;
    end
    return result;
  endfunction

  function automatic logic [31:0] from_mask(input logic [4:0] position);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = 5'(i) >= position;
    end
    return result;
  endfunction

  // lowest set bit through a prefix or, so the depth grows with the log of the width
  function automatic logic [4:0] first_set(input logic [31:0] bits);
    logic [31:0] below;
    logic [31:0] lowest;
    logic [31:0] weight;
    logic [4:0]  result;
    below = {bits[30:0], 1'b0};
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    lowest = bits & ~below;
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 32; i++) begin
        weight[i] = ((i >> k) & 1) == 1;
      end
      result[k] = |(lowest & weight);
    end
    return result;
  endfunction

  // a PDCP SN distance that four arrivals of at most 48 each cannot carry across the store span
  function automatic logic span_clear(input logic [17:0] distance, input logic long_sn);
    logic clear_below;
    clear_below = long_sn ? (distance[17] & (distance[16:0] >= 17'd256)) : (distance[11] & (distance[10:0] >= 11'd256));
    return (distance < 18'(STORE_SPAN)) | clear_below;
  endfunction

  // bit N-1 of a distance and of the distance less 128, for SNs of N = 12 or 18 bits, from bits 17:7
  function automatic logic [1:0] half_bits(input logic [10:0] upper, input logic long_sn);
    if (long_sn) begin
      return {upper[10] ^ (upper[9:0] == 10'd0), upper[10]};
    end
    return {upper[4] ^ (upper[3:0] == 4'd0), upper[4]};
  endfunction

  function automatic logic [13:0] minimum(input logic [13:0] a, input logic [13:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [13:0] maximum(input logic [13:0] a, input logic [13:0] b);
    return (a > b) ? a : b;
  endfunction

  // H2 read requests, data at R1
  logic       h2_rlc_item;
  logic [2:0] h2_slot;

  assign h2_rlc_item = ((h2_kind == KIND_DESCRIPTOR) | (h2_kind == KIND_REASSEMBLY_EXPIRY) | (h2_kind == KIND_LATE_MARK)
                        | (h2_kind == KIND_RELEASE)) & h2_legal;
  assign h2_slot = ((h2_kind == KIND_REASSEMBLY_EXPIRY) | (h2_kind == KIND_RELEASE)) ? h2_index : h2_rlc_sn[2:0];

  assign rlc_rd_en = h2_rlc_item;
  assign rlc_rd_addr = h2_bearer;
  assign seg_rd_en = h2_rlc_item ? (h2_slot[0] ? 4'b1100 : 4'b0011) : 4'b0000;
  assign seg_rd_addr = {h2_bearer, h2_slot[2:1]};

  // R1 register
  logic [2:0]  r1_kind;
  logic [4:0]  r1_bearer;
  logic [2:0]  r1_slot;
  logic [2:0]  r1_index;
  logic [GENERATION_BITS-1:0] r1_generation;
  logic [1:0]  r1_si;
  logic [17:0] r1_sn;
  logic [15:0] r1_so;
  logic        r1_legal;
  logic        r1_am;
  logic [17:0] r1_mask;
  logic        r1_pdcp_long;
  logic        r1_static_fail;
  logic [17:0] r1_copy_rx_next;
  logic [6:0]  r1_copy_rx_next_highest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_kind <= KIND_NONE;
    end else begin
      r1_kind <= h2_kind;
    end
  end

  always_ff @(posedge clk) begin
    r1_bearer <= h2_bearer;
    r1_slot <= h2_slot;
    r1_index <= h2_index;
    r1_generation <= h2_generation;
    r1_si <= h2_si;
    r1_sn <= h2_rlc_sn;
    r1_so <= h2_so;
    r1_legal <= h2_legal;
    r1_am <= h2_am;
    r1_mask <= h2_sn_mask;
    r1_pdcp_long <= h2_pdcp_long;
    r1_static_fail <= h2_static_fail;
    r1_copy_rx_next <= h2_rx_next;
    r1_copy_rx_next_highest <= h2_rx_next_highest;
  end

  // state of the R2 item after its update, forwarded to R1
  logic        r2_rlc_item;
  logic [4:0]  r2_bearer;
  logic [2:0]  r2_slot;
  logic [17:0] r2_next_base;
  logic [5:0]  r2_next_advance;
  logic [6:0]  r2_next_highest;
  logic [4:0]  r2_next_low;
  logic [31:0] r2_next_map;
  logic        r2_next_slot_valid;
  logic        r2_next_slot_stale;
  logic [63:0] r2_next_context;
  logic [63:0] r2_next_coverage;

  // state of the R3 item, written this cycle
  logic        r3_rlc_item;
  logic        r3_start;
  logic [2:0]  r3_slot;
  logic [17:0] r3_base;
  logic [5:0]  r3_advance;
  logic [6:0]  r3_highest;
  logic [4:0]  r3_low;
  logic [31:0] r3_map;
  logic        r3_slot_valid;
  logic        r3_slot_stale;
  logic [63:0] r3_context;
  logic [63:0] r3_coverage;

  // slot valid bits, and slots that keep the reference of an SDU left behind by a window move
  logic [7:0] slot_valid_q [NUM_BEARERS];
  logic [7:0] slot_stale_q [NUM_BEARERS];

  // window move of the R2 and R3 items
  logic       window_move;
  logic [7:0] fallen_others;
  logic       r3_window_move;
  logic [7:0] r3_fallen_others;
  logic [17:0] r2_lower_edge;
  logic [17:0] r2_stepped_base;

  // R1 pass-through fields
  logic [31:0] r1_handle;
  logic [13:0] r1_length;
  logic [17:0] r1_pdcp_sn;
  logic [16:0] r1_end_sum;
  logic        r1_bad_length;

  // the fifo holds descriptor bits 127:64
  assign r1_handle = fifo_rd_data[MAC_HANDLE_LSB - 64 +: HANDLE_BITS];
  assign r1_length = fifo_rd_data[MAC_LENGTH_LSB - 64 +: LENGTH_BITS];
  assign r1_pdcp_sn = fifo_rd_data[MAC_PDCP_SN_LSB - 64 +: SN_BITS];
  assign r1_end_sum = 17'(r1_so) + 17'(r1_length);
  assign r1_bad_length = (r1_length == 14'd0) | (r1_end_sum > 17'(SEGMENT_END_LIMIT));

  // RX_DELIV of the bearer with the pdcp write of this cycle
  logic [17:0] r1_deliv_low;

  assign deliv_bearer = r1_bearer;
  assign r1_deliv_low = (deliv_write_valid & (deliv_write_bearer == r1_bearer)) ? deliv_write_low : deliv_low;

  // R1 state select: R2 update, then R3 write, then memory
  logic        r1_rlc_item;
  logic        r1_from_r2;
  logic        r1_from_r3;
  logic        r1_slot_from_r2;
  logic        r1_slot_from_r3;
  logic [17:0] r1_base;
  logic [5:0]  r1_advance;
  logic [6:0]  r1_highest;
  logic [4:0]  r1_low;
  logic [31:0] r1_map;
  logic        r1_slot_valid;
  logic        r1_slot_stale;
  logic [63:0] r1_context;
  logic [63:0] r1_coverage;
  logic [6:0]  r1_copy_span;
  logic        r1_slot_bit;
  logic        r1_stale_bit;
  logic [17:0] r1_stepped_base;
  logic [17:0] r1_distance;
  logic [17:0] r1_moved_distance;
  logic        r1_after_move;
  logic        r1_left_by_r2;
  logic        r1_left_by_r3;

  // a descriptor of a disabled bearer neither reads nor writes its state, so it cannot undo a release
  assign r1_rlc_item = (((r1_kind == KIND_DESCRIPTOR) & ~r1_static_fail) | (r1_kind == KIND_REASSEMBLY_EXPIRY)
                        | (r1_kind == KIND_LATE_MARK) | (r1_kind == KIND_RELEASE)) & r1_legal;
  assign r1_from_r2 = r2_rlc_item & (r2_bearer == r1_bearer);
  assign r1_from_r3 = r3_rlc_item & (r3_bearer == r1_bearer);
  assign r1_slot_from_r2 = r1_from_r2 & (r2_slot == r1_slot);
  assign r1_slot_from_r3 = r1_from_r3 & (r3_slot == r1_slot);
  assign r1_copy_span = (r1_copy_rx_next_highest - r1_copy_rx_next[6:0]) & r1_mask[6:0];
  assign r1_slot_bit = r1_legal ? slot_valid_q[r1_bearer][r1_slot] : 1'b0;
  assign r1_stale_bit = r1_legal ? slot_stale_q[r1_bearer][r1_slot] : 1'b0;

  // behind a window move at R2 the distance comes from the registered new base, and R2 picks it
  assign r1_stepped_base = r1_from_r2 ? r2_stepped_base : (r1_from_r3 ? r3_base : r1_copy_rx_next);
  assign r1_distance = (r1_sn - r1_stepped_base) & r1_mask;
  assign r1_moved_distance = (r1_sn - r2_lower_edge) & r1_mask;
  assign r1_after_move = r1_from_r2 & window_move;

  // slots that a window move ahead leaves behind
  assign r1_left_by_r2 = r1_from_r2 & window_move & fallen_others[r1_slot];
  assign r1_left_by_r3 = r1_from_r3 & r3_window_move & r3_fallen_others[r1_slot];

  always_comb begin
    if (r1_from_r2) begin
      r1_base = r2_next_base;
      r1_advance = r2_next_advance;
      r1_highest = r2_next_highest;
      r1_low = r2_next_low;
      r1_map = r2_next_map;
    end else if (r1_from_r3) begin
      r1_base = r3_base;
      r1_advance = r3_advance;
      r1_highest = r3_highest;
      r1_low = r3_low;
      r1_map = r3_map;
    end else begin
      r1_base = r1_copy_rx_next;
      r1_advance = 6'd0;
      r1_highest = r1_copy_span;
      r1_low = r1_copy_rx_next[4:0];
      r1_map = rlc_rd_data[31:0];
    end
  end

  always_comb begin
    if (r1_slot_from_r2) begin
      r1_slot_valid = r2_next_slot_valid;
      r1_slot_stale = r2_next_slot_stale;
      r1_context = r2_next_context;
      r1_coverage = r2_next_coverage;
    end else if (r1_slot_from_r3) begin
      r1_slot_valid = r3_slot_valid & ~r1_left_by_r2;
      r1_slot_stale = r3_slot_stale | (r3_slot_valid & r1_left_by_r2);
      r1_context = r3_context;
      r1_coverage = r3_coverage;
    end else begin
      r1_slot_valid = r1_slot_bit & ~(r1_left_by_r2 | r1_left_by_r3);
      r1_slot_stale = r1_stale_bit | (r1_slot_bit & (r1_left_by_r2 | r1_left_by_r3));
      r1_context = r1_slot[0] ? seg_rd_data[2] : seg_rd_data[0];
      r1_coverage = r1_slot[0] ? seg_rd_data[3] : seg_rd_data[1];
    end
  end

  // generation of the R1 item's timer, compared a cycle ahead with the start that R3 makes now
  logic [GENERATION_BITS-1:0] r1_generation_now;
  logic                       r1_generation_match;

  always_comb begin
    r1_generation_now = '0;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      if (r1_bearer == 5'(b)) begin
        r1_generation_now = reassembly_generation[b];
      end
    end
  end

  assign r1_generation_match = (r1_generation == r1_generation_now) & ~(r3_start & r1_from_r3);

  // R2 register
  logic [2:0]  r2_kind;
  logic [2:0]  r2_index;
  logic [GENERATION_BITS-1:0] r2_generation;
  logic        r2_generation_match;
  logic [1:0]  r2_si;
  logic [15:0] r2_so;
  logic [13:0] r2_end;
  logic        r2_am;
  logic [17:0] r2_mask;
  logic        r2_pdcp_long;
  logic        r2_fail;
  logic        r2_static_fail;
  logic [17:0] r2_sn;
  logic [31:0] r2_handle;
  logic [13:0] r2_length;
  logic [17:0] r2_pdcp_sn;
  logic [17:0] r2_deliv_low;
  logic        r2_expiry_ahead;
  logic        r2_after_move;
  logic [6:0]  r2_stepped_distance;
  logic        r2_stepped_upper_zero;
  logic        r2_stepped_upper_one;
  logic [1:0]  r2_stepped_half;
  logic [6:0]  r2_moved_distance;
  logic        r2_moved_upper_zero;
  logic        r2_moved_upper_one;
  logic [1:0]  r2_moved_half;
  logic [6:0]  r2_distance_base;
  logic        r2_upper_zero;
  logic        r2_upper_one;
  logic [1:0]  r2_half;
  logic [31:0] r2_sn_bit;
  logic [17:0] r2_base;
  logic [5:0]  r2_advance;
  logic [6:0]  r2_highest;
  logic [4:0]  r2_low;
  logic [31:0] r2_map;
  logic        r2_slot_valid;
  logic        r2_slot_stale;
  logic [63:0] r2_context;
  logic [63:0] r2_coverage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_kind <= KIND_NONE;
      r2_rlc_item <= 1'b0;
    end else begin
      r2_kind <= r1_legal ? r1_kind : ((r1_kind == KIND_DESCRIPTOR) ? KIND_DESCRIPTOR : KIND_NONE);
      r2_rlc_item <= r1_rlc_item;
    end
  end

  always_ff @(posedge clk) begin
    r2_bearer <= r1_bearer;
    r2_slot <= r1_slot;
    r2_index <= r1_index;
    r2_generation <= r1_generation;
    r2_generation_match <= r1_generation_match;
    r2_si <= r1_si;
    r2_so <= r1_so;
    r2_end <= r1_end_sum[13:0];
    r2_am <= r1_am;
    r2_mask <= r1_mask;
    r2_pdcp_long <= r1_pdcp_long;
    r2_fail <= r1_static_fail | r1_bad_length;
    r2_static_fail <= r1_static_fail;
    r2_sn <= r1_sn;
    r2_handle <= r1_handle;
    r2_length <= r1_length;
    r2_pdcp_sn <= r1_pdcp_sn;
    r2_deliv_low <= r1_deliv_low;
    r2_after_move <= r1_after_move;
    r2_stepped_distance <= r1_distance[6:0];
    r2_stepped_upper_zero <= r1_distance[17:6] == 12'd0;
    r2_stepped_upper_one <= ((r1_distance[17:6] - 12'd1) & r1_mask[17:6]) == 12'd0;
    r2_stepped_half <= half_bits(r1_distance[17:7], r1_mask[17]);
    r2_moved_distance <= r1_moved_distance[6:0];
    r2_moved_upper_zero <= r1_moved_distance[17:6] == 12'd0;
    r2_moved_upper_one <= ((r1_moved_distance[17:6] - 12'd1) & r1_mask[17:6]) == 12'd0;
    r2_moved_half <= half_bits(r1_moved_distance[17:7], r1_mask[17]);
    r2_lower_edge <= (r1_sn - 18'(REASM_SLOTS - 1)) & r1_mask;
    r2_sn_bit <= 32'd1 << r1_sn[4:0];
    r2_base <= r1_base;
    r2_advance <= r1_advance;
    r2_highest <= r1_highest;
    r2_low <= r1_low;
    r2_map <= r1_map;
    r2_slot_valid <= r1_slot_valid;
    r2_slot_stale <= r1_slot_stale;
    r2_context <= r1_context;
    r2_coverage <= r1_coverage;
  end

  // an expiry is stale when its timer was started again after the expiry was inserted
  logic flush_go_q;
  logic r2_current;

  assign r2_current = r2_generation_match & ~(r3_start & (r3_bearer == r2_bearer));

  // distance of the R2 item to the base, which a window move of the item ahead has replaced
  assign r2_distance_base = r2_after_move ? r2_moved_distance : r2_stepped_distance;
  assign r2_upper_zero = r2_after_move ? r2_moved_upper_zero : r2_stepped_upper_zero;
  assign r2_upper_one = r2_after_move ? r2_moved_upper_one : r2_stepped_upper_one;
  assign r2_half = r2_after_move ? r2_moved_half : r2_stepped_half;

  // window checks against the edges as they stand now
  logic        r2_low_borrow;
  logic [5:0]  r2_low_distance;
  logic        r2_upper_clear;
  logic        r2_at_edge;
  logic        r2_in_span;
  logic        r2_in_slots;
  logic        r2_received;
  logic        r2_segment;
  logic        r2_descriptor;
  logic        r2_um_full;
  logic        r2_rlc_checked;
  logic        r2_behind_highest;
  logic        r2_beyond;
  logic        r2_window_fail;
  logic        r2_discard;

  // the advance is below 64, so only a borrow reaches the upper bits
  assign r2_low_borrow = r2_distance_base[5:0] < r2_advance;
  assign r2_low_distance = r2_distance_base[5:0] - r2_advance;
  assign r2_upper_clear = r2_low_borrow ? r2_upper_one : r2_upper_zero;
  assign r2_at_edge = r2_upper_zero & (r2_distance_base[5:0] == r2_advance);
  assign r2_in_span = r2_upper_clear & (r2_low_distance < 6'(AM_RX_SPAN));
  assign r2_in_slots = r2_upper_clear & (r2_low_distance < 6'(REASM_SLOTS));
  assign r2_received = |(r2_map & r2_sn_bit);
  assign r2_segment = r2_si != SI_FULL;
  assign r2_descriptor = r2_kind == KIND_DESCRIPTOR;
  assign r2_um_full = ~r2_am & ~r2_segment;
  assign r2_rlc_checked = r2_descriptor & ~r2_um_full;

  // a UM segment beyond the slots moves the window when it lies less than half the SN space
  // above RX_Next_Highest, and is discarded as old otherwise
  assign r2_behind_highest = r2_mask[6] ? ((r2_distance_base < r2_highest) ? r2_half[1] : r2_half[0])
                                         : ((r2_distance_base[5:0] - r2_highest[5:0]) >= 6'd32);
  assign r2_beyond = ~r2_am & r2_segment & ~r2_in_slots & ~r2_behind_highest;
  assign window_move = r2_descriptor & ~r2_fail & r2_beyond;

  assign r2_window_fail = (r2_am & ~r2_in_span) | (((r2_segment & ~r2_in_slots) | r2_received) & ~r2_beyond);
  assign r2_discard = r2_descriptor & (r2_fail | (~r2_um_full & r2_window_fail));

  // byte-range merge
  logic [13:0] cover_start0;
  logic [13:0] cover_end0;
  logic [13:0] cover_start1;
  logic [13:0] cover_end1;
  logic        cover_valid0;
  logic        cover_valid1;
  logic        cover_last;
  logic        cover_zero;
  logic [13:0] context_last_end;
  logic [17:0] context_pdcp_sn;
  logic [31:0] context_handle;

  assign cover_start0 = r2_coverage[13:0];
  assign cover_end0 = r2_coverage[27:14];
  assign cover_start1 = r2_coverage[41:28];
  assign cover_end1 = r2_coverage[55:42];
  assign cover_valid0 = r2_coverage[56];
  assign cover_valid1 = r2_coverage[57];
  assign cover_last = r2_coverage[58];
  assign cover_zero = r2_coverage[59];
  assign context_handle = r2_context[31:0];
  assign context_pdcp_sn = r2_context[49:32];
  assign context_last_end = r2_context[63:50];

  logic [13:0] segment_start;
  logic        segment_last;
  logic        segment_zero;
  logic        slot_open;
  logic        slot_taken;
  logic        slot_holds;
  logic        touch0;
  logic        touch1;
  logic        third_range;
  logic [13:0] merged_start0;
  logic [13:0] merged_end0;
  logic [13:0] merged_start1;
  logic [13:0] merged_end1;
  logic        merged_valid0;
  logic        merged_valid1;
  logic        merged_last;
  logic        merged_zero;
  logic [13:0] merged_last_end;
  logic [17:0] merged_pdcp_sn;
  logic [31:0] merged_handle;

  assign segment_start = r2_so[13:0];
  assign segment_last = r2_si == SI_LAST;
  assign segment_zero = r2_so == 16'd0;
  // a kept segment is within the slots, so the merge does not wait for the window check. A window
  // move opens its slot afresh, so the SDU left in it takes no part in the merge
  assign slot_open = r2_slot_valid;
  assign slot_taken = slot_open & ~window_move;
  assign slot_holds = r2_slot_valid | r2_slot_stale;
  assign touch0 = slot_open & cover_valid0 & (segment_start <= cover_end0) & (r2_end >= cover_start0);
  assign touch1 = slot_open & cover_valid1 & (segment_start <= cover_end1) & (r2_end >= cover_start1);
  assign third_range = r2_rlc_checked & r2_segment & ~r2_discard & slot_taken & cover_valid1 & ~touch0 & ~touch1;

  always_comb begin
    merged_start0 = cover_start0;
    merged_end0 = cover_end0;
    merged_start1 = cover_start1;
    merged_end1 = cover_end1;
    merged_valid0 = cover_valid0;
    merged_valid1 = cover_valid1;
    if (!slot_taken || !cover_valid0) begin
      merged_start0 = segment_start;
      merged_end0 = r2_end;
      merged_valid0 = 1'b1;
      merged_valid1 = 1'b0;
    end else if (touch0 && touch1) begin
      merged_start0 = minimum(segment_start, cover_start0);
      merged_end0 = maximum(r2_end, cover_end1);
      merged_valid1 = 1'b0;
    end else if (touch0) begin
      merged_start0 = minimum(segment_start, cover_start0);
      merged_end0 = maximum(r2_end, cover_end0);
    end else if (touch1) begin
      merged_start1 = minimum(segment_start, cover_start1);
      merged_end1 = maximum(r2_end, cover_end1);
    end else if (r2_end < cover_start0) begin
      merged_start0 = segment_start;
      merged_end0 = r2_end;
      merged_start1 = cover_start0;
      merged_end1 = cover_end0;
      merged_valid1 = 1'b1;
    end else begin
      merged_start1 = segment_start;
      merged_end1 = r2_end;
      merged_valid1 = 1'b1;
    end
  end

  assign merged_last = (slot_taken & cover_last) | segment_last;
  assign merged_zero = (slot_taken & cover_zero) | segment_zero;
  assign merged_last_end = segment_last ? r2_end : context_last_end;
  assign merged_pdcp_sn = segment_zero ? r2_pdcp_sn : context_pdcp_sn;
  assign merged_handle = slot_taken ? context_handle : r2_handle;

  // range 0 reaches the end of the last segment, compared next to the merge. A kept segment alone is
  // never complete, so a window move needs no term here
  logic end_reaches;
  logic end0_reaches;
  logic end1_reaches;
  logic covers_last;

  assign end_reaches = r2_end >= merged_last_end;
  assign end0_reaches = cover_end0 >= merged_last_end;
  assign end1_reaches = cover_end1 >= merged_last_end;

  always_comb begin
    if (!slot_open || !cover_valid0) begin
      covers_last = end_reaches;
    end else if (touch0 && touch1) begin
      covers_last = end_reaches | end1_reaches;
    end else if (touch0) begin
      covers_last = end_reaches | end0_reaches;
    end else if (touch1) begin
      covers_last = end0_reaches;
    end else if (r2_end < cover_start0) begin
      covers_last = end_reaches;
    end else begin
      covers_last = end0_reaches;
    end
  end

  // store span of an AM SDU. RX_DELIV is read at R1, and the four items ahead can still move it before
  // P2, an arrival by at most 48 and a t-Reordering expiry by up to half the SN space. The SN is marked
  // now only where P2 cannot discard the SDU for the span: less than 48 above RX_DELIV, or at least 256
  // short of the half window below it, with no expiry of the bearer ahead. Any other AM SDU stays
  // unmarked, P2 judges it on its own RX_DELIV, and a late mark marks it once PDCP has taken it
  logic [17:0] pdcp_mask;
  logic [17:0] own_distance;
  logic [17:0] context_distance;
  logic        own_clear;
  logic        context_clear;
  logic        sdu_deferred;

  assign pdcp_mask = r2_pdcp_long ? 18'h3ffff : 18'h00fff;
  assign own_distance = (r2_pdcp_sn - r2_deliv_low) & pdcp_mask;
  assign context_distance = (context_pdcp_sn - r2_deliv_low) & pdcp_mask;
  assign own_clear = span_clear(own_distance, r2_pdcp_long);
  assign context_clear = span_clear(context_distance, r2_pdcp_long);
  assign sdu_deferred = r2_am & (r2_expiry_ahead | ~((r2_segment & ~segment_zero) ? context_clear : own_clear));

  // segment and full SDU outcomes, and the late mark, which acts as a kept AM full SDU
  logic segment_kept;
  logic segment_complete;
  logic full_taken;
  logic full_kept;
  logic late_mark_taken;
  logic full_clears_slot;
  logic marked;
  logic tentative;

  assign segment_kept = r2_rlc_checked & r2_segment & ~r2_discard & ~third_range;
  assign segment_complete = segment_kept & merged_last & merged_zero & covers_last;
  assign full_taken = r2_rlc_checked & ~r2_segment & ~r2_discard;
  assign full_kept = full_taken & ~sdu_deferred;
  assign late_mark_taken = (r2_kind == KIND_LATE_MARK) & r2_am & ~r2_static_fail & r2_in_span & ~r2_received;
  assign full_clears_slot = (full_kept | late_mark_taken) & slot_open & r2_in_slots;
  assign marked = full_kept | (segment_complete & ~sdu_deferred) | late_mark_taken;
  assign tentative = (full_taken | segment_complete) & sdu_deferred;

  // expiry operations
  logic r2_expiry;
  logic r2_release;
  logic r2_differ;
  logic am_expiry_go;
  logic flush_decide;
  logic flush_now;
  logic flush_clears_slot;

  assign r2_expiry = r2_kind == KIND_REASSEMBLY_EXPIRY;
  assign r2_release = r2_kind == KIND_RELEASE;
  assign r2_differ = r2_highest != 7'(r2_advance);
  assign am_expiry_go = r2_expiry & r2_am & (r2_index == 3'd0) & r2_differ & r2_current;
  assign flush_decide = r2_expiry & ~r2_am & (r2_index == 3'd0) & r2_differ & r2_current;
  assign flush_now = r2_expiry & ~r2_am & ((r2_index == 3'd0) ? flush_decide : flush_go_q);
  assign flush_clears_slot = (flush_now | r2_release) & slot_holds;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_go_q <= 1'b0;
    end else if (r2_expiry && !r2_am && r2_index == 3'd0) begin
      flush_go_q <= flush_decide;
    end
  end

  // edge advance over the reception map, taking the SN at the edge as received
  logic [31:0] with_sn;
  logic [31:0] missing;
  logic [31:0] missing_above;
  logic        none_missing;
  logic [4:0]  next_missing;
  logic [5:0]  advance_run;
  logic [31:0] passed;
  logic        advance;

  assign with_sn = r2_map | r2_sn_bit;
  assign missing = ~with_sn;
  assign missing_above = missing & above_mask(r2_low);
  assign none_missing = missing == 32'd0;
  assign next_missing = (missing_above != 32'd0) ? first_set(missing_above) : first_set(missing);
  assign advance_run = none_missing ? 6'd32 : {1'b0, next_missing - r2_low};
  assign passed = (next_missing > r2_low) ? (from_mask(r2_low) & ~from_mask(next_missing)) : (from_mask(r2_low) | ~from_mask(next_missing));
  assign advance = marked & r2_at_edge;

  // window move: RX_Next_Highest becomes SN + 1, the SNs below SN - 7 leave, and RX_Next takes the
  // first SN from SN - 7 up that is not marked. Beyond the span no mark is left in the new window
  logic [4:0]  edge_position;
  logic [31:0] move_missing;
  logic [4:0]  move_next;
  logic [31:0] move_passed;
  logic        near_move;
  logic [7:0]  fallen;

  assign edge_position = r2_lower_edge[4:0];
  assign move_missing = ~r2_map & from_mask(edge_position);
  assign move_next = (move_missing != 32'd0) ? first_set(move_missing) : first_set(~r2_map);
  assign move_passed = (move_next > r2_low) ? (from_mask(r2_low) & ~from_mask(move_next)) : (from_mask(r2_low) | ~from_mask(move_next));

  // slots whose SN leaves the window, every slot for a move of 15 or more
  assign near_move = r2_upper_clear & (r2_low_distance < 6'd15);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      fallen[p] = ~near_move | ((3'(p) - r2_low[2:0]) <= (r2_sn[2:0] - r2_low[2:0]));
    end
  end

  assign fallen_others = fallen & ~(8'd1 << r2_sn[2:0]);

  // next state
  logic [6:0] highest_candidate;
  logic       highest_raise;
  logic [6:0] highest_updated;
  logic [5:0] flush_advance;
  logic [5:0] advance_updated;

  assign highest_candidate = r2_distance_base[6:0] + 7'd1;
  assign highest_raise = (segment_kept | full_kept | late_mark_taken) & (highest_candidate > r2_highest);
  assign highest_updated = highest_raise ? highest_candidate : r2_highest;
  assign flush_advance = r2_highest[5:0] - r2_advance;

  always_comb begin
    advance_updated = 6'd0;
    r2_next_low = r2_low;
    r2_next_map = r2_map;
    if (advance) begin
      advance_updated = advance_run;
      r2_next_low = none_missing ? r2_low : next_missing;
      r2_next_map = none_missing ? 32'd0 : (with_sn & ~passed);
    end else if (marked) begin
      r2_next_map = with_sn;
    end else if (flush_decide) begin
      advance_updated = flush_advance;
      r2_next_low = r2_low + flush_advance[4:0];
      r2_next_map = 32'd0;
    end else if (window_move) begin
      advance_updated = r2_in_span ? {1'b0, move_next - edge_position} : 6'd0;
      r2_next_low = r2_in_span ? move_next : edge_position;
      r2_next_map = r2_in_span ? (r2_map & ~move_passed) : 32'd0;
    end
  end

  // a window move rebases the edges on SN - 7
  assign r2_stepped_base = (r2_base + 18'(r2_advance)) & r2_mask;
  assign r2_next_base = window_move ? r2_lower_edge : r2_stepped_base;
  assign r2_next_advance = advance_updated;
  assign r2_next_highest = window_move ? 7'(REASM_SLOTS) : highest_updated - 7'(r2_advance);

  always_comb begin
    r2_next_slot_valid = r2_slot_valid;
    if (segment_kept) begin
      r2_next_slot_valid = ~segment_complete;
    end else if (full_clears_slot || flush_clears_slot) begin
      r2_next_slot_valid = 1'b0;
    end
  end

  assign r2_next_context = segment_kept ? {merged_last_end, merged_pdcp_sn, merged_handle} : r2_context;
  assign r2_next_coverage = segment_kept ? {4'd0, merged_zero, merged_last, merged_valid1, merged_valid0, merged_end1, merged_start1, merged_end0, merged_start0} : r2_coverage;

  // results
  logic        r2_return;
  logic [31:0] r2_return_handle;
  logic        r2_pdu;
  logic [31:0] r2_pdu_handle;
  logic [13:0] r2_pdu_length;
  logic [17:0] r2_pdu_sn;
  logic        r2_slot_write;
  logic        r2_map_write;
  logic        r2_record_write;
  logic        evict;

  // a segment that opens a slot gives back the reference left in it
  assign evict = segment_kept & ~slot_taken & slot_holds;
  assign r2_return = r2_discard | third_range | (segment_kept & slot_holds) | full_clears_slot | flush_clears_slot;
  assign r2_return_handle = (full_clears_slot | flush_clears_slot | evict) ? context_handle : r2_handle;
  assign r2_pdu = (r2_descriptor & r2_um_full & ~r2_fail) | full_taken | segment_complete;
  assign r2_pdu_handle = segment_complete ? merged_handle : r2_handle;
  assign r2_pdu_length = segment_complete ? merged_last_end : r2_length;
  assign r2_pdu_sn = segment_complete ? merged_pdcp_sn : r2_pdcp_sn;
  assign r2_slot_write = segment_kept | full_clears_slot | flush_clears_slot;
  assign r2_next_slot_stale = r2_slot_stale & ~r2_slot_write;
  assign r2_map_write = marked | flush_decide | window_move;
  assign r2_record_write = segment_kept & ~segment_complete;

  // R3 register
  logic        r3_kind_walk;
  logic        r3_release_last;
  logic        r3_slot_write;
  logic        r3_map_write;
  logic        r3_record_write;
  logic [17:0] r3_mask;
  logic [31:0] r3_return_handle;
  logic        r3_return;
  logic        r3_discard;
  logic        r3_differ_before;
  logic        r3_differ_after;
  logic        r3_stop;
  logic        r3_cause;
  logic        r3_tentative;
  logic [17:0] r3_sn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_rlc_item <= 1'b0;
      r3_pdu_valid <= 1'b0;
      r3_kind_walk <= 1'b0;
      r3_release_last <= 1'b0;
      r3_return <= 1'b0;
      r3_discard <= 1'b0;
      r3_differ_before <= 1'b0;
      r3_cause <= 1'b0;
      r3_tentative <= 1'b0;
      r3_slot_write <= 1'b0;
      r3_map_write <= 1'b0;
      r3_record_write <= 1'b0;
      r3_window_move <= 1'b0;
    end else begin
      r3_rlc_item <= r2_rlc_item;
      r3_pdu_valid <= r2_pdu;
      r3_kind_walk <= r2_kind == KIND_REORDERING_EXPIRY;
      r3_release_last <= r2_rlc_item & r2_release & (r2_index == 3'd7);
      r3_return <= r2_return;
      r3_discard <= r2_discard | third_range;
      r3_differ_before <= r2_differ;
      r3_cause <= am_expiry_go;
      r3_tentative <= tentative;
      r3_slot_write <= r2_rlc_item & r2_slot_write;
      r3_map_write <= r2_rlc_item & (r2_map_write | (r2_release & (r2_index == 3'd7)));
      r3_record_write <= r2_rlc_item & r2_record_write;
      r3_window_move <= r2_rlc_item & window_move;
    end
  end

  always_ff @(posedge clk) begin
    r3_bearer <= r2_bearer;
    r3_slot <= r2_slot;
    r3_mask <= r2_mask;
    r3_base <= r2_next_base;
    r3_advance <= r2_next_advance;
    r3_highest <= r2_next_highest;
    r3_low <= r2_next_low;
    r3_map <= r2_next_map;
    r3_slot_valid <= r2_next_slot_valid;
    r3_slot_stale <= r2_next_slot_stale;
    r3_fallen_others <= fallen_others;
    r3_context <= r2_next_context;
    r3_coverage <= r2_next_coverage;
    r3_return_handle <= r2_return_handle;
    r3_walk_generation <= r2_generation;
    r3_handle <= r2_pdu_handle;
    r3_length <= r2_pdu_length;
    r3_pdcp_sn <= r2_pdu_sn;
    r3_am <= r2_am;
    r3_am_marked <= r2_am & ~sdu_deferred;
    r3_sn <= r2_sn;
    r3_pdcp_long <= r2_pdcp_long;
  end

  assign r3_walk_valid = r3_kind_walk;
  assign r3_release_valid = r3_release_last;

  // t-Reordering expiries in the four stages ahead of R1, which the RX_DELIV read at R1 does not yet show
  logic [1:0]      walk_after_r3;
  logic [1:0][4:0] walk_after_r3_bearer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_after_r3 <= '0;
      r2_expiry_ahead <= 1'b0;
    end else begin
      walk_after_r3 <= {walk_after_r3[0], r3_kind_walk};
      r2_expiry_ahead <= ((r2_kind == KIND_REORDERING_EXPIRY) & (r2_bearer == r1_bearer))
                         | (r3_kind_walk & (r3_bearer == r1_bearer))
                         | (walk_after_r3[0] & (walk_after_r3_bearer[0] == r1_bearer))
                         | (walk_after_r3[1] & (walk_after_r3_bearer[1] == r1_bearer));
    end
  end

  always_ff @(posedge clk) begin
    walk_after_r3_bearer <= {walk_after_r3_bearer[0], r3_bearer};
  end

  // an SDU left unmarked for the span reaches P3 three cycles after R3, where PDCP takes it or drops it
  logic [2:0]       verdict_valid;
  logic [2:0][4:0]  verdict_bearer;
  logic [2:0][17:0] verdict_sn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= '0;
    end else begin
      verdict_valid <= {verdict_valid[1:0], r3_tentative};
    end
  end

  always_ff @(posedge clk) begin
    verdict_bearer <= {verdict_bearer[1:0], r3_bearer};
    verdict_sn <= {verdict_sn[1:0], r3_sn};
  end

  assign late_mark_valid = verdict_valid[2] & ~p3_dropped;
  assign late_mark_bearer = verdict_bearer[2];
  assign late_mark_sn = verdict_sn[2];

  // memory writes
  assign rlc_wr_en = init_active | r3_map_write;
  assign rlc_wr_addr = init_active ? init_row : r3_bearer;
  assign rlc_wr_data = (init_active | r3_release_last) ? 46'd0 : 46'(r3_map);

  assign seg_wr_en = r3_record_write ? (r3_slot[0] ? 4'b1100 : 4'b0011) : 4'b0000;
  assign seg_wr_addr = {r3_bearer, r3_slot[2:1]};
  assign seg_context_wr_data = r3_context;
  assign seg_coverage_wr_data = r3_coverage;

  // a window move turns the open slots that leave the window into stale ones
  for (genvar b = 0; b < NUM_BEARERS; b++) begin : g_slots
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[b] <= 8'd0;
        slot_stale_q[b] <= 8'd0;
      end else if (r3_bearer == 5'(b)) begin
        for (int s = 0; s < 8; s++) begin
          if (r3_slot_write && r3_slot == 3'(s)) begin
            slot_valid_q[b][s] <= r3_slot_valid;
            slot_stale_q[b][s] <= r3_slot_stale;
          end else if (r3_window_move && r3_fallen_others[s]) begin
            slot_valid_q[b][s] <= 1'b0;
            slot_stale_q[b][s] <= slot_valid_q[b][s] | slot_stale_q[b][s];
          end
        end
      end
    end
  end

  // t-Reassembly generation, one step at every start
  for (genvar b = 0; b < NUM_BEARERS; b++) begin : g_generation
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reassembly_generation[b] <= '0;
      end else if (r3_start && r3_bearer == 5'(b)) begin
        reassembly_generation[b] <= reassembly_generation[b] + 1'b1;
      end
    end
  end

  // t-Reassembly runs while the edges differ, and an AM expiry starts it again
  assign r3_differ_after = r3_highest != 7'(r3_advance);
  assign r3_start = r3_rlc_item & ((~r3_differ_before & r3_differ_after) | r3_cause);
  assign r3_stop = r3_rlc_item & ((r3_differ_before & ~r3_differ_after) | r3_release_last);

  // rlc edges
  assign edge_write_valid = r3_rlc_item;
  assign edge_write_bearer = r3_bearer;
  // a release clears the edges and the reception map with its last slot. No item of the bearer
  // follows it while the bearer is busy, so the forwarded state need not be cleared
  assign edge_write_rx_next = r3_release_last ? 18'd0 : (r3_base + 18'(r3_advance)) & r3_mask;
  assign edge_write_rx_next_highest = r3_release_last ? 18'd0 : (r3_base + 18'(r3_highest)) & r3_mask;

  // returns, events and requests
  assign return0_valid = r3_return;
  assign return0_handle = r3_return_handle;
  assign ev_discard_window = r3_discard;
  assign reassembly_start_valid = r3_start;
  assign reassembly_start_bearer = r3_bearer;
  assign reassembly_stop_valid = r3_stop;
  assign reassembly_stop_bearer = r3_bearer;
  assign reassembly_cause_valid = r3_cause;
  assign reassembly_cause_bearer = r3_bearer;

endmodule
