`timescale 1ns / 1ps

module mbist_tb;

  localparam real PERIOD = 1.176;
  localparam int MAX_CYCLES = 60000;
  localparam int ACCESS_LIMIT = 400;
  localparam logic [11:0] BIST_STATUS = 12'h010;
  localparam logic [11:0] BIST_FAIL = 12'h014;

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

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  rre dut (.*);

  always #(PERIOD / 2.0) clk = ~clk;

  // the strobe is high in every second core cycle
  always @(negedge clk) begin
    axi_clk_en <= ~axi_clk_en;
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // inputs change at falling edges, outputs are sampled just before rising edges
  task automatic before_edge();
    #(PERIOD / 2.0 - 0.05);
  endtask

  task automatic give_up(input string message);
    $display("MBIST ERROR: %s", message);
    $finish;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    waited = 0;
    forever begin
      before_edge();
      if (axi_clk_en && axil_arready) begin
        break;
      end
      @(negedge clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        give_up($sformatf("read of %h not accepted", address));
      end
    end
    @(negedge clk);
    axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      before_edge();
      if (axi_clk_en && axil_rvalid) begin
        data = axil_rdata;
        response = axil_rresp;
        break;
      end
      @(negedge clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        give_up($sformatf("read of %h got no response", address));
      end
    end
    @(negedge clk);
    axil_rready = 1'b0;
  endtask

  int count;
  logic done_at_end;
  logic fail_at_end;
  logic held;
  logic [31:0] status;
  logic [31:0] fail_bits;
  logic [1:0] status_response;
  logic [1:0] fail_response;

  initial begin
    // both resets low together clear the status, and the mode changes under rst_n
    cycles(8);
    bist_mode = 1'b1;
    cycles(2);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    cycles(50);

    // march, counted from the start pulse to bist_done
    bist_start = 1'b1;
    cycles(1);
    bist_start = 1'b0;
    count = 1;
    while (bist_done !== 1'b1 && count < MAX_CYCLES) begin
      cycles(1);
      count++;
    end
    done_at_end = bist_done;
    fail_at_end = bist_fail;
    cycles(20);
    held = bist_done === done_at_end && bist_fail === fail_at_end;

    // functional mode again under rst_n alone, which keeps the status for the register reads
    rst_n = 1'b0;
    cycles(2);
    bist_mode = 1'b0;
    cycles(2);
    rst_n = 1'b1;
    for (int i = 0; i < 40 && mac_ready !== 1'b1; i++) begin
      cycles(1);
    end
    if (mac_ready !== 1'b1) begin
      give_up("mac_ready did not rise within 40 cycles after the march");
    end
    axi_read(BIST_STATUS, status, status_response);
    axi_read(BIST_FAIL, fail_bits, fail_response);

    $display("MBIST RESULT cycles %0d done %b fail %b held %b port_done %b port_fail %b status %h status_response %0d fail_register %h fail_response %0d",
             count, done_at_end, fail_at_end, held, bist_done, bist_fail, status, status_response, fail_bits, fail_response);
    $finish;
  end

endmodule
