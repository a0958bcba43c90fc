module rre_control
  import rre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axil_rst_n,
  input  logic         axi_clk_en,
  output logic         axil_rst_n_registered,
  input  logic         hold,
  input  logic         core_ready,

  // axi4-lite slave, byte offsets and reserved data bits unused
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // bearer configuration macro
  output logic         cfg_write_valid,
  output logic [4:0]   cfg_write_bearer,
  output logic [4:0]   cfg_write_data,
  output logic         cfg_read_request,
  output logic [4:0]   cfg_read_bearer,
  input  logic         cfg_read_done,
  input  logic [4:0]   cfg_read_data,

  // bearers whose release is under way, read in CFG0 bit 5
  input  logic [NUM_BEARERS-1:0] bearer_busy,

  // timer durations
  input  logic [4:0]   timer_bearer,
  output logic [11:0]  timer_t_reassembly,
  output logic [11:0]  timer_t_reordering,

  // events
  input  logic         ev_accepted,
  input  logic         ev_delivered,
  input  logic         ev_returned,
  input  logic         ev_status,
  input  logic         ev_discard_window,
  input  logic         ev_discard_duplicate,
  input  logic         ev_discard_span,
  input  logic         ev_discard_lag,

  // mbist status
  input  logic         bist_done_status,
  input  logic [17:0]  bist_fail_vector
);

  localparam logic [31:0] IDENTIFIER = 32'h5252_4501;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // register map, word addresses
  localparam logic [9:0] WORD_IDENTIFIER = 10'h000;
  localparam logic [9:0] WORD_BEARERS    = 10'h001;
  localparam logic [9:0] WORD_BIST       = 10'h004;
  localparam logic [9:0] WORD_BIST_FAIL  = 10'h005;
  localparam logic [6:0] BLOCK_COUNTERS  = 7'h01;
  localparam logic [3:0] BLOCK_CONFIG    = 4'h1;

  function automatic logic bearer_legal(input logic [4:0] bearer);
    return 6'(bearer) < 6'(NUM_BEARERS);
  endfunction

  function automatic logic address_legal(input logic [11:2] address);
    logic fixed;
    logic counter;
    logic config_register;
    fixed = (address == WORD_IDENTIFIER) | (address == WORD_BEARERS) | (address == WORD_BIST) | (address == WORD_BIST_FAIL);
    counter = address[11:5] == BLOCK_COUNTERS;
    config_register = (address[11:8] == BLOCK_CONFIG) & bearer_legal(address[7:3]);
    return fixed | counter | config_register;
  endfunction

  // axi cycle phase, high in the first core cycle of every axi_clk cycle
  logic axi_phase;

  always_ff @(posedge clk) begin
    axi_phase <= axi_clk_en;
  end

  // axil_rst_n for core-domain logic
  always_ff @(posedge axi_clk) begin
    axil_rst_n_registered <= axil_rst_n;
  end

  // write address and data holding
  logic        aw_full;
  logic        w_full;
  logic [11:2] write_address;
  logic [23:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_request;
  logic        aw_handshake;
  logic        w_handshake;

  assign aw_handshake = axil_awvalid & axil_awready;
  assign w_handshake = axil_wvalid & axil_wready;
  assign write_request = aw_full & w_full;

  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_address <= axil_awaddr[11:2];
    end
  end

  // only the configuration fields are held
  always_ff @(posedge axi_clk) begin
    if (w_handshake) begin
      write_data <= {axil_wdata[27:16], axil_wdata[11:0]};
      write_strobe <= axil_wstrb;
    end
  end

  // write channels and response
  logic awready_q;
  logic wready_q;
  logic [1:0] bresp_q;
  logic b_pending;
  logic aw_full_next;
  logic w_full_next;
  logic b_pending_next;
  logic b_handshake;

  assign b_handshake = axil_bvalid & axil_bready;
  assign aw_full_next = (aw_full | aw_handshake) & ~write_request;
  assign w_full_next = (w_full | w_handshake) & ~write_request;
  assign b_pending_next = write_request | (b_pending & ~b_handshake);

  always_ff @(posedge axi_clk) begin
    if (!axil_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      b_pending <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bresp_q <= OKAY;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      b_pending <= b_pending_next;
      awready_q <= ~aw_full_next & ~b_pending_next & core_ready;
      wready_q <= ~w_full_next & ~b_pending_next & core_ready;
      if (write_request) begin
        bresp_q <= (address_legal(write_address) & core_ready) ? OKAY : SLVERR;
      end
    end
  end

  // the core takes a write at the one middle edge of its request cycle
  logic       write_now;
  logic [4:0] write_bearer;
  logic       write_config;
  logic       write_counters;

  assign write_now = write_request & axi_phase;
  assign write_bearer = write_address[7:3];
  assign write_config = (write_address[11:8] == BLOCK_CONFIG) & bearer_legal(write_bearer);
  assign write_counters = write_address[11:5] == BLOCK_COUNTERS;

  // event counters
  logic [7:0]  events;
  logic [31:0] counters [8];

  // events are registered once, because the port handshakes behind them arrive late in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= 8'd0;
    end else begin
      events <= {ev_discard_lag, ev_status, ev_discard_span, ev_discard_duplicate, ev_discard_window, ev_returned, ev_delivered, ev_accepted};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic clear;

    assign clear = write_now & write_counters & (write_address[4:2] == 3'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counters[i] <= 32'd0;
      end else if (clear) begin
        counters[i] <= 32'(events[i]);
      end else begin
        counters[i] <= counters[i] + 32'(events[i]);
      end
    end
  end

  // timer durations (cfg1)
  logic [11:0] t_reassembly [NUM_BEARERS];
  logic [11:0] t_reordering [NUM_BEARERS];

  for (genvar b = 0; b < NUM_BEARERS; b++) begin : g_duration
    logic update;

    assign update = write_now & write_config & write_address[2] & (write_bearer == 5'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        t_reassembly[b] <= 12'd0;
        t_reordering[b] <= 12'd0;
      end else if (update) begin
        if (write_strobe[0]) begin
          t_reassembly[b][7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          t_reassembly[b][11:8] <= write_data[11:8];
        end
        if (write_strobe[2]) begin
          t_reordering[b][7:0] <= write_data[19:12];
        end
        if (write_strobe[3]) begin
          t_reordering[b][11:8] <= write_data[23:20];
        end
      end
    end
  end

  assign timer_t_reassembly = t_reassembly[timer_bearer];
  assign timer_t_reordering = t_reordering[timer_bearer];

  // cfg0 write, held in the configuration macro
  logic cfg_write_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write_valid_q <= 1'b0;
    end else begin
      cfg_write_valid_q <= write_now & write_config & ~write_address[2] & write_strobe[0];
    end
  end

  // cfg0 rows are cleared after every reset, one bearer a cycle, before core_ready
  logic       clearing;
  logic [4:0] clear_bearer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_bearer <= 5'd0;
    end else if (clearing) begin
      clear_bearer <= clear_bearer + 5'd1;
      if (clear_bearer == 5'(NUM_BEARERS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // bearer and data stay in their axi registers until the response is taken
  assign cfg_write_valid = clearing | cfg_write_valid_q;
  assign cfg_write_bearer = clearing ? clear_bearer : write_bearer;
  assign cfg_write_data = clearing ? 5'd0 : write_data[4:0];

  // read address holding
  logic        ar_handshake;
  logic [11:2] read_address;
  logic [4:0]  read_bearer;
  logic        read_config;
  logic        read_cfg0;

  assign ar_handshake = axil_arvalid & axil_arready;
  assign read_bearer = read_address[7:3];
  assign read_config = (read_address[11:8] == BLOCK_CONFIG) & bearer_legal(read_bearer);
  assign read_cfg0 = read_config & ~read_address[2];

  always_ff @(posedge axi_clk) begin
    if (ar_handshake) begin
      read_address <= axil_araddr[11:2];
    end
  end

  // cfg0 read through the core
  logic       read_issue;
  logic       read_issue_now;
  logic       cfg_read_request_q;
  logic       answer_valid;
  logic [4:0]  answer_data;
  logic        answer_busy;
  logic [31:0] busy_space;
  logic       core_busy;

  assign read_issue_now = read_issue & axi_phase & read_cfg0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_read_request_q <= 1'b0;
    end else if (read_issue_now) begin
      cfg_read_request_q <= 1'b1;
    end else if (cfg_read_done) begin
      cfg_read_request_q <= 1'b0;
    end
  end

  // the answer waits for the next axi_clk edge, which takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else if (cfg_read_request_q && cfg_read_done) begin
      answer_valid <= 1'b1;
    end else if (!axi_phase) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read_request_q && cfg_read_done) begin
      answer_data <= cfg_read_data;
      answer_busy <= busy_space[read_bearer];
    end
  end

  assign busy_space = 32'(bearer_busy);
  assign core_busy = cfg_read_request_q | answer_valid;
  assign cfg_read_request = cfg_read_request_q;
  assign cfg_read_bearer = read_bearer;

  // register read
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    if (read_address == WORD_IDENTIFIER) begin
      read_word = IDENTIFIER;
    end
    if (read_address == WORD_BEARERS) begin
      read_word = 32'(NUM_BEARERS);
    end
    if (read_address == WORD_BIST) begin
      read_word = {30'd0, |bist_fail_vector, bist_done_status};
    end
    if (read_address == WORD_BIST_FAIL) begin
      read_word = 32'(bist_fail_vector);
    end
    if (read_address[11:5] == BLOCK_COUNTERS) begin
      read_word = counters[read_address[4:2]];
    end
    if (read_config && read_address[2]) begin
      read_word = {4'd0, t_reordering[read_bearer], 4'd0, t_reassembly[read_bearer]};
    end
    if (read_cfg0) begin
      read_word = answer_valid ? {26'd0, answer_busy, answer_data} : 32'd0;
    end
  end

  // read channels and response
  logic        arready_q;
  logic        read_wait;
  logic        r_pending;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        read_complete;
  logic        read_wait_next;
  logic        read_issue_next;
  logic        r_pending_next;
  logic        r_handshake;

  // a cfg0 read that lost its request to rst_n completes with data 0
  assign read_complete = (read_issue | read_wait) & (~read_cfg0 | answer_valid | ~cfg_read_request_q);
  assign r_handshake = axil_rvalid & axil_rready;
  assign read_issue_next = ar_handshake;
  assign read_wait_next = (read_issue | read_wait) & ~read_complete;
  assign r_pending_next = read_complete | (r_pending & ~r_handshake);

  always_ff @(posedge axi_clk) begin
    if (!axil_rst_n) begin
      arready_q <= 1'b0;
      read_issue <= 1'b0;
      read_wait <= 1'b0;
      r_pending <= 1'b0;
      rresp_q <= OKAY;
    end else begin
      arready_q <= ~read_issue_next & ~read_wait_next & ~r_pending_next & ~core_busy & core_ready;
      read_issue <= read_issue_next;
      read_wait <= read_wait_next;
      r_pending <= r_pending_next;
      if (read_complete) begin
        rresp_q <= (address_legal(read_address) & core_ready) ? OKAY : SLVERR;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_complete) begin
      rdata_q <= core_ready ? read_word : 32'd0;
    end
  end

  // the readies follow rst_n through core_ready at the next axi_clk edge, because a
  // raw rst_n path would leave 116 ps against their 1,060 ps output budget; an access
  // taken at the edge where rst_n is first low is answered with slverr
  // hold gates the outputs, because a scan load can leave any value in the registers
  assign axil_awready = awready_q & axil_rst_n & ~hold;
  assign axil_wready = wready_q & axil_rst_n & ~hold;
  assign axil_arready = arready_q & axil_rst_n & ~hold;
  assign axil_bvalid = b_pending & axil_rst_n & ~hold;
  assign axil_bresp = bresp_q;
  assign axil_rvalid = r_pending & axil_rst_n & ~hold;
  assign axil_rdata = rdata_q;
  assign axil_rresp = rresp_q;

endmodule
