module rre_lag_queue
  import rre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // slot asked for by the P1 item, whose PDU reaches P3 two cycles later
  input  logic [BEARER_BITS-1:0] query_bearer,
  input  logic [SLOT_BITS-1:0]   query_slot,
  output logic                   query_waiting,
  output logic                   query_bearer_waiting,

  // P3 PDU whose slot is still unread
  input  logic                   push_valid,
  input  logic [BEARER_BITS-1:0] push_bearer,
  input  logic [SLOT_BITS-1:0]   push_slot,
  input  logic [45:0]            push_word,

  // drain pick and its read
  input  logic                   pick_valid,
  input  logic [BEARER_BITS-1:0] pick_bearer,
  input  logic [SLOT_BITS-1:0]   pick_slot,
  input  logic                   read_issue,
  output logic                   read_hit,
  output logic [45:0]            read_word,

  // bank write register, loaded from here when no P3 store needs it
  input  logic                   write_busy,
  input  logic                   write_q_valid,
  input  logic [BEARER_BITS-1:0] write_q_bearer,
  input  logic [SLOT_BITS-1:0]   write_q_slot,
  output logic                   write_valid,
  output logic [BEARER_BITS-1:0] write_bearer,
  output logic [SLOT_BITS-1:0]   write_slot,
  output logic [45:0]            write_word,

  output logic                   waiting
);

  localparam int INDEX_BITS = $clog2(LAG_DEPTH);

  // an entry waits behind an older one of its slot, then for the read of its slot's
  // occupant, and is ready once that read is made
  typedef enum logic [1:0] {
    BEHIND    = 2'd0,
    UNREAD    = 2'd1,
    READY     = 2'd2
  } entry_state_t;

  logic [LAG_DEPTH-1:0]                  entry_valid;
  entry_state_t [LAG_DEPTH-1:0]          entry_state;
  logic [LAG_DEPTH-1:0][BEARER_BITS-1:0] entry_bearer;
  logic [LAG_DEPTH-1:0][SLOT_BITS-1:0]   entry_slot;
  logic [LAG_DEPTH-1:0][45:0]            entry_word;
  logic [LAG_DEPTH-1:0][INDEX_BITS-1:0]  entry_leader;
  logic [LAG_DEPTH-1:0]                  entry_followed;

  // reads of the queried slot while its PDU passes P1, P2 and P3
  logic                   p2_read;
  logic [BEARER_BITS-1:0] p2_bearer;
  logic [SLOT_BITS-1:0]   p2_slot;
  logic                   p3_read;
  logic                   push_read;

  always_ff @(posedge clk) begin
    p2_bearer <= query_bearer;
    p2_slot <= query_slot;
    p2_read <= read_issue & (pick_bearer == query_bearer) & (pick_slot == query_slot);
    p3_read <= p2_read | (read_issue & (pick_bearer == p2_bearer) & (pick_slot == p2_slot));
  end

  assign push_read = p3_read | (read_issue & (pick_bearer == push_bearer) & (pick_slot == push_slot));

  // entries on the picked slot
  logic [LAG_DEPTH-1:0] ready;
  logic [LAG_DEPTH-1:0] on_pick;
  logic [LAG_DEPTH-1:0] ready_on_pick;
  logic [LAG_DEPTH-1:0] substitute;
  logic [LAG_DEPTH-1:0] opened;

  always_comb begin
    for (int i = 0; i < LAG_DEPTH; i++) begin
      ready[i] = entry_valid[i] & (entry_state[i] == READY);
      on_pick[i] = entry_valid[i] & pick_valid & (entry_bearer[i] == pick_bearer) & (entry_slot[i] == pick_slot);
      ready_on_pick[i] = ready[i] & on_pick[i];
      substitute[i] = read_issue & ready_on_pick[i];
      opened[i] = read_issue & on_pick[i] & (entry_state[i] == UNREAD);
    end
  end

  // one entry a cycle is offered: the ready one on the picked slot, whose read takes it in
  // place of the bank data, else the first ready one, which goes to the bank write register
  logic [LAG_DEPTH-1:0] chosen;
  logic [LAG_DEPTH-1:0] moved;
  logic                 pick_ready;

  assign pick_ready = |ready_on_pick;
  assign chosen = pick_ready ? ready_on_pick : (ready & ~(ready - 1'b1));
  assign read_hit = pick_ready;
  assign write_valid = |ready & ~pick_ready;
  assign moved = (write_busy || pick_ready) ? '0 : chosen;

  always_comb begin
    write_bearer = '0;
    write_slot = '0;
    write_word = '0;
    for (int i = 0; i < LAG_DEPTH; i++) begin
      write_bearer = write_bearer | (chosen[i] ? entry_bearer[i] : '0);
      write_slot = write_slot | (chosen[i] ? entry_slot[i] : '0);
      write_word = write_word | (chosen[i] ? entry_word[i] : '0);
    end
  end

  assign read_word = write_word;

  // place for a new entry and its place behind the youngest entry of the same slot
  logic [LAG_DEPTH-1:0]  free;
  logic [LAG_DEPTH-1:0]  load;
  logic [LAG_DEPTH-1:0]  on_push;
  logic [LAG_DEPTH-1:0]  youngest;
  logic [INDEX_BITS-1:0] youngest_index;
  entry_state_t          push_state;

  assign free = ~entry_valid;
  assign load = push_valid ? (free & ~(free - 1'b1)) : '0;

  always_comb begin
    youngest_index = '0;
    for (int i = 0; i < LAG_DEPTH; i++) begin
      on_push[i] = push_valid & entry_valid[i] & (entry_bearer[i] == push_bearer) & (entry_slot[i] == push_slot);
      youngest[i] = on_push[i] & ~entry_followed[i];
      youngest_index = youngest_index | (youngest[i] ? INDEX_BITS'(i) : '0);
    end
  end

  // the occupant is read when the slot was read since P1 and nothing older of the slot is left
  always_comb begin
    if (|(youngest & substitute)) begin
      push_state = READY;
    end else if (|(youngest & moved)) begin
      push_state = UNREAD;
    end else if (|youngest) begin
      push_state = BEHIND;
    end else if (write_q_valid && write_q_bearer == push_bearer && write_q_slot == push_slot) begin
      push_state = UNREAD;
    end else if (push_read) begin
      push_state = READY;
    end else begin
      push_state = UNREAD;
    end
  end

  // entry update
  logic [LAG_DEPTH-1:0] retire;

  assign retire = substitute | moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_followed <= '0;
    end else begin
      for (int i = 0; i < LAG_DEPTH; i++) begin
        if (load[i]) begin
          entry_valid[i] <= 1'b1;
          entry_followed[i] <= 1'b0;
        end else if (retire[i]) begin
          entry_valid[i] <= 1'b0;
          entry_followed[i] <= 1'b0;
        end else if (youngest[i] && push_state == BEHIND) begin
          entry_followed[i] <= 1'b1;
        end
      end
    end
  end

  // a follower's occupant is its leader, read when the leader is taken by a read
  always_ff @(posedge clk) begin
    for (int i = 0; i < LAG_DEPTH; i++) begin
      if (load[i]) begin
        entry_state[i] <= push_state;
        entry_bearer[i] <= push_bearer;
        entry_slot[i] <= push_slot;
        entry_word[i] <= push_word;
        entry_leader[i] <= youngest_index;
      end else if (entry_state[i] == BEHIND && substitute[entry_leader[i]]) begin
        entry_state[i] <= READY;
      end else if (entry_state[i] == BEHIND && moved[entry_leader[i]]) begin
        entry_state[i] <= UNREAD;
      end else if (opened[i]) begin
        entry_state[i] <= READY;
      end
    end
  end

  // the drain query sees every entry of its slot
  logic [LAG_DEPTH-1:0] on_query;

  always_comb begin
    for (int i = 0; i < LAG_DEPTH; i++) begin
      on_query[i] = entry_valid[i] & (entry_bearer[i] == query_bearer) & (entry_slot[i] == query_slot);
    end
  end

  assign query_waiting = |on_query;

  // a release of the bearer waits until none of its entries is left
  logic [LAG_DEPTH-1:0] on_query_bearer;

  always_comb begin
    for (int i = 0; i < LAG_DEPTH; i++) begin
      on_query_bearer[i] = entry_valid[i] & (entry_bearer[i] == query_bearer);
    end
  end

  assign query_bearer_waiting = |on_query_bearer | (push_valid & (push_bearer == query_bearer));
  assign waiting = |entry_valid;

  // the checks start at the first edge that resets the module, because the state before it is arbitrary
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  lag_queue_never_full: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(push_valid && &entry_valid));
  one_ready_entry_a_slot: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0(ready_on_pick));

endmodule
