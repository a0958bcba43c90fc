module rre
  import rre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk_en,
  input  logic         axil_rst_n,

  // mac ingress
  input  logic         mac_valid,
  output logic         mac_ready,
  input  logic [127:0] mac_desc,

  // deciphering egress
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_desc,

  // buffer return
  output logic         buf_valid,
  input  logic         buf_ready,
  output logic [31:0]  buf_handle,

  // status trigger
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [63:0]  sts_data,

  // axi4-lite slave
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // modem time base
  input  logic [15:0]  time_base,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  // mode hold
  logic hold;

  assign hold = test_mode | bist_mode;


  // core reset, registered once so that the pin drives only this register and mac_ready,
  // which keeps the raw pin fast for the ready rule while the register feeds the reset tree
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // post-reset initialisation of the state memories
  logic       init_active;
  logic [5:0] init_count;
  logic [4:0] init_row;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_count <= 6'd0;
    end else if (init_active) begin
      init_count <= init_count + 6'd1;
    end
  end

  assign init_active = init_count != 6'(INIT_CYCLES);
  assign init_row = init_count[4:0];

  // scan chains are stitched after placement, so the scan pins have no logic here
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = 16'd0;

  // axi4-lite clock
  logic axi_clk;

  rre_clock_gate u_axil_clock_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // memory bist
  logic        bist_enable;
  logic        bist_clear;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [1:0]  bist_pattern;
  logic [17:0] collar_fail;
  logic [17:0] bist_fail_vector;
  logic        axil_rst_n_registered;

  rre_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .axil_rst_n   (axil_rst_n_registered),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .fail_vector  (bist_fail_vector),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .collar_fail  (collar_fail)
  );

  // control
  logic                     core_ready;
  logic                     cfg_write_valid;
  logic [4:0]               cfg_write_bearer;
  logic [4:0]               cfg_write_data;
  logic                     cfg_read_request;
  logic [4:0]               cfg_read_bearer;
  logic                     cfg_read_done;
  logic [4:0]               cfg_read_data;
  logic [4:0]               duration_bearer;
  logic [DURATION_BITS-1:0] t_reassembly;
  logic [DURATION_BITS-1:0] t_reordering;
  logic                     ev_accepted;
  logic                     ev_delivered;
  logic                     ev_returned;
  logic                     ev_status;
  logic                     ev_discard_window;
  logic                     ev_discard_duplicate;
  logic                     ev_discard_span;
  logic                     ev_discard_lag;
  logic [NUM_BEARERS-1:0]   bearer_busy;

  assign core_ready = rst_n & core_rst_n & ~init_active;

  // a PDU whose slot is not yet drained waits in the lag queue, so none is discarded for lag
  assign ev_discard_lag = 1'b0;

  rre_control u_control (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .axi_clk               (axi_clk),
    .axil_rst_n            (axil_rst_n),
    .axi_clk_en            (axi_clk_en),
    .axil_rst_n_registered (axil_rst_n_registered),
    .hold                  (hold),
    .core_ready            (core_ready),
    .axil_awvalid          (axil_awvalid),
    .axil_awready          (axil_awready),
    .axil_awaddr           (axil_awaddr),
    .axil_wvalid           (axil_wvalid),
    .axil_wready           (axil_wready),
    .axil_wdata            (axil_wdata),
    .axil_wstrb            (axil_wstrb),
    .axil_bvalid           (axil_bvalid),
    .axil_bready           (axil_bready),
    .axil_bresp            (axil_bresp),
    .axil_arvalid          (axil_arvalid),
    .axil_arready          (axil_arready),
    .axil_araddr           (axil_araddr),
    .axil_rvalid           (axil_rvalid),
    .axil_rready           (axil_rready),
    .axil_rdata            (axil_rdata),
    .axil_rresp            (axil_rresp),
    .cfg_write_valid       (cfg_write_valid),
    .cfg_write_bearer      (cfg_write_bearer),
    .cfg_write_data        (cfg_write_data),
    .cfg_read_request      (cfg_read_request),
    .cfg_read_bearer       (cfg_read_bearer),
    .cfg_read_done         (cfg_read_done),
    .cfg_read_data         (cfg_read_data),
    .bearer_busy           (bearer_busy),
    .timer_bearer          (duration_bearer),
    .timer_t_reassembly    (t_reassembly),
    .timer_t_reordering    (t_reordering),
    .ev_accepted           (ev_accepted),
    .ev_delivered          (ev_delivered),
    .ev_returned           (ev_returned),
    .ev_status             (ev_status),
    .ev_discard_window     (ev_discard_window),
    .ev_discard_duplicate  (ev_discard_duplicate),
    .ev_discard_span       (ev_discard_span),
    .ev_discard_lag        (ev_discard_lag),
    .bist_done_status      (bist_done),
    .bist_fail_vector      (bist_fail_vector)
  );

  // configuration memory, zeroed rows ahead of the control unit's write
  logic        cfg_rd_en;
  logic [4:0]  cfg_rd_addr;
  logic [45:0] cfg_rd_data;
  logic        cfg_wr_en;
  logic [4:0]  cfg_wr_addr;
  logic [45:0] cfg_wr_data;

  assign cfg_wr_en = init_active | cfg_write_valid;
  assign cfg_wr_addr = init_active ? init_row : cfg_write_bearer;
  assign cfg_wr_data = init_active ? 46'd0 : 46'(cfg_write_data);

  // operation insertion and mac_ready
  logic       egress_room;
  logic       return_room;
  logic       backlog_high;
  logic       command_room;
  logic [COMMAND_DEPTH-1:0] command_held;
  logic [NUM_BEARERS-1:0]   drain_clear;
  logic       drain_starved;
  logic       flush_room;
  logic       reassembly_expiry_valid;
  logic [4:0] reassembly_expiry_bearer;
  logic       reassembly_expiry_ready;
  logic       reordering_expiry_valid;
  logic [4:0] reordering_expiry_bearer;
  logic       reordering_expiry_ready;
  logic       reassembly_start_valid;
  logic [4:0] reassembly_start_bearer;
  logic       reassembly_stop_valid;
  logic [4:0] reassembly_stop_bearer;
  logic       reordering_start_valid;
  logic [4:0] reordering_start_bearer;
  logic       reordering_stop_valid;
  logic [4:0] reordering_stop_bearer;
  logic       op_valid;
  logic [2:0] op_kind;
  logic [4:0] op_bearer;
  logic [2:0] op_index;
  logic [GENERATION_BITS-1:0] op_generation;
  logic [17:0] op_sn;
  logic        release_result_valid;
  logic [4:0]  release_result_bearer;
  logic        release_result_done;
  logic        late_mark_valid;
  logic [4:0]  late_mark_bearer;
  logic [17:0] late_mark_sn;
  logic [NUM_BEARERS-1:0][GENERATION_BITS-1:0] reassembly_generation;
  logic [NUM_BEARERS-1:0][GENERATION_BITS-1:0] reordering_generation;

  // no descriptor is accepted at an edge where the pin is low
  logic mac_ready_core;

  assign mac_ready = mac_ready_core & rst_n;

  rre_op_insert u_op_insert (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .hold                     (hold),
    .init_active              (init_active),
    .egress_room              (egress_room),
    .return_room              (return_room),
    .backlog_high             (backlog_high),
    .command_room             (command_room),
    .command_held             (command_held),
    .drain_clear              (drain_clear),
    .drain_starved            (drain_starved),
    .flush_room               (flush_room),
    .mac_valid                (mac_valid),
    .mac_ready                (mac_ready_core),
    .reassembly_expiry_valid  (reassembly_expiry_valid),
    .reassembly_expiry_bearer (reassembly_expiry_bearer),
    .reassembly_expiry_ready  (reassembly_expiry_ready),
    .reordering_expiry_valid  (reordering_expiry_valid),
    .reordering_expiry_bearer (reordering_expiry_bearer),
    .reordering_expiry_ready  (reordering_expiry_ready),
    .cfg_read_request         (cfg_read_request),
    .cfg_read_bearer          (cfg_read_bearer),
    .cfg_read_done            (cfg_read_done),
    .cfg_write_valid          (cfg_write_valid),
    .cfg_write_bearer         (cfg_write_bearer),
    .cfg_write_data           (cfg_write_data),
    .release_result_valid     (release_result_valid),
    .release_result_bearer    (release_result_bearer),
    .release_result_done      (release_result_done),
    .bearer_busy              (bearer_busy),
    .reassembly_start_valid   (reassembly_start_valid),
    .reassembly_start_bearer  (reassembly_start_bearer),
    .reassembly_stop_valid    (reassembly_stop_valid),
    .reassembly_stop_bearer   (reassembly_stop_bearer),
    .reordering_start_valid   (reordering_start_valid),
    .reordering_start_bearer  (reordering_start_bearer),
    .reordering_stop_valid    (reordering_stop_valid),
    .reordering_stop_bearer   (reordering_stop_bearer),
    .late_mark_valid          (late_mark_valid),
    .late_mark_bearer         (late_mark_bearer),
    .late_mark_sn             (late_mark_sn),
    .reassembly_generation    (reassembly_generation),
    .reordering_generation    (reordering_generation),
    .op_valid                 (op_valid),
    .op_kind                  (op_kind),
    .op_bearer                (op_bearer),
    .op_index                 (op_index),
    .op_generation            (op_generation),
    .op_sn                    (op_sn)
  );

  // A0
  logic        fifo_rd_en;
  logic [5:0]  fifo_rd_addr;
  logic [63:0] fifo_rd_data;
  logic        fifo_wr_en;
  logic [5:0]  fifo_wr_addr;
  logic [63:0] fifo_wr_data;
  logic [2:0]  a0_kind;
  logic [4:0]  a0_bearer;
  logic [2:0]  a0_index;
  logic [GENERATION_BITS-1:0] a0_generation;
  logic [5:0]  a0_fifo_index;
  logic [1:0]  a0_si;
  logic        a0_poll;
  logic [17:0] a0_rlc_sn;
  logic [15:0] a0_so;
  logic [2:0]  h2_kind;
  logic [4:0]  h2_bearer;
  logic [2:0]  h2_index;
  logic [GENERATION_BITS-1:0] h2_generation;
  logic [5:0]  h2_fifo_index;
  logic [1:0]  h2_si;
  logic [17:0] h2_rlc_sn;
  logic [15:0] h2_so;
  logic        h2_legal;
  logic        h2_am;
  logic [17:0] h2_sn_mask;
  logic        h2_pdcp_long;
  logic        h2_static_fail;
  logic [17:0] h2_rx_next;
  logic [6:0]  h2_rx_next_highest;

  rre_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .mac_valid     (mac_valid),
    .mac_ready     (mac_ready),
    .mac_desc      (mac_desc),
    .ev_accepted   (ev_accepted),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_bearer     (op_bearer),
    .op_index      (op_index),
    .op_generation (op_generation),
    .op_sn         (op_sn),
    .fifo_wr_en    (fifo_wr_en),
    .fifo_wr_addr  (fifo_wr_addr),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_rd_en    (fifo_rd_en),
    .fifo_rd_addr  (fifo_rd_addr),
    .h2_descriptor (h2_kind == KIND_DESCRIPTOR),
    .h2_fifo_index (h2_fifo_index),
    .a0_kind       (a0_kind),
    .a0_bearer     (a0_bearer),
    .a0_index      (a0_index),
    .a0_generation (a0_generation),
    .a0_fifo_index (a0_fifo_index),
    .a0_si         (a0_si),
    .a0_poll       (a0_poll),
    .a0_rlc_sn     (a0_rlc_sn),
    .a0_so         (a0_so)
  );

  // H1 and H2
  logic [4:0]  rlc_edge_bearer;
  logic [17:0] rlc_edge_rx_next;
  logic [6:0]  rlc_edge_rx_next_highest_low;
  logic        rlc_write_valid;
  logic [4:0]  rlc_write_bearer;
  logic [17:0] rlc_write_rx_next;
  logic [17:0] rlc_write_rx_next_highest;
  logic        poll_valid;
  logic [4:0]  poll_bearer;

  rre_header u_header (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .a0_kind                   (a0_kind),
    .a0_bearer                 (a0_bearer),
    .a0_index                  (a0_index),
    .a0_generation             (a0_generation),
    .a0_fifo_index             (a0_fifo_index),
    .a0_si                     (a0_si),
    .a0_poll                   (a0_poll),
    .a0_rlc_sn                 (a0_rlc_sn),
    .a0_so                     (a0_so),
    .cfg_rd_en                 (cfg_rd_en),
    .cfg_rd_addr               (cfg_rd_addr),
    .cfg_rd_data               (cfg_rd_data),
    .cfg_read_done             (cfg_read_done),
    .cfg_read_data             (cfg_read_data),
    .bearer_busy               (bearer_busy),
    .edge_bearer               (rlc_edge_bearer),
    .edge_rx_next              (rlc_edge_rx_next),
    .edge_rx_next_highest_low  (rlc_edge_rx_next_highest_low),
    .snoop_valid               (rlc_write_valid),
    .snoop_bearer              (rlc_write_bearer),
    .snoop_rx_next             (rlc_write_rx_next),
    .snoop_rx_next_highest_low (rlc_write_rx_next_highest[6:0]),
    .poll_valid                (poll_valid),
    .poll_bearer               (poll_bearer),
    .h2_kind                   (h2_kind),
    .h2_bearer                 (h2_bearer),
    .h2_index                  (h2_index),
    .h2_generation             (h2_generation),
    .h2_fifo_index             (h2_fifo_index),
    .h2_si                     (h2_si),
    .h2_rlc_sn                 (h2_rlc_sn),
    .h2_so                     (h2_so),
    .h2_legal                  (h2_legal),
    .h2_am                     (h2_am),
    .h2_sn_mask                (h2_sn_mask),
    .h2_pdcp_long              (h2_pdcp_long),
    .h2_static_fail            (h2_static_fail),
    .h2_rx_next                (h2_rx_next),
    .h2_rx_next_highest        (h2_rx_next_highest)
  );

  // R1 to R3
  logic             rlc_rd_en;
  logic [4:0]       rlc_rd_addr;
  logic [45:0]      rlc_rd_data;
  logic             rlc_wr_en;
  logic [4:0]       rlc_wr_addr;
  logic [45:0]      rlc_wr_data;
  logic [3:0]       seg_rd_en;
  logic [6:0]       seg_rd_addr;
  logic [3:0][63:0] seg_rd_data;
  logic [3:0]       seg_wr_en;
  logic [6:0]       seg_wr_addr;
  logic [63:0]      seg_context_wr_data;
  logic [63:0]      seg_coverage_wr_data;
  logic             return0_valid;
  logic [31:0]      return0_handle;
  logic             reassembly_cause_valid;
  logic [4:0]       reassembly_cause_bearer;
  logic             r3_pdu_valid;
  logic             r3_walk_valid;
  logic [GENERATION_BITS-1:0] r3_walk_generation;
  logic             r3_release_valid;
  logic [4:0]       r3_bearer;
  logic [31:0]      r3_handle;
  logic [13:0]      r3_length;
  logic [17:0]      r3_pdcp_sn;
  logic             r3_am;
  logic             r3_am_marked;
  logic             p3_dropped;
  logic             r3_pdcp_long;
  logic [4:0]       deliv_bearer;
  logic [17:0]      deliv_low;
  logic             deliv_write_valid;
  logic [4:0]       deliv_write_bearer;
  logic [17:0]      deliv_write_low;

  rre_reassembly u_reassembly (
    .clk                        (clk),
    .rst_n                      (core_rst_n),
    .init_active                (init_active),
    .init_row                   (init_row),
    .h2_kind                    (h2_kind),
    .h2_bearer                  (h2_bearer),
    .h2_index                   (h2_index),
    .h2_generation              (h2_generation),
    .h2_si                      (h2_si),
    .h2_rlc_sn                  (h2_rlc_sn),
    .h2_so                      (h2_so),
    .h2_legal                   (h2_legal),
    .h2_am                      (h2_am),
    .h2_sn_mask                 (h2_sn_mask),
    .h2_pdcp_long               (h2_pdcp_long),
    .h2_static_fail             (h2_static_fail),
    .h2_rx_next                 (h2_rx_next),
    .h2_rx_next_highest         (h2_rx_next_highest),
    .fifo_rd_data               (fifo_rd_data),
    .deliv_bearer               (deliv_bearer),
    .deliv_low                  (deliv_low),
    .deliv_write_valid          (deliv_write_valid),
    .deliv_write_bearer         (deliv_write_bearer),
    .deliv_write_low            (deliv_write_low),
    .rlc_rd_en                  (rlc_rd_en),
    .rlc_rd_addr                (rlc_rd_addr),
    .rlc_rd_data                (rlc_rd_data),
    .rlc_wr_en                  (rlc_wr_en),
    .rlc_wr_addr                (rlc_wr_addr),
    .rlc_wr_data                (rlc_wr_data),
    .seg_rd_en                  (seg_rd_en),
    .seg_rd_addr                (seg_rd_addr),
    .seg_rd_data                (seg_rd_data),
    .seg_wr_en                  (seg_wr_en),
    .seg_wr_addr                (seg_wr_addr),
    .seg_context_wr_data        (seg_context_wr_data),
    .seg_coverage_wr_data       (seg_coverage_wr_data),
    .edge_write_valid           (rlc_write_valid),
    .edge_write_bearer          (rlc_write_bearer),
    .edge_write_rx_next         (rlc_write_rx_next),
    .edge_write_rx_next_highest (rlc_write_rx_next_highest),
    .return0_valid              (return0_valid),
    .return0_handle             (return0_handle),
    .ev_discard_window          (ev_discard_window),
    .reassembly_start_valid     (reassembly_start_valid),
    .reassembly_start_bearer    (reassembly_start_bearer),
    .reassembly_stop_valid      (reassembly_stop_valid),
    .reassembly_stop_bearer     (reassembly_stop_bearer),
    .reassembly_cause_valid     (reassembly_cause_valid),
    .reassembly_cause_bearer    (reassembly_cause_bearer),
    .reassembly_generation      (reassembly_generation),
    .r3_pdu_valid               (r3_pdu_valid),
    .r3_walk_valid              (r3_walk_valid),
    .r3_walk_generation         (r3_walk_generation),
    .r3_release_valid           (r3_release_valid),
    .r3_bearer                  (r3_bearer),
    .r3_handle                  (r3_handle),
    .r3_length                  (r3_length),
    .r3_pdcp_sn                 (r3_pdcp_sn),
    .r3_am                      (r3_am),
    .r3_am_marked               (r3_am_marked),
    .p3_dropped                 (p3_dropped),
    .late_mark_valid            (late_mark_valid),
    .late_mark_bearer           (late_mark_bearer),
    .late_mark_sn               (late_mark_sn),
    .r3_pdcp_long               (r3_pdcp_long)
  );

  // P1 to P3
  logic        bitmap_rd_en;
  logic [5:0]  bitmap_rd_addr;
  logic [63:0] bitmap_rd_data;
  logic        bitmap_wr_en;
  logic [5:0]  bitmap_wr_addr;
  logic [63:0] bitmap_wr_data;
  logic [4:0]  pdcp_edge_bearer;
  logic [17:0] pdcp_edge_rx_next_low;
  logic [31:0] pdcp_edge_rx_deliv;
  logic [17:0] pdcp_edge_rx_reord_low;
  logic        pdcp_write_valid;
  logic [4:0]  pdcp_write_bearer;
  logic [31:0] pdcp_write_rx_next;
  logic [31:0] pdcp_write_rx_deliv;
  logic [31:0] pdcp_write_rx_reord;
  logic [4:0]  query_bearer;
  logic [5:0]  query_slot;
  logic        query_busy;
  logic        query_draining;
  logic        query_lag;
  logic        cut_valid;
  logic [4:0]  cut_bearer;
  logic [31:0] cut_handle;
  logic [13:0] cut_length;
  logic [12:0] cut_count;
  logic        store_valid;
  logic [4:0]  store_bearer;
  logic [5:0]  store_slot;
  logic [31:0] store_handle;
  logic [13:0] store_length;
  logic [12:0] store_count;
  logic        store_lag;
  logic        drain_valid;
  logic [4:0]  drain_bearer;
  logic [63:0] drain_mask;
  logic [5:0]  drain_first;
  logic [31:0] drain_count;
  logic        return1_valid;
  logic [31:0] return1_handle;
  logic [NUM_BEARERS-1:0] returning;

  rre_pdcp u_pdcp (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .init_active             (init_active),
    .init_row                (init_row),
    .r3_pdu_valid            (r3_pdu_valid),
    .r3_walk_valid           (r3_walk_valid),
    .r3_walk_generation      (r3_walk_generation),
    .r3_release_valid        (r3_release_valid),
    .r3_bearer               (r3_bearer),
    .r3_handle               (r3_handle),
    .r3_length               (r3_length),
    .r3_pdcp_sn              (r3_pdcp_sn),
    .r3_am                   (r3_am),
    .r3_am_marked            (r3_am_marked),
    .r3_pdcp_long            (r3_pdcp_long),
    .bitmap_rd_en            (bitmap_rd_en),
    .bitmap_rd_addr          (bitmap_rd_addr),
    .bitmap_rd_data          (bitmap_rd_data),
    .bitmap_wr_en            (bitmap_wr_en),
    .bitmap_wr_addr          (bitmap_wr_addr),
    .bitmap_wr_data          (bitmap_wr_data),
    .edge_bearer             (pdcp_edge_bearer),
    .edge_rx_next_low        (pdcp_edge_rx_next_low),
    .edge_rx_deliv           (pdcp_edge_rx_deliv),
    .edge_rx_reord_low       (pdcp_edge_rx_reord_low),
    .edge_write_valid        (pdcp_write_valid),
    .edge_write_bearer       (pdcp_write_bearer),
    .edge_write_rx_next      (pdcp_write_rx_next),
    .edge_write_rx_deliv     (pdcp_write_rx_deliv),
    .edge_write_rx_reord     (pdcp_write_rx_reord),
    .query_bearer            (query_bearer),
    .query_slot              (query_slot),
    .query_busy              (query_busy),
    .query_draining          (query_draining),
    .query_lag               (query_lag),
    .cut_valid               (cut_valid),
    .cut_bearer              (cut_bearer),
    .cut_handle              (cut_handle),
    .cut_length              (cut_length),
    .cut_count               (cut_count),
    .store_valid             (store_valid),
    .store_bearer            (store_bearer),
    .store_slot              (store_slot),
    .store_handle            (store_handle),
    .store_length            (store_length),
    .store_count             (store_count),
    .store_lag               (store_lag),
    .drain_valid             (drain_valid),
    .drain_bearer            (drain_bearer),
    .drain_mask              (drain_mask),
    .drain_first             (drain_first),
    .drain_count             (drain_count),
    .return1_valid           (return1_valid),
    .return1_handle          (return1_handle),
    .ev_discard_duplicate    (ev_discard_duplicate),
    .ev_discard_span         (ev_discard_span),
    .reordering_start_valid  (reordering_start_valid),
    .reordering_start_bearer (reordering_start_bearer),
    .reordering_stop_valid   (reordering_stop_valid),
    .reordering_stop_bearer  (reordering_stop_bearer),
    .reordering_generation   (reordering_generation),
    .release_result_valid    (release_result_valid),
    .release_result_bearer   (release_result_bearer),
    .release_result_done     (release_result_done),
    .returning               (returning)
  );

  // the reassembly unit snoops the RX_DELIV write for the store span of AM SDUs, and learns whether PDCP took an SDU
  assign deliv_write_valid = pdcp_write_valid;
  assign deliv_write_bearer = pdcp_write_bearer;
  assign deliv_write_low = pdcp_write_rx_deliv[17:0];
  assign p3_dropped = ev_discard_span | ev_discard_lag;

  // window edges
  logic [4:0]  timer_edge_bearer;
  logic [17:0] timer_rlc_rx_next;
  logic [17:0] timer_rlc_rx_next_highest;
  logic [31:0] timer_pdcp_rx_deliv;
  logic [31:0] timer_pdcp_rx_reord;
  logic [4:0]  delivery_bearer;
  logic [18:0] delivery_rx_deliv_high;

  rre_edge_regfile u_edge_regfile (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .rlc_read_bearer              (rlc_edge_bearer),
    .rlc_read_rx_next             (rlc_edge_rx_next),
    .rlc_read_rx_next_highest_low (rlc_edge_rx_next_highest_low),
    .pdcp_read_bearer             (pdcp_edge_bearer),
    .pdcp_read_rx_next_low        (pdcp_edge_rx_next_low),
    .pdcp_read_rx_deliv           (pdcp_edge_rx_deliv),
    .pdcp_read_rx_reord_low       (pdcp_edge_rx_reord_low),
    .reassembly_bearer            (deliv_bearer),
    .reassembly_rx_deliv_low      (deliv_low),
    .timer_bearer                 (timer_edge_bearer),
    .timer_rlc_rx_next            (timer_rlc_rx_next),
    .timer_rlc_rx_next_highest    (timer_rlc_rx_next_highest),
    .timer_pdcp_rx_deliv          (timer_pdcp_rx_deliv),
    .timer_pdcp_rx_reord          (timer_pdcp_rx_reord),
    .delivery_bearer              (delivery_bearer),
    .delivery_rx_deliv_high       (delivery_rx_deliv_high),
    .rlc_write_valid              (rlc_write_valid),
    .rlc_write_bearer             (rlc_write_bearer),
    .rlc_write_rx_next            (rlc_write_rx_next),
    .rlc_write_rx_next_highest    (rlc_write_rx_next_highest),
    .pdcp_write_valid             (pdcp_write_valid),
    .pdcp_write_bearer            (pdcp_write_bearer),
    .pdcp_write_rx_next           (pdcp_write_rx_next),
    .pdcp_write_rx_deliv          (pdcp_write_rx_deliv),
    .pdcp_write_rx_reord          (pdcp_write_rx_reord)
  );

  // timers
  logic        deadline_rd_en;
  logic [4:0]  deadline_rd_addr;
  logic [45:0] deadline_rd_data;
  logic        deadline_wr_en;
  logic [4:0]  deadline_wr_addr;
  logic [45:0] deadline_wr_data;

  rre_timer u_timer (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .init_active              (init_active),
    .init_row                 (init_row),
    .time_base                (time_base),
    .reassembly_start_valid   (reassembly_start_valid),
    .reassembly_start_bearer  (reassembly_start_bearer),
    .reassembly_stop_valid    (reassembly_stop_valid),
    .reassembly_stop_bearer   (reassembly_stop_bearer),
    .reordering_start_valid   (reordering_start_valid),
    .reordering_start_bearer  (reordering_start_bearer),
    .reordering_stop_valid    (reordering_stop_valid),
    .reordering_stop_bearer   (reordering_stop_bearer),
    .duration_bearer          (duration_bearer),
    .t_reassembly             (t_reassembly),
    .t_reordering             (t_reordering),
    .edge_bearer              (timer_edge_bearer),
    .edge_rlc_rx_next         (timer_rlc_rx_next),
    .edge_rlc_rx_next_highest (timer_rlc_rx_next_highest),
    .edge_pdcp_rx_deliv       (timer_pdcp_rx_deliv),
    .edge_pdcp_rx_reord       (timer_pdcp_rx_reord),
    .reassembly_expiry_valid  (reassembly_expiry_valid),
    .reassembly_expiry_bearer (reassembly_expiry_bearer),
    .reassembly_expiry_ready  (reassembly_expiry_ready),
    .reordering_expiry_valid  (reordering_expiry_valid),
    .reordering_expiry_bearer (reordering_expiry_bearer),
    .reordering_expiry_ready  (reordering_expiry_ready),
    .deadline_rd_en           (deadline_rd_en),
    .deadline_rd_addr         (deadline_rd_addr),
    .deadline_rd_data         (deadline_rd_data),
    .deadline_wr_en           (deadline_wr_en),
    .deadline_wr_addr         (deadline_wr_addr),
    .deadline_wr_data         (deadline_wr_data)
  );

  // delivery
  logic [7:0]       bank_en;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;
  logic             egress_rd_en;
  logic [5:0]       egress_rd_addr;
  logic [63:0]      egress_rd_data;
  logic             egress_wr_en;
  logic [5:0]       egress_wr_addr;
  logic [63:0]      egress_wr_data;

  // The output valids also fall with the raw pin, a cycle ahead of the registered core reset, so
  // that no transfer completes at an edge where rst_n is low. The pin is the last gate of each,
  // because its budget leaves 151 ps to the port, and the kept nets stop synthesis from folding it
  // into the register terms. A queue behind a port may still count the transfer as taken in that
  // cycle, which the core reset at the next edge clears with the queue.
  (* keep *) logic core_dec_valid;
  (* keep *) logic core_buf_valid;
  (* keep *) logic core_sts_valid;

  assign dec_valid = core_dec_valid & rst_n;
  assign buf_valid = core_buf_valid & rst_n;
  assign sts_valid = core_sts_valid & rst_n;

  rre_delivery u_delivery (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .hold                    (hold),
    .cut_valid               (cut_valid),
    .cut_bearer              (cut_bearer),
    .cut_handle              (cut_handle),
    .cut_length              (cut_length),
    .cut_count               (cut_count),
    .store_valid             (store_valid),
    .store_bearer            (store_bearer),
    .store_slot              (store_slot),
    .store_handle            (store_handle),
    .store_length            (store_length),
    .store_count             (store_count),
    .store_lag               (store_lag),
    .drain_valid             (drain_valid),
    .drain_bearer            (drain_bearer),
    .drain_mask              (drain_mask),
    .drain_first             (drain_first),
    .drain_count             (drain_count),
    .query_bearer            (query_bearer),
    .query_slot              (query_slot),
    .query_busy              (query_busy),
    .query_draining          (query_draining),
    .query_lag               (query_lag),
    .backlog_high            (backlog_high),
    .command_room            (command_room),
    .command_held            (command_held),
    .drain_clear             (drain_clear),
    .drain_starved           (drain_starved),
    .returning               (returning),
    .return0_valid           (return0_valid),
    .return0_handle          (return0_handle),
    .return1_valid           (return1_valid),
    .return1_handle          (return1_handle),
    .return_room             (return_room),
    .flush_room              (flush_room),
    .poll_valid              (poll_valid),
    .poll_bearer             (poll_bearer),
    .reassembly_cause_valid  (reassembly_cause_valid),
    .reassembly_cause_bearer (reassembly_cause_bearer),
    .egress_room             (egress_room),
    .delivery_bearer         (delivery_bearer),
    .delivery_rx_deliv_high  (delivery_rx_deliv_high),
    .bank_en                 (bank_en),
    .bank_we                 (bank_we),
    .bank_addr               (bank_addr),
    .bank_wdata              (bank_wdata),
    .bank_rdata              (bank_rdata),
    .egress_rd_en            (egress_rd_en),
    .egress_rd_addr          (egress_rd_addr),
    .egress_rd_data          (egress_rd_data),
    .egress_wr_en            (egress_wr_en),
    .egress_wr_addr          (egress_wr_addr),
    .egress_wr_data          (egress_wr_data),
    .dec_valid               (core_dec_valid),
    .dec_ready               (dec_ready),
    .dec_desc                (dec_desc),
    .buf_valid               (core_buf_valid),
    .buf_ready               (buf_ready),
    .buf_handle              (buf_handle),
    .sts_valid               (core_sts_valid),
    .sts_ready               (sts_ready),
    .sts_data                (sts_data),
    .ev_delivered            (ev_delivered),
    .ev_returned             (ev_returned),
    .ev_status               (ev_status)
  );

  // memories, BIST fail bits in the order of the interface
  rre_mem_2p_128x64 u_seg_mem0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rd_en        (seg_rd_en[0]),
    .rd_addr      (seg_rd_addr),
    .rd_data      (seg_rd_data[0]),
    .wr_en        (seg_wr_en[0]),
    .wr_addr      (seg_wr_addr),
    .wr_data      (seg_context_wr_data),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[0])
  );

  rre_mem_2p_128x64 u_seg_mem1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rd_en        (seg_rd_en[1]),
    .rd_addr      (seg_rd_addr),
    .rd_data      (seg_rd_data[1]),
    .wr_en        (seg_wr_en[1]),
    .wr_addr      (seg_wr_addr),
    .wr_data      (seg_coverage_wr_data),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[1])
  );

  rre_mem_2p_128x64 u_seg_mem2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rd_en        (seg_rd_en[2]),
    .rd_addr      (seg_rd_addr),
    .rd_data      (seg_rd_data[2]),
    .wr_en        (seg_wr_en[2]),
    .wr_addr      (seg_wr_addr),
    .wr_data      (seg_context_wr_data),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[2])
  );

  rre_mem_2p_128x64 u_seg_mem3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .rd_en        (seg_rd_en[3]),
    .rd_addr      (seg_rd_addr),
    .rd_data      (seg_rd_data[3]),
    .wr_en        (seg_wr_en[3]),
    .wr_addr      (seg_wr_addr),
    .wr_data      (seg_coverage_wr_data),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[3])
  );

  rre_mem_2p_32x46 u_cfg_mem (
    .clk          (clk),
    .test_mode    (test_mode),
    .rd_en        (cfg_rd_en),
    .rd_addr      (cfg_rd_addr),
    .rd_data      (cfg_rd_data),
    .wr_en        (cfg_wr_en),
    .wr_addr      (cfg_wr_addr),
    .wr_data      (cfg_wr_data),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[4])
  );

  rre_mem_2p_32x46 u_rlc_state_mem (
    .clk          (clk),
    .test_mode    (test_mode),
    .rd_en        (rlc_rd_en),
    .rd_addr      (rlc_rd_addr),
    .rd_data      (rlc_rd_data),
    .wr_en        (rlc_wr_en),
    .wr_addr      (rlc_wr_addr),
    .wr_data      (rlc_wr_data),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[5])
  );

  rre_mem_2p_32x46 u_deadline_mem (
    .clk          (clk),
    .test_mode    (test_mode),
    .rd_en        (deadline_rd_en),
    .rd_addr      (deadline_rd_addr),
    .rd_data      (deadline_rd_data),
    .wr_en        (deadline_wr_en),
    .wr_addr      (deadline_wr_addr),
    .wr_data      (deadline_wr_data),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[6])
  );

  rre_mem_2p_64x64 u_bitmap_mem (
    .clk          (clk),
    .test_mode    (test_mode),
    .rd_en        (bitmap_rd_en),
    .rd_addr      (bitmap_rd_addr),
    .rd_data      (bitmap_rd_data),
    .wr_en        (bitmap_wr_en),
    .wr_addr      (bitmap_wr_addr),
    .wr_data      (bitmap_wr_data),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[7])
  );

  rre_mem_2p_64x64 u_ingress_fifo_mem (
    .clk          (clk),
    .test_mode    (test_mode),
    .rd_en        (fifo_rd_en),
    .rd_addr      (fifo_rd_addr),
    .rd_data      (fifo_rd_data),
    .wr_en        (fifo_wr_en),
    .wr_addr      (fifo_wr_addr),
    .wr_data      (fifo_wr_data),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[8])
  );

  rre_mem_2p_64x64 u_egress_fifo_mem (
    .clk          (clk),
    .test_mode    (test_mode),
    .rd_en        (egress_rd_en),
    .rd_addr      (egress_rd_addr),
    .rd_data      (egress_rd_data),
    .wr_en        (egress_wr_en),
    .wr_addr      (egress_wr_addr),
    .wr_data      (egress_wr_data),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[9])
  );

  rre_mem_1p_256x64 u_bank_mem0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .en           (bank_en[0]),
    .we           (bank_we[0]),
    .addr         (bank_addr[0]),
    .wdata        (bank_wdata[0]),
    .rdata        (bank_rdata[0]),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[10])
  );

  rre_mem_1p_256x64 u_bank_mem1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .en           (bank_en[1]),
    .we           (bank_we[1]),
    .addr         (bank_addr[1]),
    .wdata        (bank_wdata[1]),
    .rdata        (bank_rdata[1]),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[11])
  );

  rre_mem_1p_256x64 u_bank_mem2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .en           (bank_en[2]),
    .we           (bank_we[2]),
    .addr         (bank_addr[2]),
    .wdata        (bank_wdata[2]),
    .rdata        (bank_rdata[2]),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[12])
  );

  rre_mem_1p_256x64 u_bank_mem3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .en           (bank_en[3]),
    .we           (bank_we[3]),
    .addr         (bank_addr[3]),
    .wdata        (bank_wdata[3]),
    .rdata        (bank_rdata[3]),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[13])
  );

  rre_mem_1p_256x64 u_bank_mem4 (
    .clk          (clk),
    .test_mode    (test_mode),
    .en           (bank_en[4]),
    .we           (bank_we[4]),
    .addr         (bank_addr[4]),
    .wdata        (bank_wdata[4]),
    .rdata        (bank_rdata[4]),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[14])
  );

  rre_mem_1p_256x64 u_bank_mem5 (
    .clk          (clk),
    .test_mode    (test_mode),
    .en           (bank_en[5]),
    .we           (bank_we[5]),
    .addr         (bank_addr[5]),
    .wdata        (bank_wdata[5]),
    .rdata        (bank_rdata[5]),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[15])
  );

  rre_mem_1p_256x64 u_bank_mem6 (
    .clk          (clk),
    .test_mode    (test_mode),
    .en           (bank_en[6]),
    .we           (bank_we[6]),
    .addr         (bank_addr[6]),
    .wdata        (bank_wdata[6]),
    .rdata        (bank_rdata[6]),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[16])
  );

  rre_mem_1p_256x64 u_bank_mem7 (
    .clk          (clk),
    .test_mode    (test_mode),
    .en           (bank_en[7]),
    .we           (bank_we[7]),
    .addr         (bank_addr[7]),
    .wdata        (bank_wdata[7]),
    .rdata        (bank_rdata[7]),
    .bist_enable  (bist_enable),
    .bist_clear   (bist_clear),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_fail    (collar_fail[17])
  );

endmodule
