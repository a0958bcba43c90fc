`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int CORE_HALF_PERIOD_PS = 588;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 100;
  localparam int CONTROL_COUNT = 11;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b1;
  logic         axil_rst_n = 1'b0;

  logic         mac_valid = 1'b0;
  logic         mac_ready;
  logic [127:0] mac_desc = '0;

  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [127:0] dec_desc;

  logic         buf_valid;
  logic         buf_ready = 1'b1;
  logic [31:0]  buf_handle;

  logic         sts_valid;
  logic         sts_ready = 1'b1;
  logic [63:0]  sts_data;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic [15:0]  time_base = '0;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  rre dut (.*);

  always #CORE_HALF_PERIOD_PS clk = ~clk;

  // the strobe alternates from the first edge on
  always @(posedge clk) begin
    axi_clk_en <= ~axi_clk_en;
  end

  logic [CONTROL_COUNT-1:0] controls;
  string names [CONTROL_COUNT] = '{
    "mac_ready", "dec_valid", "buf_valid", "sts_valid", "axil_awready", "axil_wready",
    "axil_bvalid", "axil_arready", "axil_rvalid", "bist_done", "bist_fail"
  };

  assign controls = {
    mac_ready, dec_valid, buf_valid, sts_valid, axil_awready, axil_wready,
    axil_bvalid, axil_arready, axil_rvalid, bist_done, bist_fail
  };

  int unknown_count = 0;

  task automatic check_controls(input int cycle);
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (controls[CONTROL_COUNT-1-i] !== 1'b0 && controls[CONTROL_COUNT-1-i] !== 1'b1) begin
        if (unknown_count < 20) begin
          $display("unknown: %s is %b in cycle %0d after reset", names[i], controls[CONTROL_COUNT-1-i], cycle);
        end
        unknown_count++;
      end
    end
  endtask

  initial begin
    // both resets together, for the specified minimum
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;

    // idle, checked in the middle of every cycle
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls(cycle);
      @(posedge clk);
      time_base <= time_base + 16'd1;
    end

    if (unknown_count == 0) begin
      $display("RESET XCHECK PASS: %0d control outputs known for %0d cycles after a reset of %0d cycles",
               CONTROL_COUNT, IDLE_CYCLES, RESET_CYCLES);
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown control output samples after a reset of %0d cycles",
               unknown_count, RESET_CYCLES);
    end
    $finish;
  end

endmodule
