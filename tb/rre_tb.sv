`timescale 1ns/1ps

module rre_tb;

  import rre_pkg::*;
  import rre_model_pkg::*;
  import rre_scoreboard_pkg::*;
  import rre_stimulus_pkg::*;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         axi_clk_en = 0;
  logic         axil_rst_n = 0;
  logic         mac_valid = 0;
  logic         mac_ready;
  logic [127:0] mac_desc = 0;
  logic         dec_valid;
  logic         dec_ready = 0;
  logic [127:0] dec_desc;
  logic         buf_valid;
  logic         buf_ready = 0;
  logic [31:0]  buf_handle;
  logic         sts_valid;
  logic         sts_ready = 0;
  logic [63:0]  sts_data;
  logic         axil_awvalid = 0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = 0;
  logic         axil_wvalid = 0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = 0;
  logic [3:0]   axil_wstrb = 0;
  logic         axil_bvalid;
  logic         axil_bready = 0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = 0;
  logic         axil_rvalid;
  logic         axil_rready = 0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [15:0]  time_base = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;
  logic         bist_mode = 0;
  logic         bist_start = 0;
  logic         bist_done;
  logic         bist_fail;

  rre dut (.*);

  // register map
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_BEARERS     = 12'h004;
  localparam bit [11:0] REG_BIST_STATUS = 12'h010;
  localparam bit [11:0] REG_BIST_FAIL   = 12'h014;
  localparam bit [11:0] REG_COUNTERS    = 12'h020;
  localparam bit [31:0] ID_VALUE        = 32'h5252_4501;
  localparam bit [31:0] CFG0_MASK       = 32'h0000_001F;
  localparam bit [31:0] CFG1_MASK       = 32'h0FFF_0FFF;
  localparam bit [1:0]  OKAY            = 2'b00;
  localparam bit [1:0]  SLVERR          = 2'b10;
  // marks an access dropped by the axi4-lite reset, never a response of the block
  localparam bit [1:0]  DROPPED         = 2'b11;

  localparam int ACCEPTED           = 0;
  localparam int DELIVERED          = 1;
  localparam int RETURNED           = 2;
  localparam int WINDOW_DISCARDS    = 3;
  localparam int DUPLICATE_DISCARDS = 4;
  localparam int SPAN_DISCARDS      = 5;
  localparam int STATUS_TRIGGERS    = 6;
  localparam int LAG_DISCARDS       = 7;

  function automatic bit [11:0] cfg0_address(int b);
    return 12'h100 + 12'(8 * b);
  endfunction

  function automatic bit [11:0] cfg1_address(int b);
    return 12'h104 + 12'(8 * b);
  endfunction

  rre_model      model = new();
  rre_scoreboard board = new(model);
  rre_stimulus   stimulus = new();
  string         test_name;
  int            errors = 0;
  longint        cycle = 0;
  longint        watchdog = 400000;

  // each seed of the random run and each directed case prints its own first errors
  int            shown_from = 0;

  function automatic void fail(string message);
    errors++;
    if (errors - shown_from <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // clock
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the strobe is high in every second core cycle
  always @(negedge clk)
    axi_clk_en <= ~axi_clk_en;

  // descriptors at mac_*, in the order offered
  bit     mac_fired = 0;
  bit     mac_driver_on = 1;
  int     mac_bubble_percent = 0;
  longint mac_accepts = 0;

  always @(negedge clk) begin
    if (mac_driver_on && (!mac_valid || mac_fired)) begin
      offer_t item;
      mac_fired = 0;
      mac_valid = 0;
      mac_desc = {$urandom(), $urandom(), $urandom(), $urandom()};
      if (stimulus.offers.size() > 0 && $urandom_range(99) >= mac_bubble_percent) begin
        item = stimulus.offers.pop_front();
        if (!item.idle) begin
          mac_valid = 1;
          mac_desc = item.desc;
        end
      end
    end
  end

  // output readies
  int dec_percent = 100;
  int buf_percent = 100;
  int sts_percent = 100;
  bit ready_driver_on = 1;

  always @(negedge clk) begin
    if (ready_driver_on) begin
      dec_ready = $urandom_range(99) < dec_percent;
      buf_ready = $urandom_range(99) < buf_percent;
      sts_ready = $urandom_range(99) < sts_percent;
    end
  end

  // monitor
  bit         started = 0;
  bit         previous_rst_n = 1;
  bit         previous_axi_clk_en = 0;
  bit         axi_edge_seen = 0;
  bit         mac_ready_seen = 0;
  int         rst_low_edges = 0;

  bit         axi_aw_fired = 0;
  bit         axi_w_fired = 0;
  bit         axi_b_fired = 0;
  bit         axi_ar_fired = 0;
  bit         axi_r_fired = 0;
  bit [1:0]   axi_b_resp;
  bit [1:0]   axi_r_resp;
  bit [31:0]  axi_r_data;
  bit         axi_accept_in_reset = 0;

  bit         mac_hold = 0;
  bit [127:0] mac_hold_desc;
  bit         dec_hold = 0;
  bit [127:0] dec_hold_desc;
  bit         buf_hold = 0;
  bit [31:0]  buf_hold_handle;
  bit         sts_hold = 0;
  bit [63:0]  sts_hold_data;

  // a race whose order the specification leaves free is judged by its test, not by the model
  bit         scoreboard_on = 1;
  bit [63:0]  race_delivered [$];
  bit [31:0]  race_returned [$];
  bit [31:0]  race_base [32];

  // first t-Reassembly trigger of each bearer since a case set them to -1
  longint     reassembly_trigger_at [32];

  bit         b_hold = 0;
  bit [1:0]   b_hold_resp;
  bit         r_hold = 0;
  bit [33:0]  r_hold_data;

  always @(posedge clk) begin
    cycle++;
    board.cycle = cycle;
    if (cycle > watchdog) begin
      fail("watchdog expired");
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (errors + board.errors >= 100000) begin
      $display("BENCH FAIL after %0d errors", errors + board.errors);
      $finish;
    end

    // the generated clock rests on the strobe
    if (cycle > 1 && axi_clk_en == previous_axi_clk_en)
      fail("axi_clk_en did not alternate");
    previous_axi_clk_en = axi_clk_en;
    axi_edge_seen = axi_clk_en;

    // no port accepts a transfer in reset, except the first axi_clk edge at which rst_n is low
    if (axi_clk_en)
      rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    if (!rst_n && mac_ready)
      fail("mac_ready high while rst_n is low");
    if (!rst_n && (dec_valid || buf_valid || sts_valid))
      fail($sformatf("output valid high while rst_n is low (dec %0d buf %0d sts %0d)", dec_valid, buf_valid, sts_valid));
    if (axi_clk_en && (!axil_rst_n || rst_low_edges > 1) && (axil_awready || axil_wready || axil_arready))
      fail($sformatf("axi4-lite ready high (aw %0d w %0d ar %0d) with rst_n low for %0d axi_clk edges, axil_rst_n %0d",
                     axil_awready, axil_wready, axil_arready, rst_low_edges, axil_rst_n));

    // ports are held in test and bist mode
    if ((bist_mode || test_mode)
        && (mac_ready || dec_valid || buf_valid || sts_valid || axil_awready || axil_wready
            || axil_arready || axil_bvalid || axil_rvalid))
      fail("a functional valid or ready is high in test or bist mode");

    if (!rst_n && previous_rst_n)
      board.core_reset();
    if (rst_n && !previous_rst_n)
      started = 1;
    previous_rst_n = rst_n;
    mac_ready_seen = mac_ready;

    // ingress
    if (started && mac_hold && rst_n && (!mac_valid || mac_desc != mac_hold_desc))
      fail("bench dropped mac_valid or changed mac_desc before mac_ready");
    mac_hold = rst_n && mac_valid && !mac_ready;
    mac_hold_desc = mac_desc;
    if (mac_valid && mac_ready) begin
      mac_fired = 1;
      mac_accepts++;
      if (started && rst_n && !bist_mode && !test_mode && scoreboard_on)
        board.accept(mac_desc);
    end

    // egress
    if (dec_hold && rst_n && (!dec_valid || dec_desc != dec_hold_desc))
      fail($sformatf("dec_valid fell or dec_desc changed before dec_ready: %h then %0d %h",
                     dec_hold_desc, dec_valid, dec_desc));
    dec_hold = rst_n && dec_valid && !dec_ready;
    dec_hold_desc = dec_desc;
    if (started && dec_valid && dec_ready && scoreboard_on)
      board.delivery(dec_desc, !rst_n);
    else if (started && dec_valid && dec_ready)
      race_delivered.push_back({dec_desc[DEC_COUNT_LSB +: COUNT_BITS], dec_desc[DEC_HANDLE_LSB +: HANDLE_BITS]});

    // buffer return
    if (buf_hold && rst_n && (!buf_valid || buf_handle != buf_hold_handle))
      fail($sformatf("buf_valid fell or buf_handle changed before buf_ready: %h then %0d %h",
                     buf_hold_handle, buf_valid, buf_handle));
    buf_hold = rst_n && buf_valid && !buf_ready;
    buf_hold_handle = buf_handle;
    if (started && buf_valid && buf_ready && scoreboard_on)
      board.give_back(buf_handle, !rst_n);
    else if (started && buf_valid && buf_ready)
      race_returned.push_back(buf_handle);

    // status
    if (sts_hold && rst_n && (!sts_valid || sts_data != sts_hold_data))
      fail($sformatf("sts_valid fell or sts_data changed before sts_ready: %h then %0d %h",
                     sts_hold_data, sts_valid, sts_data));
    sts_hold = rst_n && sts_valid && !sts_ready;
    sts_hold_data = sts_data;
    if (started && rst_n && sts_valid && sts_ready && scoreboard_on)
      board.trigger(sts_data);
    if (started && rst_n && sts_valid && sts_ready && sts_data[STS_CAUSE_LSB + CAUSE_REASSEMBLY]
        && reassembly_trigger_at[sts_data[STS_BEARER_LSB +: BEARER_BITS]] < 0)
      reassembly_trigger_at[sts_data[STS_BEARER_LSB +: BEARER_BITS]] = cycle;

    // axi4-lite, at the edges of axi_clk
    if (axi_clk_en) begin
      axi_aw_fired = axil_awvalid && axil_awready;
      axi_w_fired = axil_wvalid && axil_wready;
      axi_b_fired = axil_bvalid && axil_bready;
      axi_b_resp = axil_bresp;
      axi_ar_fired = axil_arvalid && axil_arready;
      axi_r_fired = axil_rvalid && axil_rready;
      axi_r_data = axil_rdata;
      axi_r_resp = axil_rresp;
      axi_accept_in_reset = !rst_n;
      if (started && b_hold && axil_rst_n && (!axil_bvalid || axil_bresp != b_hold_resp))
        fail("axil_bvalid fell or axil_bresp changed before axil_bready");
      if (started && r_hold && axil_rst_n && (!axil_rvalid || {axil_rresp, axil_rdata} != r_hold_data))
        fail("axil_rvalid fell or the read data changed before axil_rready");
      b_hold = axil_rst_n && axil_bvalid && !axil_bready;
      b_hold_resp = axil_bresp;
      r_hold = axil_rst_n && axil_rvalid && !axil_rready;
      r_hold_data = {axil_rresp, axil_rdata};
    end

    if (started && scoreboard_on)
      board.reconcile();
  end

  // axi4-lite master, one access at a time from a queue of requests
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        w_lag;
    int        response_wait;
  } axi_request_t;

  axi_request_t axi_requests [$];
  bit [34:0]    axi_results [int];
  int           axi_issued = 0;
  int           axi_started = 0;
  int           axi_done = 0;

  task automatic wait_axi_edge();
    do
      @(negedge clk);
    while (!axi_edge_seen);
  endtask

  initial begin : axi_master
    forever begin
      axi_request_t request;
      bit aborted;
      bit [1:0] response;
      bit [31:0] data;
      bit late;
      int steps;
      wait (axi_issued > axi_started);
      axi_started++;
      request = axi_requests.pop_front();
      aborted = 0;
      late = 0;
      response = DROPPED;
      data = 0;
      steps = 0;
      if (request.write) begin
        bit aw_done;
        bit w_done;
        int aw_step;
        int w_step;
        aw_done = 0;
        w_done = 0;
        aw_step = request.w_lag < 0 ? -request.w_lag : 0;
        w_step = request.w_lag > 0 ? request.w_lag : 0;
        axil_bready = request.response_wait == 0;
        while (!(aw_done && w_done) && !aborted) begin
          if (!aw_done && steps >= aw_step) begin
            axil_awvalid = 1;
            axil_awaddr = request.address;
          end
          if (!w_done && steps >= w_step) begin
            axil_wvalid = 1;
            axil_wdata = request.data;
            axil_wstrb = request.strobe;
          end
          wait_axi_edge();
          steps++;
          if (axil_awvalid && axi_aw_fired) begin
            aw_done = 1;
            late = late | axi_accept_in_reset;
            axil_awvalid = 0;
            axil_awaddr = 12'($urandom());
          end
          if (axil_wvalid && axi_w_fired) begin
            w_done = 1;
            late = late | axi_accept_in_reset;
            axil_wvalid = 0;
            axil_wdata = $urandom();
          end
          aborted = !axil_rst_n || steps > 400;
        end
      end else begin
        axil_arvalid = 1;
        axil_araddr = request.address;
        axil_rready = request.response_wait == 0;
        while (!aborted) begin
          wait_axi_edge();
          steps++;
          if (axi_ar_fired) begin
            late = axi_accept_in_reset;
            break;
          end
          aborted = !axil_rst_n || steps > 400;
        end
        axil_arvalid = 0;
        axil_araddr = 12'($urandom());
      end
      if (steps > 400)
        fail($sformatf("axi4-lite access of %h not accepted", request.address));
      steps = 0;
      while (!aborted) begin
        if (steps >= request.response_wait) begin
          axil_bready = request.write;
          axil_rready = !request.write;
        end
        wait_axi_edge();
        steps++;
        if (request.write && axil_bready && axi_b_fired) begin
          response = axi_b_resp;
          break;
        end
        if (!request.write && axil_rready && axi_r_fired) begin
          response = axi_r_resp;
          data = axi_r_data;
          break;
        end
        aborted = !axil_rst_n || steps > 400;
        if (steps > 400)
          fail($sformatf("axi4-lite access of %h got no response", request.address));
      end
      axil_awvalid = 0;
      axil_wvalid = 0;
      axil_arvalid = 0;
      axil_bready = 0;
      axil_rready = 0;
      axi_done++;
      axi_results[axi_done] = {late, response, data};
    end
  end

  bit axi_late;

  task automatic axi_access(input bit write, input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe,
                            input int w_lag, input int response_wait, output bit [31:0] data, output bit [1:0] response);
    axi_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = value;
    request.strobe = strobe;
    request.w_lag = w_lag;
    request.response_wait = response_wait;
    axi_requests.push_back(request);
    axi_issued++;
    ticket = axi_issued;
    wait (axi_done >= ticket);
    {axi_late, response, data} = axi_results[ticket];
    axi_results.delete(ticket);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe,
                           output bit [1:0] response, input int w_lag = 0, input int b_wait = 0);
    bit [31:0] data;
    axi_access(1, address, value, strobe, w_lag, b_wait, data, response);
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          input int r_wait = 0);
    axi_access(0, address, 0, 0, 0, r_wait, data, response);
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] value, bit [1:0] expected_response = OKAY);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != expected_response || data != value)
      fail($sformatf("read of %h gave %h response %0d, expected %h response %0d",
                     address, data, response, value, expected_response));
  endtask

  task automatic expect_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe = 4'hF,
                              bit [1:0] expected_response = OKAY);
    bit [31:0] data;
    bit [1:0] response;
    axi_write(address, value, strobe, response);
    if (response != expected_response)
      fail($sformatf("write of %h gave response %0d, expected %0d", address, response, expected_response));
  endtask

  // writes queued together, so that each starts as soon as the one before has its response
  task automatic writes_in_a_row(bit [11:0] address, bit [31:0] values [$]);
    int first = axi_issued + 1;
    int last;
    foreach (values[i]) begin
      axi_request_t request;
      request.write = 1;
      request.address = address;
      request.data = values[i];
      request.strobe = 4'hF;
      request.w_lag = 0;
      request.response_wait = 0;
      axi_requests.push_back(request);
    end
    axi_issued += values.size();
    last = axi_issued;
    wait (axi_done >= last);
    for (int ticket = first; ticket <= last; ticket++) begin
      if (axi_results[ticket][33:32] != OKAY)
        fail($sformatf("write %0d of %0d to %h gave response %0d", ticket - first + 1, values.size(), address,
                       axi_results[ticket][33:32]));
      axi_results.delete(ticket);
    end
  endtask

  // waits, all from a falling edge
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit offers_pending();
    return stimulus.offers.size() > 0 || (mac_valid && !mac_fired);
  endfunction

  function automatic bit outputs_busy();
    return dec_valid || buf_valid || sts_valid || mac_valid;
  endfunction

  // every offer taken, then the outputs quiet for a while
  task automatic settle(int quiet = 128, int limit = 100000);
    int still = 0;
    int waited = 0;
    while ((offers_pending() || still < quiet) && waited < limit) begin
      @(negedge clk);
      waited++;
      still = outputs_busy() || offers_pending() ? 0 : still + 1;
    end
    if (waited >= limit)
      fail("descriptors or outputs did not settle");
  endtask

  task automatic wait_offers_taken(int limit = 100000);
    int waited = 0;
    while (offers_pending() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail("descriptors were not accepted in time");
  endtask

  task automatic wait_mac_ready(int limit, string what);
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!mac_ready_seen && waited <= limit);
    if (!mac_ready_seen)
      fail($sformatf("mac_ready did not rise within %0d cycles %s", limit, what));
  endtask

  // bearer configuration, mirrored into the model and the streams
  bit [31:0] cfg0_shadow [32];
  bit [31:0] cfg1_shadow [32];

  function automatic void set_shadow(int b, bit [31:0] cfg0, bit [31:0] cfg1);
    cfg0_shadow[b] = cfg0 & CFG0_MASK;
    cfg1_shadow[b] = cfg1 & CFG1_MASK;
    stimulus.cfg0[b] = cfg0_shadow[b];
    model.set_config(b, cfg0_shadow[b], cfg1_shadow[b]);
  endfunction

  task automatic configure(int b, bit [31:0] cfg0, bit [31:0] cfg1);
    expect_write(cfg1_address(b), cfg1);
    expect_write(cfg0_address(b), cfg0);
    set_shadow(b, cfg0, cfg1);
  endtask

  task automatic disable_bearer(int b);
    expect_write(cfg0_address(b), cfg0_shadow[b] & ~32'h1);
    set_shadow(b, cfg0_shadow[b] & ~32'h1, cfg1_shadow[b]);
  endtask

  // the core reset clears the configuration and the edges
  function automatic void forget_config();
    foreach (cfg0_shadow[b]) begin
      cfg0_shadow[b] = 0;
      cfg1_shadow[b] = 0;
    end
    stimulus.forget_config();
    stimulus.reset_streams();
  endfunction

  // counters
  task automatic clear_counters();
    for (int i = 0; i < 8; i++)
      expect_write(REG_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF);
    model.clear_counters();
    board.clear_counts();
  endtask

  // LAG_DISCARDS summed over the reads of a run
  int unsigned lag_discards = 0;

  task automatic check_counters();
    bit [31:0] expected [8];
    string names [8] = '{"ACCEPTED", "DELIVERED", "RETURNED", "WINDOW_DISCARDS",
                         "DUPLICATE_DISCARDS", "SPAN_DISCARDS", "STATUS_TRIGGERS", "LAG_DISCARDS"};
    expected[ACCEPTED] = model.accepted;
    expected[DELIVERED] = board.delivered_count;
    expected[RETURNED] = board.returned_count;
    expected[WINDOW_DISCARDS] = model.window_discards;
    expected[DUPLICATE_DISCARDS] = model.duplicate_discards;
    expected[SPAN_DISCARDS] = model.span_discards;
    expected[STATUS_TRIGGERS] = board.trigger_count;
    expected[LAG_DISCARDS] = 0;
    if (model.delivered != board.delivered_count || model.returned != board.returned_count)
      fail($sformatf("model predicted %0d deliveries and %0d returns, seen %0d and %0d",
                     model.delivered, model.returned, board.delivered_count, board.returned_count));
    for (int i = 0; i < 8; i++) begin
      bit [31:0] data;
      bit [1:0] response;
      axi_read(REG_COUNTERS + 12'(4 * i), data, response);
      if (response != OKAY || data != expected[i])
        fail($sformatf("%s reads %0d response %0d, expected %0d", names[i], data, response, expected[i]));
      if (i == LAG_DISCARDS && response == OKAY)
        lag_discards += data;
    end
    clear_counters();
  endtask

  // no pdu is ever discarded because the drain lags, so the counter reads 0 at the end of every run
  task automatic final_lag_check();
    bit [31:0] data;
    bit [1:0] response;
    if (!rst_n || !axil_rst_n || bist_mode || test_mode) begin
      fail("run ended with the block in reset or a test mode, LAG_DISCARDS not read");
      return;
    end
    axi_read(REG_COUNTERS + 12'(4 * LAG_DISCARDS), data, response);
    if (response != OKAY)
      fail($sformatf("LAG_DISCARDS read gave response %0d", response));
    lag_discards += data;
    $display("LAG_DISCARDS %0d in this run", lag_discards);
    if (lag_discards != 0)
      fail($sformatf("%0d pdus discarded because the drain lagged", lag_discards));
  endtask

  task automatic finish_test();
    dec_percent = 100;
    buf_percent = 100;
    sts_percent = 100;
    mac_bubble_percent = 0;
    settle();
    board.check_point();
    check_counters();
  endtask

  // timers: quiesce, move the time base past the deadlines, then let the model expire them
  task automatic advance_time(int ticks, int wait_after = 160);
    settle(64);
    time_base = time_base + 16'(ticks);
    wait_cycles(wait_after);
    model.set_time(int'(time_base));
  endtask

  // the time base steps one tick every given number of cycles while ticking is set, and the model follows
  bit ticking = 0;

  task automatic tick_every(int cycles);
    while (ticking) begin
      wait_cycles(cycles);
      if (ticking) begin
        time_base = time_base + 16'd1;
        model.set_time(int'(time_base));
      end
    end
  endtask

  task automatic start_block(int reset_cycles = 8);
    rst_n = 0;
    axil_rst_n = 0;
    wait_cycles(reset_cycles);
    rst_n = 1;
    axil_rst_n = 1;
    forget_config();
    wait_mac_ready(40, "after reset");
    model.set_time(int'(time_base));
  endtask

  task automatic configure_mix(int reassembly_ticks = 2000, int reordering_ticks = 2000);
    for (int b = 0; b < NUM_BEARERS; b++) begin
      case (b % 3)
        0: configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(reassembly_ticks, reordering_ticks));
        1: configure(b, cfg0_value(1, 1, 12, 18), cfg1_value(reassembly_ticks, reordering_ticks));
        default: configure(b, cfg0_value(1, 1, 18, 12), cfg1_value(reassembly_ticks, reordering_ticks));
      endcase
    end
  endtask

  function automatic void all_bearers(ref int bearers [$]);
    bearers.delete();
    for (int b = 0; b < NUM_BEARERS; b++)
      bearers.push_back(b);
  endfunction

  // sustained traffic, every output ready
  task automatic test_workload();
    int bearers [$];
    real rate;
    watchdog = 200000;
    start_block();
    time_base = 16'd100;
    model.set_time(100);
    configure_mix();
    all_bearers(bearers);
    board.start_figures();
    begin
      traffic_t t = plain_traffic(16000);
      t.quiet_every = 8;
      t.rest_after_gap = 64;
      stimulus.offer_traffic(t, bearers);
    end
    settle();
    rate = real'(board.accept_count) / real'(board.last_accept - board.first_accept + 1);
    $display("accepted %0d descriptors in %0d cycles, latency over %0d pdus",
             board.accept_count, board.last_accept - board.first_accept + 1, board.latency_samples);
    $display("FIGURE segment_rate %0.4f", rate);
    $display("FIGURE pdu_latency_cycles %0d", board.latency_max);
    if (board.latency_samples < 1000)
      fail($sformatf("only %0d in-order unsegmented pdus measured", board.latency_samples));
    if (board.latency_max > 14)
      fail($sformatf("an in-order unsegmented pdu left %0d cycles after it was accepted", board.latency_max));
    board.check_point();
    check_counters();
  endtask

  // march under bist_mode, entered and left under rst_n alone
  task automatic test_mbist();
    int bearers [$];
    int cycles;
    watchdog = 200000;
    start_block();
    configure_mix();
    all_bearers(bearers);
    stimulus.offer_traffic(plain_traffic(600), bearers);
    settle();
    board.check_point();

    // egress full of descriptors when the mode changes
    dec_percent = 0;
    for (int i = 0; i < 12; i++)
      void'(stimulus.offer_sdu(i % 4));
    wait_cycles(60);
    rst_n = 0;
    wait_cycles(2);
    bist_mode = 1;
    wait_cycles(2);
    rst_n = 1;
    forget_config();
    void'(stimulus.offer_full(0, 0, 0));
    wait_cycles(50);

    bist_start = 1;
    wait_cycles(1);
    bist_start = 0;
    cycles = 1;
    while (!bist_done && cycles < 60000) begin
      wait_cycles(1);
      cycles++;
    end
    if (!bist_done)
      fail("bist_done did not rise");
    $display("FIGURE mbist_cycles %0d", cycles);
    if (bist_fail)
      fail("bist_fail is high after the march");
    if (cycles < 2 * 10 * 256)
      fail($sformatf("the march took %0d cycles, fewer than its 20 operations on 256 rows", cycles));
    wait_cycles(20);
    if (!bist_done || bist_fail)
      fail("MBIST status did not hold");

    // a second start clears the status
    bist_start = 1;
    wait_cycles(1);
    bist_start = 0;
    wait_cycles(3);
    if (bist_done)
      fail("bist_start did not clear bist_done");
    cycles = 4;
    while (!bist_done && cycles < 60000) begin
      wait_cycles(1);
      cycles++;
    end
    if (!bist_done || bist_fail)
      fail("second march did not pass");

    rst_n = 0;
    wait_cycles(2);
    bist_mode = 0;
    wait_cycles(2);
    rst_n = 1;
    wait_mac_ready(40, "after leaving bist mode");
    if (!bist_done || bist_fail)
      fail("MBIST status did not survive rst_n");
    expect_read(REG_BIST_STATUS, 32'h1);
    expect_read(REG_BIST_FAIL, 32'h0);

    dec_percent = 100;
    configure_mix();
    stimulus.offer_traffic(plain_traffic(600), bearers);
    finish_test();

    // a march left half done, then polls of bearers above the bearer count
    rst_n = 0;
    wait_cycles(2);
    bist_mode = 1;
    wait_cycles(2);
    rst_n = 1;
    wait_cycles(50);
    bist_start = 1;
    wait_cycles(1);
    bist_start = 0;
    wait_cycles(500);
    rst_n = 0;
    wait_cycles(2);
    bist_mode = 0;
    wait_cycles(2);
    rst_n = 1;
    forget_config();
    wait_mac_ready(40, "after a march left half done");
    configure_mix();
    expect_write(cfg0_address(NUM_BEARERS), cfg0_value(1, 0, 6, 12), 4'hF, SLVERR);
    expect_write(cfg0_address(31), cfg0_value(1, 0, 6, 12), 4'hF, SLVERR);
    for (int i = 0; i < 8; i++) begin
      void'(stimulus.offer_full(NUM_BEARERS, i, i, 100, 1));
      void'(stimulus.offer_full(31, i, i, 100, 1));
      void'(stimulus.offer_full(NUM_BEARERS - 1, i, i));
    end
    finish_test();
  endtask

  // resets
  bit axi_busy = 0;
  bit axi_read_lost = 0;

  task automatic background_read();
    bit [31:0] data;
    bit [1:0] response;
    axi_busy = 1;
    axi_read(REG_BEARERS, data, response);
    if (axi_late && (response != SLVERR || data != 0))
      fail($sformatf("read accepted at the first edge of rst_n gave %h response %0d", data, response));
    if (!axi_late && response != DROPPED && !(response == OKAY && data == NUM_BEARERS)
        && !(axi_read_lost && data == 0))
      fail($sformatf("BEARERS read across a reset gave %h response %0d", data, response));
    axi_busy = 0;
  endtask

  task automatic wait_axi_idle();
    int waited = 0;
    while (axi_busy && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (axi_busy)
      fail("axi4-lite access did not end after a reset");
  endtask

  // a reset of the given kind in mid-traffic, with an axi4-lite read in flight across it or a new one in
  // the first cycle after it
  task automatic reset_in_traffic(bit core, bit protocol, bit phase, bit in_flight, int bearers [$]);
    string what = $sformatf("after %s reset in phase %0d", core && protocol ? "both" : core ? "core" : "axi4-lite", phase);
    int waited;
    longint accepts;
    stimulus.offer_traffic(plain_traffic(400), bearers);
    dec_percent = 70;
    buf_percent = 70;
    sts_percent = 70;
    wait_cycles(100 + $urandom_range(40));
    axi_read_lost = core;
    if (in_flight) begin
      fork
        background_read();
      join_none
      wait_cycles($urandom_range(6));
    end
    while (axi_edge_seen != phase)
      wait_cycles(1);

    // minimum length
    if (core) begin
      rst_n = 0;
      forget_config();
      stimulus.offers.delete();
      void'(stimulus.offer_full(bearers[0], 0, 0));
    end
    if (protocol)
      axil_rst_n = 0;
    wait_cycles(4);
    rst_n = 1;
    axil_rst_n = 1;

    // accesses in the first cycle after the reset
    if (!mac_valid)
      fail($sformatf("bench had no descriptor waiting %s", what));
    if (!in_flight) begin
      if (axi_busy)
        fail($sformatf("axi4-lite master busy in the first cycle %s", what));
      fork
        background_read();
      join_none
    end
    waited = 0;
    accepts = mac_accepts;
    while (mac_accepts == accepts && waited <= 40) begin
      wait_cycles(1);
      waited++;
    end
    if (waited > 40)
      fail($sformatf("descriptor not accepted within 40 cycles %s", what));
    wait_axi_idle();
    axi_read_lost = 0;
    expect_read(REG_ID, ID_VALUE);
    if (protocol && !core) begin
      expect_write(cfg1_address(NUM_BEARERS - 1), 32'h0123_0456);
      expect_read(cfg1_address(NUM_BEARERS - 1), 32'h0123_0456);
      expect_write(cfg1_address(NUM_BEARERS - 1), 32'h0);
    end
    if (core)
      for (int i = 0; i < bearers.size(); i++)
        configure(bearers[i], cfg0_value(1, i % 2, i % 3 == 0 ? 6 : 12, i % 2 ? 18 : 12), cfg1_value(2000, 2000));
    stimulus.offer_traffic(plain_traffic(200), bearers);
    finish_test();
  endtask

  // a descriptor, a handle and a trigger wait with their readies low, then rst_n is low for the
  // minimum length with every ready high; the monitor fails any valid high in those cycles
  task automatic reset_with_outputs_waiting();
    int waited = 0;
    ready_driver_on = 0;
    dec_ready = 0;
    buf_ready = 0;
    sts_ready = 0;
    void'(stimulus.offer_full(1, 0, 0, 100, 1));
    void'(stimulus.offer_full(1, 0, 0, 100));
    while (!(dec_valid && buf_valid && sts_valid) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (!(dec_valid && buf_valid && sts_valid))
      fail($sformatf("outputs not all waiting before the reset (dec %0d buf %0d sts %0d)", dec_valid, buf_valid, sts_valid));
    rst_n = 0;
    forget_config();
    stimulus.offers.delete();
    dec_ready = 1;
    buf_ready = 1;
    sts_ready = 1;
    wait_cycles(4);
    rst_n = 1;
    ready_driver_on = 1;
    wait_mac_ready(40, "after a reset with the outputs waiting");
  endtask

  task automatic test_reset();
    int bearers [$];
    int cycles;
    watchdog = 300000;

    // random start, then both resets at the minimum length
    rst_n = 1;
    axil_rst_n = 1;
    mac_driver_on = 0;
    ready_driver_on = 0;
    for (int i = 0; i < 20; i++) begin
      wait_cycles(1);
      if (i == 16) begin
        rst_n = 0;
        axil_rst_n = 0;
      end
      mac_valid = 1'($urandom());
      mac_desc = {$urandom(), $urandom(), $urandom(), $urandom()};
      dec_ready = 1'($urandom());
      buf_ready = 1'($urandom());
      sts_ready = 1'($urandom());
      axil_awvalid = 1'($urandom());
      axil_awaddr = 12'($urandom());
      axil_wvalid = 1'($urandom());
      axil_wdata = $urandom();
      axil_wstrb = 4'($urandom());
      axil_arvalid = 1'($urandom());
      axil_araddr = 12'($urandom());
      axil_bready = 1'($urandom());
      axil_rready = 1'($urandom());
      time_base = 16'($urandom());
    end
    rst_n = 1;
    axil_rst_n = 1;
    mac_valid = 0;
    mac_fired = 0;
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_arvalid = 0;
    axil_bready = 0;
    axil_rready = 0;
    mac_driver_on = 1;
    ready_driver_on = 1;
    forget_config();
    wait_mac_ready(40, "after the first reset");
    if (bist_done || bist_fail)
      fail("MBIST status not cleared by both resets");
    expect_read(REG_BIST_STATUS, 32'h0);
    model.set_time(int'(time_base));

    for (int b = 0; b < 8; b++)
      bearers.push_back(b);
    for (int i = 0; i < bearers.size(); i++)
      configure(bearers[i], cfg0_value(1, i % 2, i % 3 == 0 ? 6 : 12, i % 2 ? 18 : 12), cfg1_value(2000, 2000));
    reset_with_outputs_waiting();
    for (int b = 0; b < bearers.size(); b++)
      configure(bearers[b], cfg0_value(1, b % 2, b % 3 == 0 ? 6 : 12, b % 2 ? 18 : 12), cfg1_value(2000, 2000));
    for (int phase = 0; phase < 2; phase++)
      for (int in_flight = 0; in_flight < 2; in_flight++) begin
        reset_in_traffic(1, 0, 1'(phase), 1'(in_flight), bearers);
        reset_in_traffic(0, 1, 1'(phase), 1'(in_flight), bearers);
        reset_in_traffic(1, 1, 1'(phase), 1'(in_flight), bearers);
      end

    // a read accepted around the first edge of a core reset, which it answers with slverr and 0 when
    // accepted at that edge
    begin
      int late_reads = 0;
      for (int delay = 0; delay < 8; delay++) begin
        bit [31:0] data;
        bit [1:0] response;
        bit late;
        fork
          begin
            axi_read(REG_ID, data, response);
            late = axi_late;
          end
          begin
            wait_cycles(delay);
            rst_n = 0;
            wait_cycles(4);
            rst_n = 1;
          end
        join
        if (late) begin
          late_reads++;
          if (response != SLVERR || data != 0)
            fail($sformatf("read accepted at the first edge of rst_n gave %h response %0d", data, response));
        end else if (!(response == OKAY && data == ID_VALUE) && data != 0) begin
          fail($sformatf("ID read across a core reset gave %h response %0d", data, response));
        end
        forget_config();
        wait_mac_ready(40, "after a core reset against a read");
      end
      if (late_reads == 0)
        fail("no read was accepted at the first edge of a core reset");
    end

    // mbist status survives rst_n alone, both resets clear it
    rst_n = 0;
    wait_cycles(2);
    bist_mode = 1;
    wait_cycles(2);
    rst_n = 1;
    forget_config();
    wait_cycles(20);
    bist_start = 1;
    wait_cycles(1);
    bist_start = 0;
    cycles = 0;
    while (!bist_done && cycles < 60000) begin
      wait_cycles(1);
      cycles++;
    end
    if (!bist_done || bist_fail)
      fail("march did not pass");
    rst_n = 0;
    wait_cycles(2);
    bist_mode = 0;
    wait_cycles(2);
    rst_n = 1;
    wait_mac_ready(40, "after leaving bist mode");
    if (!bist_done || bist_fail)
      fail("bist_done or bist_fail lost through rst_n");
    expect_read(REG_BIST_STATUS, 32'h1);
    rst_n = 0;
    axil_rst_n = 0;
    wait_cycles(4);
    rst_n = 1;
    axil_rst_n = 1;
    wait_mac_ready(40, "after both resets");
    if (bist_done || bist_fail)
      fail("MBIST status not cleared by both resets");
    expect_read(REG_BIST_STATUS, 32'h0);
    finish_test();
  endtask

  // axi4-lite registers
  task automatic test_registers();
    bit [11:0] unmapped [$] = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h040, 12'h07C, 12'h0FC, 12'h200, 12'h7F8, 12'hFFC};
    bit [31:0] data;
    bit [1:0] response;
    int offsets [$];
    int values [$];
    int transition;
    int accepted_after;
    watchdog = 200000;
    start_block();

    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_BEARERS, NUM_BEARERS);
    expect_read(REG_BIST_STATUS, 0);
    expect_read(REG_BIST_FAIL, 0);
    for (int i = 0; i < 8; i++)
      expect_read(REG_COUNTERS + 12'(4 * i), 0);
    for (int b = 0; b < NUM_BEARERS; b++) begin
      expect_read(cfg0_address(b), 0);
      expect_read(cfg1_address(b), 0);
    end

    // unmapped offsets and bearers
    if (NUM_BEARERS < 32) begin
      unmapped.push_back(cfg0_address(NUM_BEARERS));
      unmapped.push_back(cfg1_address(31));
    end
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 0, SLVERR);
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      expect_read(unmapped[i], 0, SLVERR);
    end
    expect_read(REG_ID, ID_VALUE);

    // configuration round trip in both orders, reserved bits read zero
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < NUM_BEARERS; b++) begin
        cfg0_shadow[b] = $urandom() & ~32'h1;
        cfg1_shadow[b] = $urandom();
        if (round == 0)
          expect_write(cfg1_address(b), cfg1_shadow[b]);
        expect_write(cfg0_address(b), cfg0_shadow[b]);
        if (round == 1)
          expect_write(cfg1_address(b), cfg1_shadow[b]);
      end
      for (int b = 0; b < NUM_BEARERS; b++) begin
        expect_read(cfg0_address(b), cfg0_shadow[b] & CFG0_MASK);
        expect_read(cfg1_address(b), cfg1_shadow[b] & CFG1_MASK);
      end
    end

    // the configuration offsets within an unmapped block reach no bearer
    for (int b = 0; b < 32; b++) begin
      expect_write(cfg0_address(b) + 12'h100, 32'hFFFF_FFFF, 4'hF, SLVERR);
      expect_write(cfg1_address(b) + 12'h100, 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    for (int b = 0; b < NUM_BEARERS; b++) begin
      expect_read(cfg0_address(b), cfg0_shadow[b] & CFG0_MASK);
      expect_read(cfg1_address(b), cfg1_shadow[b] & CFG1_MASK);
    end

    // byte strobes
    expect_write(cfg1_address(3), 32'h0);
    expect_write(cfg1_address(3), 32'hFFFF_FFFF, 4'b0001);
    expect_read(cfg1_address(3), 32'h0000_00FF);
    expect_write(cfg1_address(3), 32'hFFFF_FFFF, 4'b0010);
    expect_read(cfg1_address(3), 32'h0000_0FFF);
    expect_write(cfg1_address(3), 32'hFFFF_FFFF, 4'b0100);
    expect_read(cfg1_address(3), 32'h00FF_0FFF);
    expect_write(cfg1_address(3), 32'h0000_0000, 4'b1001);
    expect_read(cfg1_address(3), 32'h00FF_0F00);
    expect_write(cfg1_address(3), 32'hFFFF_FFFF, 4'b0000);
    expect_read(cfg1_address(3), 32'h00FF_0F00);
    expect_write(cfg0_address(3), 32'h0000_0000, 4'b1110);
    expect_read(cfg0_address(3), cfg0_shadow[3] & CFG0_MASK);

    // channel order and held responses
    axi_write(cfg1_address(4), 32'h0AAA_0555, 4'hF, response, 3, 0);
    if (response != OKAY)
      fail("write with data after address failed");
    axi_write(cfg1_address(5), 32'h0555_0AAA, 4'hF, response, -3, 4);
    if (response != OKAY)
      fail("write with address after data failed");
    axi_read(cfg1_address(4), data, response, 5);
    if (response != OKAY || data != 32'h0AAA_0555)
      fail($sformatf("held read gave %h", data));
    axi_read(cfg1_address(5), data, response, 0);
    if (response != OKAY || data != 32'h0555_0AAA)
      fail($sformatf("read gave %h", data));

    // clear every bearer, then a write applies from the next descriptor
    for (int b = 0; b < NUM_BEARERS; b++) begin
      expect_write(cfg0_address(b), 0);
      expect_write(cfg1_address(b), 0);
    end
    forget_config();
    for (int b = 0; b < NUM_BEARERS; b++)
      model.set_config(b, 0, 0);
    clear_counters();
    time_base = 16'd500;
    model.set_time(500);
    void'(stimulus.offer_full(5, 0, 0));
    settle(32);
    configure(5, cfg0_value(1, 0, 6, 12), cfg1_value(1000, 1000));
    void'(stimulus.offer_full(5, 0, 0));
    void'(stimulus.offer_full(5, 0, 1));
    settle(32);
    disable_bearer(5);
    void'(stimulus.offer_full(5, 0, 2));
    settle(32);
    board.check_point();
    check_counters();

    // counter clear against one event at stepped offsets, on a disabled bearer
    for (int step = -12; step <= 12; step++) begin
      bit [31:0] handle;
      longint write_cycle;
      settle(16);
      fork
        begin
          if (step > 0)
            wait_cycles(step);
          handle = stimulus.offer_full(6, 0, 0);
        end
        begin
          if (step < 0)
            wait_cycles(-step);
          axi_write(REG_COUNTERS + 12'(4 * ACCEPTED), 0, 4'hF, response);
          write_cycle = cycle;
        end
      join
      settle(16);
      axi_read(REG_COUNTERS + 12'(4 * ACCEPTED), data, response);
      if (data > 1)
        fail($sformatf("ACCEPTED reads %0d after one event", data));
      offsets.push_back(int'(board.accepted_at[handle] - write_cycle));
      values.push_back(int'(data));
      expect_write(REG_COUNTERS + 12'(4 * ACCEPTED), 0);
      model.accepted = 0;
    end
    transition = 1000;
    foreach (offsets[i])
      foreach (offsets[j])
        if (offsets[i] < offsets[j] && values[i] > values[j])
          fail($sformatf("event %0d cycles from the clear counted, %0d cycles from it not", offsets[i], offsets[j]));
    foreach (offsets[i])
      if (values[i] == 1 && offsets[i] < transition)
        transition = offsets[i];
    if (values[0] != 0 || values[values.size() - 1] != 1)
      fail("counter clear sweep did not see both outcomes");

    // a burst across the clear counts exactly the events from the transition on
    settle(16);
    begin
      bit [31:0] burst [$];
      longint write_cycle;
      for (int i = 0; i < 30; i++)
        burst.push_back(stimulus.offer_full(6, 0, 0));
      wait_cycles(12);
      axi_write(REG_COUNTERS + 12'(4 * ACCEPTED), 0, 4'hF, response);
      write_cycle = cycle;
      settle(16);
      axi_read(REG_COUNTERS + 12'(4 * ACCEPTED), data, response);
      accepted_after = 0;
      foreach (burst[i])
        if (board.accepted_at[burst[i]] - write_cycle >= transition)
          accepted_after++;
      $display("counter clear: first counted event %0d cycles from the write response, burst left %0d of %0d",
               transition, data, accepted_after);
      if (data != accepted_after)
        fail($sformatf("ACCEPTED reads %0d after a clear inside a burst, expected %0d", data, accepted_after));
    end
    expect_write(REG_COUNTERS + 12'(4 * ACCEPTED), 0);
    model.accepted = 0;

    // configuration read under full traffic
    configure_mix();
    begin
      int bearers [$];
      all_bearers(bearers);
      stimulus.offer_traffic(plain_traffic(800), bearers);
    end
    wait_cycles(200);
    for (int b = 0; b < 4; b++)
      expect_read(cfg0_address(b), cfg0_shadow[b]);
    finish_test();

    bearer_set_up_again();
    release_beside_drains();
    disable_during_release();
    readback_under_copies();
    readback_waits_for_room();
    readback_room_at_idle_slots();
    release_under_polling();
    release_start_turns();
  endtask

  // a release ends when CFG0 bit 5 reads 0, and CFG0 keeps the value last written
  task automatic wait_release(int b, string what);
    bit [31:0] data;
    bit [1:0]  response;
    int        reads = 0;
    do begin
      axi_read(cfg0_address(b), data, response);
      reads++;
    end while (response == OKAY && data[5] && reads < 200);
    if (response != OKAY || data[5] || data[4:0] != cfg0_shadow[b][4:0])
      fail($sformatf("CFG0 of bearer %0d reads %h response %0d after %0d reads %s, expected %h", b, data, response,
                     reads, what, cfg0_shadow[b] & CFG0_MASK));
  endtask

  // bearer 4 is set up again. UM window moves take its RX_DELIV to 5,000, then it holds open reassembly slots,
  // stored pdus behind a gap and both timers, and delivered pdus wait at dec_* when it is disabled. Its release
  // waits for those, and an enable written meanwhile takes nothing in. Then the release gives back what the bearer
  // held while the other bearers carry on, and the bearer starts again from RLC SN 0 and COUNT 0 as AM.
  task automatic bearer_set_up_again();
    int        others [$] = '{0, 1, 2, 3, 5, 6, 7};
    bit [31:0] data;
    bit [1:0]  response;
    bit [31:0] fresh;
    case_start(16'd3000);
    foreach (others[k])
      configure(others[k], cfg0_value(1, others[k] % 2, 12, 12), cfg1_value(300, 300));
    configure(4, cfg0_value(1, 0, 6, 12), cfg1_value(300, 300));
    for (int step = 1; step <= 5; step++)
      void'(stimulus.offer_full(4, 0, (1000 * step + 47) % 4096));
    settle();
    board.check_point();
    if (model.bearers[4].deliv != 32'd5000)
      fail($sformatf("bearer 4 reached RX_DELIV %0d, not 5000", model.bearers[4].deliv));
    for (int count = 5001; count <= 5010; count++)
      void'(stimulus.offer_full(4, 0, count % 4096));
    settle();

    // the gap closes with dec_ready low, and new state builds up behind it
    dec_percent = 0;
    wait_cycles(2);
    void'(stimulus.offer_full(4, 0, 5000 % 4096));
    for (int count = 5012; count <= 5020; count++)
      void'(stimulus.offer_full(4, 0, count % 4096));
    for (int sn = 1; sn <= 3; sn++)
      offer_one(4, SI_FIRST, sn, 0, 40, sn, stimulus.new_handle());
    wait_offers_taken();
    wait_cycles(20);
    disable_bearer(4);
    axi_read(cfg0_address(4), data, response);
    if (response != OKAY || data != ((cfg0_shadow[4] & CFG0_MASK) | 32'h20))
      fail($sformatf("CFG0 of bearer 4 reads %h during its release, expected %h", data, (cfg0_shadow[4] & CFG0_MASK) | 32'h20));

    // enabled again during the release, it still counts as disabled
    fresh = cfg0_value(1, 1, 12, 12);
    expect_write(cfg0_address(4), fresh);
    cfg0_shadow[4] = fresh;
    stimulus.cfg0[4] = fresh;
    stimulus.tx_sn[4] = 0;
    stimulus.tx_pdcp[4] = 0;
    void'(stimulus.offer_full(4, 0, 0));
    wait_offers_taken();
    wait_cycles(20);

    // the release ends once dec_* has taken the delivered pdus, while the other bearers carry traffic
    stimulus.offer_traffic(plain_traffic(400), others);
    dec_percent = 100;
    wait_release(4, "after its release");
    model.set_config(4, fresh, cfg1_shadow[4]);
    for (int sn = 0; sn < 10; sn++)
      void'(stimulus.offer_sdu(4));
    advance_time(400);
    finish_test();
  endtask

  // each bearer in turn is released while its neighbour (its number with bit 0 inverted) closes a gap, so that the
  // read-back of the release meets drained pdus of the neighbour, and is then enabled again
  task automatic release_beside_drains();
    case_start(16'd3000);
    for (int b = 0; b < NUM_BEARERS; b++)
      configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 4000));
    for (int released = 0; released < NUM_BEARERS; released++) begin
      int        neighbour = released ^ 1;
      bit [31:0] own = model.bearers[released].deliv;
      bit [31:0] other = model.bearers[neighbour].deliv;
      for (int i = 1; i <= 12; i++)
        void'(stimulus.offer_full(released, 0, int'((own + 32'(i)) % 4096)));
      offer_one(released, SI_FIRST, model.bearers[released].rx_next + 1, 0, 40, 0, stimulus.new_handle());
      for (int i = 1; i <= 20; i++)
        void'(stimulus.offer_full(neighbour, 0, int'((other + 32'(i)) % 4096)));
      settle(64);
      void'(stimulus.offer_full(neighbour, 0, int'(other % 4096)));
      disable_bearer(released);
      wait_release(released, "beside a drain");
      configure(released, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 4000));
      settle(64);
      board.check_point();
    end
    finish_test();
  endtask

  // copies of delivered pdus of bearer b, kept two deep in front of mac_*, so that one is offered in every cycle
  bit copies_on = 0;

  task automatic offer_copies(int b, int delivered);
    int copy = 0;
    while (copies_on) begin
      while (stimulus.offers.size() < 2) begin
        void'(stimulus.offer_full(b, 0, copy % delivered));
        copy++;
      end
      @(negedge clk);
    end
  endtask

  // a slot left idle at mac_* reaches the return port of P3 this many cycles later
  localparam int IDLE_TO_RETURN = 9;

  // bearer 0 holds counts 1 to 4 behind a gap when it is disabled, and bearer 1 sends copies of delivered pdus at one
  // a cycle, so P3 gives back a handle in every cycle and a read-back of the release finds the return port taken.
  // Bearer 2 closes a gap in front of counts 1 to 5 right after the release's slots, so that its drain reads queue
  // behind the read-backs. An attempt of the release or a read-back that has waited 16 cycles makes mac_ready low for
  // one cycle, and the idle slot frees the return port 9 cycles later. With one more cycle for the next read-back to
  // reach the port, the read-backs leave at buf_* at most 27 cycles apart, and the release ends within one more turn.
  // Both must hold, and bearer 2 must drain behind them, while the copies keep coming. One slot is left idle between
  // two attempts, so that the read-back after the one it lets in must make mac_ready low for a slot of its own.
  task automatic readback_under_copies();
    bit [31:0] enabled = cfg0_value(1, 0, 6, 12);
    int        turn = OP_WAIT_LIMIT + 1 + IDLE_TO_RETURN + 1;
    int        claim_bound = OP_WAIT_LIMIT + 1 + IDLE_TO_RETURN;
    int        ahead = 0;
    int        starved = 0;
    bit [31:0] stored [$];
    bit [31:0] drained [$];
    bit [31:0] closing;
    bit [31:0] data;
    bit [1:0]  response;
    longint    slots_end;
    longint    closed = 0;
    longint    previous;
    longint    last_drained = 0;
    longint    accepts;
    int        gap = 0;
    int        low = 0;
    int        waited = 0;
    bit        slots_seen = 0;
    case_start(16'd3000);
    for (int b = 0; b < 3; b++)
      configure(b, enabled, cfg1_value(4000, 4000));
    for (int count = 0; count < 10; count++)
      void'(stimulus.offer_full(1, 0, count));
    for (int count = 1; count <= 4; count++)
      stored.push_back(stimulus.offer_full(0, 0, count));
    for (int count = 1; count <= 5; count++)
      drained.push_back(stimulus.offer_full(2, 0, count));
    settle(64);
    board.check_point();

    copies_on = 1;
    fork
      offer_copies(1, 10);
    join_none
    wait_cycles(40);
    disable_bearer(0);

    // the release takes 8 slots after waiting for the first, then bearer 2 closes its gap
    while (!slots_seen && waited < 200) begin
      wait_cycles(1);
      waited++;
      slots_seen = mac_ready_seen && low >= 6;
      low = mac_ready_seen ? 0 : low + 1;
    end
    if (!slots_seen)
      fail("read-back under copies not reached: the release's slots were not seen at mac_ready");
    slots_end = cycle;
    closing = stimulus.new_handle();
    begin
      offer_t item;
      item.idle = 0;
      item.desc = stimulus.descriptor(2, SI_FULL, 0, 0, 100, 0, closing);
      stimulus.offers.push_front(item);
    end
    accepts = mac_accepts;

    // one slot is left idle a few cycles after the first forced one, so that a read-back enters between two attempts
    while (mac_ready_seen && cycle - slots_end < 100)
      wait_cycles(1);
    wait_cycles(4);
    begin
      offer_t item;
      item.idle = 1;
      item.desc = 0;
      stimulus.offers.push_front(item);
    end

    // bit 5 is read once, since every read takes an idle slot of its own
    wait_cycles(14 + turn * (stored.size() + 1));
    axi_read(cfg0_address(0), data, response);
    if (response != OKAY || data[5])
      fail($sformatf("release of bearer 0 not ended %0d cycles after its slots under copies: CFG0 reads %h response %0d",
                     14 + turn * (stored.size() + 1), data, response));
    if (mac_accepts - accepts < 3 * (cycle - slots_end) / 4)
      fail($sformatf("read-back under copies not reached: %0d descriptors taken in %0d cycles", mac_accepts - accepts,
                     cycle - slots_end));
    copies_on = 0;
    wait_cycles(2);

    // each read-back once and in turns, and bearer 2 drained behind them. The release's last slot reaches P3 7 cycles
    // after mac_ready rises, and its first read-back reaches buf_* 7 cycles later at the earliest.
    previous = slots_end + 14;
    foreach (stored[i])
      if (!board.returned_at.exists(stored[i])) begin
        fail($sformatf("count %0d of bearer 0 not read back", i + 1));
      end else begin
        if (board.returned_at[stored[i]] > previous + turn)
          fail($sformatf("count %0d of bearer 0 read back %0d cycles after the one before, more than %0d", i + 1,
                         board.returned_at[stored[i]] - previous, turn));
        if (board.returned_at[stored[i]] - previous > gap)
          gap = int'(board.returned_at[stored[i]] - previous);
        if (board.returned_at[stored[i]] > previous)
          previous = board.returned_at[stored[i]];
      end
    // the next read-back claims its place in the cycle after the one before enters the queue, and every cycle in
    // which it then loses the port puts the handle of a copy ahead of it, so at most 26 handles leave between them
    for (int i = 1; i < stored.size(); i++)
      if (board.returned_at.exists(stored[i - 1]) && board.returned_at.exists(stored[i])) begin
        int between = 0;
        foreach (board.returned_at[handle])
          if (board.returned_at[handle] > board.returned_at[stored[i - 1]]
              && board.returned_at[handle] < board.returned_at[stored[i]])
            between++;
        if (between > claim_bound)
          fail($sformatf("%0d handles left at buf_* between counts %0d and %0d of bearer 0, so a read-back waited more than %0d cycles after its claim",
                         between, i, i + 1, claim_bound));
        if (between > ahead)
          ahead = between;
      end

    // A read-back enters at P3 in the cycle after the copy ahead of it at buf_*, and the next one claims its place in
    // the cycle after that. If it then loses the port for 16 cycles in a row, mac_ready must be low in the next cycle.
    begin
      bit took [longint];
      foreach (board.accepted_at[handle])
        if (board.accepted_at[handle] > slots_end)
          took[board.accepted_at[handle]] = 1;
      for (int i = 1; i < stored.size(); i++)
        if (board.returned_at.exists(stored[i - 1]) && board.returned_at.exists(stored[i])) begin
          bit [31:0] copy = 0;
          longint    claim;
          bit        lost = 1;
          foreach (board.returned_at[handle])
            if (board.returned_at[handle] < board.returned_at[stored[i - 1]]
                && (copy == 0 || board.returned_at[handle] > board.returned_at[copy]))
              copy = handle;
          if (copy == 0 || !board.accepted_at.exists(copy) || board.accepted_at[copy] <= slots_end)
            continue;
          claim = board.accepted_at[copy] + IDLE_TO_RETURN + 2;
          for (longint slot = claim + 1 - IDLE_TO_RETURN; slot <= claim + OP_WAIT_LIMIT - IDLE_TO_RETURN; slot++)
            lost &= took.exists(slot);
          if (lost) begin
            starved++;
            if (took.exists(claim + OP_WAIT_LIMIT + 1))
              fail($sformatf("count %0d of bearer 0 lost the port for %0d cycles from its claim at cycle %0d, and mac_ready stayed high",
                             i + 1, OP_WAIT_LIMIT, claim));
          end
        end
      if (starved == 0)
        fail("read-back under copies not reached: no read-back lost the port for 16 cycles from its claim");
    end

    foreach (drained[i])
      if (!board.delivered_at.exists(drained[i]))
        fail($sformatf("count %0d of bearer 2 not delivered", i + 1));
      else if (board.delivered_at[drained[i]] > last_drained)
        last_drained = board.delivered_at[drained[i]];
    if (!board.accepted_at.exists(closing)) begin
      fail("closing pdu of bearer 2 not taken");
    end else begin
      closed = board.accepted_at[closing];
      if (last_drained - closed > 14 + turn * stored.size() + drained.size())
        fail($sformatf("bearer 2 drained %0d cycles after its gap closed under copies, more than %0d", last_drained - closed,
                       14 + turn * stored.size() + drained.size()));
    end
    $display("read-back under copies: %0d read-backs, the longest turn %0d cycles with %0d handles ahead, the last %0d cycles after the slots, bearer 2 drained %0d cycles after its gap closed, %0d of %0d cycles took a copy",
             stored.size(), gap, ahead, previous - slots_end, last_drained > closed ? last_drained - closed : -1,
             mac_accepts - accepts, cycle - slots_end);
    finish_test();
  endtask

  // bearer 0 holds counts 1 to 14 behind a gap and bearer 1 counts 1 to 20 when bearer 0 is disabled with buf_ready
  // low. The read-backs fill the return queue to 9 handles, fewer than 24 free places are left, and the rest of them
  // wait while mac_ready stays high. Bearer 1 then closes its gap, and its drain must go on at one a cycle, since no
  // read-back that waits for room may hold the drain reads of another bearer.
  task automatic readback_waits_for_room();
    bit [31:0] enabled = cfg0_value(1, 0, 6, 12);
    int        bound;
    bit [31:0] drained [$];
    bit [31:0] closing;
    longint    offered;
    longint    closed;
    longint    last = 0;
    int        missing = 0;
    case_start(16'd3000);
    for (int b = 0; b < 2; b++)
      configure(b, enabled, cfg1_value(4000, 4000));
    for (int count = 1; count <= 14; count++)
      void'(stimulus.offer_full(0, 0, count));
    for (int count = 1; count <= 20; count++)
      drained.push_back(stimulus.offer_full(1, 0, count));
    settle(64);
    board.check_point();

    buf_percent = 0;
    wait_cycles(2);
    disable_bearer(0);
    wait_cycles(80);
    if (!buf_valid || !mac_ready_seen)
      fail($sformatf("read-back waiting for room not reached: buf_valid %0d, mac_ready %0d", buf_valid, mac_ready_seen));

    // the gap of bearer 1 closes while buf_ready stays low
    closing = stimulus.offer_full(1, 0, 0);
    offered = cycle;
    wait_offers_taken(40);
    bound = 14 + drained.size() + 8;
    wait_cycles(2 * bound);
    if (!board.accepted_at.exists(closing)) begin
      fail("closing pdu of bearer 1 not taken while the read-backs wait for room");
    end else begin
      closed = board.accepted_at[closing];
      foreach (drained[i])
        if (!board.delivered_at.exists(drained[i]))
          missing++;
        else if (board.delivered_at[drained[i]] > last)
          last = board.delivered_at[drained[i]];
      if (missing > 0)
        fail($sformatf("%0d of %0d stored pdus of bearer 1 not delivered %0d cycles after its gap closed, while the read-backs wait for room",
                       missing, drained.size(), cycle - closed));
      else if (last - closed > bound)
        fail($sformatf("bearer 1 drained %0d cycles after its gap closed while the read-backs wait for room, more than %0d",
                       last - closed, bound));
      else
        $display("read-back waiting for room: closing pdu taken %0d cycles after it was offered, bearer 1 drained %0d cycles after its gap closed",
                 closed - offered, last - closed);
    end

    buf_percent = 100;
    wait_release(0, "after its read-backs waited for room");
    finish_test();
  endtask

  // buf_ready low in exactly the cycle before each slot that gives nothing back reaches the return port of P3, after
  // a build-up that leaves the return queue at 8 handles, so that it holds 9 in exactly the cycles in which P3 gives
  // nothing back. Such a slot is idle at mac_* or takes the pdu that closes a gap.
  bit        idle_pattern_on = 0;
  longint    pattern_accepts_from = 0;
  longint    pattern_first_accept = 0;
  bit [31:0] pattern_quiet = 0;
  bit        idle_at [longint];

  always @(negedge clk) begin
    if (idle_pattern_on) begin
      idle_at[cycle] = !mac_ready_seen || (board.accepted_at.exists(pattern_quiet) && board.accepted_at[pattern_quiet] == cycle);
      if (pattern_first_accept == 0 && mac_accepts > pattern_accepts_from)
        pattern_first_accept = cycle;
      if (pattern_first_accept == 0 || cycle + 1 < pattern_first_accept + IDLE_TO_RETURN + 8)
        buf_ready = 0;
      else
        buf_ready = !(idle_at.exists(cycle + 1 - (IDLE_TO_RETURN - 1)) && idle_at[cycle + 1 - (IDLE_TO_RETURN - 1)]);
    end
  end

  // bearer 0 is released with counts 1 to 4 stored while bearer 1 sends copies at one a cycle, and buf_ready follows
  // the pattern above. A read-back must not need room and port in the same cycle, so the first one leaves within
  // one turn of the release's slots, with the 8 handles ahead of it. Bearer 2 closes a gap in front of counts 1 to 5
  // after the release's slots, and its drain must not wait behind read-backs that wait for room.
  task automatic readback_room_at_idle_slots();
    bit [31:0] enabled = cfg0_value(1, 0, 6, 12);
    int        turn = OP_WAIT_LIMIT + 1 + IDLE_TO_RETURN + 1;
    int        first_bound = 14 + turn + 9;
    int        drain_bound;
    bit [31:0] stored [$];
    bit [31:0] drained [$];
    bit [31:0] closing;
    longint    slots_end;
    longint    last_drained = 0;
    int        low = 0;
    int        waited = 0;
    bit        slots_seen = 0;
    case_start(16'd3000);
    for (int b = 0; b < 3; b++)
      configure(b, enabled, cfg1_value(4000, 4000));
    for (int count = 0; count < 10; count++)
      void'(stimulus.offer_full(1, 0, count));
    for (int count = 1; count <= 4; count++)
      stored.push_back(stimulus.offer_full(0, 0, count));
    for (int count = 1; count <= 5; count++)
      drained.push_back(stimulus.offer_full(2, 0, count));
    settle(64);
    board.check_point();

    // the queue is empty here, and the copies build it up to 8 handles
    ready_driver_on = 0;
    pattern_accepts_from = mac_accepts;
    pattern_first_accept = 0;
    idle_at.delete();
    idle_pattern_on = 1;
    copies_on = 1;
    fork
      offer_copies(1, 10);
    join_none
    wait_cycles(60);
    disable_bearer(0);

    while (!slots_seen && waited < 200) begin
      wait_cycles(1);
      waited++;
      slots_seen = mac_ready_seen && low >= 6;
      low = mac_ready_seen ? 0 : low + 1;
    end
    if (!slots_seen)
      fail("read-back at idle slots not reached: the release's slots were not seen at mac_ready");
    slots_end = cycle;
    closing = stimulus.new_handle();
    pattern_quiet = closing;
    begin
      offer_t item;
      item.idle = 0;
      item.desc = stimulus.descriptor(2, SI_FULL, 0, 0, 100, 0, closing);
      stimulus.offers.push_front(item);
    end
    wait_cycles(first_bound + 20);

    if (!board.returned_at.exists(stored[0]))
      fail($sformatf("first read-back of bearer 0 not at buf_* %0d cycles after the release's slots, with buf_ready low before each idle slot reaches P3",
                     cycle - slots_end));
    else if (board.returned_at[stored[0]] - slots_end > first_bound)
      fail($sformatf("first read-back of bearer 0 at buf_* %0d cycles after the release's slots, more than %0d",
                     board.returned_at[stored[0]] - slots_end, first_bound));
    if (!board.accepted_at.exists(closing)) begin
      fail("closing pdu of bearer 2 not taken at idle slots");
    end else begin
      drain_bound = 14 + turn + drained.size();
      foreach (drained[i])
        if (!board.delivered_at.exists(drained[i]))
          fail($sformatf("count %0d of bearer 2 not delivered %0d cycles after its gap closed, with the read-backs at idle slots",
                         i + 1, cycle - board.accepted_at[closing]));
        else if (board.delivered_at[drained[i]] > last_drained)
          last_drained = board.delivered_at[drained[i]];
      if (last_drained != 0 && last_drained - board.accepted_at[closing] > drain_bound)
        fail($sformatf("bearer 2 drained %0d cycles after its gap closed with the read-backs at idle slots, more than %0d",
                       last_drained - board.accepted_at[closing], drain_bound));
    end
    if (board.returned_at.exists(stored[0]) && last_drained != 0)
      $display("read-back at idle slots: the first read-back at buf_* %0d cycles after the release's slots, bearer 2 drained %0d cycles after its gap closed",
               board.returned_at[stored[0]] - slots_end, last_drained - board.accepted_at[closing]);

    copies_on = 0;
    idle_pattern_on = 0;
    ready_driver_on = 1;
    wait_release(0, "after its read-backs met idle slots");
    finish_test();
  endtask

  // UM bearer 6 holds 12 pdus stored behind a gap at COUNT 0 while bearer 15 sends in-order pdus at one a cycle. From
  // the response of the disabling write on, CFG0 of bearer 6 is read back to back, as a driver polls bit 5. The reads
  // and the release's start and attempts wait with counts of their own and take turns at the forced slots, so each
  // step of the release waits at most 16 cycles and one turn of each other kind, and bit 5 falls while the reads and
  // the load go on. Three attempts end the release: one issues the read-back, one finds it under way, one ends it.
  task automatic release_under_polling();
    bit [31:0] enabled = cfg0_value(1, 0, 6, 12);
    int        turn = OP_WAIT_LIMIT + 2 + 4;
    int        bound;
    bit [31:0] stored [$];
    bit [31:0] data;
    bit [1:0]  response;
    longint    written;
    longint    last_back = 0;
    int        reads = 0;
    int        set_reads = 0;
    bit        loaded;
    case_start(16'd3000);
    configure(6, enabled, cfg1_value(4000, 4000));
    configure(15, enabled, cfg1_value(4000, 4000));
    for (int count = 1; count <= 12; count++)
      stored.push_back(stimulus.offer_full(6, 0, count));
    settle(64);
    for (int count = 0; count < 4000; count++)
      void'(stimulus.offer_full(15, 0, count % 4096));
    wait_cycles(40);
    disable_bearer(6);
    written = cycle;

    // the release takes its 8 slots and then an attempt, read-back and pipeline pass for each further attempt
    bound = turn + 8 + 3 * (turn + 10) + stored.size() + 40;
    do begin
      axi_read(cfg0_address(6), data, response);
      reads++;
      if (data[5])
        set_reads++;
    end while (response == OKAY && data[5] && cycle - written < 4000);
    loaded = offers_pending();
    foreach (stored[i])
      if (!board.returned_at.exists(stored[i]))
        fail($sformatf("count %0d of bearer 6 not given back by its release", i + 1));
      else if (board.returned_at[stored[i]] > last_back)
        last_back = board.returned_at[stored[i]];
    $display("release under polling: bit 5 read 1 in %0d of %0d reads and 0 %0d cycles after the write, the last handle back after %0d cycles",
             set_reads, reads, cycle - written, last_back - written);
    if (response != OKAY || data[5] || data[4:0] != cfg0_shadow[6][4:0])
      fail($sformatf("CFG0 of bearer 6 reads %h response %0d after %0d back-to-back reads over %0d cycles under load",
                     data, response, reads, cycle - written));
    else if (cycle - written > bound)
      fail($sformatf("bit 5 of CFG0 fell %0d cycles after the disabling write under back-to-back reads, more than %0d",
                     cycle - written, bound));
    if (set_reads < 2 || !loaded)
      fail($sformatf("release under polling not reached: bit 5 read 1 %0d times, load %0s", set_reads,
                     loaded ? "on" : "over"));
    finish_test();
  endtask

  // A release starts only with 24 free places in the return queue, so with buf_ready low and copies of delivered pdus
  // in the queue, the bearers disabled meanwhile wait together. Their starts then go in turns from the bearer after
  // the one started last: bearer 0 after the reset, so 7, 12 and 20, and then bearer 20, so 22 before 4. One
  // attempt is in the pipeline at a time, so each release's first read-back leaves at buf_* ahead of the next one's.
  task automatic release_start_turns();
    bit [31:0] enabled = cfg0_value(1, 0, 6, 12);
    int        bearers [$] = '{4, 7, 12, 20, 22};
    int        disabled [2][$] = '{'{20, 12, 7}, '{4, 22}};
    int        expected [2][$] = '{'{7, 12, 20}, '{22, 4}};
    bit [31:0] stored [32][$];
    longint    first_back [32];
    case_start(16'd3000);
    configure(1, enabled, cfg1_value(4000, 4000));
    foreach (bearers[i])
      configure(bearers[i], enabled, cfg1_value(4000, 4000));
    foreach (bearers[i])
      for (int count = 1; count <= 2; count++)
        stored[bearers[i]].push_back(stimulus.offer_full(bearers[i], 0, count));
    for (int count = 0; count < 4; count++)
      void'(stimulus.offer_full(1, 0, count));
    settle(64);
    for (int phase = 0; phase < 2; phase++) begin
      buf_percent = 0;
      wait_cycles(2);
      for (int copy = 0; copy < 10; copy++)
        void'(stimulus.offer_full(1, 0, copy % 4));
      wait_offers_taken();
      wait_cycles(20);
      foreach (disabled[phase][i])
        disable_bearer(disabled[phase][i]);
      wait_cycles(40);
      buf_percent = 100;
      foreach (expected[phase][i])
        wait_release(expected[phase][i], "after waiting for room to start");
      foreach (expected[phase][i]) begin
        int b = expected[phase][i];
        first_back[b] = -1;
        foreach (stored[b][k])
          if (!board.returned_at.exists(stored[b][k]))
            fail($sformatf("count %0d of bearer %0d not given back by its release", k + 1, b));
          else if (first_back[b] < 0 || board.returned_at[stored[b][k]] < first_back[b])
            first_back[b] = board.returned_at[stored[b][k]];
      end
      for (int i = 1; i < expected[phase].size(); i++)
        if (first_back[expected[phase][i]] <= first_back[expected[phase][i - 1]])
          fail($sformatf("release of bearer %0d gave back its first handle in cycle %0d, not after that of bearer %0d in cycle %0d",
                         expected[phase][i], first_back[expected[phase][i]], expected[phase][i - 1],
                         first_back[expected[phase][i - 1]]));
      $display("release starts in turn: bearers %0d, %0d%0s first gave back in cycles %0d, %0d%0s", expected[phase][0],
               expected[phase][1], phase == 0 ? $sformatf(", %0d", expected[phase][2]) : "", first_back[expected[phase][0]],
               first_back[expected[phase][1]], phase == 0 ? $sformatf(", %0d", first_back[expected[phase][2]]) : "");
    end
    finish_test();
  endtask

  // bearer 0 has pdus stored behind a gap when CFG0 is written 0, 1 and 0 back to back, with buf_ready low so that
  // the read-back of its release stalls and bit 5 reads 1 across all three writes. The release under way covers the
  // third write, so nothing else holds mac_ready low and bearer 1 carries on. Once bit 5 reads 0 and the bearer is
  // enabled again, no second release may clear it, so its new pdus are all delivered and none leaves at buf_*.
  task automatic disable_during_release();
    bit [31:0] enabled = cfg0_value(1, 0, 6, 12);
    bit [31:0] disabled = cfg0_value(0, 0, 6, 12);
    bit [31:0] data;
    bit [1:0]  response;
    bit [31:0] fresh [$];
    longint    offered;
    case_start(16'd3000);
    configure(0, enabled, cfg1_value(4000, 4000));
    configure(1, enabled, cfg1_value(4000, 4000));
    for (int count = 1; count <= 12; count++)
      void'(stimulus.offer_full(0, 0, count));
    settle(64);

    // three writes while the release waits for buf_*
    buf_percent = 0;
    wait_cycles(2);
    writes_in_a_row(cfg0_address(0), '{disabled, enabled, disabled});
    set_shadow(0, disabled, cfg1_shadow[0]);
    axi_read(cfg0_address(0), data, response);
    if (response != OKAY || data != (disabled | 32'h20))
      fail($sformatf("disable during a release not reached: CFG0 of bearer 0 reads %h response %0d, expected %h",
                     data, response, disabled | 32'h20));

    // 64 in-order pdus of bearer 1 lose one cycle for each attempt of the release that waits 16 cycles
    for (int count = 0; count < 64; count++)
      void'(stimulus.offer_full(1, 0, count));
    offered = cycle;
    while (offers_pending() && cycle - offered < 100)
      @(negedge clk);
    if (offers_pending())
      fail($sformatf("bearer 1 held at mac_* during the release of bearer 0: %0d of 64 pdus taken in 100 cycles",
                     64 - stimulus.offers.size() - (mac_valid && !mac_fired ? 1 : 0)));
    else
      $display("disable during a release: 64 pdus of bearer 1 taken in %0d cycles", cycle - offered);

    // enabled again once bit 5 reads 0
    buf_percent = 100;
    wait_release(0, "after a disable during its release");
    expect_write(cfg0_address(0), enabled);
    set_shadow(0, enabled, cfg1_shadow[0]);
    for (int count = 1; count <= 6; count++)
      fresh.push_back(stimulus.offer_full(0, 0, count));
    fresh.push_back(stimulus.offer_full(0, 0, 0));
    for (int count = 7; count <= 40; count++)
      fresh.push_back(stimulus.offer_full(0, 0, count));
    settle();
    foreach (fresh[i])
      if (board.returned_at.exists(fresh[i]))
        fail($sformatf("pdu %h of bearer 0, enabled again, given back at buf_*", fresh[i]));
      else if (!board.delivered_at.exists(fresh[i]))
        fail($sformatf("pdu %h of bearer 0, enabled again, not delivered", fresh[i]));
    finish_test();
  endtask

  // rlc checks and reassembly
  task automatic test_rlc();
    bit [31:0] handle;
    watchdog = 200000;
    start_block();
    time_base = 16'd1000;
    model.set_time(1000);
    configure(0, cfg0_value(1, 1, 6, 12), cfg1_value(300, 4000));
    configure(1, cfg0_value(1, 0, 6, 12), cfg1_value(300, 4000));
    configure(2, cfg0_value(1, 1, 12, 12), cfg1_value(300, 4000));
    configure(3, cfg0_value(1, 0, 12, 12), cfg1_value(300, 4000));
    configure(4, cfg0_value(1, 1, 18, 18), cfg1_value(300, 4000));
    configure(5, cfg0_value(0, 1, 12, 12), cfg1_value(300, 4000));
    configure(6, cfg0_value(1, 0, 6, 12), cfg1_value(300, 4000));
    configure(7, cfg0_value(1, 1, 6, 12), cfg1_value(300, 4000));

    // am receive span
    void'(stimulus.offer_full(0, 31, 31));
    void'(stimulus.offer_full(0, 32, 32));
    for (int sn = 0; sn < 31; sn++)
      void'(stimulus.offer_full(0, sn, sn));
    void'(stimulus.offer_full(0, 5, 5));
    void'(stimulus.offer_full(0, 31, 31));
    settle();
    board.check_point();

    // poll
    void'(stimulus.offer_full(2, 0, 0, 100, 1));
    stimulus.offer(stimulus.descriptor(2, SI_FULL, 1, 0, 0, 1, stimulus.new_handle(), 1));
    void'(stimulus.offer_full(3, 0, 0, 100, 1));
    settle();
    board.check_point();

    // segment admission at offsets 7 and 8 from the edge
    stimulus.offer(stimulus.descriptor(0, SI_FIRST, 39, 0, 50, 39, stimulus.new_handle()));
    stimulus.offer(stimulus.descriptor(0, SI_FIRST, 40, 0, 50, 40, stimulus.new_handle()));
    handle = stimulus.new_handle();
    stimulus.offer(stimulus.descriptor(0, SI_LAST, 39, 50, 50, 39, handle));
    for (int sn = 32; sn < 39; sn++)
      void'(stimulus.offer_full(0, sn, sn));
    stimulus.offer(stimulus.descriptor(1, SI_FIRST, 7, 0, 60, 7, stimulus.new_handle()));
    stimulus.offer(stimulus.descriptor(1, SI_FIRST, 8, 0, 60, 8, stimulus.new_handle()));
    stimulus.offer(stimulus.descriptor(1, SI_LAST, 7, 60, 60, 7, stimulus.new_handle()));
    for (int sn = 0; sn < 7; sn++) begin
      handle = stimulus.new_handle();
      stimulus.offer(stimulus.descriptor(1, SI_FIRST, sn, 0, 30, sn, handle));
      stimulus.offer(stimulus.descriptor(1, SI_LAST, sn, 30, 30, sn, handle));
    end
    settle();
    board.check_point();

    // the same at the sn wrap
    for (int sn = 0; sn < 60; sn++) begin
      handle = stimulus.new_handle();
      stimulus.offer(stimulus.descriptor(6, SI_FIRST, sn, 0, 30, sn, handle));
      stimulus.offer(stimulus.descriptor(6, SI_LAST, sn, 30, 30, sn, handle));
      void'(stimulus.offer_full(7, sn, sn));
    end
    settle();
    handle = stimulus.new_handle();
    stimulus.offer(stimulus.descriptor(6, SI_FIRST, 3, 0, 40, 67, handle));
    stimulus.offer(stimulus.descriptor(6, SI_FIRST, 4, 0, 40, 68, stimulus.new_handle()));
    stimulus.offer(stimulus.descriptor(6, SI_LAST, 3, 40, 40, 67, handle));
    handle = stimulus.new_handle();
    stimulus.offer(stimulus.descriptor(7, SI_FIRST, 3, 0, 40, 67, handle));
    stimulus.offer(stimulus.descriptor(7, SI_FIRST, 4, 0, 40, 68, stimulus.new_handle()));
    void'(stimulus.offer_full(7, 27, 91));
    void'(stimulus.offer_full(7, 28, 92));
    stimulus.offer(stimulus.descriptor(7, SI_LAST, 3, 40, 40, 67, handle));
    for (int sn = 60; sn < 67; sn++) begin
      handle = stimulus.new_handle();
      stimulus.offer(stimulus.descriptor(6, SI_FIRST, sn % 64, 0, 30, sn, handle));
      stimulus.offer(stimulus.descriptor(6, SI_LAST, sn % 64, 30, 30, sn, handle));
      void'(stimulus.offer_full(7, sn % 64, sn));
    end
    for (int sn = 68; sn < 91; sn++)
      void'(stimulus.offer_full(7, sn % 64, sn));
    settle();
    board.check_point();

    // back to back sns in reverse order
    for (int sn = 1; sn < 5; sn++)
      void'(stimulus.offer_full(2, sn, sn));
    void'(stimulus.offer_full(2, 6, 6));
    void'(stimulus.offer_full(2, 5, 5));
    void'(stimulus.offer_full(2, 6, 6));
    for (int sn = 14; sn >= 7; sn--)
      void'(stimulus.offer_full(2, sn, sn));
    void'(stimulus.offer_full(2, 10, 10));
    settle();
    advance_time(400);
    settle();
    board.check_point();

    // a completing segment followed by its own duplicate
    for (int gap = 0; gap < 3; gap++) begin
      int sn = 15 + gap;
      bit [127:0] last;
      handle = stimulus.new_handle();
      stimulus.offer(stimulus.descriptor(2, SI_FIRST, sn, 0, 100, sn, handle));
      last = stimulus.descriptor(2, SI_LAST, sn, 100, 100, sn, handle);
      stimulus.offer(last);
      stimulus.offer_idle(gap);
      stimulus.offer(last);
      handle = stimulus.new_handle();
      stimulus.offer(stimulus.descriptor(3, SI_FIRST, gap, 0, 100, 1 + gap, handle));
      last = stimulus.descriptor(3, SI_LAST, gap, 100, 100, 1 + gap, handle);
      stimulus.offer(last);
      stimulus.offer_idle(gap);
      stimulus.offer(last);
    end
    settle();
    board.check_point();

    // three disjoint ranges, overlaps and bridges
    handle = stimulus.new_handle();
    stimulus.offer(stimulus.descriptor(4, SI_FIRST, 0, 0, 10, 0, handle));
    stimulus.offer(stimulus.descriptor(4, SI_MIDDLE, 0, 20, 10, 0, handle));
    stimulus.offer(stimulus.descriptor(4, SI_MIDDLE, 0, 40, 10, 0, handle));
    stimulus.offer(stimulus.descriptor(4, SI_MIDDLE, 0, 10, 10, 0, handle));
    stimulus.offer(stimulus.descriptor(4, SI_MIDDLE, 0, 40, 10, 0, handle));
    stimulus.offer(stimulus.descriptor(4, SI_LAST, 0, 50, 10, 0, handle));
    stimulus.offer(stimulus.descriptor(4, SI_MIDDLE, 0, 30, 10, 0, handle));
    handle = stimulus.new_handle();
    stimulus.offer(stimulus.descriptor(4, SI_FIRST, 1, 0, 40, 1, handle));
    stimulus.offer(stimulus.descriptor(4, SI_MIDDLE, 1, 30, 50, 1, handle));
    stimulus.offer(stimulus.descriptor(4, SI_LAST, 1, 70, 30, 1, handle));
    handle = stimulus.new_handle();
    stimulus.offer(stimulus.descriptor(4, SI_LAST, 2, 50, 40, 2, handle));
    stimulus.offer(stimulus.descriptor(4, SI_FIRST, 2, 0, 50, 2, handle));
    settle();
    board.check_point();

    // malformed descriptors, a disabled bearer, um full sdus without an sn
    for (int b = 0; b < 2; b++) begin
      stimulus.offer(stimulus.descriptor(b, SI_FULL, 41, 0, 0, 41, stimulus.new_handle()));
      stimulus.offer(stimulus.descriptor(b, SI_FIRST, 41, 7, 100, 41, stimulus.new_handle()));
      stimulus.offer(stimulus.descriptor(b, SI_MIDDLE, 41, 0, 100, 41, stimulus.new_handle()));
      stimulus.offer(stimulus.descriptor(b, SI_LAST, 41, 0, 100, 41, stimulus.new_handle()));
      stimulus.offer(stimulus.descriptor(b, SI_LAST, 41, 16000, 384, 41, stimulus.new_handle()));
      stimulus.offer(stimulus.descriptor(b, SI_FIRST, 41, 0, 0, 41, stimulus.new_handle()));
    end
    void'(stimulus.offer_full(5, 0, 0));
    void'(stimulus.offer_full(5, 1, 1));
    for (int i = 0; i < 5; i++)
      void'(stimulus.offer_full(3, $urandom_range(4095), 4 + i));
    settle();
    board.check_point();

    // um segment of an sn already received
    handle = stimulus.new_handle();
    stimulus.offer(stimulus.descriptor(1, SI_FIRST, 9, 0, 20, 9, handle));
    stimulus.offer(stimulus.descriptor(1, SI_LAST, 9, 20, 20, 9, handle));
    stimulus.offer(stimulus.descriptor(1, SI_FIRST, 9, 0, 20, 9, stimulus.new_handle()));
    handle = stimulus.new_handle();
    stimulus.offer(stimulus.descriptor(1, SI_FIRST, 8, 0, 20, 8, handle));
    stimulus.offer(stimulus.descriptor(1, SI_LAST, 8, 20, 20, 8, handle));
    settle();
    board.check_point();

    // am t-Reassembly raises its cause and starts again
    void'(stimulus.offer_full(4, 4, 4));
    advance_time(400);
    settle();
    board.check_point();
    advance_time(400);
    settle();
    board.check_point();
    void'(stimulus.offer_full(4, 3, 3));
    advance_time(400);
    settle();
    board.check_point();

    // um t-Reassembly flushes the open slots
    handle = stimulus.new_handle();
    stimulus.offer(stimulus.descriptor(3, SI_FIRST, 3, 0, 20, 20, handle));
    handle = stimulus.new_handle();
    stimulus.offer(stimulus.descriptor(3, SI_FIRST, 5, 0, 20, 21, handle));
    stimulus.offer(stimulus.descriptor(3, SI_MIDDLE, 5, 20, 20, 21, handle));
    advance_time(400);
    settle();
    board.check_point();
    stimulus.offer(stimulus.descriptor(3, SI_LAST, 3, 20, 20, 20, stimulus.new_handle()));
    handle = stimulus.new_handle();
    stimulus.offer(stimulus.descriptor(3, SI_FIRST, 6, 0, 20, 22, handle));
    stimulus.offer(stimulus.descriptor(3, SI_LAST, 6, 20, 20, 22, handle));
    settle();
    board.check_point();

    // every sn of the am receive span above the edge, then the edge, which moves past all of them
    begin
      int sn = model.bearers[2].rx_next;
      bit [31:0] count = model.bearers[2].deliv;
      for (int i = 1; i < AM_RX_SPAN; i++)
        void'(stimulus.offer_full(2, (sn + i) % 4096, int'((count + 32'(i)) % 4096)));
      void'(stimulus.offer_full(2, sn, int'(count % 4096)));
      void'(stimulus.offer_full(2, (sn + AM_RX_SPAN) % 4096, int'((count + AM_RX_SPAN) % 4096)));
    end
    finish_test();

    trace_full_over_open_slot();
    trace_duplicate_after_completion();
    um_sn_comes_round(6);
    um_sn_comes_round(12);
    um_window_moves();
    slots_across_reset();
    stale_slots_among_bearers();
    um_lossy_streams();
  endtask

  // pdcp reordering
  task automatic test_pdcp();
    bit [31:0] deliv;
    watchdog = 200000;
    start_block();
    time_base = 16'd2000;
    model.set_time(2000);
    configure(0, cfg0_value(1, 1, 18, 12), cfg1_value(300, 300));
    configure(1, cfg0_value(1, 0, 6, 12), cfg1_value(300, 300));
    configure(2, cfg0_value(1, 0, 12, 18), cfg1_value(300, 300));
    configure(3, cfg0_value(1, 1, 18, 12), cfg1_value(3000, 3000));
    configure(4, cfg0_value(1, 1, 18, 12), cfg1_value(3000, 3000));

    // gaps, duplicates and late pdus
    stimulus.offer_counts(1, '{2, 1, 0, 5, 3, 4, 7, 7, 6, 3});
    settle();
    board.check_point();

    // t-Reordering expiry, and its restart
    stimulus.offer_counts(1, '{10, 12, 13});
    advance_time(400);
    void'(stimulus.offer_full(1, 0, 8));
    void'(stimulus.offer_full(1, 0, 15));
    settle();
    void'(stimulus.offer_full(1, 0, 20));
    advance_time(400);
    settle();
    board.check_point();
    advance_time(400);
    settle();
    board.check_point();

    // um window moves beyond the store span
    stimulus.offer_counts(1, '{23, 40, 81, 129, 83, 84, 130});
    settle();
    board.check_point();

    // am store span and duplicates carried by new rlc sns. Sn 1 stays unmarked after its span discard, and its
    // copy with count 0 is taken.
    void'(stimulus.offer_full(0, 0, 47));
    void'(stimulus.offer_full(0, 1, 48));
    void'(stimulus.offer_full(0, 1, 0));
    for (int i = 0; i < 47; i++)
      void'(stimulus.offer_full(0, 2 + i, i));
    void'(stimulus.offer_full(0, 49, 50));
    void'(stimulus.offer_full(0, 50, 50));
    void'(stimulus.offer_full(0, 51, 49));
    void'(stimulus.offer_full(0, 52, 10));
    settle();
    board.check_point();

    // hyper frame number steps with a 12-bit sn
    deliv = model.bearers[1].deliv;
    void'(stimulus.offer_full(1, 0, int'(deliv + 47 + 1900) % 4096));
    settle();
    deliv = model.bearers[1].deliv;
    void'(stimulus.offer_full(1, 0, int'(deliv + 2000) % 4096));
    settle();
    deliv = model.bearers[1].deliv;
    while (deliv != 32'd4110) begin
      void'(stimulus.offer_full(1, 0, int'(deliv % 4096)));
      deliv++;
    end
    void'(stimulus.offer_full(1, 0, 4094));
    void'(stimulus.offer_full(1, 0, 4000));
    void'(stimulus.offer_full(1, 0, 4112 % 4096));
    void'(stimulus.offer_full(1, 0, 4110 % 4096));
    settle();
    board.check_point();

    // an 18-bit sn across its half window
    stimulus.offer_counts(2, '{3, 1, 131075, 2, 0});
    settle();
    board.check_point();

    // scattered stored pdus at several alignments of the edge, freed by expiries and a window move
    advance_time(400);
    for (int round = 0; round < 6; round++) begin
      int offsets [$] = '{1, 2, 3, 5, 9, 10, 17, 18, 19, 20, 31, 33, 40, 41, 47};
      bit [31:0] base = model.bearers[1].deliv;
      foreach (offsets[i])
        void'(stimulus.offer_full(1, 0, int'((base + offsets[i]) % 4096)));
      if (round % 2 == 1) begin
        void'(stimulus.offer_full(1, 0, int'((base + 60) % 4096)));
        for (int i = 13; i < 48; i++)
          void'(stimulus.offer_full(1, 0, int'((base + i) % 4096)));
      end
      advance_time(400);
      advance_time(400);
      base = model.bearers[1].deliv;
      for (int i = 0; i < 8 + 16 * round; i++)
        void'(stimulus.offer_full(1, 0, int'((base + i) % 4096)));
      settle();
      board.check_point();
    end

    // a um window left behind a hole slides by one with every pdu
    void'(stimulus.offer_full(2, 0, 104));
    for (int i = 105; i < 205; i++)
      void'(stimulus.offer_full(2, 0, i));
    settle();
    board.check_point();

    // gaps closing in front of stored runs that start at every part of the store
    configure(5, cfg0_value(1, 0, 6, 18), cfg1_value(300, 300));
    for (int round = 0; round < 60; round++) begin
      int slots [6] = '{10, 20, 30, 40, 50, 60};
      int sizes [5] = '{5, 11, 14, 16, 20};
      bit [31:0] deliv = model.bearers[5].deliv;
      int stored = sizes[(round / 2) % 5];
      while (deliv % 64 != 32'(slots[round / 10])) begin
        void'(stimulus.offer_full(5, 0, int'(deliv)));
        deliv++;
      end
      for (int i = 1; i <= stored; i++)
        void'(stimulus.offer_full(5, 0, int'(deliv) + i));
      if (round % 2 == 1)
        for (int i = stored + 2; i <= stored + 4; i++)
          void'(stimulus.offer_full(5, 0, int'(deliv) + i));
      settle();
      void'(stimulus.offer_full(5, 0, int'(deliv)));
      settle();
      board.check_point();

      // t-Reordering runs after the close only while a gap is left
      advance_time(400);
      deliv = model.bearers[5].deliv;
      void'(stimulus.offer_full(5, 0, int'(deliv) + 1));
      advance_time(400);
      board.check_point();
    end

    // two bearers close their gaps together, then one runs at full rate
    for (int i = 0; i < 47; i++) begin
      void'(stimulus.offer_full(3, i, i + 1));
      void'(stimulus.offer_full(4, i, i + 1));
    end
    settle();
    void'(stimulus.offer_full(3, 47, 0));
    void'(stimulus.offer_full(4, 47, 0));
    for (int i = 48; i < 400; i++)
      void'(stimulus.offer_full(3, i, i));
    finish_test();

    trace_window_move_lag();
    lag_queue_moves();
    read_takes_waiting_entry();
    far_behind_close();
    span_unacknowledged();
    skipped_counts_flushed();
    half_window_unmarked();
    expiry_ahead_unmarked();
    um_far_segmented();
  endtask

  // count restore in the egress queue and the 32-bit wrap
  task automatic test_count();
    bit [31:0] deliv;
    longint distance;
    watchdog = 250000;
    start_block();
    time_base = 16'd3000;
    model.set_time(3000);
    configure(0, cfg0_value(1, 0, 6, 18), cfg1_value(4000, 4000));
    configure(1, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 4000));

    for (int i = 0; i < 10; i++)
      void'(stimulus.offer_full(0, 0, i));
    settle();

    // queued entries 8,192 and 8,191 below the edge when restored
    dec_percent = 0;
    for (int i = 0; i < 4; i++)
      void'(stimulus.offer_full(1, 0, i));
    void'(stimulus.offer_full(0, 0, 10));
    void'(stimulus.offer_full(0, 0, 11));
    wait_cycles(40);
    void'(stimulus.offer_full(0, 0, 10 + 8192 + 47));
    wait_cycles(40);
    dec_percent = 100;
    settle();
    board.check_point();
    if (model.bearers[0].deliv != 32'(10 + 8192))
      fail("count test did not reach its edge");

    // a window move far beyond the restore range while entries wait
    dec_percent = 0;
    for (int i = 4; i < 8; i++)
      void'(stimulus.offer_full(1, 0, i));
    deliv = model.bearers[0].deliv;
    void'(stimulus.offer_full(0, 0, int'(deliv[17:0])));
    void'(stimulus.offer_full(0, 0, int'(32'(deliv + 1) & 32'h3FFFF)));
    wait_cycles(40);
    void'(stimulus.offer_full(0, 0, int'(32'(deliv + 2 + 47 + 100000) & 32'h3FFFF)));
    wait_cycles(40);
    dec_percent = 100;
    settle();
    board.check_point();

    // window moves up to the 32-bit wrap, each step one bank over so that drain reads and store writes
    // never meet in one bank
    deliv = model.bearers[0].deliv;
    distance = 64'h1_0000_0000 - 64'(deliv) - 64'h100;
    while (distance > 0) begin
      longint step = distance > 131023 + 100 ? 131070 : distance > 131023 ? distance / 2 + 47 : distance + 47;
      bit [31:0] count = deliv + 32'(step);
      void'(stimulus.offer_full(0, 0, int'(count[17:0])));
      deliv = count - 47;
      distance = distance - (step - 47);
    end
    settle(128, 200000);
    board.check_point();
    deliv = model.bearers[0].deliv;
    if (deliv != 32'hFFFF_FF00)
      fail($sformatf("count test reached %h", deliv));

    // in order up to the wrap
    while (deliv != 32'hFFFF_FFF0) begin
      void'(stimulus.offer_full(0, 0, int'(deliv[17:0])));
      deliv++;
    end
    settle();

    // queued across the wrap, then restored after a move
    dec_percent = 0;
    for (int i = 8; i < 12; i++)
      void'(stimulus.offer_full(1, 0, i));
    for (int i = 0; i < 32; i++) begin
      void'(stimulus.offer_full(0, 0, int'(deliv[17:0])));
      deliv++;
    end
    wait_cycles(60);
    void'(stimulus.offer_full(0, 0, int'(32'(deliv + 47 + 5000) & 32'h3FFFF)));
    wait_cycles(40);
    dec_percent = 100;
    settle();
    board.check_point();
    deliv = model.bearers[0].deliv;
    if (deliv != 32'h10 + 32'd5000)
      fail($sformatf("count test ended at %h", deliv));
    for (int i = 0; i < 60; i++) begin
      void'(stimulus.offer_full(0, 0, int'(deliv[17:0])));
      deliv++;
    end
    finish_test();
  endtask

  // outputs stalled across mass t-Reassembly expiry
  task automatic test_stall();
    watchdog = 200000;
    start_block();
    time_base = 16'd4000;
    model.set_time(4000);
    for (int b = 0; b < NUM_BEARERS; b++)
      if (b % 4 == 3)
        configure(b, cfg0_value(1, 1, 12, 12), cfg1_value(300, 4000));
      else
        configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(300, 4000));
    sts_percent = 0;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      if (b % 4 == 3) begin
        void'(stimulus.offer_full(b, 1, 1, 100, 1));
      end else begin
        for (int sn = 0; sn < 8; sn++)
          stimulus.offer(stimulus.descriptor(b, SI_FIRST, sn, 0, 50, sn, stimulus.new_handle()));
      end
    end
    wait_offers_taken();
    wait_cycles(100);

    // return queue at its watermark
    buf_percent = 0;
    for (int i = 0; i < 60; i++)
      stimulus.offer(stimulus.descriptor(3, SI_FIRST, 9, 3, 50, 0, stimulus.new_handle()));
    wait_cycles(200);
    time_base = time_base + 16'd400;
    wait_cycles(1000);
    model.set_time(int'(time_base));

    // release
    buf_percent = 60;
    sts_percent = 60;
    settle(200, 40000);
    board.check_point();
    finish_test();

    two_references_each();
    flush_waits_for_room();
  endtask

  // the t-Reassembly of UM bearer 0 expires while AM full sdus of other bearers close open slots and are PDCP
  // duplicates, two references each, with buf_ready high, which keeps the return queue above the start condition
  // of the flush. Once the flush has waited 16 cycles, mac_ready stays low until it starts, at most 82 cycles after
  // the tick (the interface document, section Timers). Its references then pass R3 and a return queue of 32.
  task automatic flush_waits_for_room();
    bit [31:0] flushed [$];
    longint    tick;
    longint    last = 0;
    int        low = 0;
    int        longest = 0;
    int        bound = 82 + 8 + 6 + RETURN_DEPTH;
    case_start(16'd4000);
    configure(0, cfg0_value(1, 0, 6, 12), cfg1_value(300, 4000));
    for (int b = 1; b <= 16; b++)
      configure(b, cfg0_value(1, 1, 12, 12), cfg1_value(4000, 4000));
    for (int b = 1; b <= 16; b++)
      for (int sn = 0; sn < 10; sn++)
        void'(stimulus.offer_full(b, sn, sn));
    settle();
    for (int b = 1; b <= 16; b++)
      for (int sn = 10; sn < 18; sn++)
        stimulus.offer(stimulus.descriptor(b, SI_FIRST, sn, 0, 60, sn - 10, stimulus.new_handle()));
    for (int sn = 1; sn <= 3; sn++) begin
      flushed.push_back(stimulus.new_handle());
      offer_one(0, SI_FIRST, sn, 0, 50, sn, flushed[$]);
    end
    settle();
    board.check_point();

    for (int sn = 10; sn < 18; sn++)
      for (int b = 1; b <= 16; b++)
        void'(stimulus.offer_full(b, sn, sn - 10));
    wait_cycles(60);
    time_base = time_base + 16'd310;
    model.set_time(int'(time_base));
    tick = cycle;
    while (offers_pending() || cycle - tick < 200) begin
      wait_cycles(1);
      low = mac_ready_seen || !offers_pending() ? 0 : low + 1;
      if (low > longest)
        longest = low;
    end
    settle();
    foreach (flushed[i])
      if (!board.returned_at.exists(flushed[i]))
        fail($sformatf("reference %h of the UM flush not given back", flushed[i]));
      else if (board.returned_at[flushed[i]] - tick > last)
        last = board.returned_at[flushed[i]] - tick;
    $display("UM flush references back %0d cycles after the tick, mac_ready low for at most %0d cycles in a row", last, longest);
    if (longest < 16)
      fail("the UM flush did not wait 16 cycles for room in the return queue");
    if (last > bound)
      fail($sformatf("UM flush references back %0d cycles after the tick, more than %0d", last, bound));
    finish_test();
  endtask

  // every descriptor gives two references while buf_ready is low: an AM full SDU closes the open slot of its SN
  // and is then a PDCP duplicate, and a last segment gives its own reference and completes an SDU that is a PDCP
  // duplicate. The return queue fills past its watermark with descriptors still in flight, and must lose nothing.
  task automatic two_references_each();
    int held;
    case_start(16'd4000);
    for (int b = 0; b < 8; b++)
      configure(b, cfg0_value(1, 1, 12, 12), cfg1_value(4000, 4000));
    for (int b = 0; b < 8; b++)
      for (int sn = 0; sn < 10; sn++)
        void'(stimulus.offer_full(b, sn, sn));
    settle();
    for (int b = 0; b < 8; b++)
      for (int sn = 10; sn < 18; sn++)
        stimulus.offer(stimulus.descriptor(b, SI_FIRST, sn, 0, 60, sn - 10, stimulus.new_handle()));
    settle();
    board.check_point();

    buf_percent = 0;
    wait_cycles(2);
    for (int sn = 10; sn < 18; sn++)
      for (int b = 0; b < 8; b++)
        if (sn % 2 == 0)
          void'(stimulus.offer_full(b, sn, sn - 10));
        else
          stimulus.offer(stimulus.descriptor(b, SI_LAST, sn, 60, 40, 0, stimulus.new_handle()));
    wait_cycles(400);
    board.reconcile();
    held = 0;
    foreach (model.returns[handle])
      held += model.returns[handle];
    $display("return queue held %0d references when buf_ready rose", held);
    if (held <= RETURN_DEPTH - RETURN_ROOM)
      fail($sformatf("return queue held only %0d references, not past its watermark", held));
    buf_percent = 100;
    finish_test();
  endtask

  // both timers started in nearby cycles, on two bearers and on one
  task automatic test_timers();
    int pairs = NUM_BEARERS / 2;
    offer_t timeline [$];
    watchdog = 200000;
    start_block();
    time_base = 16'd6000;
    model.set_time(6000);
    for (int b = 0; b < NUM_BEARERS; b++)
      configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(200, 200));

    // pair k starts t-Reordering on bearer 2k and t-Reassembly on bearer 2k+1, k - 8 cycles apart
    for (int k = 0; k < pairs; k++) begin
      int reordering_at = 20 * k + 10;
      int reassembly_at = reordering_at + k - 8;
      while (timeline.size() <= reordering_at + 10) begin
        offer_t empty;
        empty.idle = 1;
        timeline.push_back(empty);
      end
      timeline[reordering_at].idle = 0;
      timeline[reordering_at].desc = stimulus.descriptor(2 * k, SI_FULL, 0, 0, 80, 1, stimulus.new_handle());
      timeline[reassembly_at].idle = 0;
      timeline[reassembly_at].desc = stimulus.descriptor(2 * k + 1, SI_FIRST, 0, 0, 80, 0, stimulus.new_handle());
    end
    foreach (timeline[i])
      stimulus.offers.push_back(timeline[i]);
    advance_time(300);
    settle();
    board.check_point();

    // both timers of one bearer
    timeline.delete();
    for (int b = 0; b < NUM_BEARERS; b++) begin
      int reordering_at = 20 * b + 10;
      int reassembly_at = reordering_at + (b % 16) - 8;
      int sn = model.bearers[b].rx_next;
      bit [31:0] count = model.bearers[b].deliv + 1;
      while (timeline.size() <= reordering_at + 10) begin
        offer_t empty;
        empty.idle = 1;
        timeline.push_back(empty);
      end
      timeline[reordering_at].idle = 0;
      timeline[reordering_at].desc = stimulus.descriptor(b, SI_FULL, 0, 0, 80, int'(count % 4096), stimulus.new_handle());
      timeline[reassembly_at].idle = 0;
      timeline[reassembly_at].desc = stimulus.descriptor(b, SI_FIRST, sn, 0, 80, 0, stimulus.new_handle());
    end
    foreach (timeline[i])
      stimulus.offers.push_back(timeline[i]);
    advance_time(300);
    settle();
    board.check_point();

    // a deadline is t + duration, neither earlier nor later
    for (int b = 0; b < 8; b++)
      if (b < 4)
        void'(stimulus.offer_full(b, 0, int'((model.bearers[b].deliv + 1) % 4096)));
      else
        stimulus.offer(stimulus.descriptor(b, SI_FIRST, model.bearers[b].rx_next, 0, 80, 0, stimulus.new_handle()));
    advance_time(150);
    settle();
    board.check_point();
    advance_time(30);
    settle();
    board.check_point();
    advance_time(40);
    settle();
    board.check_point();

    // stops on some bearers in the cycles where others start or keep running
    for (int b = 0; b < pairs; b++)
      void'(stimulus.offer_full(b, 0, int'((model.bearers[b].deliv + 1) % 4096)));
    settle();
    for (int b = 0; b < pairs; b += 2) begin
      void'(stimulus.offer_full(b, 0, int'(model.bearers[b].deliv % 4096)));
      void'(stimulus.offer_full(b + pairs, 0, int'((model.bearers[b + pairs].deliv + 1) % 4096)));
    end
    advance_time(300);
    settle();
    for (int b = 0; b < NUM_BEARERS; b++)
      void'(stimulus.offer_full(b, 0, int'(model.bearers[b].deliv % 4096)));
    settle();
    board.check_point();

    // t-Reordering starts again after its expiry
    begin
      bit [31:0] deliv = model.bearers[0].deliv;
      void'(stimulus.offer_full(0, 0, int'((deliv + 2) % 4096)));
      settle();
      void'(stimulus.offer_full(0, 0, int'((deliv + 5) % 4096)));
      advance_time(300);
      settle();
      board.check_point();
      advance_time(300);
    end
    settle();
    board.check_point();
    check_counters();

    // expiries of quiet bearers while the other half opens and closes gaps at full rate, both ways round
    for (int round = 0; round < 2; round++) begin
      int quiet = round == 0 ? 0 : pairs;
      int busy [$];
      traffic_t t = plain_traffic(800);
      start_block();
      time_base = 16'd9000;
      model.set_time(9000);
      for (int b = 0; b < 2 * pairs; b++)
        if (b >= quiet && b < quiet + pairs)
          configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(200, 200));
        else
          configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 4000));
      for (int b = quiet; b < quiet + pairs; b++) begin
        void'(stimulus.offer_full(b, 0, 1));
        void'(stimulus.offer_full(b, 0, 2));
        stimulus.offer(stimulus.descriptor(b, SI_FIRST, 0, 0, 60, 0, stimulus.new_handle()));
      end
      settle();
      t.gap_percent = 40;
      t.max_gap = 2;
      t.release_percent = 50;
      for (int b = 0; b < 2 * pairs; b++)
        if (b < quiet || b >= quiet + pairs)
          busy.push_back(b);
      stimulus.offer_traffic(t, busy);
      wait_cycles(150);
      time_base = time_base + 16'd300;
      model.time_now = int'(time_base);
      wait_offers_taken();
      wait_cycles(160);
      model.set_time(int'(time_base));
      settle();
      board.check_point();
      advance_time(4500);
      finish_test();
    end

    // the pdus that close gaps in each cycle around the t-Reordering expiries of those gaps
    begin
      int closed_first = 0;
      int expired_first = 0;
      scoreboard_on = 0;
      start_block();
      time_base = 16'd100;
      for (int b = 0; b < NUM_BEARERS; b++) begin
        configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 20));
        race_base[b] = 0;
      end
      for (int offset = -80; offset <= 40; offset++)
        expiry_race(offset, closed_first, expired_first);
      $display("closing pdus against t-Reordering expiries: pdu first %0d times, expiry first %0d times",
               closed_first, expired_first);
      if (closed_first == 0 || expired_first == 0)
        fail("the closing pdus and the t-Reordering expiries did not meet in both orders");
    end

    // the same race while the other bearers fill every slot, so that the expiry waits for one
    begin
      int     closed_first = 0;
      int     expired_first = 0;
      longint forced;
      start_block();
      time_base = 16'd200;
      for (int b = 0; b < NUM_BEARERS; b++) begin
        configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 20));
        race_base[b] = 0;
      end
      stale_expiry_round(-1, forced, closed_first, expired_first);
      $display("waiting t-Reordering expiry took the idle slot that mac_ready gave %0d cycles after the tick", forced);
      if (forced < 16)
        fail("the t-Reordering expiry did not wait for an idle slot");
      for (int offset = forced > 12 ? int'(forced) - 12 : 0; offset <= forced + 2; offset++)
        stale_expiry_round(offset, forced, closed_first, expired_first);
      $display("closing pdus against waiting t-Reordering expiries: pdu first %0d times, expiry first %0d times",
               closed_first, expired_first);
      if (closed_first == 0 || expired_first == 0)
        fail("the closing pdus and the waiting t-Reordering expiries did not meet in both orders");
    end

    // the same for t-Reassembly of UM bearer 0, whose expiry is a flush
    begin
      int     closed_first = 0;
      int     expired_first = 0;
      longint forced;
      start_block();
      time_base = 16'd300;
      for (int b = 0; b < NUM_BEARERS; b++) begin
        configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(20, 4000));
        race_base[b] = 0;
      end
      foreach (stale_sn[b])
        stale_sn[b] = 0;
      stale_reassembly_round(0, -1, forced, closed_first, expired_first);
      $display("waiting UM t-Reassembly flush took its slots %0d cycles after the tick", forced);
      if (forced < 16)
        fail("the UM t-Reassembly flush did not wait for idle slots");
      for (int offset = forced > 12 ? int'(forced) - 12 : 0; offset <= forced + 2; offset++)
        stale_reassembly_round(0, offset, forced, closed_first, expired_first);

      // every other bearer once, with its segments in the middle of the rounds that bearer 0 found sensitive
      for (int b = 1; b < NUM_BEARERS; b++)
        stale_reassembly_round(b, int'(forced) - 8, forced, closed_first, expired_first);
      $display("segments against waiting UM t-Reassembly flushes: segments first %0d times, flush first %0d times",
               closed_first, expired_first);
      if (closed_first == 0 || expired_first == 0)
        fail("the segments and the waiting UM t-Reassembly flushes did not meet in both orders");
    end
    scoreboard_on = 1;
    start_block();
    finish_test();

    stopped_timers_quiet();
    reassembly_turns();
  endtask

  // AM bearers 0 to 11 with t-Reassembly 0 each miss RLC SN 0, so their timers expire at every visit and start
  // again, while UM bearer 20 takes every slot with in-order pdus and the time base ticks every 4 cycles. AM bearer
  // 23 misses SN 0 too, with t-Reassembly 20, from 700 cycles into the load. Its expiry is seen at most 32 cycles
  // after its deadline and then waits for one forced slot of its kind for each of the 12 others, so its trigger comes
  // within that bound while the load goes on.
  task automatic reassembly_turns();
    bit [31:0] late;
    longint    deadline;
    longint    bound;
    case_start(16'd1000);
    for (int b = 0; b < 12; b++)
      configure(b, cfg0_value(1, 1, 12, 12), cfg1_value(0, 4000));
    configure(20, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 4000));
    configure(23, cfg0_value(1, 1, 12, 12), cfg1_value(20, 4000));
    foreach (reassembly_trigger_at[b])
      reassembly_trigger_at[b] = -1;
    ticking = 1;
    fork
      tick_every(4);
    join_none
    for (int b = 0; b < 12; b++)
      void'(stimulus.offer_full(b, 1, 0));
    for (int i = 0; i < 8400; i++) begin
      if (i == 700)
        late = stimulus.offer_full(23, 1, 0);
      void'(stimulus.offer_full(20, 0, i % 4096));
    end
    wait_offers_taken();
    ticking = 0;

    // the start reaches the timer at its next visit after R3, and the deadline is 20 ticks on. A turn of the kind takes
    // 16 cycles of waiting, one for the pick and one for the idle slot, and the trigger then takes 6 cycles to sts_*
    // and waits for the triggers of the 12 others.
    deadline = board.accepted_at[late] + 6 + 32 + 4 * (20 + 1);
    bound = 32 + 13 * (OP_WAIT_LIMIT + 2) + 6 + 12;
    $display("t-Reassembly turns: bearer 23 triggered %0d cycles after its deadline, bearers 0 to 11 %0d times",
             reassembly_trigger_at[23] < 0 ? -1 : reassembly_trigger_at[23] - deadline, board.triggers[0][CAUSE_REASSEMBLY]);
    if (reassembly_trigger_at[23] < 0)
      fail("bearer 23 sent no t-Reassembly trigger while the load lasted");
    else if (reassembly_trigger_at[23] - deadline > bound)
      fail($sformatf("bearer 23 sent its t-Reassembly trigger %0d cycles after its deadline under the load, more than %0d",
                     reassembly_trigger_at[23] - deadline, bound));
    for (int b = 0; b < 12; b++)
      if (reassembly_trigger_at[b] < 0)
        fail($sformatf("bearer %0d sent no t-Reassembly trigger", b));
    for (int b = 0; b < 12; b++)
      void'(stimulus.offer_full(b, 0, 1));
    void'(stimulus.offer_full(23, 0, 1));
    finish_test();
  endtask

  // UM bearer racer has sn + 1 open, so its t-Reassembly runs, and in-order pdus of the other bearers take every
  // slot while the tick passes the deadline, so the flush waits. A first round of bearer 0 without the segments below
  // finds its slots and the phase of the timer scan, which later rounds keep, shifted by the bearer number because
  // the scan visits one bearer a cycle. Offset cycles after the tick, segments of the racer complete sn and sn + 1,
  // which stops the timer, and open sn + 3, which starts it again. A flush that they overtake belongs to a run that
  // is over, so sn + 3 stays open until the deadline of the timer that it started.
  int stale_sn [NUM_BEARERS];

  task automatic stale_reassembly_round(int racer, int offset, inout longint forced, ref int closed_first,
                                        ref int expired_first);
    int        sn = stale_sn[racer];
    int        count = int'(race_base[racer]);
    int        others [$];
    bit [31:0] own;
    bit [31:0] next;
    bit [31:0] later;
    int        delivered [bit [31:0]];
    int        returned [bit [31:0]];
    longint    tick;

    for (int b = 0; b < NUM_BEARERS; b++)
      if (b != racer)
        others.push_back(b);
    next = stimulus.new_handle();
    offer_one(racer, SI_FIRST, (sn + 1) % 64, 0, 30, count + 1, next);
    settle(64);
    race_delivered.delete();
    race_returned.delete();

    time_base = time_base + 16'd15;
    wait_cycles(40);
    if (offset >= 0)
      while ((cycle + 20 - stale_phase - racer) % 32 != 0)
        wait_cycles(1);
    own = stimulus.new_handle();
    later = stimulus.new_handle();
    for (int i = 0; i < 70; i++) begin
      int b = others[i % others.size()];
      if (offset >= 0 && i == 20 + offset) begin
        offer_one(racer, SI_FIRST, sn % 64, 0, 30, count, own);
        offer_one(racer, SI_LAST, sn % 64, 30, 30, 0, own);
        offer_one(racer, SI_LAST, (sn + 1) % 64, 30, 30, 0, next);
        offer_one(racer, SI_FIRST, (sn + 3) % 64, 0, 30, count + 2, later);
      end
      void'(stimulus.offer_full(b, 0, int'(race_base[b] % 4096)));
      race_base[b]++;
    end
    wait_cycles(20);
    time_base = time_base + 16'd10;
    tick = cycle;

    // the first round finds the slots of the flush and the phase
    if (offset < 0) begin
      forced = -1;
      while (forced < 0 && cycle - tick < 100) begin
        wait_cycles(1);
        if (!mac_ready_seen && offers_pending())
          forced = cycle - tick;
      end
      stale_phase = tick;
      settle(64);
      if (race_returned.size() != 1 || race_returned[0] != next)
        fail("the open slot of bearer 0 not flushed at its t-Reassembly expiry");
      stale_sn[racer] = sn + 2;
      return;
    end
    settle(64);

    // the segments first, the flush first, or the flush between the two sdus, and sn + 3 still open
    foreach (race_delivered[i]) begin
      bit [31:0] handle = race_delivered[i][31:0];
      if (handle inside {own, next, later})
        delivered[handle] = delivered.exists(handle) ? delivered[handle] + 1 : 1;
    end
    foreach (race_returned[i]) begin
      bit [31:0] handle = race_returned[i];
      returned[handle] = returned.exists(handle) ? returned[handle] + 1 : 1;
    end
    if (delivered.exists(later) || returned.exists(later))
      fail($sformatf("bearer %0d sn %0d flushed before the deadline of the timer that it started, segments %0d cycles after the tick",
                     racer, (sn + 3) % 64, offset));
    if (delivered.size() == 2 && delivered[own] == 1 && delivered[next] == 1 && returned.size() == 2
        && returned[own] == 1 && returned[next] == 1) begin
      closed_first++;
      race_base[racer] += 2;
    end else if (delivered.size() == 0 && returned.size() == 2 && returned[own] == 2 && returned[next] == 2) begin
      expired_first++;
    end else if (delivered.size() == 1 && delivered.exists(own) && returned.size() == 2 && returned[own] == 1
                 && returned[next] == 2) begin
      expired_first++;
      race_base[racer] += 1;
    end else begin
      fail($sformatf("bearer %0d segments %0d cycles after the tick, with the flush waiting: %0d of its sdus delivered, %0d references returned",
                     racer, offset, delivered.size(), race_returned.size()));
    end

    // sn + 3 is flushed at the expiry of its own timer
    race_delivered.delete();
    race_returned.delete();
    time_base = time_base + 16'd35;
    wait_cycles(70);
    settle(32);
    if (race_returned.size() != 1 || race_returned[0] != later)
      fail($sformatf("bearer %0d sn %0d not flushed once at the expiry of its own timer, segments %0d cycles after the tick",
                     racer, (sn + 3) % 64, offset));
    stale_sn[racer] = sn + 4;
  endtask

  // every bearer starts and stops both timers, then in-order pdus of every bearer arrive at one a cycle while the
  // time base passes the deadlines that those timers had. A stopped timer never expires, so no operation waits for
  // a slot, no condition of the flow control holds, and mac_ready stays high until the last pdu is taken.
  task automatic stopped_timers_quiet();
    bit [31:0] opened [NUM_BEARERS];
    int        low = 0;
    case_start(16'd5000);
    for (int b = 0; b < NUM_BEARERS; b++)
      configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(50, 50));
    for (int b = 0; b < NUM_BEARERS; b++) begin
      void'(stimulus.offer_full(b, 0, 1));
      opened[b] = stimulus.new_handle();
      offer_one(b, SI_FIRST, 1, 0, 30, 3, opened[b]);
    end
    settle(64);
    for (int b = 0; b < NUM_BEARERS; b++) begin
      bit [31:0] handle = stimulus.new_handle();
      void'(stimulus.offer_full(b, 0, 0));
      offer_one(b, SI_FIRST, 0, 0, 30, 2, handle);
      offer_one(b, SI_LAST, 0, 30, 30, 0, handle);
      offer_one(b, SI_LAST, 1, 30, 30, 0, opened[b]);
    end
    settle(64);
    board.check_point();

    for (int i = 0; i < 20; i++)
      for (int b = 0; b < NUM_BEARERS; b++)
        void'(stimulus.offer_full(b, 0, 4 + i));
    fork
      begin
        wait_cycles(100);
        time_base = time_base + 16'd100;
        model.set_time(int'(time_base));
      end
    join_none
    while (offers_pending()) begin
      wait_cycles(1);
      if (!mac_ready_seen && offers_pending())
        low++;
    end
    if (low > 0)
      fail($sformatf("mac_ready low for %0d cycles after every timer was stopped", low));
    finish_test();
  endtask

  // tick of the first round, whose phase of the timer scan the later rounds keep
  longint stale_phase;

  // bearer 0 has base + 1 stored behind a gap at base, and in-order pdus of the other bearers take every slot
  // while the tick passes its deadline, so its expiry waits for the idle slot that mac_ready gives after 16 cycles.
  // A first round without the pdus below finds that slot, and every later round puts its tick in the same phase
  // of the timer scan. Offset cycles after the tick, three pairs of bearer 0 follow back to back: each closes
  // the gap (base, base + 2, base + 4), which stops the timer, and opens the next (base + 3, base + 5, base + 7),
  // which starts it again. Some rounds put them just ahead of the inserted expiry, which then belongs to a run
  // that is over, and base + 7 must wait for the deadline of the timer that it started.
  task automatic stale_expiry_round(int offset, inout longint forced, ref int closed_first, ref int expired_first);
    bit [31:0] base = race_base[0];
    bit [31:0] stored;
    bit [31:0] closing;
    bit [31:0] last;
    bit [31:0] pairs [$];
    int        position [bit [31:0]];
    bit        returned [bit [31:0]];
    int        seen = 0;
    longint    tick;

    stored = stimulus.offer_full(0, 0, int'((base + 1) % 4096));
    settle(64);
    race_delivered.delete();
    race_returned.delete();

    // the deadline is t + 20, which the second step of the time base passes
    time_base = time_base + 16'd15;
    wait_cycles(40);
    if (offset >= 0)
      while ((cycle + 20 - stale_phase) % 32 != 0)
        wait_cycles(1);
    for (int i = 0; i < 100; i++) begin
      int b = 1 + i % (NUM_BEARERS - 1);
      if (offset >= 0 && i == 20 + offset)
        for (int k = 0; k < 3; k++) begin
          pairs.push_back(stimulus.offer_full(0, 0, int'((base + 32'(2 * k)) % 4096)));
          pairs.push_back(stimulus.offer_full(0, 0, int'((base + 32'(2 * k + 3)) % 4096)));
        end
      void'(stimulus.offer_full(b, 0, int'(race_base[b] % 4096)));
      race_base[b]++;
    end
    wait_cycles(20);
    time_base = time_base + 16'd10;
    tick = cycle;

    // the first round finds the idle slot and the phase
    if (offset < 0) begin
      forced = -1;
      while (forced < 0 && cycle - tick < 100) begin
        wait_cycles(1);
        if (!mac_ready_seen && offers_pending())
          forced = cycle - tick;
      end
      stale_phase = tick;
      settle(64);
      foreach (race_delivered[i])
        if (race_delivered[i][31:0] == stored && race_delivered[i][63:32] == base + 1)
          seen++;
      if (seen != 1)
        fail("count 1 behind the gap not delivered at the t-Reordering expiry");
      race_base[0] += 2;
      return;
    end
    settle(64);

    // base + 1 to base + 6 leave in count order, and base leaves first or comes back as late
    closing = pairs[0];
    last = pairs[5];
    foreach (race_delivered[i])
      position[race_delivered[i][31:0]] = i;
    foreach (race_returned[i])
      returned[race_returned[i]] = 1;
    begin
      bit [31:0] order [$] = '{stored, pairs[2], pairs[1], pairs[4], pairs[3]};
      bit        in_order = 1;
      foreach (order[i])
        if (!position.exists(order[i]) || race_delivered[position[order[i]]][63:32] != base + 1 + 32'(i)
            || (i > 0 && position[order[i]] < position[order[i - 1]]))
          in_order = 0;
      if (!in_order)
        fail($sformatf("counts %0d to %0d not delivered in order, pairs %0d cycles after the tick", base + 1, base + 5, offset));
    end
    if (position.exists(closing) && !returned.exists(closing) && position.exists(stored)
        && position[closing] < position[stored] && race_delivered[position[closing]][63:32] == base)
      closed_first++;
    else if (!position.exists(closing) && returned.exists(closing))
      expired_first++;
    else
      fail($sformatf("closing pdu %0d cycles after the tick, with the expiry waiting for a slot: neither order", offset));
    if (position.exists(last))
      fail($sformatf("count %0d delivered before the deadline of the timer that it started, pairs %0d cycles after the tick",
                     base + 7, offset));
    if (race_returned.size() != int'(returned.exists(closing)))
      fail($sformatf("%0d references returned, pairs %0d cycles after the tick", race_returned.size(), offset));

    // base + 7 leaves at the expiry of its own timer, which moves the edge past the gap at base + 6
    race_delivered.delete();
    race_returned.delete();
    time_base = time_base + 16'd35;
    wait_cycles(100);
    settle(32);
    foreach (race_delivered[i])
      if (race_delivered[i][31:0] == last && race_delivered[i][63:32] == base + 7)
        seen++;
    if (seen != 1 || race_returned.size() != 0)
      fail($sformatf("count %0d not delivered once at the expiry of its own timer, pairs %0d cycles after the tick",
                     base + 7, offset));
    race_base[0] += 8;
  endtask

  // every bearer has base + 1 stored behind a gap at base, the tick passes the deadlines, and the pdus that close
  // the gaps arrive three cycles apart from offset cycles after the tick. Each is followed at once by base + 3,
  // which opens a new gap that must wait for a timer of its own.
  task automatic expiry_race(int offset, ref int closed_first, ref int expired_first);
    bit [31:0] stored [NUM_BEARERS];
    bit [31:0] closing [NUM_BEARERS];
    bit [31:0] opening [NUM_BEARERS];
    int        position [bit [31:0]];
    bit        returned [bit [31:0]];
    int        deliveries = 0;
    int        returns = 0;

    for (int b = 0; b < NUM_BEARERS; b++)
      stored[b] = stimulus.offer_full(b, 0, int'((race_base[b] + 1) % 4096));
    settle(64);
    race_delivered.delete();
    race_returned.delete();

    // timers of 20 ticks started at t: the tick to t + 25 passes the first deadlines, but not those of timers
    // started at t + 15 or later
    time_base = time_base + 16'd15;
    wait_cycles(40);
    fork
      begin
        if (offset < 0)
          wait_cycles(-offset);
        time_base = time_base + 16'd10;
      end
      begin
        if (offset > 0)
          wait_cycles(offset);
        for (int b = 0; b < NUM_BEARERS; b++) begin
          closing[b] = stimulus.offer_full(b, 0, int'(race_base[b] % 4096));
          opening[b] = stimulus.offer_full(b, 0, int'((race_base[b] + 3) % 4096));
          stimulus.offer_idle(1);
        end
      end
    join
    settle(64);

    // either order is allowed, with the closing pdu delivered or discarded as late
    foreach (race_delivered[i])
      position[race_delivered[i][31:0]] = i;
    foreach (race_returned[i])
      returned[race_returned[i]] = 1;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      bit [31:0] base = race_base[b];
      bit        stored_right = position.exists(stored[b]) && race_delivered[position[stored[b]]][63:32] == base + 1;
      if (stored_right && position.exists(closing[b]) && !returned.exists(closing[b])
          && position[closing[b]] < position[stored[b]] && race_delivered[position[closing[b]]][63:32] == base) begin
        closed_first++;
        deliveries += 2;
      end else if (stored_right && !position.exists(closing[b]) && returned.exists(closing[b])) begin
        expired_first++;
        deliveries++;
        returns++;
      end else begin
        fail($sformatf("bearer %0d, closing pdu %0d cycles after the tick: neither order", b, offset));
      end
      if (position.exists(opening[b]))
        fail($sformatf("bearer %0d delivered count %0d before its own timer expired, closing pdu %0d cycles after the tick",
                       b, base + 3, offset));
    end
    if (race_delivered.size() != deliveries || race_returned.size() != returns)
      fail($sformatf("%0d delivered and %0d returned where %0d and %0d were due, closing pdus %0d cycles after the tick",
                     race_delivered.size(), race_returned.size(), deliveries, returns, offset));

    // each new gap waits for its own timer
    race_delivered.delete();
    race_returned.delete();
    time_base = time_base + 16'd35;
    wait_cycles(100);
    settle(32);
    position.delete();
    foreach (race_delivered[i])
      position[race_delivered[i][31:0]] = i;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      if (!position.exists(opening[b]) || race_delivered[position[opening[b]]][63:32] != race_base[b] + 3)
        fail($sformatf("bearer %0d count %0d not delivered at the expiry of its own timer, closing pdu %0d cycles after the tick",
                       b, race_base[b] + 3, offset));
      race_base[b] += 4;
    end
    if (race_delivered.size() != NUM_BEARERS || race_returned.size() != 0)
      fail($sformatf("%0d delivered and %0d returned at the second tick, closing pdus %0d cycles after the tick",
                     race_delivered.size(), race_returned.size(), offset));
  endtask

  // a short drain served while a long one runs, and a drain under full cut-through load
  function automatic longint last_delivery(bit [31:0] handles [$]);
    longint latest = 0;
    foreach (handles[i])
      if (!board.delivered_at.exists(handles[i]))
        fail($sformatf("handle %h of a drain not delivered", handles[i]));
      else if (board.delivered_at[handles[i]] > latest)
        latest = board.delivered_at[handles[i]];
    return latest;
  endfunction

  function automatic void handles_of(int b, bit [31:0] all [$], int owner [bit [31:0]], ref bit [31:0] handles [$]);
    handles.delete();
    foreach (all[i])
      if (owner[all[i]] == b)
        handles.push_back(all[i]);
  endfunction

  task automatic test_drain();
    bit [31:0] drained [$];
    bit [31:0] mine [$];
    bit [31:0] closing [32];
    int        owner [bit [31:0]];
    longint    waited;
    longint    short_wait;
    int        bound;
    watchdog = 200000;
    start_block();
    time_base = 16'd7000;
    model.set_time(7000);
    for (int b = 0; b < NUM_BEARERS; b++)
      configure(b, cfg0_value(1, 1, 18, 12), cfg1_value(4000, 4000));

    // rotation over every bearer: bearer 0 has 45 stored behind its gap, the others 3 each
    for (int b = 0; b < NUM_BEARERS; b++)
      for (int i = 0; i < (b == 0 ? 45 : 3); i++) begin
        bit [31:0] handle = stimulus.offer_full(b, i, i + 1);
        drained.push_back(handle);
        owner[handle] = b;
      end
    settle();
    for (int b = 0; b < NUM_BEARERS; b++)
      closing[b] = stimulus.offer_full(b, b == 0 ? 45 : 3, 0);
    settle();

    // from its gap closing on, no draining bearer waits for more than one turn of each other one
    foreach (drained[i])
      if (!board.delivered_at.exists(drained[i]))
        fail($sformatf("stored handle %h of bearer %0d not delivered", drained[i], owner[drained[i]]));
    for (int b = 0; b < NUM_BEARERS; b++) begin
      longint turn = board.accepted_at[closing[b]] + 14;
      handles_of(b, drained, owner, mine);
      foreach (mine[i]) begin
        longint next = board.delivered_at[mine[i]];
        int others = 0;
        foreach (drained[j])
          if (owner[drained[j]] != b && board.delivered_at[drained[j]] > turn && board.delivered_at[drained[j]] < next)
            others++;
        if (others > NUM_BEARERS)
          fail($sformatf("bearer %0d waited for %0d pdus of other draining bearers", b, others));
        if (next > turn)
          turn = next;
      end
    end
    waited = 0;
    for (int b = 1; b < NUM_BEARERS; b++) begin
      handles_of(b, drained, owner, mine);
      short_wait = last_delivery(mine) - board.accepted_at[closing[b]];
      bound = 14 + NUM_BEARERS * (mine.size() + 1);
      if (short_wait > bound)
        fail($sformatf("short drain of bearer %0d waited %0d cycles, more than %0d", b, short_wait, bound));
      if (short_wait > waited)
        waited = short_wait;
    end
    handles_of(0, drained, owner, mine);
    $display("short drains done within %0d cycles after their gaps closed, the long one after %0d",
             waited, last_delivery(mine) - board.accepted_at[closing[0]]);
    board.check_point();

    // a drain while in-order pdus of other bearers arrive at one a cycle
    mine.delete();
    for (int i = 0; i < 4; i++)
      mine.push_back(stimulus.offer_full(1, 5 + i, 5 + i));
    settle();
    for (int i = 0; i < 100; i++)
      void'(stimulus.offer_full(8 + i % 8, 4 + i / 8, 4 + i / 8));
    closing[1] = stimulus.offer_full(1, 4, 4);
    for (int i = 100; i < 500; i++)
      void'(stimulus.offer_full(8 + i % 8, 4 + i / 8, 4 + i / 8));
    settle();
    waited = last_delivery(mine) - board.accepted_at[closing[1]];
    bound = 14 + 17 * (mine.size() + 1) + 16;
    $display("drain under full load done %0d cycles after its gap closed", waited);
    if (waited > bound)
      fail($sformatf("drain under full load waited %0d cycles, more than %0d", waited, bound));
    board.check_point();

    // a few bearers drain together and take turns
    rotation_check('{0, 1, 4, 9, 13});
    rotation_check('{3, 18, 22, 23});
    rotation_check('{2, 6, 19, 21, 22});
    passing_check();
    finish_test();
    far_command_check();
    held_command_run();
    trace_am_lag();
    backlog_in_flight();
    expiry_beside_held_command();
    walks_beside_held_command();
  endtask

  // bearer 0 stores one pdu behind a gap, and the pdu that closes the gap starts its drain while in-order pdus
  // of bearer 1 take the egress write at one a cycle. The next pdu of bearer 0 arrives after the given number of
  // them, so in some rounds it arrives when the drained pdu has been read and still waits for the egress write.
  // It must not be sent straight on then, or it leaves ahead of the waiting one. When paired, bearer 2 closes a
  // gap of its own just before, so that its drained pdu waits in front of that of bearer 0.
  task automatic passing_round(int between, int after, int gap, bit paired, output bit reached);
    bit [31:0] base = model.bearers[0].deliv;
    int        sn = model.bearers[0].rx_next;
    bit [31:0] other_base = model.bearers[1].deliv;
    int        other_sn = model.bearers[1].rx_next;
    bit [31:0] paired_base = model.bearers[2].deliv;
    int        paired_sn = model.bearers[2].rx_next;
    bit [31:0] first_waiting;
    bit [31:0] waiting;
    bit [31:0] closing;
    bit [31:0] next;
    bit [31:0] others [$];
    bit [31:0] order [3];
    int        held = 0;

    reached = 0;
    waiting = stimulus.offer_full(0, (sn + 1) % stimulus.rlc_modulus(0), int'((base + 1) % 4096));
    first_waiting = waiting;
    if (paired)
      first_waiting = stimulus.offer_full(2, (paired_sn + 1) % stimulus.rlc_modulus(2), int'((paired_base + 1) % 4096));
    settle(32);
    if (paired)
      void'(stimulus.offer_full(2, paired_sn, int'(paired_base % 4096)));
    closing = stimulus.offer_full(0, sn, int'(base % 4096));
    for (int i = 0; i <= between + after; i++) begin
      int j = others.size();
      stimulus.offer_idle(gap);
      if (i == between)
        next = stimulus.offer_full(0, (sn + 2) % stimulus.rlc_modulus(0), int'((base + 2) % 4096));
      else
        others.push_back(stimulus.offer_full(1, (other_sn + j) % stimulus.rlc_modulus(1),
                                             int'((other_base + 32'(j)) % 4096)));
    end
    settle(32);

    // count order at dec_*. A round reaches the case when the waiting pdu was held behind bearer 1, and the first
    // drained pdu left in the egress write that the next pdu, sent straight on, would have taken.
    order = '{closing, waiting, next};
    foreach (order[i])
      if (!board.delivered_at.exists(order[i]))
        fail($sformatf("count %0d of bearer 0 not delivered", base + 32'(i)));
    if (board.delivered_at.exists(closing) && board.delivered_at.exists(waiting)
        && board.delivered_at.exists(next)) begin
      longint latency = board.delivered_at[closing] - board.accepted_at[closing];
      for (int i = 1; i < 3; i++)
        if (board.delivered_at[order[i]] <= board.delivered_at[order[i - 1]])
          fail($sformatf("count %0d of bearer 0 left at cycle %0d, count %0d at cycle %0d (%0d of bearer 1 between)",
                         base + 32'(i), board.delivered_at[order[i]], base + 32'(i - 1),
                         board.delivered_at[order[i - 1]], between));
      foreach (others[j])
        if (board.delivered_at.exists(others[j]) && board.delivered_at[others[j]] > board.delivered_at[closing]
            && board.delivered_at[others[j]] < board.delivered_at[waiting])
          held++;
      reached = held > 0 && board.delivered_at.exists(first_waiting)
                && board.delivered_at[first_waiting] == board.accepted_at[next] + latency;
    end
    board.check_point();
  endtask

  task automatic passing_check();
    bit reached;

    // the trace of the pipeline model, with 0 to 3 idle cycles between its pdus
    for (int gap = 0; gap < 4; gap++)
      passing_round(1, 0, gap, 0, reached);

    // the next pdu 1 to 18 cycles after the one that closes the gap, under a steady load of bearer 1
    for (int paired = 0; paired < 2; paired++) begin
      int    windows = 0;
      string front = "";
      if (paired)
        front = ", bearer 2 draining in front";
      for (int between = 0; between < 18; between++) begin
        passing_round(between, 8, 0, paired, reached);
        windows += int'(reached);
      end
      $display("drained pdu held behind bearer 1 until the next pdu of its bearer arrived in %0d of 18 rounds%s",
               windows, front);
      if (windows == 0)
        fail($sformatf("no round held a drained pdu behind bearer 1 until the next pdu of its bearer arrived%s", front));
    end
  endtask

  // each listed bearer stores a run behind a gap, then back to back over the bearers the gap closes, a pdu 54
  // ahead is stored, one 90 ahead moves the window and one 143 ahead moves it past both. The command of the
  // last move holds a slot 64 or more above the drain head while the run still drains, so it must wait until
  // its bearer has drained, and every pdu leaves with its own count.
  task automatic far_moves(int bearers [$], int sizes [$]);
    bit [31:0] head [$];
    foreach (bearers[k]) begin
      head.push_back(model.bearers[bearers[k]].deliv + 1);
      for (int i = 0; i < sizes[k]; i++)
        void'(stimulus.offer_full(bearers[k], 0, int'((head[k] + 32'(i)) % 4096)));
    end
    settle(64);
    foreach (bearers[k]) begin
      void'(stimulus.offer_full(bearers[k], 0, int'((head[k] - 1) % 4096)));
      void'(stimulus.offer_full(bearers[k], 0, int'((head[k] + 54) % 4096)));
      void'(stimulus.offer_full(bearers[k], 0, int'((head[k] + 90) % 4096)));
      void'(stimulus.offer_full(bearers[k], 0, int'((head[k] + 143) % 4096)));
    end
    settle(64);
    board.check_point();
    advance_time(500);
    board.check_point();
  endtask

  task automatic far_command_check();
    int heads [4] = '{30, 45, 60, 10};
    start_block();
    time_base = 16'd7000;
    model.set_time(7000);
    for (int b = 0; b < NUM_BEARERS; b++)
      configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 400));

    // one bearer, with its drain head at several places in the store
    foreach (heads[r]) begin
      while ((model.bearers[0].deliv + 1) % 64 != 32'(heads[r])) begin
        void'(stimulus.offer_full(0, 0, int'(model.bearers[0].deliv % 4096)));
        settle(16);
      end
      far_moves('{0}, '{12});
    end

    // two bearers, so that the command of the second is held behind that of the first and becomes the oldest
    // while its own bearer still drains
    for (int b = 0; b < NUM_BEARERS; b++)
      far_moves('{b ^ 1, b}, '{8, 15});

    // a second gap closes while the bearer drains the first: its command fits above the drain head and joins
    // at once, so no condition of the flow control holds and mac_ready stays high. The rounds start at every
    // slot of the store.
    for (int round = 0; round < STORE_SLOTS; round++) begin
      bit [31:0] deliv = model.bearers[1].deliv;
      int low_cycles = 0;
      while (deliv % STORE_SLOTS != 32'((13 * round) % STORE_SLOTS))
        deliv++;
      for (bit [31:0] count = model.bearers[1].deliv; count != deliv; count++)
        void'(stimulus.offer_full(1, 0, int'(count % 4096)));
      settle(16);
      for (int i = 1; i <= 10; i++)
        if (i != 6)
          void'(stimulus.offer_full(1, 0, int'((deliv + 32'(i)) % 4096)));
      settle(64);
      void'(stimulus.offer_full(1, 0, int'(deliv % 4096)));
      void'(stimulus.offer_full(1, 0, int'((deliv + 6) % 4096)));
      wait_offers_taken();
      for (int i = 0; i < 40; i++) begin
        wait_cycles(1);
        if (!mac_ready_seen)
          low_cycles++;
      end
      if (low_cycles > 0)
        fail($sformatf("mac_ready low for %0d cycles while two drains of one bearer joined", low_cycles));
      settle(64);
      board.check_point();
    end
    finish_test();
  endtask

  // while every listed bearer drains, none gets two descriptors ahead of another
  task automatic rotation_check(int bearers [$]);
    bit [31:0] stored [$];
    longint    first_served = 0;
    longint    last_served = -1;
    int        owner [bit [31:0]];
    int        delivered [int];
    bit [31:0] mine [$];
    int        start [int];
    int        sn [int];

    settle();
    foreach (bearers[k]) begin
      start[bearers[k]] = int'(model.bearers[bearers[k]].deliv);
      sn[bearers[k]] = model.bearers[bearers[k]].rx_next;
    end

    // twelve stored behind a gap on each bearer
    foreach (bearers[k])
      for (int i = 1; i <= 12; i++) begin
        bit [31:0] handle = stimulus.offer_full(bearers[k], sn[bearers[k]] + i - 1, (start[bearers[k]] + i) % 4096);
        stored.push_back(handle);
        owner[handle] = bearers[k];
      end
    settle();
    foreach (bearers[k])
      void'(stimulus.offer_full(bearers[k], sn[bearers[k]] + 12, start[bearers[k]] % 4096));
    settle();

    // the window in which every bearer has started and none has finished
    foreach (bearers[k]) begin
      longint earliest = -1;
      longint latest = 0;
      handles_of(bearers[k], stored, owner, mine);
      foreach (mine[i])
        if (!board.delivered_at.exists(mine[i])) begin
          fail($sformatf("stored handle %h of bearer %0d not delivered", mine[i], bearers[k]));
        end else begin
          if (earliest < 0 || board.delivered_at[mine[i]] < earliest)
            earliest = board.delivered_at[mine[i]];
          if (board.delivered_at[mine[i]] > latest)
            latest = board.delivered_at[mine[i]];
        end
      if (earliest > first_served)
        first_served = earliest;
      if (last_served < 0 || latest < last_served)
        last_served = latest;
    end
    if (first_served > last_served)
      fail($sformatf("a bearer finished its drain at cycle %0d before another started at cycle %0d",
                     last_served, first_served));

    for (longint t = first_served; t <= last_served; t++) begin
      int least = -1;
      int most = 0;
      foreach (stored[i])
        if (board.delivered_at.exists(stored[i]) && board.delivered_at[stored[i]] == t)
          delivered[owner[stored[i]]] = delivered.exists(owner[stored[i]]) ? delivered[owner[stored[i]]] + 1 : 1;
      foreach (bearers[k]) begin
        int seen = delivered.exists(bearers[k]) ? delivered[bearers[k]] : 0;
        if (least < 0 || seen < least)
          least = seen;
        if (seen > most)
          most = seen;
      end
      if (most > least + 1) begin
        fail($sformatf("draining bearers out of rotation at cycle %0d: %0d delivered against %0d", t, most, least));
        break;
      end
    end
    board.check_point();
  endtask

  // directed cases that start from both resets on bearers of their own, so that a fault stays in its case
  function automatic void offer_one(int b, bit [1:0] si, int sn, int so, int length, int pdcp_sn, bit [31:0] handle);
    stimulus.offer(stimulus.descriptor(b, si, sn, so, length, pdcp_sn, handle));
  endfunction

  task automatic case_start(bit [15:0] now);
    shown_from = errors;
    board.shown_from = board.errors;
    dec_percent = 100;
    buf_percent = 100;
    sts_percent = 100;
    mac_bubble_percent = 0;
    start_block();
    time_base = now;
    model.set_time(int'(now));
  endtask

  // the totals that a model trace gives, against the bench's own model
  function automatic void expect_trace(string name, int accepted, int delivered, int returned, int window, int duplicate = 0);
    if (model.accepted != accepted || model.delivered != delivered || model.returned != returned
        || model.window_discards != window || model.duplicate_discards != duplicate)
      fail($sformatf("%s: model gives %0d accepted, %0d delivered, %0d returned, %0d window and %0d duplicate discards, the trace %0d, %0d, %0d, %0d and %0d",
                     name, model.accepted, model.delivered, model.returned, model.window_discards,
                     model.duplicate_discards, accepted, delivered, returned, window, duplicate));
  endfunction

  // a case reaches its condition only when the second descriptor followed the first one cycle later
  function automatic void expect_back_to_back(bit [31:0] first, bit [31:0] second, int distance, string name);
    if (!board.accepted_at.exists(first) || !board.accepted_at.exists(second)
        || board.accepted_at[second] - board.accepted_at[first] != distance)
      fail($sformatf("%s not reached: descriptors %h and %h not accepted %0d cycles apart", name, first, second, distance));
  endfunction

  // message model, tests/cases/model_am_full_over_open_slot.txt
  task automatic trace_full_over_open_slot();
    case_start(16'd1000);
    configure(0, cfg0_value(1, 1, 12, 12), cfg1_value(1000, 1000));
    offer_one(0, SI_FIRST, 0, 0, 100, 0, 32'h100);
    offer_one(0, SI_FULL, 0, 0, 200, 0, 32'h100);
    for (int sn = 1; sn <= 7; sn++)
      offer_one(0, SI_FULL, sn, 0, 200, sn, 32'h100 + 32'(sn));
    offer_one(0, SI_FIRST, 8, 0, 100, 8, 32'h108);
    offer_one(0, SI_LAST, 8, 100, 100, 0, 32'h108);
    settle();
    expect_trace("model_am_full_over_open_slot", 11, 9, 2, 0);
    finish_test();
  endtask

  // pipeline model, tests/cases/model_segment_duplicate_after_completion.txt, in AM and in UM
  task automatic trace_duplicate_after_completion();
    for (int am = 1; am >= 0; am--) begin
      case_start(16'd1000);
      configure(0, cfg0_value(1, 1'(am), 12, 12), cfg1_value(1000, 1000));
      offer_one(0, SI_FIRST, 0, 0, 100, 0, 32'h300);
      offer_one(0, SI_LAST, 0, 100, 100, 0, 32'h300);
      offer_one(0, SI_LAST, 0, 100, 100, 0, 32'h300);
      stimulus.offer_idle(20);
      for (int sn = 1; sn <= 7; sn++)
        offer_one(0, SI_FULL, sn, 0, 200, sn, 32'h300 + 32'(sn));
      offer_one(0, SI_FIRST, 8, 0, 100, 8, 32'h308);
      offer_one(0, SI_LAST, 8, 100, 100, 0, 32'h308);
      settle();
      expect_trace("model_segment_duplicate_after_completion", 12, 9, 3, 1);
      finish_test();
    end
  endtask

  // UM SN 0 keeps a hole while the sender's SNs come round again, after 64 SDUs with 6-bit SNs and after 4,096 with
  // 12-bit ones, all within one t-Reassembly. The old SDU must come back at buf_* and the new one leave whole.
  task automatic um_sn_comes_round(int rlc_bits);
    int        modulus = 1 << rlc_bits;
    bit [31:0] old_sdu;
    bit [31:0] new_sdu;
    bit [31:0] handle;
    case_start(16'd1000);
    configure(0, cfg0_value(1, 0, rlc_bits, 12), cfg1_value(4000, 10));
    old_sdu = stimulus.new_handle();
    offer_one(0, SI_FIRST, 0, 0, 300, 0, old_sdu);
    offer_one(0, SI_LAST, 0, 400, 600, 0, old_sdu);
    for (int sn = 1; sn < modulus; sn++) begin
      handle = stimulus.new_handle();
      offer_one(0, SI_FIRST, sn, 0, 100, sn % 4096, handle);
      offer_one(0, SI_LAST, sn, 100, 100, sn % 4096, handle);
    end
    new_sdu = stimulus.new_handle();
    offer_one(0, SI_FIRST, 0, 0, 2000, modulus % 4096, new_sdu);
    offer_one(0, SI_LAST, 0, 2000, 1000, modulus % 4096, new_sdu);
    settle();
    advance_time(20);
    advance_time(20);
    if (board.delivered_item.exists(old_sdu))
      fail($sformatf("%0d-bit UM: the SDU with a hole left at dec_* with count %0d and length %0d", rlc_bits,
                     board.delivered_item[old_sdu].count, board.delivered_item[old_sdu].length));
    if (!board.returned_at.exists(old_sdu))
      fail($sformatf("%0d-bit UM: the SDU with a hole did not come back at buf_*", rlc_bits));
    if (!board.delivered_item.exists(new_sdu))
      fail($sformatf("%0d-bit UM: the SDU at the wrapped SN 0 did not leave at dec_*", rlc_bits));
    else if (board.delivered_item[new_sdu].count != 32'(modulus) || board.delivered_item[new_sdu].length != 14'd3000)
      fail($sformatf("%0d-bit UM: the SDU at the wrapped SN 0 left with count %0d and length %0d, not %0d and 3000",
                     rlc_bits, board.delivered_item[new_sdu].count, board.delivered_item[new_sdu].length, modulus));
    finish_test();
  endtask

  function automatic bit [31:0] open_sdu(int b, int sn, int pdcp_sn);
    bit [31:0] handle = stimulus.new_handle();
    offer_one(b, SI_FIRST, sn, 0, 50, pdcp_sn, handle);
    return handle;
  endfunction

  function automatic void close_sdu(int b, int sn, int pdcp_sn, bit [31:0] handle);
    offer_one(b, SI_LAST, sn, 50, 50, pdcp_sn, handle);
  endfunction

  function automatic bit [31:0] whole_sdu(int b, int sn, int pdcp_sn);
    bit [31:0] handle = open_sdu(b, sn, pdcp_sn);
    close_sdu(b, sn, pdcp_sn, handle);
    return handle;
  endfunction

  function automatic void expect_returned(bit [31:0] handle, string name);
    if (!board.returned_at.exists(handle) || board.delivered_at.exists(handle))
      fail($sformatf("%s: handle %h not given back at buf_*, or it left at dec_*", name, handle));
  endfunction

  // UM window moves on 6-bit bearer 0 and 12-bit bearer 1: a move that keeps marked SNs, a move past every slot
  // followed by a t-Reassembly flush, an old SN half the SN space behind RX_Next_Highest, and moves back to back
  // with segments right behind them on the slots that they leave, whose references the release gives back
  task automatic um_window_moves();
    bit [31:0] left [$];
    bit [31:0] opened [$];
    bit [31:0] mover;
    bit [31:0] follower;
    bit [31:0] handle;
    case_start(16'd1000);
    configure(0, cfg0_value(1, 0, 6, 12), cfg1_value(300, 300));
    configure(1, cfg0_value(1, 0, 12, 12), cfg1_value(300, 300));

    // sns 0 and 2 stay open, sn 9 moves the window to sns 2 to 9, and sn 8 takes the slot of sn 0
    left.push_back(open_sdu(0, 0, 0));
    void'(whole_sdu(0, 1, 1));
    handle = open_sdu(0, 2, 2);
    for (int sn = 3; sn <= 6; sn++)
      void'(whole_sdu(0, sn, sn));
    mover = open_sdu(0, 9, 9);
    close_sdu(0, 2, 2, handle);
    handle = open_sdu(0, 8, 8);
    void'(whole_sdu(0, 7, 7));
    close_sdu(0, 8, 8, handle);
    close_sdu(0, 9, 9, mover);
    settle();
    board.check_point();
    expect_returned(left[0], "slot left by a near window move");
    if (model.bearers[0].rx_next != 10 || model.bearers[0].rx_next_highest != 10)
      fail($sformatf("bearer 0 edges %0d and %0d, not 10 and 10", model.bearers[0].rx_next, model.bearers[0].rx_next_highest));

    // sn 30 leaves every open slot behind, sn 27 takes one of them, and t-Reassembly flushes the rest
    left.delete();
    left.push_back(open_sdu(0, 10, 10));
    left.push_back(open_sdu(0, 11, 11));
    void'(whole_sdu(0, 12, 12));
    left.push_back(open_sdu(0, 13, 13));
    void'(open_sdu(0, 30, 30));
    void'(open_sdu(0, 27, 27));
    settle();
    board.check_point();
    expect_returned(left[1], "slot left by a far window move, taken by a segment");
    advance_time(400);
    settle();
    board.check_point();
    expect_returned(left[0], "slot left by a far window move, flushed");
    expect_returned(left[2], "slot left by a far window move, flushed");

    // with RX_Next_Highest at 32, sn 7 lies 39 above it modulo 64 and is old, and sn 63 lies 31 above it and moves
    // the window
    left.delete();
    left.push_back(open_sdu(0, 31, 31));
    handle = open_sdu(0, 7, 32);
    mover = open_sdu(0, 63, 33);
    close_sdu(0, 63, 33, mover);
    settle();
    board.check_point();
    expect_returned(handle, "segment half the sn space behind RX_Next_Highest");
    expect_returned(left[0], "slot of the sn that a window move leaves, taken by the mover");
    advance_time(400);
    settle();
    board.check_point();

    // from RX_Next 0, sn 17 leaves every slot behind, also that of sn 6 far from its own, which sn 14 then takes
    left.delete();
    left.push_back(open_sdu(0, 6, 40));
    void'(open_sdu(0, 17, 51));
    handle = whole_sdu(0, 14, 48);
    settle();
    board.check_point();
    expect_returned(left[0], "slot left by a far window move, away from the mover");
    if (!board.delivered_at.exists(handle) && !model.bearers[0].store.exists(32'd48))
      fail("sn 14 in the slot left by sn 6 neither delivered nor stored");

    // 12 bits: moves back to back, each followed at once by segments on the slots that it leaves
    left.delete();
    for (int sn = 0; sn <= 6; sn++)
      left.push_back(open_sdu(1, sn, sn));
    mover = open_sdu(1, 10, 10);
    follower = open_sdu(1, 8, 8);
    void'(open_sdu(1, 9, 9));
    opened.push_back(open_sdu(1, 25, 25));
    void'(open_sdu(1, 19, 19));
    void'(whole_sdu(1, 20, 20));
    opened.push_back(open_sdu(1, 45, 45));
    opened.push_back(open_sdu(1, 70, 70));
    stimulus.offer_idle(1);
    void'(open_sdu(1, 66, 66));
    void'(open_sdu(1, 2088, 71));
    void'(open_sdu(1, 2089, 72));
    void'(open_sdu(1, 2090, 73));

    // with RX_Next_Highest at 2,091, sn 43 lies 2,048 above it and is old, and sn 42 moves the window
    handle = open_sdu(1, 43, 74);
    void'(open_sdu(1, 42, 75));
    settle();
    expect_back_to_back(mover, follower, 1, "segment behind a window move");
    expect_back_to_back(opened[1], opened[2], 1, "window moves back to back");
    board.check_point();
    expect_returned(handle, "segment half the sn space behind RX_Next_Highest");
    disable_bearer(1);
    wait_release(1, "after window moves");
    settle();
    foreach (left[i])
      expect_returned(left[i], "slot left by back to back window moves");
    finish_test();

    // stale and open slots are dropped by rst_n, so the same sns after it open their slots afresh
    case_start(16'd1000);
    configure(0, cfg0_value(1, 0, 6, 12), cfg1_value(300, 300));
    for (int sn = 0; sn <= 2; sn++)
      void'(open_sdu(0, sn, sn));
    void'(open_sdu(0, 12, 12));
    settle();
    board.check_point();
    case_start(16'd1000);
    configure(0, cfg0_value(1, 0, 6, 12), cfg1_value(300, 300));
    opened.delete();
    for (int sn = 0; sn <= 4; sn++)
      opened.push_back(whole_sdu(0, sn, sn));
    settle();
    foreach (opened[i])
      if (!board.delivered_at.exists(opened[i]))
        fail($sformatf("sn %0d after rst_n over a stale or open slot not delivered", i));
    finish_test();
  endtask

  // every slot of every bearer open, then every slot but one stale in two ways, before a core reset that
  // falls while the last window moves are still in the pipeline. After each reset the same sns must find
  // their slots empty, so they complete with their own handles and no reference from before comes back
  task automatic slots_across_reset();
    case_start(16'd1000);
    for (int round = 0; round <= 3; round++) begin
      for (int b = 0; b < NUM_BEARERS; b++)
        configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(300, 300));
      for (int b = 0; b < NUM_BEARERS; b++)
        for (int sn = 0; sn < 8; sn++)
          void'(whole_sdu(b, sn, sn));
      settle();
      board.check_point();
      if (round == 3)
        break;

      // sns 8 to 15 fill the slots, and from RX_Next 8 a far move to sn 40 or more opens slot b or b + 4
      for (int b = 0; b < NUM_BEARERS; b++) begin
        for (int sn = 8; sn < 16; sn++)
          void'(open_sdu(b, sn, sn));
        if (round > 0)
          void'(open_sdu(b, 40 + (b + 4 * (round - 1)) % 8, 40 + (b + 4 * (round - 1)) % 8));
      end
      wait_offers_taken();
      start_block();
    end
    finish_test();
  endtask

  // on every bearer, two far window moves leave the slots stale in turn while the other bearers' items
  // pass R3, and each reference left in them comes back once, at the second move or at the release
  task automatic stale_slots_among_bearers();
    case_start(16'd1000);
    for (int b = 0; b < NUM_BEARERS; b++)
      configure(b, cfg0_value(1, 0, 6, 12), cfg1_value(300, 300));

    // the first move from RX_Next 0 opens slot b mod 8, and the second from RX_Next b mod 8 + 25 opens
    // the slot four above it
    for (int b = 0; b < NUM_BEARERS; b++) begin
      for (int sn = 0; sn < 8; sn++)
        void'(open_sdu(b, sn, sn));
      void'(open_sdu(b, 32 + b % 8, 32 + b % 8));
    end
    for (int b = 0; b < NUM_BEARERS; b++)
      void'(open_sdu(b, 52 + b % 8, 52 + b % 8));
    settle();
    board.check_point();

    for (int b = 0; b < NUM_BEARERS; b++)
      disable_bearer(b);
    for (int b = 0; b < NUM_BEARERS; b++)
      wait_release(b, "after two far window moves");
    settle();
    finish_test();
  endtask

  // UM streams of 6, 12 and 18-bit SNs with lost segments, lost SDUs and SN jumps, back to back on three bearers,
  // so that window moves meet each other, segments of the left slots, and t-Reassembly flushes
  task automatic um_lossy_streams();
    int sn [3];
    int pdcp [3];
    int bits [3] = '{6, 12, 18};
    case_start(16'd1000);
    for (int b = 0; b < 3; b++) begin
      configure(b, cfg0_value(1, 0, bits[b], 12), cfg1_value(200, 200));
      sn[b] = 0;
      pdcp[b] = 0;
    end
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 300; i++) begin
        int b = $urandom_range(2);
        int modulus = 1 << bits[b];
        int segments = $urandom_range(3, 2);
        bit [31:0] handle = stimulus.new_handle();
        bit [127:0] pieces [$];
        for (int k = 0; k < segments; k++) begin
          bit [1:0] si = k == 0 ? SI_FIRST : k == segments - 1 ? SI_LAST : SI_MIDDLE;
          if ($urandom_range(99) >= 12)
            pieces.push_back(stimulus.descriptor(b, si, sn[b], 40 * k, 40, pdcp[b], handle));
        end
        if ($urandom_range(3) == 0)
          pieces.shuffle();
        foreach (pieces[k])
          stimulus.offer(pieces[k]);
        sn[b] = (sn[b] + ($urandom_range(9) == 0 ? $urandom_range(24, 2) : 1)) % modulus;
        pdcp[b] = (pdcp[b] + 1) % 4096;
      end
      settle();
      board.check_point();
      advance_time(300);
      settle();
      board.check_point();
    end
    finish_test();
  endtask

  // message model, tests/cases/model_um_window_move_lag.txt: count 65 moves the window, which hands count 1 to the
  // drain, and lands on slot 1 before the drain has read it. It waits for the slot, counts as stored, a copy of it
  // is a duplicate, and it leaves once counts 19 to 64 close the gap in front of it.
  task automatic trace_window_move_lag();
    bit [31:0] stored;
    bit [31:0] mover;
    case_start(16'd2000);
    configure(0, cfg0_value(1, 0, 6, 12), cfg1_value(1000, 1000));
    stored = 32'h201;
    mover = 32'h241;
    offer_one(0, SI_FULL, 0, 0, 200, 1, stored);
    offer_one(0, SI_FULL, 0, 0, 200, 65, mover);
    stimulus.offer_idle(20);
    offer_one(0, SI_FULL, 0, 0, 200, 18, 32'h212);
    offer_one(0, SI_FULL, 0, 0, 200, 65, 32'h242);
    stimulus.offer_idle(20);
    wait_offers_taken();
    wait_cycles(20);
    expect_back_to_back(stored, mover, 1, "model_um_window_move_lag");
    expect_trace("model_um_window_move_lag", 4, 2, 1, 0, 1);
    for (int count = 19; count <= 64; count++)
      offer_one(0, SI_FULL, 0, 0, 200, count, 32'h200 + 32'(count));
    stimulus.offer_idle(100);
    settle();
    expect_trace("model_um_window_move_lag", 50, 49, 1, 0, 1);
    if (!board.delivered_at.exists(mover))
      fail("count 65 of the window move not delivered after the gap in front of it closed");
    finish_test();
  endtask

  // pipeline model, tests/cases/model_am_lag_discard.txt: the drain is held by an egress queue at its watermark
  // when a second gap closes, and count 65 follows the closing pdu back to back onto the unread slot of count 1. It
  // waits for the slot, stays stored behind the gap at 40, and leaves after count 64.
  task automatic trace_am_lag();
    bit [31:0] closing;
    bit [31:0] ahead;
    case_start(16'd100);
    configure(0, cfg0_value(1, 1, 12, 12), cfg1_value(1000, 1000));
    configure(1, cfg0_value(1, 1, 12, 12), cfg1_value(1000, 1000));
    dec_percent = 0;
    wait_cycles(2);
    for (int sn = 1; sn <= 15; sn++)
      offer_one(0, SI_FULL, sn, 0, 200, sn, 32'h600 + 32'(sn));
    for (int sn = 0; sn <= 46; sn++)
      offer_one(1, SI_FULL, sn, 0, 200, sn, 32'h700 + 32'(sn));
    offer_one(0, SI_FULL, 0, 0, 200, 0, 32'h600);
    for (int sn = 17; sn <= 39; sn++)
      offer_one(0, SI_FULL, sn, 0, 200, sn, 32'h600 + 32'(sn));
    closing = 32'h610;
    ahead = 32'h641;
    offer_one(0, SI_FULL, 16, 0, 200, 16, closing);
    offer_one(0, SI_FULL, 65, 0, 200, 65, ahead);
    wait_offers_taken();
    wait_cycles(20);
    dec_percent = 100;
    wait_cycles(200);
    settle();
    expect_back_to_back(closing, ahead, 1, "model_am_lag_discard");
    board.check_point();
    if (board.delivered_at.exists(ahead) || model.returned != 0)
      fail("count 65 of bearer 0 left before the gap at 40 closed, or a reference came back");

    for (int sn = 40; sn <= 64; sn++)
      offer_one(0, SI_FULL, sn, 0, 200, sn, 32'h600 + 32'(sn));
    stimulus.offer_idle(100);
    settle();
    if (!board.delivered_at.exists(ahead))
      fail("count 65 of bearer 0 not delivered after count 64");
    finish_test();
  endtask

  // a full egress queue holds the drain while UM bearer 0 has counts 1 to 12 stored. Count 80 moves the window and
  // hands them to the drain, then the given number of pdus land on unread slots 2 and up, count 65 lands on slot 1
  // behind them, and count 129 moves the window again, which delivers count 65 while it still waits and leaves
  // count 129 waiting behind it on the same slot. A copy of count 129 is a duplicate, and everything leaves in
  // count order. The rounds put count 65 at every place of the lag queue that leaves room for count 129.
  task automatic lag_queue_moves();
    for (int ahead = 0; ahead <= 8; ahead++) begin
      bit [31:0] leader;
      bit [31:0] follower;
      case_start(16'd2000);
      configure(0, cfg0_value(1, 0, 6, 12), cfg1_value(1000, 1000));
      configure(1, cfg0_value(1, 0, 6, 12), cfg1_value(1000, 1000));
      for (int count = 1; count <= 12; count++)
        void'(stimulus.offer_full(0, 0, count));
      settle(64);
      dec_percent = 0;
      wait_cycles(2);
      for (int count = 0; count < EGRESS_LIMIT; count++)
        void'(stimulus.offer_full(1, 0, count));
      wait_offers_taken();
      wait_cycles(20);
      void'(stimulus.offer_full(0, 0, 80));
      for (int i = 1; i <= ahead; i++)
        void'(stimulus.offer_full(0, 0, 65 + i));
      leader = stimulus.offer_full(0, 0, 65);
      follower = stimulus.offer_full(0, 0, 129);
      void'(stimulus.offer_full(0, 0, 129));
      wait_offers_taken();
      wait_cycles(20);
      expect_back_to_back(leader, follower, 1, "window moves onto an unread slot");
      dec_percent = 100;
      settle();
      board.check_point();
      advance_time(1100);
      finish_test();
    end
  endtask

  // UM bearer 0 has COUNT 1 stored behind a gap, and COUNT 112 moves the window far, which hands COUNT 1 to the
  // drain. COUNT 65 follows in order onto the unread slot 1 and waits, with its command held 64 COUNTs above the
  // drain head. The read of COUNT 1 makes it ready, and stores of bearer 2 keep it from the bank write until the
  // held command picks slot 1 and its read takes the entry. COUNT 129 moves the window onto slot 1 a few pdus
  // later, and the rounds put the read that takes COUNT 65 in each cycle around the one in which COUNT 129 asks for
  // its slot. COUNT 129 must then find its slot read, go to the bank and leave at a t-Reordering expiry with its own
  // handle.
  task automatic read_takes_waiting_entry();
    for (int between = 2; between <= 8; between++) begin
      bit [31:0] leader;
      bit [31:0] follower;
      case_start(16'd2000);
      configure(0, cfg0_value(1, 0, 6, 12), cfg1_value(1000, 1000));
      configure(2, cfg0_value(1, 0, 6, 12), cfg1_value(1000, 1000));
      void'(stimulus.offer_full(0, 0, 1));
      settle(64);
      void'(stimulus.offer_full(0, 0, 112));
      leader = stimulus.offer_full(0, 0, 65);
      for (int i = 0; i < between; i++)
        void'(stimulus.offer_full(2, 0, 16 + 2 * i));
      follower = stimulus.offer_full(0, 0, 129);
      wait_offers_taken();
      settle();
      expect_back_to_back(leader, follower, between + 1, "read of a waiting entry beside the query of its slot");
      board.check_point();
      for (int expiry = 0; expiry < 3 && !board.delivered_at.exists(follower); expiry++)
        advance_time(1100);
      finish_test();
      if (!board.delivered_at.exists(follower))
        fail($sformatf("count 129 of bearer 0 not delivered with %0d pdus after count 65", between));
    end
  endtask

  // a segmented UM sdu whose count moves the window marks its sn at once, so a copy of its first segment right
  // behind the last one is a window discard
  task automatic um_far_segmented();
    bit [31:0] handle;
    bit [31:0] copy;
    case_start(16'd2000);
    configure(0, cfg0_value(1, 0, 6, 12), cfg1_value(1000, 1000));
    handle = stimulus.new_handle();
    copy = stimulus.new_handle();
    offer_one(0, SI_FIRST, 2, 0, 40, 100, handle);
    offer_one(0, SI_LAST, 2, 40, 40, 0, handle);
    offer_one(0, SI_FIRST, 2, 0, 40, 100, copy);
    settle();
    expect_back_to_back(handle, copy, 1, "copy of a segment behind a far UM sdu");
    finish_test();
  endtask

  // a long gap closes and pdus far ahead follow the closing one back to back, onto slots that the drain reads last.
  // They wait for their slots, a copy of the first of them right behind is a duplicate, and every pdu leaves in
  // count order once the next gap closes.
  task automatic far_behind_close();
    int offsets [3] = '{47, 40, 30};
    for (int am = 0; am < 2; am++) begin
      bit [31:0] closing;
      bit [31:0] ahead [$];
      int        sn = 0;
      case_start(16'd2000);
      configure(0, cfg0_value(1, 1'(am), 12, 12), cfg1_value(3000, 3000));
      for (int count = 1; count < STORE_SPAN; count++)
        void'(stimulus.offer_full(0, sn++, count));
      settle(64);
      closing = stimulus.offer_full(0, sn++, 0);
      foreach (offsets[k])
        ahead.push_back(stimulus.offer_full(0, sn++, STORE_SPAN + offsets[k]));
      void'(stimulus.offer_full(0, sn++, STORE_SPAN + offsets[0]));
      settle();
      expect_back_to_back(closing, ahead[$], ahead.size(), "far pdus behind a closing gap");
      board.check_point();
      for (int count = STORE_SPAN; count < 2 * STORE_SPAN; count++)
        if (!(count - STORE_SPAN inside {offsets}))
          void'(stimulus.offer_full(0, sn++, count));
      finish_test();
    end
  endtask

  // an am sdu beyond the store span is never seen as received: a full sdu (sn 10) is taken again with a count in
  // the span, one above the edge (sn 15) starts no t-Reassembly, one over an open slot (sn 12) leaves the slot to
  // its last segment, and a completed sdu (sn 13) gives both references back and is taken again
  task automatic span_unacknowledged();
    bit [31:0] handle;
    bit [31:0] closing;
    bit [31:0] late;
    case_start(16'd2000);
    configure(0, cfg0_value(1, 1, 12, 12), cfg1_value(300, 3000));
    for (int sn = 0; sn < 10; sn++)
      void'(stimulus.offer_full(0, sn, sn));
    settle();
    board.check_point();

    void'(stimulus.offer_full(0, 10, 10 + STORE_SPAN));
    settle(32);
    void'(stimulus.offer_full(0, 10, 10));
    settle();
    board.check_point();

    void'(stimulus.offer_full(0, 15, 11 + STORE_SPAN + 5));
    advance_time(400);
    settle();
    board.check_point();

    handle = stimulus.new_handle();
    offer_one(0, SI_FIRST, 12, 0, 80, 12, handle);
    void'(stimulus.offer_full(0, 12, 11 + STORE_SPAN));
    offer_one(0, SI_LAST, 12, 80, 40, 0, handle);
    handle = stimulus.new_handle();
    offer_one(0, SI_FIRST, 13, 0, 80, 13 + STORE_SPAN, handle);
    offer_one(0, SI_LAST, 13, 80, 40, 0, handle);
    settle(32);
    void'(stimulus.offer_full(0, 11, 11));
    void'(stimulus.offer_full(0, 13, 13));
    void'(stimulus.offer_full(0, 14, 14));
    void'(stimulus.offer_full(0, 15, 15));
    advance_time(400);
    settle();
    board.check_point();
    if (model.span_discards != 4)
      fail($sformatf("span case counted %0d span discards in the model, 4 were meant", model.span_discards));
    check_counters();

    // the closing pdu moves RX_DELIV from 16 to 56 in the cycle before sn 56 arrives with count 74, so the
    // reassembly unit still sees it beyond the span, the pdcp stage stores it and sn 56 is marked late. A copy of
    // sn 56 that comes afterwards finds it received.
    for (int count = 17; count < 56; count++)
      void'(stimulus.offer_full(0, count - 1, count));
    settle();
    closing = stimulus.offer_full(0, 55, 16);
    late = stimulus.offer_full(0, 56, 16 + STORE_SPAN + 10);
    settle();
    expect_back_to_back(closing, late, 1, "late mark after a gap closes");
    board.check_point();
    void'(stimulus.offer_full(0, 56, 16 + STORE_SPAN + 20));
    for (int count = 56; count < 16 + STORE_SPAN + 10; count++)
      void'(stimulus.offer_full(0, count + 1, count));
    finish_test();
  endtask

  // an rlc sn is marked received once it is in the reception map or behind RX_Next
  function automatic bit rlc_marked(int b, int sn);
    rre_bearer br = model.bearers[b];
    int modulus = 1 << br.rlc_bits;
    return br.received.exists(sn) || (sn - br.rx_next + modulus) % modulus >= modulus / 2;
  endfunction

  // the sender discarded pdcp sns 10 up to 10 + skip, so rlc sns 10 to 29 carry counts from 10 + skip up, all
  // beyond the store span. Every 300 cycles the sdus whose sns rlc has not marked are sent again, with a tick every
  // 20 cycles. The first t-Reordering run after the span discards moves RX_DELIV up to 10 + skip, and the copies
  // that follow are delivered in count order. The skips put RX_REORD and RX_NEXT within and beyond 64 of RX_DELIV.
  task automatic skipped_counts_flushed();
    int skips [3] = '{50, 100, 2000};
    foreach (skips[k]) begin
      bit [31:0] handles [int];
      longint    previous;
      case_start(16'd1000);
      configure(0, cfg0_value(1, 1, 12, 12), cfg1_value(1000, 10));
      for (int sn = 0; sn < 10; sn++)
        void'(stimulus.offer_full(0, sn, sn));
      settle();
      board.check_point();

      for (int round = 0; round < 30; round++) begin
        model.set_time(int'(time_base));
        for (int sn = 10; sn < 30; sn++)
          if (!rlc_marked(0, sn))
            handles[sn] = stimulus.offer_full(0, sn, sn + skips[k]);
        for (int i = 1; i <= 300; i++) begin
          @(negedge clk);
          if (i % 20 == 0)
            time_base = time_base + 16'd1;
        end
      end

      previous = 0;
      for (int sn = 10; sn < 30; sn++) begin
        if (!board.delivered_at.exists(handles[sn])) begin
          fail($sformatf("skip %0d: count %0d of rlc sn %0d not delivered", skips[k], sn + skips[k], sn));
        end else begin
          if (board.delivered_at[handles[sn]] <= previous)
            fail($sformatf("skip %0d: count %0d delivered out of count order", skips[k], sn + skips[k]));
          previous = board.delivered_at[handles[sn]];
        end
      end
      if (model.span_discards != 20)
        fail($sformatf("skip %0d: %0d span discards in the model, 20 were meant", skips[k], model.span_discards));
      finish_test();
    end
  endtask

  // COUNT 100 closes a gap and moves RX_DELIV to 110, and an am sdu with pdcp sn 2,148 + j follows it by the
  // given number of cycles. Against 100 it lies at the half window below, against 110 just under it above, so
  // pdcp discards it for the span, its sn stays unmarked, and rlc accepts a copy that pdcp judges again.
  task automatic half_window_unmarked();
    int offsets [2] = '{2, 8};
    for (int behind = 1; behind <= 5; behind++)
      foreach (offsets[k]) begin
        bit [31:0] closing;
        bit [31:0] far;
        case_start(16'd1000);
        configure(0, cfg0_value(1, 1, 12, 12), cfg1_value(1000, 3000));
        for (int count = 0; count < 100; count++)
          void'(stimulus.offer_full(0, count, count));
        for (int count = 101; count < 110; count++)
          void'(stimulus.offer_full(0, count, count));
        settle();
        board.check_point();
        check_counters();

        closing = stimulus.offer_full(0, 100, 100);
        stimulus.offer_idle(behind - 1);
        far = stimulus.offer_full(0, 110, 2148 + offsets[k]);
        settle();
        expect_back_to_back(closing, far, behind, "sdu behind a gap closing near the half window");
        board.check_point();
        void'(stimulus.offer_full(0, 110, 2148 + offsets[k]));
        settle();
        if (model.span_discards != 2 || model.duplicate_discards != 0 || model.window_discards != 0)
          fail($sformatf("%0d cycles behind, j %0d: the model counts %0d span, %0d duplicate and %0d window discards, 2, 0 and 0 were meant",
                         behind, offsets[k], model.span_discards, model.duplicate_discards, model.window_discards));
        finish_test();
      end
  endtask

  // a span discard at count 2,010 starts t-Reordering with RX_DELIV at 10, and bearer 1 keeps mac_* busy while it
  // expires, so its walk takes a forced slot. Sdus of bearer 0 with pdcp sns 3,010 and up follow two to five slots
  // behind the walk. Against 10 they lie well below, against 2,010 beyond the span, so pdcp discards them for the
  // span and their sns stay unmarked, and rlc accepts a copy of each.
  task automatic expiry_ahead_unmarked();
    bit [127:0] probes [$];
    bit         forced = 0;
    int         filler = 0;
    int         waited = 0;
    case_start(16'd1000);
    configure(0, cfg0_value(1, 1, 12, 12), cfg1_value(1000, 10));
    configure(1, cfg0_value(1, 1, 12, 12), cfg1_value(1000, 1000));
    for (int sn = 0; sn < 10; sn++)
      void'(stimulus.offer_full(0, sn, sn));
    void'(stimulus.offer_full(0, 10, 2010));
    settle();
    board.check_point();
    check_counters();

    for (int i = 0; i < 4; i++)
      probes.push_back(stimulus.descriptor(0, SI_FULL, 11 + i, 0, 100, 3010 + i, stimulus.new_handle()));
    mac_driver_on = 0;
    time_base = time_base + 16'd11;
    while (probes.size() > 0 && waited < 400) begin
      @(negedge clk);
      waited++;
      if (mac_valid && !mac_fired)
        continue;
      mac_fired = 0;
      if (forced) begin
        mac_desc = probes.pop_front();
      end else begin
        mac_desc = stimulus.descriptor(1, SI_FULL, filler, 0, 100, filler, stimulus.new_handle());
        filler++;
      end
      mac_valid = 1;
      if (!forced && !mac_ready) begin
        forced = 1;
        model.set_time(int'(time_base));
      end
    end
    while (mac_valid && !mac_fired)
      @(negedge clk);
    mac_valid = 0;
    mac_fired = 0;
    mac_driver_on = 1;
    if (!forced)
      fail("the t-Reordering walk took no forced slot");
    settle();
    board.check_point();
    if (model.span_discards != 4 || model.bearers[0].deliv != 32'd2010)
      fail($sformatf("the model counts %0d span discards with RX_DELIV %0d, 4 and 2010 were meant",
                     model.span_discards, model.bearers[0].deliv));
    for (int i = 0; i < 4; i++)
      void'(stimulus.offer_full(0, 11 + i, 3010 + i));
    finish_test();
  endtask

  // the egress queue at its watermark holds the drain while in-order pdus of the draining bearer arrive back to
  // back, so descriptors in flight take its backlog past 16. Count 66 then lands on the unread slot of count 2.
  task automatic backlog_in_flight();
    for (int am = 0; am < 2; am++) begin
      bit [31:0] last;
      bit [31:0] ahead;
      case_start(16'd7000);
      configure(0, cfg0_value(1, 1'(am), 12, 12), cfg1_value(4000, 4000));
      configure(1, cfg0_value(1, 1, 12, 12), cfg1_value(4000, 4000));
      dec_percent = 0;
      wait_cycles(2);
      void'(stimulus.offer_full(0, 1, 1));
      for (int i = 0; i < 47; i++)
        void'(stimulus.offer_full(1, i, i));
      void'(stimulus.offer_full(0, 0, 0));
      for (int count = 2; count <= 22; count++)
        last = stimulus.offer_full(0, count, count);
      ahead = stimulus.offer_full(0, 23, 66);
      wait_offers_taken();
      wait_cycles(40);
      dec_percent = 100;
      settle();
      expect_back_to_back(last, ahead, 1, "backlog beyond 16");
      board.check_point();
      for (int count = 23; count < 66; count++)
        void'(stimulus.offer_full(0, count + 1, count));
      finish_test();
    end
  endtask

  // a drain command that does not fit above the drain head is held, and in-order pdus of its bearer follow back
  // to back. Each adds a command held behind it, so the descriptors in flight fill the queue of held commands.
  task automatic held_command_run();
    bit [31:0] mover;
    bit [31:0] next;
    case_start(16'd7000);
    configure(0, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 4000));
    for (int count = 1; count <= 12; count++)
      void'(stimulus.offer_full(0, 0, count));
    settle(64);
    void'(stimulus.offer_full(0, 0, 0));
    void'(stimulus.offer_full(0, 0, 54));
    void'(stimulus.offer_full(0, 0, 90));
    mover = stimulus.offer_full(0, 0, 143);
    for (int count = 96; count < 116; count++) begin
      bit [31:0] handle = stimulus.offer_full(0, 0, count);
      if (count == 96)
        next = handle;
    end
    settle();
    expect_back_to_back(mover, next, 1, "in-order pdus behind a held command");
    board.check_point();
    for (int count = 116; count < 143; count++)
      void'(stimulus.offer_full(0, 0, count));
    finish_test();
  endtask

  // The egress queue is filled by bearer 1 with dec_ready low, so the drain reads nothing. UM bearer 10 then has
  // COUNTs 1 to 10 delivered but unread, and COUNT 74 moves its window onto the unread slot of COUNT 10 and waits in
  // the lag queue. Bearer 10's t-Reordering of one tick expires, and the walk's command for COUNT 74 is held, since it
  // lies 64 COUNTs above the drain head. In the second round COUNTs 96 to 115 of bearer 10 follow a window move, each
  // adds a command held behind, and the descriptors in flight fill the queue. Bearer 14 has COUNTs 1 and 3 stored
  // behind gaps at 0 and 2, with t-Reordering 30 ticks at a tick every 20 cycles, so its first expiry delivers COUNT 1
  // and starts the timer again, and the next, 30 ticks later, delivers COUNT 3. Both fall while bearer 10's
  // commands are held. With one command held both expiries are carried out on time, so COUNT 3 leaves right behind
  // COUNT 1 once dec_ready rises. With the queue full the second waits for room, since bearer 14 then has COUNT 1 to
  // read, and comes well inside a run of 30 ticks after dec_ready rises.
  task automatic expiry_beside_held_command();
    for (int round = 0; round < 4; round++) begin
      bit        full = round >= 2;
      bit [31:0] first;
      bit [31:0] second;
      longint    stored_at;
      longint    apart;
      int        bound = full ? 300 : 8;
      case_start(16'd2000);
      configure(1, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 4000));
      configure(10, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 1));
      configure(14, cfg0_value(1, 1'(round % 2), 12, 12), cfg1_value(4000, 30));
      dec_percent = 0;
      wait_cycles(2);
      for (int count = 0; count < 47; count++)
        void'(stimulus.offer_full(1, count, count));
      for (int count = 1; count <= 10; count++)
        void'(stimulus.offer_full(10, 0, count));
      void'(stimulus.offer_full(10, 0, 0));
      first = stimulus.offer_full(14, 1, 1);
      second = stimulus.offer_full(14, 3, 3);
      if (full) begin
        void'(stimulus.offer_full(10, 0, 54));
        void'(stimulus.offer_full(10, 0, 90));
        void'(stimulus.offer_full(10, 0, 143));
        for (int count = 96; count < 116; count++)
          void'(stimulus.offer_full(10, 0, count));
      end else begin
        void'(stimulus.offer_full(10, 0, 74));
      end
      // in the second round the queue holds mac_ready low before the last pdus of bearer 10 are taken
      wait_cycles(200);
      stored_at = board.accepted_at[second];
      ticking = 1;
      fork
        tick_every(20);
      join_none
      wait_cycles(3000);
      dec_percent = 100;
      wait_cycles(800);
      settle();
      ticking = 0;
      if (!board.delivered_at.exists(first) || !board.delivered_at.exists(second)) begin
        fail($sformatf("beside a held command: COUNT 1 or 3 of bearer 14 not delivered (round %0d)", round));
      end else begin
        apart = board.delivered_at[second] - board.delivered_at[first];
        $display("beside %0s: COUNT 3 of bearer 14 left %0d cycles after COUNT 1, %0d cycles after it was stored",
                 full ? "a full command queue" : "a held command", apart, board.delivered_at[second] - stored_at);
        if (apart > bound)
          fail($sformatf("COUNT 3 of bearer 14 left %0d cycles after COUNT 1 beside %0s, more than %0d", apart,
                         full ? "a full command queue" : "a held command", bound));
      end
      board.check_point();
      finish_test();
    end
  endtask

  // Bearers 4 to 7 each hold COUNT 1 behind a gap with a t-Reordering of one tick, and expire at one tick. Just
  // before it bearer 0 closes a gap in front of 12 stored pdus and moves its window twice, so that the command of
  // COUNT 143 is held while the run drains, and bearer 1 sends in-order pdus in the cycles between. With one pdu
  // of bearer 1, at most 5 items were given a place in the 13 cycles before each walk. With three back to back
  // and the tick a little earlier, some walks find 8 there. One command is held, so the queue keeps a place for
  // every walk and none waits for the drain. Each walk comes in the second cycle after the one before and its read
  // takes turns with those of bearer 0, so the four pdus leave at most 3 cycles apart and within 7 cycles.
  task automatic walks_beside_held_command();
    int walkers [$] = '{4, 5, 6, 7};
    int rounds [$][3];

    // pdus of bearer 1, idle cycles before them, cycles from the first pdu of bearer 0 to the tick
    for (int gap = 3; gap <= 10; gap++)
      rounds.push_back('{1, gap, 6});
    for (int gap = 0; gap <= 3; gap++)
      for (int lead = 4; lead <= 5; lead++)
        rounds.push_back('{3, gap, lead});

    foreach (rounds[r]) begin
      int        sent = rounds[r][0];
      int        gap = rounds[r][1];
      int        lead = rounds[r][2];
      bit [31:0] stored [4];
      longint    reset_at;
      longint    left [$];
      int        low = 0;
      case_start(16'd2000);
      reset_at = cycle;
      configure(0, cfg0_value(1, 0, 6, 12), cfg1_value(4000, 4000));
      configure(1, cfg0_value(1, 1, 12, 12), cfg1_value(4000, 4000));
      foreach (walkers[k])
        configure(walkers[k], cfg0_value(1, 1, 12, 12), cfg1_value(4000, 1));
      for (int count = 1; count <= 12; count++)
        void'(stimulus.offer_full(0, 0, count));
      foreach (walkers[k])
        stored[k] = stimulus.offer_full(walkers[k], 1, 1);
      settle(64);

      // the tick falls at the same place of the timer scan in every round
      if (cycle >= reset_at + 1024 - lead)
        fail("walks beside a held command not reached: the set-up ran past the tick");
      wait_cycles(int'(reset_at + 1024 - lead - cycle));
      void'(stimulus.offer_full(0, 0, 0));
      void'(stimulus.offer_full(0, 0, 54));
      void'(stimulus.offer_full(0, 0, 90));
      void'(stimulus.offer_full(0, 0, 143));
      stimulus.offer_idle(gap);
      for (int count = 0; count < sent; count++)
        void'(stimulus.offer_full(1, count, count));
      wait_cycles(lead);
      time_base = time_base + 16'd1;
      model.set_time(int'(time_base));
      repeat (24) begin
        wait_cycles(1);
        low += int'(!mac_ready_seen);
      end
      settle();
      if (low == 0)
        fail($sformatf("walks beside a held command not reached: mac_ready stayed high after the tick (%0d of bearer 1, gap %0d, lead %0d)",
                       sent, gap, lead));
      foreach (stored[k])
        if (!board.delivered_at.exists(stored[k]))
          fail($sformatf("COUNT 1 of bearer %0d not delivered after its walk beside a held command", walkers[k]));
        else
          left.push_back(board.delivered_at[stored[k]]);
      left.sort();
      for (int k = 1; k < left.size(); k++)
        if (left[k] - left[k - 1] > 3)
          fail($sformatf("walks beside a held command: a pdu left %0d cycles after the one before, more than 3 (%0d of bearer 1, gap %0d, lead %0d)",
                         left[k] - left[k - 1], sent, gap, lead));
      if (left.size() == walkers.size() && left[$] - left[0] > 7)
        fail($sformatf("walks beside a held command: the four pdus left over %0d cycles, more than 7 (%0d of bearer 1, gap %0d, lead %0d)",
                       left[$] - left[0], sent, gap, lead));
      finish_test();
    end
  endtask

  // test and bist mode hold every port, and the reset that ends them clears the state
  task automatic test_modes();
    int bearers [$];
    watchdog = 200000;
    start_block();
    configure_mix();
    all_bearers(bearers);
    stimulus.offer_traffic(plain_traffic(300), bearers);
    settle();
    board.check_point();

    dec_percent = 0;
    buf_percent = 0;
    sts_percent = 0;
    begin
      traffic_t t = plain_traffic(60);
      t.poll_percent = 30;
      t.duplicate_percent = 20;
      stimulus.offer_traffic(t, bearers);
    end
    wait_cycles(100);
    rst_n = 0;
    wait_cycles(2);
    test_mode = 1;
    scan_en = 1;
    wait_cycles(2);
    rst_n = 1;
    forget_config();
    stimulus.offers.delete();
    void'(stimulus.offer_full(0, 0, 0));
    dec_percent = 100;
    buf_percent = 100;
    sts_percent = 100;
    for (int i = 0; i < 300; i++) begin
      scan_in = 16'($urandom());
      scan_en = i % 50 != 49;
      wait_cycles(1);
    end
    // shifting leaves both clock domains scrambled, so both resets end the test
    rst_n = 0;
    axil_rst_n = 0;
    wait_cycles(2);
    test_mode = 0;
    scan_en = 0;
    wait_cycles(2);
    rst_n = 1;
    axil_rst_n = 1;
    wait_mac_ready(40, "after test mode");
    expect_read(REG_ID, ID_VALUE);
    configure_mix();
    stimulus.offer_traffic(plain_traffic(300), bearers);
    settle();
    board.check_point();
    check_counters();

    dec_percent = 0;
    stimulus.offer_traffic(plain_traffic(30), bearers);
    wait_cycles(60);
    rst_n = 0;
    wait_cycles(2);
    bist_mode = 1;
    wait_cycles(2);
    rst_n = 1;
    forget_config();
    stimulus.offers.delete();
    void'(stimulus.offer_full(0, 0, 0));
    dec_percent = 100;
    wait_cycles(200);
    rst_n = 0;
    wait_cycles(2);
    bist_mode = 0;
    wait_cycles(2);
    rst_n = 1;
    wait_mac_ready(40, "after bist mode");
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_BIST_STATUS, 0);
    configure_mix();
    stimulus.offer_traffic(plain_traffic(300), bearers);
    finish_test();
  endtask

  // random mix with random readies and timer moves
  bit reading = 0;

  task automatic test_random();
    int bearers [$];
    traffic_t t;
    watchdog = cycle + 300000;
    start_block();
    time_base = 16'($urandom());
    model.set_time(int'(time_base));
    for (int b = 0; b < NUM_BEARERS; b++) begin
      bit am = 1'($urandom());
      int rlc_bits = am ? ($urandom_range(1) ? 12 : 18) : ($urandom_range(1) ? 6 : 12);
      configure(b, cfg0_value(1, am, rlc_bits, $urandom_range(1) ? 12 : 18),
                cfg1_value($urandom_range(300, 1000), $urandom_range(300, 1000)));
    end
    all_bearers(bearers);
    t.segment_percent = 30;
    t.max_segments = 4;
    t.gap_percent = 12;
    t.max_gap = 2;
    t.duplicate_percent = 5;
    t.malformed_percent = 2;
    t.poll_percent = 5;
    t.max_run = 8;
    t.shuffle_percent = 50;
    t.release_percent = 60;
    t.quiet_every = 0;
    t.far_percent = 1;
    t.late_percent = 2;
    for (int phase = 0; phase < 3; phase++) begin
      dec_percent = $urandom_range(50, 95);
      buf_percent = $urandom_range(50, 95);
      sts_percent = $urandom_range(50, 95);
      mac_bubble_percent = $urandom_range(0, 20);
      t.descriptors = 2000;
      stimulus.offer_traffic(t, bearers);
      reading = 1;
      fork
        begin
          for (int i = 0; i < 20; i++) begin
            int b = $urandom_range(NUM_BEARERS - 1);
            wait_cycles($urandom_range(20, 80));
            if ($urandom_range(1))
              expect_read(cfg0_address(b), cfg0_shadow[b]);
            else
              expect_read(cfg1_address(b), cfg1_shadow[b]);
          end
          reading = 0;
        end
      join_none
      wait (!reading);
      advance_time($urandom_range(100, 1200));
      settle();
      board.check_point();
    end
    release_in_mix(bearers, t);
    mac_bubble_percent = 0;
    finish_test();
  endtask

  // one bearer holds pdus behind a gap when it is disabled under the mix of the others, which then carries copies in
  // 40 of 100 descriptors, and it is set up again once its release has ended
  task automatic release_in_mix(int bearers [$], traffic_t t);
    int        released = $urandom_range(NUM_BEARERS - 1);
    int        stored = $urandom_range(3, 15);
    int        others [$];
    bit [31:0] fresh;
    foreach (bearers[i])
      if (bearers[i] != released)
        others.push_back(bearers[i]);
    void'(stimulus.offer_sdu(released, 1, IN_ORDER, 0, 0, 1));
    stimulus.held.delete();
    for (int i = 0; i < stored; i++)
      void'(stimulus.offer_sdu(released));
    settle(64);
    board.check_point();

    t.descriptors = 800;
    t.duplicate_percent = 40;
    stimulus.offer_traffic(t, others);
    wait_cycles($urandom_range(20, 200));
    disable_bearer(released);
    wait_release(released, "under the random mix");
    settle();
    board.check_point();

    fresh = cfg0_shadow[released] | 32'h1;
    configure(released, fresh, cfg1_shadow[released]);
    stimulus.tx_sn[released] = 0;
    stimulus.tx_pdcp[released] = 0;
    t.descriptors = 400;
    t.duplicate_percent = 5;
    stimulus.offer_traffic(t, bearers);
    settle();
    board.check_point();
  endtask

  // a fixed list of seeds, each from both resets and checked in full
  task automatic random_seeds();
    string list;
    int    seeds [$];
    int    seed_errors [$];
    int    seed_lag [$];
    int    start = 0;
    if ($value$plusargs("seeds=%s", list)) begin
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          seeds.push_back(list.substr(start, i - 1).atoi());
          start = i + 1;
        end
    end else begin
      int one = 7;
      void'($value$plusargs("seed=%d", one));
      seeds.push_back(one);
    end
    foreach (seeds[i]) begin
      int errors_before = errors + board.errors;
      shown_from = errors;
      board.shown_from = board.errors;
      lag_discards = 0;
      $display("seed %0d", seeds[i]);
      void'($urandom(seeds[i]));
      test_random();
      final_lag_check();
      seed_errors.push_back(errors + board.errors - errors_before);
      seed_lag.push_back(int'(lag_discards));
    end
    lag_discards = 0;
    foreach (seeds[i]) begin
      $display("seed %0d: %0d errors, LAG_DISCARDS %0d", seeds[i], seed_errors[i], seed_lag[i]);
      lag_discards += seed_lag[i];
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s", test_name);
    case (test_name)
      "workload":  test_workload();
      "mbist":     test_mbist();
      "reset":     test_reset();
      "registers": test_registers();
      "rlc":       test_rlc();
      "pdcp":      test_pdcp();
      "count":     test_count();
      "stall":     test_stall();
      "timers":    test_timers();
      "drain":     test_drain();
      "modes":     test_modes();
      "random":    random_seeds();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "random")
      final_lag_check();
    if (board.count_mismatches + board.order_mismatches > 0)
      $display("dec_* mismatches: %0d in the count alone, %0d in handle, length or order",
               board.count_mismatches, board.order_mismatches);
    if (errors + board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors + board.errors);
    $finish;
  end

endmodule
