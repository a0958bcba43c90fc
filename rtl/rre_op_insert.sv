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
  input  logic [COMMAND_DEPTH-1:0] command_held,
  input  logic [NUM_BEARERS-1:0]   drain_clear,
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

  function automatic logic [GENERATION_BITS-1:0] flag_generation(input logic [NUM_BEARERS-1:0] onehot,
                                                                   input logic [NUM_BEARERS-1:0][GENERATION_BITS-1:0] generation);
    logic [GENERATION_BITS-1:0] result;
    result = '0;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      result = result | (onehot[b] ? generation[b] : '0);
    end
    return result;
  endfunction

  // kinds that take turns for a slot, a late mark aside
  localparam int TURN_CONFIG     = 0;
  localparam int TURN_RETRY      = 1;
  localparam int TURN_REORDERING = 2;
  localparam int TURN_REASSEMBLY = 3;
  localparam int TURN_START      = 4;
  localparam int TURNS           = 5;

  // kinds whose operations come from several bearers
  localparam int PICK_RETRY      = 0;
  localparam int PICK_REORDERING = 1;
  localparam int PICK_REASSEMBLY = 2;
  localparam int PICK_START      = 3;
  localparam int PICKS           = 4;

  // cycles from A0 until the drain's registers show an item's command, with a cycle to spare
  localparam int FLIGHT_CYCLES = 12;

  // first eligible kind after the one served last, as a fixed order for each last kind so that it stays flat
  function automatic logic [TURNS-1:0] next_turn(input logic [TURNS-1:0] eligible, input logic [2:0] last);
    logic [TURNS-1:0] result;
    logic             ahead;
    result = '0;
    for (int from = 0; from < TURNS; from++) begin
      for (int k = 0; k < TURNS; k++) begin
        ahead = 1'b0;
        for (int j = 0; j < TURNS; j++) begin
          if ((j + TURNS - from - 1) % TURNS < (k + TURNS - from - 1) % TURNS) begin
            ahead = ahead | eligible[j];
          end
        end
        result[k] = result[k] | ((last == 3'(from)) & eligible[k] & ~ahead);
      end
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
  logic        ready_q;
  logic        idle;
  logic        mark_any;

  assign idle = ~hold & ~init_active;

  // A t-Reordering walk can add a held drain command, so while one is held a walk goes only when the queue keeps
  // a place for it and for each item that may still add one. A walk of a bearer with nothing to drain and no
  // command held needs no place once no descriptor is in flight, since its command then applies at once.
  logic [FLIGHT_CYCLES-1:0] carried;
  logic [FLIGHT_CYCLES-1:0] descriptors;
  logic [3:0]               carried_count;
  logic                     walk_room;
  logic                     descriptors_quiet;
  logic                     walk_counted;
  logic                     entered_carrying;

  always_comb begin
    carried_count = '0;
    for (int i = 0; i < FLIGHT_CYCLES; i++) begin
      carried_count = carried_count + 4'(carried[i]);
    end
  end

  logic walk_room_next;

  always_comb begin
    walk_room_next = 1'b0;
    for (int n = 0; n <= COMMAND_DEPTH - 2; n++) begin
      if (carried_count == 4'(n)) begin
        walk_room_next = ~command_held[COMMAND_DEPTH - 2 - n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_room <= 1'b0;
      descriptors_quiet <= 1'b0;
    end else begin
      walk_room <= walk_room_next;
      descriptors_quiet <= ~|descriptors[FLIGHT_CYCLES-2:0] & ~(mac_valid & mac_ready);
    end
  end

  assign walk_counted = command_room | walk_room;

  // bearers of each kind that ask for a slot
  logic [PICKS-1:0][NUM_BEARERS-1:0] pick_request;
  logic [NUM_BEARERS-1:0]            reordering_allowed;

  assign reordering_allowed = walk_counted ? {NUM_BEARERS{1'b1}} : {NUM_BEARERS{descriptors_quiet}} & drain_clear;
  assign pick_request[PICK_RETRY] = release_retry_pending[NUM_BEARERS-1:0];
  assign pick_request[PICK_REORDERING] = reordering_pending[NUM_BEARERS-1:0] & ~busy[NUM_BEARERS-1:0] & reordering_allowed;
  assign pick_request[PICK_REASSEMBLY] = reassembly_pending[NUM_BEARERS-1:0] & ~busy[NUM_BEARERS-1:0];
  assign pick_request[PICK_START] = release_start_pending[NUM_BEARERS-1:0];

  // each kind's bearer is picked in rotation a cycle ahead, from the bearer after the one served last, and a pick
  // whose request has gone since is not offered
  logic [PICKS-1:0][NUM_BEARERS-1:0] pick_onehot;
  logic [PICKS-1:0][4:0]             pick_bearer;
  logic [PICKS-1:0][4:0]             pick_last;
  logic [PICKS-1:0]                  pick_live;
  logic [PICKS-1:0]                  pick_taken;

  for (genvar k = 0; k < PICKS; k++) begin : g_pick
    logic       grant_valid;
    logic [4:0] grant;

    rre_round_robin u_rotation (
      .request     (pick_request[k]),
      .last        (pick_last[k]),
      .grant_valid (grant_valid),
      .grant       (grant)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_onehot[k] <= '0;
        pick_last[k] <= '0;
      end else begin
        for (int b = 0; b < NUM_BEARERS; b++) begin
          pick_onehot[k][b] <= grant_valid & (grant == 5'(b));
        end
        if (pick_taken[k]) begin
          pick_last[k] <= pick_bearer[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      pick_bearer[k] <= grant;
    end

    assign pick_live[k] = |(pick_onehot[k] & pick_request[k]);
  end

  // candidates of each kind
  logic             pick_is_flush;
  logic [TURNS-1:0] turn_candidate;
  logic [TURNS-1:0] turn_due;
  logic [TURNS-1:0] turn_eligible;
  logic [TURNS-1:0] turn_grant;
  logic [TURNS-1:0] turn_taken;
  logic [2:0]       turn_last;
  logic [TURNS-1:0][3:0] turn_wait;

  // one release attempt is in the pipeline at a time, and the first takes eight slots like a flush.
  // The room check comes last, because flush_room arrives late.
  assign pick_is_flush = |(pick_onehot[PICK_REASSEMBLY] & ~am_mode[NUM_BEARERS-1:0]);
  assign turn_candidate[TURN_CONFIG] = cfg_read_request & ~cfg_in_flight & ~cfg_read_done;
  assign turn_candidate[TURN_RETRY] = pick_live[PICK_RETRY] & ~release_in_flight;
  assign turn_candidate[TURN_REORDERING] = pick_live[PICK_REORDERING];
  assign turn_candidate[TURN_REASSEMBLY] = pick_live[PICK_REASSEMBLY] & (flush_room | ~pick_is_flush);
  assign turn_candidate[TURN_START] = pick_live[PICK_START] & ~release_in_flight & flush_room;

  // a kind that has waited 16 cycles goes ahead of those that have not, and the kinds take turns among themselves
  for (genvar k = 0; k < TURNS; k++) begin : g_turn_due
    assign turn_due[k] = turn_candidate[k] & (turn_wait[k] == 4'(OP_WAIT_LIMIT - 1));
  end

  assign turn_eligible = (turn_due != '0) ? turn_due : turn_candidate;
  assign turn_grant = next_turn(turn_eligible, turn_last);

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
      if (mark_any) begin
        op_valid = 1'b1;
        op_kind = KIND_LATE_MARK;
        op_bearer = mark_queue_bearer[0];
        op_sn = mark_queue_sn[0];
      end else if (turn_grant[TURN_CONFIG]) begin
        op_valid = 1'b1;
        op_kind = KIND_CONFIG_READ;
        op_bearer = cfg_read_bearer;
      end else if (turn_grant[TURN_RETRY]) begin
        op_valid = 1'b1;
        op_kind = KIND_RELEASE;
        op_bearer = pick_bearer[PICK_RETRY];
        op_index = 3'd7;
      end else if (turn_grant[TURN_REORDERING]) begin
        op_valid = 1'b1;
        op_kind = KIND_REORDERING_EXPIRY;
        op_bearer = pick_bearer[PICK_REORDERING];
        op_generation = flag_generation(pick_onehot[PICK_REORDERING], reordering_generation);
      end else if (turn_grant[TURN_REASSEMBLY]) begin
        op_valid = 1'b1;
        op_kind = KIND_REASSEMBLY_EXPIRY;
        op_bearer = pick_bearer[PICK_REASSEMBLY];
        op_generation = flag_generation(pick_onehot[PICK_REASSEMBLY], reassembly_generation);
      end else if (turn_grant[TURN_START]) begin
        op_valid = 1'b1;
        op_kind = KIND_RELEASE;
        op_bearer = pick_bearer[PICK_START];
      end
    end
  end

  // an operation enters A0 in a cycle without an accepted descriptor
  logic inserted;
  logic mark_taken;
  logic turn_served;
  logic flush_start;
  logic flush_continues;

  assign inserted = op_valid & ~(mac_valid & mac_ready);
  assign mark_taken = inserted & ~flush_active & idle & mark_any;
  assign turn_served = inserted & ~flush_active & idle & ~mark_any;
  assign turn_taken = {TURNS{turn_served}} & turn_grant;
  assign pick_taken[PICK_RETRY] = turn_taken[TURN_RETRY];
  assign pick_taken[PICK_REORDERING] = turn_taken[TURN_REORDERING];
  assign pick_taken[PICK_REASSEMBLY] = turn_taken[TURN_REASSEMBLY];
  assign pick_taken[PICK_START] = turn_taken[TURN_START];
  assign flush_start = (turn_taken[TURN_REASSEMBLY] & pick_is_flush) | turn_taken[TURN_START];
  assign flush_continues = flush_start | (flush_active & (flush_index != 3'd7));

  // the wait of each kind, and the kind served last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_wait <= '0;
      turn_last <= 3'(TURNS - 1);
    end else begin
      for (int k = 0; k < TURNS; k++) begin
        if (!idle || !turn_candidate[k] || turn_taken[k]) begin
          turn_wait[k] <= 4'd0;
        end else if (turn_wait[k] != 4'(OP_WAIT_LIMIT - 1)) begin
          turn_wait[k] <= turn_wait[k] + 4'd1;
        end
      end
      for (int k = 0; k < TURNS; k++) begin
        if (turn_taken[k]) begin
          turn_last <= 3'(k);
        end
      end
    end
  end

  // items that may still add a drain command to the queue. A release attempt issues its command only when its
  // bearer is not draining, as a walk without a place does, so neither is counted.
  assign entered_carrying = (mac_valid & mac_ready) | (turn_taken[TURN_REORDERING] & walk_counted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carried <= '0;
      descriptors <= '0;
    end else begin
      carried <= {carried[FLIGHT_CYCLES-2:0], entered_carrying};
      descriptors <= {descriptors[FLIGHT_CYCLES-2:0], mac_valid & mac_ready};
    end
  end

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
    if (turn_taken[TURN_REORDERING]) begin
      reordering_clear = reordering_clear | 32'(pick_onehot[PICK_REORDERING]);
    end
    if (turn_taken[TURN_REASSEMBLY]) begin
      reassembly_clear = reassembly_clear | 32'(pick_onehot[PICK_REASSEMBLY]);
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
      release_start_pending <= (release_start_pending | release_set) & ~(turn_taken[TURN_START] ? 32'(pick_onehot[PICK_START]) : 32'd0);
      release_retry_pending <= (release_retry_pending | (release_result & {32{~release_result_done}}))
                               & ~(turn_taken[TURN_RETRY] ? 32'(pick_onehot[PICK_RETRY]) : 32'd0);
      if (release_result_valid) begin
        release_in_flight <= 1'b0;
      end else if (turn_taken[TURN_START] || turn_taken[TURN_RETRY]) begin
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
      flush_release <= turn_taken[TURN_START];
    end else if (flush_active) begin
      flush_active <= flush_index != 3'd7;
      flush_index <= flush_index + 3'd1;
    end
  end

  // an idle slot for a kind that has waited 16 cycles, until it is served, and for a late mark at once, so that
  // the SN is marked before a descriptor 32 SNs beyond it is checked
  logic force_slot;

  assign force_slot = (idle & ~flush_active & mark_any & ~mark_taken) | ((turn_due & ~turn_taken) != '0);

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
