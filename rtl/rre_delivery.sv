module rre_delivery
  import rre_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              hold,

  // in-order pdus sent straight on
  input  logic                              cut_valid,
  input  logic [BEARER_BITS-1:0]            cut_bearer,
  input  logic [HANDLE_BITS-1:0]            cut_handle,
  input  logic [LENGTH_BITS-1:0]            cut_length,
  input  logic [LOW_COUNT_BITS-1:0]         cut_count,

  // slot writes
  input  logic                              store_valid,
  input  logic [BEARER_BITS-1:0]            store_bearer,
  input  logic [SLOT_BITS-1:0]              store_slot,
  input  logic [HANDLE_BITS-1:0]            store_handle,
  input  logic [LENGTH_BITS-1:0]            store_length,
  input  logic [LOW_COUNT_BITS-1:0]         store_count,      // unused, the drain takes each COUNT from drain_count
  input  logic                              store_lag,

  // drain commands
  input  logic                              drain_valid,
  input  logic [BEARER_BITS-1:0]            drain_bearer,
  input  logic [STORE_SLOTS-1:0]            drain_mask,
  input  logic [SLOT_BITS-1:0]              drain_first,
  input  logic [COUNT_BITS-1:0]             drain_count,

  input  logic [BEARER_BITS-1:0]            query_bearer,
  input  logic [SLOT_BITS-1:0]              query_slot,
  output logic                              query_busy,
  output logic                              query_draining,
  output logic                              query_lag,
  output logic                              backlog_high,
  output logic                              command_room,
  output logic [COMMAND_DEPTH-1:0]          command_held,
  output logic [NUM_BEARERS-1:0]            drain_clear,
  output logic                              drain_starved,

  // bearers whose stored PDUs go back at buf_* when read
  input  logic [NUM_BEARERS-1:0]            returning,

  // returned references
  input  logic                              return0_valid,
  input  logic [HANDLE_BITS-1:0]            return0_handle,
  input  logic                              return1_valid,
  input  logic [HANDLE_BITS-1:0]            return1_handle,
  output logic                              return_room,
  output logic                              flush_room,

  // status causes
  input  logic                              poll_valid,
  input  logic [BEARER_BITS-1:0]            poll_bearer,
  input  logic                              reassembly_cause_valid,
  input  logic [BEARER_BITS-1:0]            reassembly_cause_bearer,

  output logic                              egress_room,

  // delivery port of the edge file
  output logic [BEARER_BITS-1:0]            delivery_bearer,
  input  logic [COUNT_BITS-1:LOW_COUNT_BITS] delivery_rx_deliv_high,

  // descriptor banks
  output logic [STORE_BANKS-1:0]            bank_en,
  output logic [STORE_BANKS-1:0]            bank_we,
  output logic [STORE_BANKS-1:0][7:0]       bank_addr,
  output logic [STORE_BANKS-1:0][63:0]      bank_wdata,
  input  logic [STORE_BANKS-1:0][63:0]      bank_rdata,

  // egress fifo memory
  output logic                              egress_rd_en,
  output logic [5:0]                        egress_rd_addr,
  input  logic [63:0]                       egress_rd_data,
  output logic                              egress_wr_en,
  output logic [5:0]                        egress_wr_addr,
  output logic [63:0]                       egress_wr_data,

  // output ports
  output logic                              dec_valid,
  input  logic                              dec_ready,
  output logic [127:0]                      dec_desc,
  output logic                              buf_valid,
  input  logic                              buf_ready,
  output logic [HANDLE_BITS-1:0]            buf_handle,
  output logic                              sts_valid,
  input  logic                              sts_ready,
  output logic [63:0]                       sts_data,

  // counter events
  output logic                              ev_delivered,
  output logic                              ev_returned,
  output logic                              ev_status
);

  logic                        read_allowed;
  logic                        read_issue;
  logic                        entry_valid;
  logic [ENTRY_BITS-1:0]       entry_word;
  logic                        entry_take;
  logic                        egress_take;
  logic                        readback_read;
  logic                        readback_valid;
  logic [HANDLE_BITS-1:0]      readback_handle;
  logic                        readback_take;
  logic                        readback_lost;

  rre_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .store_valid    (store_valid),
    .store_bearer   (store_bearer),
    .store_slot     (store_slot),
    .store_handle   (store_handle),
    .store_length   (store_length),
    .store_lag      (store_lag),
    .drain_valid    (drain_valid),
    .drain_bearer   (drain_bearer),
    .drain_mask     (drain_mask),
    .drain_first    (drain_first),
    .drain_count    (drain_count),
    .query_bearer   (query_bearer),
    .query_slot     (query_slot),
    .query_busy     (query_busy),
    .query_draining (query_draining),
    .query_lag      (query_lag),
    .backlog_high   (backlog_high),
    .command_room   (command_room),
    .command_held   (command_held),
    .drain_clear    (drain_clear),
    .bank_en        (bank_en),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata),
    .read_allowed   (read_allowed),
    .read_issue     (read_issue),
    .entry_valid    (entry_valid),
    .entry_word     (entry_word),
    .entry_take     (entry_take),
    .returning      (returning),
    .readback_read  (readback_read),
    .readback_valid (readback_valid),
    .readback_handle (readback_handle),
    .readback_take  (readback_take)
  );

  // a read-back that has claimed its place and lost the return port to P3 for 16 cycles in a row makes
  // mac_ready low for one cycle, as a drain that loses the egress write does, so that an idle slot
  // reaches P3 and the read-back takes its place
  logic [3:0] readback_lost_cycles;
  logic       readback_starved;
  logic       egress_starved;

  always_ff @(posedge clk) begin
    if (!rst_n || !readback_lost) begin
      readback_lost_cycles <= 4'd0;
    end else begin
      readback_lost_cycles <= readback_lost_cycles + 4'd1;
    end
  end

  assign readback_starved = readback_lost & (readback_lost_cycles == 4'(OP_WAIT_LIMIT - 1));
  assign drain_starved = egress_starved | readback_starved;
  assign entry_take = egress_take;

  rre_egress u_egress (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .hold                   (hold),
    .cut_valid              (cut_valid),
    .cut_bearer             (cut_bearer),
    .cut_handle             (cut_handle),
    .cut_length             (cut_length),
    .cut_count              (cut_count),
    .read_allowed           (read_allowed),
    .read_issue             (read_issue),
    .entry_valid            (entry_valid),
    .entry_word             (entry_word),
    .entry_take             (egress_take),
    .readback_read          (readback_read),
    .drain_starved          (egress_starved),
    .egress_room            (egress_room),
    .delivery_bearer        (delivery_bearer),
    .delivery_rx_deliv_high (delivery_rx_deliv_high),
    .egress_rd_en           (egress_rd_en),
    .egress_rd_addr         (egress_rd_addr),
    .egress_rd_data         (egress_rd_data),
    .egress_wr_en           (egress_wr_en),
    .egress_wr_addr         (egress_wr_addr),
    .egress_wr_data         (egress_wr_data),
    .dec_valid              (dec_valid),
    .dec_ready              (dec_ready),
    .dec_desc               (dec_desc),
    .ev_delivered           (ev_delivered)
  );

  rre_return_queue u_return_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (hold),
    .return0_valid  (return0_valid),
    .return0_handle (return0_handle),
    .return1_valid  (return1_valid),
    .return1_handle (return1_handle),
    .readback_valid (readback_valid),
    .readback_handle (readback_handle),
    .readback_take  (readback_take),
    .readback_lost  (readback_lost),
    .return_room    (return_room),
    .flush_room     (flush_room),
    .buf_valid      (buf_valid),
    .buf_ready      (buf_ready),
    .buf_handle     (buf_handle),
    .ev_returned    (ev_returned)
  );

  rre_status_trigger u_status_trigger (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .hold                    (hold),
    .poll_valid              (poll_valid),
    .poll_bearer             (poll_bearer),
    .reassembly_cause_valid  (reassembly_cause_valid),
    .reassembly_cause_bearer (reassembly_cause_bearer),
    .sts_valid               (sts_valid),
    .sts_ready               (sts_ready),
    .sts_data                (sts_data),
    .ev_status               (ev_status)
  );

endmodule
