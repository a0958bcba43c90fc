`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 128;
  localparam int MIN_COMPARED = 64;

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
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  rre dut (.*);

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  int length [CHAINS];
  int inversion [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];

  // one pseudo-random stream a chain, so that no shorter or swapped chain can match
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // mismatches when the chain delays the stream by latency cycles
  function automatic int mismatches(input int chain, input int latency, input logic invert, input int cycles);
    int count;
    count = 0;
    for (int k = latency; k < cycles; k++) begin
      if (seen[chain][k] !== (sent[chain][k - latency] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  int cycles;
  int longest;
  int failed;
  int value;
  string key;

  initial begin
    longest = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      key = $sformatf("length_%0d=%%d", c);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN SHIFT ERROR: no +length_%0d", c);
        $finish;
      end
      length[c] = value;
      key = $sformatf("inversion_%0d=%%d", c);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN SHIFT ERROR: no +inversion_%0d", c);
        $finish;
      end
      inversion[c] = value;
      longest = (length[c] > longest) ? length[c] : longest;
      state[c] = 32'h9e37_79b9 * (c + 1);
    end

    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT ERROR: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // drive at the falling edge, sample just before the rising edge
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = next_state(state[c]);
        sent[c][k] = state[c][0];
        scan_in[c] = state[c][0];
      end
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int found;
      int found_inversion;
      errors = mismatches(c, length[c], inversion[c][0], cycles);
      if (errors == 0) begin
        $display("chain %0d: %0d bits through %0d flops, inversion %0d, all as expected",
                 c, cycles - length[c], length[c], inversion[c]);
        continue;
      end
      failed++;

      // the latency that the chain shows instead, for the report
      found = -1;
      found_inversion = 0;
      for (int latency = 0; latency <= cycles - MIN_COMPARED && found < 0; latency++) begin
        for (int invert = 0; invert < 2 && found < 0; invert++) begin
          if (mismatches(c, latency, invert[0], cycles) == 0) begin
            found = latency;
            found_inversion = invert;
          end
        end
      end
      if (found >= 0) begin
        $display("chain %0d: %0d of %0d bits wrong for %0d flops and inversion %0d, the stream comes out after %0d cycles with inversion %0d",
                 c, errors, cycles - length[c], length[c], inversion[c], found, found_inversion);
      end else begin
        $display("chain %0d: %0d of %0d bits wrong for %0d flops and inversion %0d, the stream comes out at no latency",
                 c, errors, cycles - length[c], length[c], inversion[c]);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains shift %0d cycles as described", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains differ from their description", failed, CHAINS);
    end
    $finish;
  end

endmodule
