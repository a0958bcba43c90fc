module rre_egress
  import rre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hold,

  // in-order pdus from the pdcp stage
  input  logic                        cut_valid,
  input  logic [BEARER_BITS-1:0]      cut_bearer,
  input  logic [HANDLE_BITS-1:0]      cut_handle,
  input  logic [LENGTH_BITS-1:0]      cut_length,
  input  logic [LOW_COUNT_BITS-1:0]   cut_count,

  // drained entries
  output logic                        read_allowed,
  input  logic                        read_issue,
  input  logic                        entry_valid,
  input  logic [ENTRY_BITS-1:0]       entry_word,
  output logic                        entry_take,
  input  logic                        readback_read,
  output logic                        drain_starved,

  output logic                        egress_room,

  // count restore, read at P3
  output logic [BEARER_BITS-1:0]      delivery_bearer,
  input  logic [COUNT_BITS-1:LOW_COUNT_BITS] delivery_rx_deliv_high,

  // egress fifo memory
  output logic                        egress_rd_en,
  output logic [5:0]                  egress_rd_addr,
  input  logic [63:0]                 egress_rd_data,
  output logic                        egress_wr_en,
  output logic [5:0]                  egress_wr_addr,
  output logic [63:0]                 egress_wr_data,

  // deciphering egress
  output logic                        dec_valid,
  input  logic                        dec_ready,
  output logic [127:0]                dec_desc,
  output logic                        ev_delivered
);

  localparam int HIGH_BITS = COUNT_BITS - LOW_COUNT_BITS;
  localparam int QUEUE_BITS = ENTRY_BITS;

  // cut-through register
  logic                      cut_q_valid;
  logic [BEARER_BITS-1:0]    cut_q_bearer;
  logic [HANDLE_BITS-1:0]    cut_q_handle;
  logic [LENGTH_BITS-1:0]    cut_q_length;
  logic [LOW_COUNT_BITS-1:0] cut_q_count;
  logic [HIGH_BITS-1:0]      cut_q_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_q_valid <= 1'b0;
    end else begin
      cut_q_valid <= cut_valid;
    end
  end

  always_ff @(posedge clk) begin
    cut_q_bearer <= cut_bearer;
    cut_q_handle <= cut_handle;
    cut_q_length <= cut_length;
    cut_q_count <= cut_count;
    cut_q_high <= delivery_rx_deliv_high;
  end

  // one new entry a cycle, the cut-through first
  logic source_valid;

  assign source_valid = cut_q_valid | entry_valid;
  assign entry_take = entry_valid & ~cut_q_valid;

  // a drain that loses the egress write 16 cycles in a row asks for an idle arrival slot
  logic [3:0] lost_cycles;
  logic [1:0] requested_slots;
  logic       drain_lost;

  assign drain_lost = entry_valid & cut_q_valid;

  // a write in a slot that was asked for keeps the count, so requests under full load come every 17 cycles
  always_ff @(posedge clk) begin
    if (!rst_n || !entry_valid) begin
      lost_cycles <= '0;
      requested_slots <= '0;
    end else if (drain_lost) begin
      lost_cycles <= lost_cycles + 1'b1;
      if (lost_cycles == 4'd15 && requested_slots != 2'd3) begin
        requested_slots <= requested_slots + 1'b1;
      end
    end else if (requested_slots != 2'd0) begin
      requested_slots <= requested_slots - 1'b1;
    end else begin
      lost_cycles <= '0;
    end
  end

  assign drain_starved = drain_lost & (lost_cycles == 4'd15);

  // a cut-through PDU is the one at RX_DELIV, so its upper COUNT bits are those of RX_DELIV
  // read at P3, before the PDU's own update is written
  logic [QUEUE_BITS-1:0] source_word;

  assign delivery_bearer = cut_bearer;

  // entry: [31:0] handle, [45:32] length, [50:46] bearer, [82:51] COUNT, drained entries with their whole COUNT
  assign source_word = cut_q_valid ? {cut_q_high, cut_q_count, cut_q_bearer, cut_q_length, cut_q_handle} : entry_word;

  // queue order: output register, head register, fifo output, fifo rows
  logic                  out_valid;
  logic                  head_valid;
  logic [QUEUE_BITS-1:0] head_word;
  logic                  read_valid;
  logic [6:0]            fifo_count;
  logic [5:0]            read_pointer;
  logic [5:0]            write_pointer;
  logic                  out_free;
  logic                  fifo_empty;
  logic                  behind_empty;
  logic                  out_from_head;
  logic                  out_from_source;
  logic                  head_free;
  logic                  head_from_fifo;
  logic                  head_from_source;
  logic                  fifo_write;
  logic                  fifo_read;

  assign dec_valid = out_valid & rst_n & ~hold;
  // the raw reset is left out here, because the registers reset anyway and its
  // budget would otherwise run into the queue state
  assign ev_delivered = out_valid & ~hold & dec_ready;

  assign out_free = ~out_valid | ev_delivered;
  assign fifo_empty = fifo_count == 7'd0;
  assign behind_empty = ~read_valid & fifo_empty;

  // the fifo macro is bypassed while nothing is queued behind the head
  assign out_from_head = out_free & head_valid;
  assign out_from_source = out_free & ~head_valid & behind_empty & source_valid;
  assign head_free = ~head_valid | out_from_head;
  assign head_from_fifo = head_free & read_valid;
  assign head_from_source = head_free & behind_empty & source_valid & ~out_from_source;
  assign fifo_write = source_valid & ~out_from_source & ~head_from_source;
  assign fifo_read = (~read_valid | head_from_fifo) & ~fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      head_valid <= 1'b0;
      read_valid <= 1'b0;
      fifo_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      out_valid <= out_from_head | out_from_source | (out_valid & ~ev_delivered);
      head_valid <= head_from_fifo | head_from_source | (head_valid & ~out_from_head);
      read_valid <= fifo_read | (read_valid & ~head_from_fifo);
      fifo_count <= fifo_count + 7'(fifo_write) - 7'(fifo_read);
      read_pointer <= read_pointer + 6'(fifo_read);
      write_pointer <= write_pointer + 6'(fifo_write);
    end
  end

  // fifo row: COUNT[12:0], bearer, length and handle in the macro, COUNT[31:13] in flops beside it
  logic [HIGH_BITS-1:0] fifo_high [64];
  logic [HIGH_BITS-1:0] read_high;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (fifo_write && write_pointer == 6'(i)) begin
        fifo_high[i] <= source_word[QUEUE_BITS-1:QUEUE_BITS-HIGH_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      read_high <= fifo_high[read_pointer];
    end
  end

  assign egress_rd_en = fifo_read;
  assign egress_rd_addr = read_pointer;
  assign egress_wr_en = fifo_write;
  assign egress_wr_addr = write_pointer;
  assign egress_wr_data = source_word[63:0];

  always_ff @(posedge clk) begin
    if (head_from_fifo) begin
      head_word <= {read_high, egress_rd_data};
    end else if (head_from_source) begin
      head_word <= source_word;
    end
  end

  // output register
  logic [QUEUE_BITS-1:0] out_word;

  always_ff @(posedge clk) begin
    if (out_from_head) begin
      out_word <= head_word;
    end else if (out_from_source) begin
      out_word <= source_word;
    end
  end

  assign dec_desc = {out_word[31:0], out_word[82:51], out_word[45:32], out_word[50:46], 45'b0};

  // entries held or reserved, drained reads counted when issued, and a read-back taken off once read
  logic [6:0] queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued + 7'(cut_q_valid) + 7'(read_issue) - 7'(ev_delivered) - 7'(readback_read);
    end
  end

  assign egress_room = queued <= 7'(EGRESS_LIMIT);
  assign read_allowed = queued < 7'(EGRESS_LIMIT);

endmodule
