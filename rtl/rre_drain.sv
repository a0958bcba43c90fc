module rre_drain
  import rre_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // slot writes from the pdcp stage
  input  logic                                   store_valid,
  input  logic [BEARER_BITS-1:0]                 store_bearer,
  input  logic [SLOT_BITS-1:0]                   store_slot,
  input  logic [HANDLE_BITS-1:0]                 store_handle,
  input  logic [LENGTH_BITS-1:0]                 store_length,
  input  logic                                   store_lag,

  // drain commands from the pdcp stage
  input  logic                                   drain_valid,
  input  logic [BEARER_BITS-1:0]                 drain_bearer,
  input  logic [STORE_SLOTS-1:0]                 drain_mask,
  input  logic [SLOT_BITS-1:0]                   drain_first,
  input  logic [COUNT_BITS-1:0]                  drain_count,

  // pending reads of one bearer and slot, as they will stand in the next cycle
  input  logic [BEARER_BITS-1:0]                 query_bearer,
  input  logic [SLOT_BITS-1:0]                   query_slot,
  output logic                                   query_busy,
  output logic                                   query_draining,
  output logic                                   query_lag,
  output logic                                   backlog_high,
  output logic                                   command_room,
  output logic [COMMAND_DEPTH-1:0]               command_held,
  output logic [NUM_BEARERS-1:0]                 drain_clear,

  // descriptor banks
  output logic [STORE_BANKS-1:0]                 bank_en,
  output logic [STORE_BANKS-1:0]                 bank_we,
  output logic [STORE_BANKS-1:0][7:0]            bank_addr,
  output logic [STORE_BANKS-1:0][63:0]           bank_wdata,
  input  logic [STORE_BANKS-1:0][63:0]           bank_rdata,

  // drained entries to the egress queue
  input  logic                                   read_allowed,
  output logic                                   read_issue,
  output logic                                   entry_valid,
  output logic [ENTRY_BITS-1:0]                  entry_word,
  input  logic                                   entry_take,

  // stored PDUs of released bearers, read back to the buffer-return queue
  input  logic [NUM_BEARERS-1:0]                 returning,
  output logic                                   readback_read,
  output logic                                   readback_valid,
  output logic [HANDLE_BITS-1:0]                 readback_handle,
  input  logic                                   readback_take
);

  localparam int HEAD_HIGH_BITS = COUNT_BITS - SLOT_BITS;

  function automatic logic [NUM_BEARERS-1:0] bearer_onehot(input logic [BEARER_BITS-1:0] bearer);
    logic [NUM_BEARERS-1:0] result;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      result[b] = bearer == BEARER_BITS'(b);
    end
    return result;
  endfunction

  // slots of a bearer are read from one head, so a command joins them only when each of its slots lies less than 64 above that head
  function automatic logic fits_above(input logic [STORE_SLOTS-1:0] mask,
                                      input logic [COUNT_BITS-1:0]  first_count,
                                      input logic [COUNT_BITS-1:0]  head_count);
    logic [COUNT_BITS-1:0]  offset;
    logic [SLOT_BITS-1:0]   first;
    logic [SLOT_BITS-1:0]   head;
    logic [STORE_SLOTS-1:0] beyond;
    offset = first_count - head_count;
    first = first_count[SLOT_BITS-1:0];
    head = head_count[SLOT_BITS-1:0];
    for (int i = 0; i < STORE_SLOTS; i++) begin
      if (first < head) begin
        beyond[i] = (SLOT_BITS'(i) >= head) | (SLOT_BITS'(i) < first);
      end else begin
        beyond[i] = (SLOT_BITS'(i) >= head) & (SLOT_BITS'(i) < first);
      end
    end
    return (offset < COUNT_BITS'(STORE_SLOTS)) & ~|(mask & beyond);
  endfunction

  // bank entry: [31:0] handle, [45:32] length, rest zero, since the drain knows the COUNT of every slot it reads

  // store register, a P3 store first, else a lag entry whose slot has been read
  logic                      store_q_valid;
  logic [BEARER_BITS-1:0]    store_q_bearer;
  logic [SLOT_BITS-1:0]      store_q_slot;
  logic [45:0]               store_q_word;
  logic                      store_now;
  logic                      lag_write_valid;
  logic [BEARER_BITS-1:0]    lag_write_bearer;
  logic [SLOT_BITS-1:0]      lag_write_slot;
  logic [45:0]               lag_write_word;

  assign store_now = store_valid & ~store_lag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_q_valid <= 1'b0;
    end else begin
      store_q_valid <= store_now | lag_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (store_now) begin
      store_q_bearer <= store_bearer;
      store_q_slot <= store_slot;
      store_q_word <= {store_length, store_handle};
    end else begin
      store_q_bearer <= lag_write_bearer;
      store_q_slot <= lag_write_slot;
      store_q_word <= lag_write_word;
    end
  end

  // arriving command register
  logic                      arrival_valid;
  logic [BEARER_BITS-1:0]    arrival_bearer;
  logic [NUM_BEARERS-1:0]    arrival_onehot;
  logic [STORE_SLOTS-1:0]    arrival_mask;
  logic [SLOT_BITS-1:0]      arrival_first;
  logic [HEAD_HIGH_BITS-1:0] arrival_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_bearer <= drain_bearer;
    arrival_onehot <= bearer_onehot(drain_bearer);
    arrival_mask <= drain_mask;
    arrival_first <= drain_first;
    arrival_high <= drain_count[COUNT_BITS-1:SLOT_BITS];
  end

  // slots in the command, summed as a tree
  logic [1:0] pair_size [32];
  logic [2:0] quad_size [16];
  logic [3:0] octet_size [8];
  logic [4:0] half_word_size [4];
  logic [5:0] word_size [2];
  logic [6:0] command_size;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      pair_size[i] = 2'(arrival_mask[2*i]) + 2'(arrival_mask[2*i+1]);
    end
    for (int i = 0; i < 16; i++) begin
      quad_size[i] = 3'(pair_size[2*i]) + 3'(pair_size[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      octet_size[i] = 4'(quad_size[2*i]) + 4'(quad_size[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      half_word_size[i] = 5'(octet_size[2*i]) + 5'(octet_size[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      word_size[i] = 6'(half_word_size[2*i]) + 6'(half_word_size[2*i+1]);
    end
  end

  assign command_size = 7'(word_size[0]) + 7'(word_size[1]);

  // the size is added a cycle late, still ahead of the first read of those slots, and a held command counts from its arrival
  logic                   size_valid;
  logic [BEARER_BITS-1:0] size_bearer;
  logic [6:0]             size_count;
  logic [6:0]             size_count_less_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    size_bearer <= arrival_bearer;
    size_count <= command_size;
    size_count_less_one <= command_size - 7'd1;
  end

  // per-bearer state
  logic [NUM_BEARERS-1:0][STORE_SLOTS-1:0] pending_mask;
  logic [NUM_BEARERS-1:0][SLOT_BITS-1:0]   head_slot;
  logic [NUM_BEARERS-1:0][HEAD_HIGH_BITS-1:0] head_high;
  logic [NUM_BEARERS-1:0][6:0]             backlog;
  logic [NUM_BEARERS-1:0]                  pending_any;

  // held commands, the oldest at entry 0
  logic [COMMAND_DEPTH-1:0]                      queue_valid;
  logic [COMMAND_DEPTH-1:0][BEARER_BITS-1:0]     queue_bearer;
  logic [COMMAND_DEPTH-1:0][STORE_SLOTS-1:0]     queue_mask;
  logic [COMMAND_DEPTH-1:0][SLOT_BITS-1:0]       queue_first;
  logic [COMMAND_DEPTH-1:0][HEAD_HIGH_BITS-1:0]  queue_high;

  // a held command goes once its bearer has drained, and a later command of that bearer is held behind it
  logic                     queue_go;
  logic [COMMAND_DEPTH-1:0] queue_same;
  logic                     arrival_behind;
  logic                     arrival_fits;
  logic                     arrival_go;
  logic                     queue_push;

  // the head's bearer is also kept one-hot, which keeps the bearer decode off the apply decision
  logic [NUM_BEARERS-1:0] head_onehot;

  assign queue_go = queue_valid[0] & ~|(pending_any & head_onehot);

  // the compare with the held commands is made as the command arrives, against the queue as it will stand
  logic queue_same_after;
  logic arrival_same;

  always_comb begin
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      queue_same[i] = queue_valid[i] & (queue_bearer[i] == drain_bearer);
    end
  end

  assign queue_same_after = (|queue_same[COMMAND_DEPTH-1:1]) | (queue_same[0] & ~queue_go);
  assign arrival_same = arrival_valid & (arrival_bearer == drain_bearer);

  always_ff @(posedge clk) begin
    arrival_behind <= queue_same_after | (queue_push & arrival_same);
  end

  assign arrival_go = arrival_valid & ~queue_go & ~arrival_behind & (~|(pending_any & arrival_onehot) | arrival_fits);
  assign queue_push = arrival_valid & ~arrival_go;

  // queue shift and load
  logic [COMMAND_DEPTH-1:0] valid_before;
  logic [COMMAND_DEPTH-1:0] valid_after;
  logic [COMMAND_DEPTH-1:0] queue_load;
  logic [COMMAND_DEPTH-1:0] queue_kept;

  assign valid_before = {queue_valid[COMMAND_DEPTH-2:0], 1'b1};
  assign valid_after = {1'b0, queue_valid[COMMAND_DEPTH-1:1]};

  // the command goes behind the last entry, which moves down one place when the head leaves
  assign queue_load = queue_go ? ({COMMAND_DEPTH{queue_push}} & queue_valid & ~valid_after)
                               : ({COMMAND_DEPTH{queue_push}} & ~queue_valid & valid_before);
  assign queue_kept = queue_go ? valid_after : queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_kept | queue_load;
    end
  end

  // the packed entries move toward the head as one vector
  logic [COMMAND_DEPTH-1:0][BEARER_BITS-1:0]    bearer_after;
  logic [COMMAND_DEPTH-1:0][STORE_SLOTS-1:0]    mask_after;
  logic [COMMAND_DEPTH-1:0][SLOT_BITS-1:0]      first_after;
  logic [COMMAND_DEPTH-1:0][HEAD_HIGH_BITS-1:0] high_after;

  assign bearer_after = queue_bearer >> BEARER_BITS;
  assign mask_after = queue_mask >> STORE_SLOTS;
  assign first_after = queue_first >> SLOT_BITS;
  assign high_after = queue_high >> HEAD_HIGH_BITS;

  always_ff @(posedge clk) begin
    if (queue_load[0]) begin
      head_onehot <= arrival_onehot;
    end else if (queue_go) begin
      head_onehot <= bearer_onehot(queue_bearer[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      if (queue_load[i]) begin
        queue_bearer[i] <= arrival_bearer;
        queue_mask[i] <= arrival_mask;
        queue_first[i] <= arrival_first;
        queue_high[i] <= arrival_high;
      end else if (queue_go) begin
        queue_bearer[i] <= bearer_after[i];
        queue_mask[i] <= mask_after[i];
        queue_first[i] <= first_after[i];
        queue_high[i] <= high_after[i];
      end
    end
  end

  // mac_ready falls while a command is held, because the arrivals already in flight can add eleven more
  assign command_room = ~queue_valid[COMMAND_DEPTH-COMMAND_ROOM];

  // the check starts at the first edge that resets the queue, because the state before it is arbitrary
  logic queue_checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_checked <= 1'b1;
    end
  end

  queue_never_full: assert property (@(posedge clk) disable iff (!rst_n || !queue_checked) !(queue_push && !queue_go && queue_valid[COMMAND_DEPTH-1]));

  // the command applied this cycle
  logic                      command_valid;
  logic [BEARER_BITS-1:0]    command_bearer;
  logic [STORE_SLOTS-1:0]    command_mask;
  logic [SLOT_BITS-1:0]      command_first;
  logic [HEAD_HIGH_BITS-1:0] command_high;
  logic [NUM_BEARERS-1:0]    command_hit;
  logic [NUM_BEARERS-1:0]    command_request;

  assign command_valid = queue_go | arrival_go;
  assign command_bearer = queue_go ? queue_bearer[0] : arrival_bearer;
  assign command_mask = queue_go ? queue_mask[0] : arrival_mask;
  assign command_first = queue_go ? queue_first[0] : arrival_first;
  assign command_high = queue_go ? queue_high[0] : arrival_high;

  // both candidates ask the rotation, which keeps the apply decision off its path, and a grant with nothing to read is dropped
  assign command_hit = queue_go ? head_onehot : {NUM_BEARERS{arrival_go}} & arrival_onehot;
  assign command_request = ({NUM_BEARERS{arrival_valid}} & arrival_onehot) | ({NUM_BEARERS{queue_valid[0]}} & head_onehot);

  // fit test a cycle ahead, against the head and against the command applied now
  logic                  starts_query;
  logic [COUNT_BITS-1:0] incoming_head;
  logic                  fits_head;
  logic                  fits_arrival;
  logic                  arrival_sets_head;
  logic                  queue_sets_head;
  logic                  incoming_fits;

  // the pdcp stage asks for the bearer of its P1 item, whose command comes two cycles later,
  // so the bearer is kept one-hot for a cycle and its head is read then
  logic [NUM_BEARERS-1:0]    query_onehot;
  logic [NUM_BEARERS-1:0]    incoming_onehot;
  logic [SLOT_BITS-1:0]      incoming_slot;
  logic [HEAD_HIGH_BITS-1:0] incoming_high;

  assign query_onehot = bearer_onehot(query_bearer);

  always_ff @(posedge clk) begin
    incoming_onehot <= query_onehot;
  end

  always_comb begin
    incoming_slot = '0;
    incoming_high = '0;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      incoming_slot = incoming_slot | (incoming_onehot[b] ? head_slot[b] : '0);
      incoming_high = incoming_high | (incoming_onehot[b] ? head_high[b] : '0);
    end
  end

  assign starts_query = |(command_hit & incoming_onehot & ~pending_any);

  always_ff @(posedge clk) begin
    if (starts_query) begin
      incoming_head <= {command_high, command_first};
    end else begin
      incoming_head <= {incoming_high, incoming_slot};
    end
  end

  assign fits_head = fits_above(drain_mask, drain_count, incoming_head);
  assign fits_arrival = fits_above(drain_mask, drain_count, {arrival_high, arrival_first});

  // a command that starts the bearer now sets its head, and one from the queue is rare enough to hold the next command too
  assign arrival_sets_head = arrival_go & ~pending_any[arrival_bearer] & (arrival_bearer == drain_bearer);
  assign queue_sets_head = queue_go & (queue_bearer[0] == drain_bearer);
  assign incoming_fits = arrival_sets_head ? fits_arrival : fits_head & ~queue_sets_head;

  always_ff @(posedge clk) begin
    arrival_fits <= incoming_fits;
  end

  // bearer pick, one a cycle in rotation
  logic                   pick_valid;
  logic [BEARER_BITS-1:0] pick_bearer;
  logic [STORE_SLOTS-1:0] pick_mask;
  logic [SLOT_BITS-1:0]   pick_slot;
  logic [HEAD_HIGH_BITS-1:0] pick_high;
  logic [BEARER_BITS-1:0] last_bearer;
  logic                   rotation_valid;
  logic [BEARER_BITS-1:0] rotation_bearer;
  logic                   grant_valid;
  logic [BEARER_BITS-1:0] grant_bearer;
  logic                   grant_load;
  logic                   pick_done;
  logic                   pick_returning;
  logic                   readback_room;
  logic [NUM_BEARERS-1:0] readback_blocked;

  // a released bearer leaves the rotation while three read-backs are issued and not yet taken
  assign readback_blocked = returning & {NUM_BEARERS{~readback_room}};

  rre_round_robin u_rotation (
    .request     ((pending_any | command_request) & ~readback_blocked),
    .last        (last_bearer),
    .grant_valid (rotation_valid),
    .grant       (rotation_bearer)
  );

  // grant register between the rotation and the row select
  assign grant_load = ~grant_valid | pick_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      last_bearer <= '0;
    end else if (grant_load) begin
      grant_valid <= rotation_valid;
      if (rotation_valid) begin
        last_bearer <= rotation_bearer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_load) begin
      grant_bearer <= rotation_bearer;
    end
  end

  // read of the picked bearer's head slot
  logic                   pick_pending;
  logic [STORE_SLOTS-1:0] pick_command_mask;
  logic [SLOT_BITS-1:0]   read_slot;
  logic [2:0]             read_bank;
  logic                   bank_busy;
  logic                   capture_room;
  logic                   read_room;
  logic                   pick_held;

  assign pick_pending = |pick_mask;
  assign pick_command_mask = (command_valid & (command_bearer == pick_bearer)) ? command_mask : '0;
  assign read_slot = pick_slot;
  assign read_bank = read_slot[2:0];

  // a store to the same bank wins, and the read waits a cycle
  assign bank_busy = store_q_valid & (store_q_slot[2:0] == read_bank);

  // a read-back goes to the read-back buffer and never waits in the capture buffer
  assign read_room = pick_returning ? readback_room : capture_room;
  assign read_issue = pick_valid & pick_pending & ~bank_busy & read_allowed & read_room;

  // a pick whose bearer has emptied is dropped, and so is a read-back pick that finds the read-back buffer full
  assign pick_held = pick_valid & pick_returning & ~readback_room;
  assign pick_done = ~pick_valid | ~pick_pending | read_issue | pick_held;

  // next head, the first pending slot after the one read
  logic [STORE_SLOTS-1:0] read_onehot;
  logic [STORE_SLOTS-1:0] after_read;
  logic [STORE_SLOTS-1:0] left;
  logic [STORE_SLOTS-1:0] left_after;
  logic                   after_found;
  logic [SLOT_BITS-1:0]   after_slot;
  logic                   left_found;
  logic [SLOT_BITS-1:0]   wrapped_slot;
  logic [STORE_SLOTS-1:0] remaining;
  logic [SLOT_BITS-1:0]   next_head;

  always_comb begin
    for (int i = 0; i < STORE_SLOTS; i++) begin
      read_onehot[i] = read_slot == SLOT_BITS'(i);
      after_read[i] = SLOT_BITS'(i) > read_slot;
    end
  end

  assign left = pick_mask & ~read_onehot;
  assign left_after = left & after_read;
  assign remaining = left | pick_command_mask;

  rre_first_set #(
    .WIDTH      (STORE_SLOTS),
    .INDEX_BITS (SLOT_BITS)
  ) u_after (
    .bits  (left_after),
    .found (after_found),
    .index (after_slot)
  );

  rre_first_set #(
    .WIDTH      (STORE_SLOTS),
    .INDEX_BITS (SLOT_BITS)
  ) u_wrapped (
    .bits  (left),
    .found (left_found),
    .index (wrapped_slot)
  );

  // a command's slots follow every slot already pending, so its first slot is next only when none is left
  logic [HEAD_HIGH_BITS-1:0] pick_high_next;
  logic [HEAD_HIGH_BITS-1:0] next_high;

  assign pick_high_next = pick_high + 1'b1;

  // pending slots lie within 64 COUNTs of the head, so a wrapped slot is in the next block of 64
  always_comb begin
    if (after_found) begin
      next_head = after_slot;
      next_high = pick_high;
    end else if (left_found) begin
      next_head = wrapped_slot;
      next_high = pick_high_next;
    end else begin
      next_head = command_first;
      next_high = command_high;
    end
  end

  // the read stage keeps a copy of its bearer's row and head, and a bearer picked again while it is read takes the updated ones
  logic                   grant_follows;
  logic [STORE_SLOTS-1:0] grant_mask;
  logic [SLOT_BITS-1:0]   grant_slot;
  logic [HEAD_HIGH_BITS-1:0] grant_high;

  assign grant_follows = read_issue & (pick_bearer == grant_bearer);
  assign grant_mask = grant_follows ? remaining : pending_mask[grant_bearer] | (command_hit[grant_bearer] ? command_mask : '0);
  assign grant_slot = grant_follows ? next_head : pending_any[grant_bearer] ? head_slot[grant_bearer] : command_first;
  assign grant_high = grant_follows ? next_high : pending_any[grant_bearer] ? head_high[grant_bearer] : command_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (pick_done) begin
      pick_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_done) begin
      pick_bearer <= grant_bearer;
      pick_returning <= returning[grant_bearer];
      pick_mask <= grant_mask;
      pick_slot <= grant_slot;
      pick_high <= grant_high;
    end else begin
      pick_mask <= pick_mask | pick_command_mask;
    end
  end

  // mask update, with the reset folded into the row and column terms
  logic [NUM_BEARERS-1:0] row_read;
  logic [NUM_BEARERS-1:0] row_keep;
  logic [NUM_BEARERS-1:0] row_set;
  logic [STORE_SLOTS-1:0] column_keep;

  always_comb begin
    for (int b = 0; b < NUM_BEARERS; b++) begin
      row_read[b] = read_issue & (pick_bearer == BEARER_BITS'(b));
      row_keep[b] = rst_n & ~row_read[b];
      row_set[b] = rst_n & command_hit[b];
    end
  end

  assign column_keep = {STORE_SLOTS{rst_n}} & ~read_onehot;

  logic [NUM_BEARERS-1:0][STORE_SLOTS-1:0] pending_next;

  always_comb begin
    for (int b = 0; b < NUM_BEARERS; b++) begin
      pending_next[b] = (pending_mask[b] & ({STORE_SLOTS{row_keep[b]}} | column_keep))
                      | ({STORE_SLOTS{row_set[b]}} & command_mask);
    end
  end

  // a registered copy of each row's or keeps the rotation off the mask
  always_ff @(posedge clk) begin
    pending_mask <= pending_next;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      pending_any[b] <= |pending_next[b];
    end
  end

  assign command_held = queue_valid;

  // bearers with no slot to read and no command held, whose next command applies at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_clear <= '0;
    end else begin
      for (int b = 0; b < NUM_BEARERS; b++) begin
        drain_clear[b] <= ~pending_any[b];
        for (int i = 0; i < COMMAND_DEPTH; i++) begin
          if (queue_valid[i] && queue_bearer[i] == BEARER_BITS'(b)) begin
            drain_clear[b] <= 1'b0;
          end
        end
      end
    end
  end

  // backlog of the sized command's bearer and of the read bearer
  logic [6:0] size_backlog;
  logic [6:0] size_read_backlog;
  logic [6:0] read_backlog;

  // the read only selects, so it stays off the adders
  assign size_backlog = backlog[size_bearer] + size_count;
  assign size_read_backlog = backlog[size_bearer] + size_count_less_one;
  assign read_backlog = backlog[pick_bearer] - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      for (int b = 0; b < NUM_BEARERS; b++) begin
        if (size_valid && size_bearer == BEARER_BITS'(b) && row_read[b]) begin
          backlog[b] <= size_read_backlog;
        end else if (size_valid && size_bearer == BEARER_BITS'(b)) begin
          backlog[b] <= size_backlog;
        end else if (row_read[b]) begin
          backlog[b] <= read_backlog;
        end
      end
    end
  end

  // a bearer with nothing pending takes the command's first slot and its COUNT as its head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= '0;
      head_high <= '0;
    end else begin
      for (int b = 0; b < NUM_BEARERS; b++) begin
        if (row_read[b]) begin
          head_slot[b] <= next_head;
          head_high[b] <= next_high;
        end else if (command_hit[b] && !pending_any[b]) begin
          head_slot[b] <= command_first;
          head_high[b] <= command_high;
        end
      end
    end
  end

  // PDUs whose slot is still unread wait here, and a drain read of such a slot takes the entry
  logic        lag_query;
  logic        lag_read_hit;
  logic [45:0] lag_read_word;
  logic        lag_waiting;

  rre_lag_queue u_lag_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .query_bearer   (query_bearer),
    .query_slot     (query_slot),
    .query_waiting  (lag_query),
    .query_bearer_waiting (query_lag),
    .push_valid     (store_valid & store_lag),
    .push_bearer    (store_bearer),
    .push_slot      (store_slot),
    .push_word      ({store_length, store_handle}),
    .pick_valid     (pick_valid),
    .pick_bearer    (pick_bearer),
    .pick_slot      (pick_slot),
    .read_issue     (read_issue),
    .read_hit       (lag_read_hit),
    .read_word      (lag_read_word),
    .write_busy     (store_now),
    .write_q_valid  (store_q_valid),
    .write_q_bearer (store_q_bearer),
    .write_q_slot   (store_q_slot),
    .write_valid    (lag_write_valid),
    .write_bearer   (lag_write_bearer),
    .write_slot     (lag_write_slot),
    .write_word     (lag_write_word),
    .waiting        (lag_waiting)
  );

  // mac_ready also falls while a PDU waits for its slot, so the descriptors in flight always find room
  always_comb begin
    backlog_high = lag_waiting;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      if (backlog[b] >= 7'(DRAIN_LIMIT)) begin
        backlog_high = 1'b1;
      end
    end
  end

  // bank ports
  always_comb begin
    for (int k = 0; k < STORE_BANKS; k++) begin
      bank_we[k] = store_q_valid & (store_q_slot[2:0] == 3'(k));
      bank_en[k] = bank_we[k] | (read_issue & (read_bank == 3'(k)));
      bank_addr[k] = bank_we[k] ? {store_q_bearer, store_q_slot[5:3]} : {pick_bearer, read_slot[5:3]};
      bank_wdata[k] = 64'(store_q_word);
    end
  end

  // read in flight
  logic                   flight_valid;
  logic                   flight_captured;
  logic                   flight_readback;
  logic [BEARER_BITS-1:0] flight_bearer;
  logic [COUNT_BITS-1:0]  flight_count;
  logic [2:0]             flight_bank;
  logic                   flight_from_lag;
  logic [45:0]            flight_lag_word;
  logic [63:0]            flight_data;
  logic [ENTRY_BITS-1:0]  flight_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_captured <= 1'b0;
      flight_readback <= 1'b0;
    end else begin
      flight_valid <= read_issue;
      flight_captured <= read_issue & ~pick_returning;
      flight_readback <= read_issue & pick_returning;
    end
  end

  always_ff @(posedge clk) begin
    flight_bearer <= pick_bearer;
    flight_count <= {pick_high, pick_slot};
    flight_bank <= read_bank;
    flight_from_lag <= lag_read_hit;
    flight_lag_word <= lag_read_word;
  end

  assign flight_data = flight_from_lag ? 64'(flight_lag_word) : bank_rdata[flight_bank];
  assign flight_word = {flight_count, flight_bearer, flight_data[45:0]};

  // capture buffer of two entries, so that a read never waits on the egress choice of the next cycle
  logic [1:0]                  capture_count;
  logic [ENTRY_BITS-1:0]       capture_first;
  logic [ENTRY_BITS-1:0]       capture_second;
  logic                        capture_pop;
  logic                        first_load;
  logic                        second_load;

  assign capture_pop = entry_take & (capture_count != 2'd0);
  assign capture_room = (3'(capture_count) + 3'(flight_captured)) < (3'd2 + 3'(capture_pop));

  assign first_load = (flight_captured & ((capture_count == 2'd0) | (capture_count == 2'd1 & capture_pop)))
                    | (capture_pop & capture_count == 2'd2);
  assign second_load = flight_captured & ((capture_count == 2'd1 & ~capture_pop) | (capture_count == 2'd2 & capture_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_count <= 2'd0;
    end else begin
      capture_count <= capture_count + 2'(flight_captured) - 2'(capture_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (first_load) begin
      capture_first <= (capture_count == 2'd2) ? capture_second : flight_word;
    end
    if (second_load) begin
      capture_second <= flight_word;
    end
  end

  assign entry_valid = capture_count != 2'd0;
  assign entry_word = capture_first;

  // read-back buffer of three handles, one for each read-back in flight or waiting, so that released bearers
  // read at one a cycle while the buffer-return queue takes one a cycle
  localparam int READBACK_DEPTH = 3;

  logic [READBACK_DEPTH-1:0]                  readback_row_valid;
  logic [READBACK_DEPTH-1:0][BEARER_BITS-1:0] readback_bearer;
  logic [READBACK_DEPTH-1:0][HANDLE_BITS-1:0] readback_row;
  logic [1:0]                                 readback_write_row;
  logic [1:0]                                 readback_read_row;
  logic [1:0]                                 readbacks;

  // read-backs issued and not yet taken by the buffer-return queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readbacks <= 2'd0;
    end else begin
      readbacks <= readbacks + 2'(read_issue & pick_returning) - 2'(readback_take);
    end
  end

  assign readback_room = readbacks != 2'(READBACK_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_row_valid <= '0;
      readback_write_row <= 2'd0;
      readback_read_row <= 2'd0;
    end else begin
      for (int i = 0; i < READBACK_DEPTH; i++) begin
        if (flight_readback && readback_write_row == 2'(i)) begin
          readback_row_valid[i] <= 1'b1;
        end else if (readback_take && readback_read_row == 2'(i)) begin
          readback_row_valid[i] <= 1'b0;
        end
      end
      if (flight_readback) begin
        readback_write_row <= (readback_write_row == 2'(READBACK_DEPTH - 1)) ? 2'd0 : readback_write_row + 2'd1;
      end
      if (readback_take) begin
        readback_read_row <= (readback_read_row == 2'(READBACK_DEPTH - 1)) ? 2'd0 : readback_read_row + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < READBACK_DEPTH; i++) begin
      if (flight_readback && readback_write_row == 2'(i)) begin
        readback_bearer[i] <= flight_bearer;
        readback_row[i] <= flight_data[HANDLE_BITS-1:0];
      end
    end
  end

  assign readback_read = flight_readback;
  assign readback_valid = |readback_row_valid;
  assign readback_handle = readback_row[readback_read_row];

  // the answer is the state of the next cycle, so a read of this cycle is taken off and the slots
  // of commands that arrive, wait or apply now are added
  logic [STORE_SLOTS-1:0]   query_row;
  logic                     query_read;
  logic                     query_cleared;
  logic                     arrival_query;
  logic                     incoming_query;
  logic [COMMAND_DEPTH-1:0] queue_query;
  logic                     queue_busy;
  logic [STORE_SLOTS-1:0]   query_slot_onehot;
  logic                     capture_query;
  logic                     readback_query;

  always_comb begin
    query_row = '0;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      query_row = query_row | (query_onehot[b] ? pending_mask[b] : '0);
    end
  end

  assign query_slot_onehot = STORE_SLOTS'(1) << query_slot;
  assign query_read = read_issue & (pick_bearer == query_bearer);
  assign query_cleared = query_read & (read_slot == query_slot);
  assign arrival_query = arrival_valid & (arrival_bearer == query_bearer);
  assign incoming_query = drain_valid & (drain_bearer == query_bearer);

  always_comb begin
    queue_busy = 1'b0;
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      queue_query[i] = queue_valid[i] & (queue_bearer[i] == query_bearer);
      queue_busy = queue_busy | (queue_query[i] & |(queue_mask[i] & query_slot_onehot));
    end
  end

  assign query_busy = (query_row[query_slot] & ~query_cleared)
                    | queue_busy
                    | lag_query
                    | (arrival_query & arrival_mask[query_slot])
                    | (incoming_query & drain_mask[query_slot]);

  // pending reads, held commands and entries not yet queued keep a bearer draining
  assign capture_query = ((capture_count != 2'd0) & ~capture_pop & (capture_first[50:46] == query_bearer))
                       | ((capture_count == 2'd2) & (capture_second[50:46] == query_bearer))
                       | (flight_valid & (flight_bearer == query_bearer));

  // a read-back still in the read-back buffer keeps its release going, even in the cycle in which it leaves
  always_comb begin
    readback_query = 1'b0;
    for (int i = 0; i < READBACK_DEPTH; i++) begin
      readback_query = readback_query | (readback_row_valid[i] & (readback_bearer[i] == query_bearer));
    end
  end

  assign query_draining = |(pending_any & query_onehot) | query_read | arrival_query | incoming_query | (|queue_query) | capture_query
                        | readback_query;

endmodule
