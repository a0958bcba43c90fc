`timescale 1ns / 1ps

module memory_lockstep_tb;

  localparam real PERIOD = 1.176;
  localparam int BEARERS = 6;
  localparam int DESCRIPTORS = 700;
  localparam int TRAFFIC_CYCLES = 1400;
  localparam int ACCESS_LIMIT = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         axil_rst_n = 1'b0;

  logic         mac_valid = 1'b0;
  logic         mac_ready;
  logic [127:0] mac_desc = '0;

  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [127:0] dec_desc;

  logic         buf_valid;
  logic         buf_ready = 1'b0;
  logic [31:0]  buf_handle;

  logic         sts_valid;
  logic         sts_ready = 1'b0;
  logic [63:0]  sts_data;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic [15:0]  time_base = '0;

  logic         test_mode = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  rre dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  always @(negedge clk) begin
    axi_clk_en <= ~axi_clk_en;
  end

  // register, macro pin and port access, generated for the rtl or the netlist
  `include "memory_lockstep_access.svh"

  // bench randomness from xorshift streams, one for each process, so that both runs draw the same
  // numbers whatever order the processes run in
  function automatic int unsigned step(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  int unsigned traffic_seed = 32'h2026_1225;
  int unsigned ready_seed = 32'h0bad_cafe;
  int unsigned time_seed = 32'h1357_9bdf;
  int unsigned offer_seed = 32'h2468_ace1;

  function automatic int unsigned traffic_draw(input int unsigned range);
    traffic_seed = step(traffic_seed);
    return traffic_seed % range;
  endfunction

  function automatic int unsigned ready_draw(input int unsigned range);
    ready_seed = step(ready_seed);
    return ready_seed % range;
  endfunction

  function automatic int unsigned time_draw(input int unsigned range);
    time_seed = step(time_seed);
    return time_seed % range;
  endfunction

  function automatic int unsigned offer_draw(input int unsigned range);
    offer_seed = step(offer_seed);
    return offer_seed % range;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic quit(input string message);
    $display("LOCKSTEP ERROR: %s", message);
    $finish;
  endtask

  // axi4-lite, driven at falling edges and sampled just before rising edges
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    logic address_taken;
    logic data_taken;
    @(negedge clk);
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    waited = 0;
    while (axil_awvalid || axil_wvalid) begin
      #(PERIOD / 2.0 - 0.05);
      address_taken = axi_clk_en && axil_awvalid && axil_awready;
      data_taken = axi_clk_en && axil_wvalid && axil_wready;
      @(negedge clk);
      if (address_taken) axil_awvalid = 1'b0;
      if (data_taken) axil_wvalid = 1'b0;
      if (++waited > ACCESS_LIMIT) quit("write not accepted");
    end
    waited = 0;
    forever begin
      #(PERIOD / 2.0 - 0.05);
      if (axi_clk_en && axil_bvalid) break;
      @(negedge clk);
      if (++waited > ACCESS_LIMIT) quit("no write response");
    end
    @(negedge clk);
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited;
    @(negedge clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    waited = 0;
    forever begin
      #(PERIOD / 2.0 - 0.05);
      if (axi_clk_en && axil_arready) break;
      @(negedge clk);
      if (++waited > ACCESS_LIMIT) quit("read not accepted");
    end
    @(negedge clk);
    axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      #(PERIOD / 2.0 - 0.05);
      if (axi_clk_en && axil_rvalid) break;
      @(negedge clk);
      if (++waited > ACCESS_LIMIT) quit("no read data");
    end
    @(negedge clk);
    axil_rready = 1'b0;
  endtask

  // descriptors: even bearers AM, odd bearers UM, 12-bit RLC and PDCP SNs
  logic [127:0] queue [DESCRIPTORS];
  int           queued;
  int           rlc_next [BEARERS];
  int           pdcp_next [BEARERS];
  int unsigned  handle = 32'h1000;

  function automatic logic [127:0] descriptor(input int bearer, input logic [1:0] si, input int rlc_sn,
                                              input int offset, input int length, input int pdcp_sn);
    logic [127:0] value;
    value = '0;
    value[127:96] = handle;
    value[95:82] = 14'(length);
    value[81:64] = 18'(pdcp_sn);
    value[63:62] = si;
    value[61] = traffic_draw(8) == 0;
    value[60:56] = 5'(bearer);
    value[55:38] = 18'(rlc_sn);
    value[37:22] = 16'(offset);
    return value;
  endfunction

  function automatic void push(input logic [127:0] value);
    if (queued < DESCRIPTORS) begin
      queue[queued] = value;
      queued++;
    end
  endfunction

  // in order, swapped pairs, gaps, segmented SDUs sent back to back, and duplicates
  function automatic void build_traffic();
    queued = 0;
    for (int b = 0; b < BEARERS; b++) begin
      rlc_next[b] = 0;
      pdcp_next[b] = 0;
    end
    while (queued < DESCRIPTORS) begin
      int bearer;
      int kind;
      bearer = traffic_draw(BEARERS);
      kind = traffic_draw(10);
      handle++;
      if (kind < 4) begin
        push(descriptor(bearer, 2'b00, rlc_next[bearer], 0, 100, pdcp_next[bearer]));
        rlc_next[bearer]++;
        pdcp_next[bearer]++;
      end else if (kind < 6) begin
        push(descriptor(bearer, 2'b00, rlc_next[bearer] + 1, 0, 100, pdcp_next[bearer] + 1));
        handle++;
        push(descriptor(bearer, 2'b00, rlc_next[bearer], 0, 100, pdcp_next[bearer]));
        rlc_next[bearer] += 2;
        pdcp_next[bearer] += 2;
      end else if (kind < 7) begin
        rlc_next[bearer]++;
        pdcp_next[bearer]++;
        push(descriptor(bearer, 2'b00, rlc_next[bearer], 0, 100, pdcp_next[bearer]));
        rlc_next[bearer]++;
        pdcp_next[bearer]++;
      end else if (kind < 9) begin
        push(descriptor(bearer, 2'b01, rlc_next[bearer], 0, 60, pdcp_next[bearer]));
        push(descriptor(bearer, 2'b11, rlc_next[bearer], 60, 60, 0));
        push(descriptor(bearer, 2'b10, rlc_next[bearer], 120, 40, 0));
        rlc_next[bearer]++;
        pdcp_next[bearer]++;
      end else begin
        push(descriptor(bearer, 2'b00, rlc_next[bearer] > 0 ? rlc_next[bearer] - 1 : 0, 0, 100,
                        pdcp_next[bearer] > 0 ? pdcp_next[bearer] - 1 : 0));
      end
    end
  endfunction

  // outputs ready most of the time, the egress often stalled so that its fifo fills
  always @(negedge clk) begin
    if (rst_n) begin
      dec_ready <= ready_draw(100) < 55;
      buf_ready <= ready_draw(100) < 80;
      sts_ready <= ready_draw(100) < 80;
    end
  end

  int sent;
  int cycle;
  int trace;
  logic traffic_on = 1'b0;

  always @(negedge clk) begin
    if (traffic_on) begin
      time_base <= time_base + 16'(time_draw(3) == 0);
    end
  end

  // descriptors held until accepted, with idle cycles between some of them
  always @(negedge clk) begin
    if (!mac_valid || mac_ready) begin
      if (traffic_on && sent < queued && offer_draw(100) < 85) begin
        mac_valid <= 1'b1;
        mac_desc <= queue[sent];
        sent <= sent + 1;
      end else begin
        mac_valid <= 1'b0;
        mac_desc <= '0;
      end
    end
  end

  // one line a cycle, written just before the rising edge
  always @(negedge clk) begin
    if (trace != 0 && rst_n) begin
      #(PERIOD / 2.0 - 0.05);
      write_cycle(trace, cycle);
      cycle++;
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      quit("no +trace");
    end
    trace = 0;
    cycle = 0;
    sent = 0;
    build_traffic();

    // both designs start from registers and macros at 0, in reset
    cycles(2);
    initialise();
    cycles(2);
    test_mode = 1'b0;
    cycles(8);
    trace = $fopen(path, "w");
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    for (int i = 0; i < 60 && mac_ready !== 1'b1; i++) begin
      cycles(1);
    end
    if (mac_ready !== 1'b1) begin
      quit("mac_ready did not rise after reset");
    end

    for (int b = 0; b < BEARERS; b++) begin
      axi_write(12'h104 + 12'(8 * b), {4'd0, 12'd40, 4'd0, 12'd24});
      axi_write(12'h100 + 12'(8 * b), {27'd0, 1'b0, 2'd1, b % 2 == 0, 1'b1});
    end
    traffic_on = 1'b1;
    for (int i = 0; i < TRAFFIC_CYCLES; i += 40) begin
      cycles(30);
      axi_read(12'h100 + 12'(8 * traffic_draw(BEARERS)));
    end
    traffic_on = 1'b0;
    cycles(200);
    $fclose(trace);
    trace = 0;
    $display("LOCKSTEP DONE cycles %0d descriptors %0d", cycle, sent);
    $finish;
  end

endmodule
