module rre_op_insert
  import rre_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic       init_active,

  // room and backlog
  input  logic       egress_room,
  input  logic       return_room,
  input  logic       backlog_high,
  input  logic       command_room,
  input  logic       drain_starved,
  input  logic       flush_room,

  // mac handshake
  input  logic       mac_valid,
  output logic       mac_ready,

  // timer expiries
  input  logic       reassembly_expiry_valid,
  input  logic [4:0] reassembly_expiry_bearer,
  output logic       reassembly_expiry_ready,
  input  logic       reordering_expiry_valid,
  input  logic [4:0] reordering_expiry_bearer,
  output logic       reordering_expiry_ready,

  // configuration read for the control unit
  input  logic       cfg_read_request,
  input  logic [4:0] cfg_read_bearer,
  input  logic       cfg_read_done,

  // configuration write, for the mode and enable bits
  input  logic       cfg_write_valid,
  input  logic [4:0] cfg_write_bearer,
  input  logic [4:0] cfg_write_data,

  // release of a disabled bearer, and the result of each attempt at P3
  input  logic       release_result_valid,
  input  logic [4:0] release_result_bearer,
  input  logic       release_result_done,
  output logic [NUM_BEARERS-1:0] bearer_busy,

  // timer starts and stops, which make a pending expiry stale
  input  logic       reassembly_start_valid,
  input  logic [4:0] reassembly_start_bearer,
  input  logic       reassembly_stop_valid,
  input  logic [4:0] reassembly_stop_bearer,
  input  logic       reordering_start_valid,
  input  logic [4:0] reordering_start_bearer,
  input  logic       reordering_stop_valid,
  input  logic [4:0] reordering_stop_bearer,

  // late marks of AM SDUs that PDCP took beyond the reassembly unit's span
  input  logic       late_mark_valid,
  input  logic [4:0] late_mark_bearer,
  input  logic [17:0] late_mark_sn,

  // timer generations, carried with an expiry from its insertion
  input  logic [NUM_BEARERS-1:0][GENERATION_BITS-1:0] reassembly_generation,
  input  logic [NUM_BEARERS-1:0][GENERATION_BITS-1:0] reordering_generation,

  // operation offered to A0
  output logic       op_valid,
  output logic [2:0] op_kind,
  output logic [4:0] op_bearer,
  output logic [2:0] op_index,
  output logic [GENERATION_BITS-1:0] op_generation,
  output logic [17:0] op_sn
);

  // lowest set flag, one-hot, through a prefix or
  function automatic logic [31:0] lowest_flag(input logic [31:0] flags);
    logic [31:0] below;
    below = {flags[30:0], 1'b0};
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    return flags & ~below;
  endfunction

  function automatic logic [GENERATION_BITS-1:0] flag_generation(input logic [31:0] onehot,
                                                                   input logic [NUM_BEARERS-1:0][GENERATION_BITS-1:0] generation);
    logic [GENERATION_BITS-1:0] result;
    result = '0;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      result = result | (onehot[b] ? generation[b] : '0);
    end
    return result;
  endfunction

  function automatic logic [4:0] flag_index(input logic [31:0] onehot);
    logic [31:0] weight;
    logic [4:0]  result;
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 32; i++) begin
        weight[i] = ((i >> k) & 1) == 1;
      end
      result[k] = |(onehot & weight);
    end
    return result;
  endfunction

  logic [31:0] reassembly_pending;
  logic [LATE_MARK_DEPTH-1:0]       mark_queue_valid;
  logic [LATE_MARK_DEPTH-1:0][4:0]  mark_queue_bearer;
  logic [LATE_MARK_DEPTH-1:0][17:0] mark_queue_sn;
  logic [31:0] reordering_pending;
  logic [31:0] am_mode;
  logic [31:0] enabled;
  logic [31:0] busy;
  logic [31:0] release_start_pending;
  logic [31:0] release_retry_pending;
  logic        release_in_flight;
  logic        flush_release;
  logic        cfg_in_flight;
  logic        flush_active;
  logic [4:0]  flush_bearer;
  logic [2:0]  flush_index;
  logic [3:0]  wait_count;
  logic        ready_q;

  // candidates
  logic        cfg_candidate;
  logic        mark_any;
  logic [31:0] reordering_first;
  logic [31:0] reassembly_first;
  logic [31:0] release_retry_first;
  logic [31:0] release_start_first;
  logic        reordering_any;
  logic        reassembly_any;
  logic        release_retry_any;
  logic        release_start_any;
  logic        pick_is_flush;
  logic        idle;

  assign idle = ~hold & ~init_active;
  assign cfg_candidate = cfg_read_request & ~cfg_in_flight & ~cfg_read_done;
  assign reordering_first = lowest_flag(reordering_pending & ~busy);
  assign reassembly_first = lowest_flag(reassembly_pending & ~busy);
  assign release_retry_first = lowest_flag(release_retry_pending);
  assign release_start_first = lowest_flag(release_start_pending);
  // a t-Reordering walk can issue a drain command, so it waits for room like an arrival
  assign reordering_any = ((reordering_pending & ~busy) != 32'd0) & command_room;

  // one release attempt is in the pipeline at a time, and the first takes eight slots like a flush
  assign release_retry_any = (release_retry_pending != 32'd0) & ~release_in_flight;
  assign release_start_any = (release_start_pending != 32'd0) & ~release_in_flight & flush_room;

  // the room check comes last, because flush_room arrives late, and a flush
  // waiting for room holds back the expiries of higher bearers
  assign pick_is_flush = |(reassembly_first & ~am_mode);
  assign reassembly_any = ((reassembly_pending & ~busy) != 32'd0) & (flush_room | ~pick_is_flush);

  always_comb begin
    op_valid = 1'b0;
    op_kind = KIND_NONE;
    op_bearer = 5'd0;
    op_index = 3'd0;
    op_generation = '0;
    op_sn = '0;
    if (flush_active) begin
      op_valid = 1'b1;
      op_kind = flush_release ? KIND_RELEASE : KIND_REASSEMBLY_EXPIRY;
      op_bearer = flush_bearer;
      op_index = flush_index;
    end else if (idle) begin
      if (cfg_candidate) begin
        op_valid = 1'b1;
        op_kind = KIND_CONFIG_READ;
        op_bearer = cfg_read_bearer;
      end else if (mark_any) begin
        op_valid = 1'b1;
        op_kind = KIND_LATE_MARK;
        op_bearer = mark_queue_bearer[0];
        op_sn = mark_queue_sn[0];
      end else if (release_retry_any) begin
        op_valid = 1'b1;
        op_kind = KIND_RELEASE;
        op_bearer = flag_index(release_retry_first);
        op_index = 3'd7;
      end else if (reordering_any) begin
        op_valid = 1'b1;
        op_kind = KIND_REORDERING_EXPIRY;
        op_bearer = flag_index(reordering_first);
        op_generation = flag_generation(reordering_first, reordering_generation);
      end else if (reassembly_any) begin
        op_valid = 1'b1;
        op_kind = KIND_REASSEMBLY_EXPIRY;
        op_bearer = flag_index(reassembly_first);
        op_generation = flag_generation(reassembly_first, reassembly_generation);
      end else if (release_start_any) begin
        op_valid = 1'b1;
        op_kind = KIND_RELEASE;
        op_bearer = flag_index(release_start_first);
      end
    end
  end

  // an operation enters A0 in a cycle without an accepted descriptor
  logic inserted;
  logic mark_taken;
  logic reordering_taken;
  logic reassembly_taken;
  logic release_retry_taken;
  logic release_start_taken;
  logic flush_start;
  logic flush_continues;

  assign inserted = op_valid & ~(mac_valid & mac_ready);
  assign mark_taken = inserted & ~flush_active & idle & ~cfg_candidate & mark_any;
  assign release_retry_taken = inserted & ~flush_active & idle & ~cfg_candidate & ~mark_any & release_retry_any;
  assign reordering_taken = inserted & ~flush_active & idle & ~cfg_candidate & ~mark_any & ~release_retry_any & reordering_any;
  assign reassembly_taken = inserted & ~flush_active & idle & ~cfg_candidate & ~mark_any & ~release_retry_any & ~reordering_any
                            & reassembly_any;
  assign release_start_taken = inserted & ~flush_active & idle & ~cfg_candidate & ~mark_any & ~release_retry_any & ~reordering_any
                               & ~reassembly_any & release_start_any;
  assign flush_start = (reassembly_taken & pick_is_flush) | release_start_taken;
  assign flush_continues = flush_start | (flush_active & (flush_index != 3'd7));

  // per-bearer pending expiries
  logic [31:0] reassembly_set;
  logic [31:0] reassembly_clear;
  logic [31:0] reordering_set;
  logic [31:0] reordering_clear;

  always_comb begin
    reassembly_set = 32'd0;
    reassembly_clear = 32'd0;
    reordering_set = 32'd0;
    reordering_clear = 32'd0;
    if (reassembly_expiry_valid) begin
      reassembly_set[reassembly_expiry_bearer] = 1'b1;
    end
    if (reordering_expiry_valid) begin
      reordering_set[reordering_expiry_bearer] = 1'b1;
    end
    if (reassembly_stop_valid) begin
      reassembly_clear[reassembly_stop_bearer] = 1'b1;
    end
    if (reassembly_start_valid) begin
      reassembly_clear[reassembly_start_bearer] = 1'b1;
    end
    if (reordering_stop_valid) begin
      reordering_clear[reordering_stop_bearer] = 1'b1;
    end
    if (reordering_start_valid) begin
      reordering_clear[reordering_start_bearer] = 1'b1;
    end
    if (reordering_taken) begin
      reordering_clear = reordering_clear | reordering_first;
    end
    if (reassembly_taken) begin
      reassembly_clear = reassembly_clear | reassembly_first;
    end
  end

  // a start or stop in the cycle of an expiry wins, because the expiry came from the timer before it,
  // and a bearer being released drops its expiries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reassembly_pending <= 32'd0;
      reordering_pending <= 32'd0;
    end else begin
      reassembly_pending <= (reassembly_pending | reassembly_set) & ~reassembly_clear & ~busy;
      reordering_pending <= (reordering_pending | reordering_set) & ~reordering_clear & ~busy;
    end
  end

  assign reassembly_expiry_ready = ~init_active;
  assign reordering_expiry_ready = ~init_active;

  // late mark queue, the oldest at entry 0. A late mark that finds it full is dropped, and its SN is
  // then marked only when a copy of the SDU arrives again, which the peer sends since it was not acknowledged
  logic [LATE_MARK_DEPTH-1:0]       mark_valid_kept;
  logic [LATE_MARK_DEPTH-1:0][4:0]  mark_bearer_kept;
  logic [LATE_MARK_DEPTH-1:0][17:0] mark_sn_kept;
  logic [LATE_MARK_DEPTH-1:0]       mark_load;

  logic mark_drop;
  logic mark_pop;

  // the late mark of a bearer being released is dropped
  assign mark_drop = mark_queue_valid[0] & busy[mark_queue_bearer[0]];
  assign mark_any = mark_queue_valid[0] & ~mark_drop;
  assign mark_pop = mark_taken | mark_drop;
  assign mark_valid_kept = mark_pop ? (mark_queue_valid >> 1) : mark_queue_valid;
  assign mark_bearer_kept = mark_pop ? (mark_queue_bearer >> 5) : mark_queue_bearer;
  assign mark_sn_kept = mark_pop ? (mark_queue_sn >> 18) : mark_queue_sn;
  assign mark_load = {LATE_MARK_DEPTH{late_mark_valid}} & ~mark_valid_kept & {mark_valid_kept[LATE_MARK_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_queue_valid <= '0;
    end else begin
      mark_queue_valid <= mark_valid_kept | mark_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LATE_MARK_DEPTH; i++) begin
      mark_queue_bearer[i] <= mark_load[i] ? late_mark_bearer : mark_bearer_kept[i];
      mark_queue_sn[i] <= mark_load[i] ? late_mark_sn : mark_sn_kept[i];
    end
  end

  // rlc mode and enable per bearer, from the configuration writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      am_mode <= 32'd0;
      enabled <= 32'd0;
    end else if (cfg_write_valid) begin
      am_mode[cfg_write_bearer] <= cfg_write_data[CFG_AM_BIT];
      enabled[cfg_write_bearer] <= cfg_write_data[CFG_ENABLE_BIT];
    end
  end

  // a bearer that is disabled stays busy until its release has given back every reference
  logic [31:0] release_set;
  logic [31:0] release_result;

  always_comb begin
    release_set = 32'd0;
    release_result = 32'd0;
    // a disable during a release adds none, since that release ends with the state clear
    if (cfg_write_valid && enabled[cfg_write_bearer] && !busy[cfg_write_bearer] && !cfg_write_data[CFG_ENABLE_BIT]) begin
      release_set[cfg_write_bearer] = 1'b1;
    end
    if (release_result_valid) begin
      release_result[release_result_bearer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 32'd0;
      release_start_pending <= 32'd0;
      release_retry_pending <= 32'd0;
      release_in_flight <= 1'b0;
    end else begin
      busy <= (busy | release_set) & ~(release_result & {32{release_result_done}});
      release_start_pending <= (release_start_pending | release_set) & ~(release_start_taken ? release_start_first : 32'd0);
      release_retry_pending <= (release_retry_pending | (release_result & {32{~release_result_done}}))
                               & ~(release_retry_taken ? release_retry_first : 32'd0);
      if (release_result_valid) begin
        release_in_flight <= 1'b0;
      end else if (release_start_taken || release_retry_taken) begin
        release_in_flight <= 1'b1;
      end
    end
  end

  assign bearer_busy = busy[NUM_BEARERS-1:0];

  // configuration read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_in_flight <= 1'b0;
    end else if (cfg_read_done) begin
      cfg_in_flight <= 1'b0;
    end else if (inserted && op_kind == KIND_CONFIG_READ) begin
      cfg_in_flight <= 1'b1;
    end
  end

  // flush sequence, eight consecutive slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_bearer <= 5'd0;
      flush_index <= 3'd0;
      flush_release <= 1'b0;
    end else if (flush_start) begin
      flush_active <= 1'b1;
      flush_bearer <= op_bearer;
      flush_index <= 3'd1;
      flush_release <= release_start_taken;
    end else if (flush_active) begin
      flush_active <= flush_index != 3'd7;
      flush_index <= flush_index + 3'd1;
    end
  end

  // waiting for an idle slot
  logic waiting;
  logic force_slot;

  // a late mark takes the next slot, so that the SN is marked before a descriptor 32 SNs beyond it is checked
  assign waiting = op_valid & ~inserted & ~flush_active;
  assign force_slot = waiting & ((wait_count == 4'(OP_WAIT_LIMIT - 1)) | (op_kind == KIND_LATE_MARK));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= 4'd0;
    end else if (!waiting) begin
      wait_count <= 4'd0;
    end else if (!force_slot) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // flushes that have waited 16 cycles, for room or for a slot, hold mac_ready low until none is left,
  // because arrivals could otherwise keep the return queue above the start condition for good
  logic       flush_waiting;
  logic [3:0] flush_wait_count;
  logic       flush_hold;
  logic       flush_hold_next;

  assign flush_waiting = ((reassembly_pending & ~am_mode & ~busy) | release_start_pending) != 32'd0;
  assign flush_hold_next = flush_waiting & (flush_hold | (flush_wait_count == 4'(OP_WAIT_LIMIT - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_wait_count <= 4'd0;
      flush_hold <= 1'b0;
    end else begin
      flush_hold <= flush_hold_next;
      if (!flush_waiting) begin
        flush_wait_count <= 4'd0;
      end else if (flush_wait_count != 4'(OP_WAIT_LIMIT - 1)) begin
        flush_wait_count <= flush_wait_count + 4'd1;
      end
    end
  end

  // ready register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~init_active & egress_room & return_room & command_room & ~backlog_high & ~drain_starved & ~force_slot & ~flush_continues
                 & ~flush_hold_next;
    end
  end

  assign mac_ready = ready_q & rst_n & ~hold;

endmodule
