`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFT = 4096;
  localparam int END_RESET_CYCLES = 8;
  localparam int READY_LIMIT = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_clk_en = 1'b0;
  logic         axil_rst_n = 1'b1;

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

  // shift and capture clock, 100 MHz
  always #5 clk = ~clk;

  // flop states and macro outputs of the netlist, generated from its cell names
  `include "scan_capture_netlist.svh"

  // the capture inputs, in the order of the pattern file
  `include "scan_capture_inputs.svh"

  logic [CHAINS-1:0]     load [MAX_SHIFT];
  logic [INPUT_BITS-1:0] inputs [1];
  logic [CHAINS-1:0]     unload [MAX_SHIFT];
  logic [FLOPS-1:0]      loaded;
  logic [FLOPS-1:0]      captured;
  logic [MACRO_BITS-1:0] macro_outputs;
  string                 folder;
  int                    patterns;
  int                    shifts;
  int                    result;
  int                    ready_cycles;
  logic                  ready_in_reset;

  task automatic quit(input string message);
    $display("SCAN CAPTURE ERROR: %s", message);
    $finish;
  endtask

  // A pattern's chain bits go in while the capture of the one before comes out. The task starts
  // and ends at a falling edge, and each bit is sampled at scan_out before its rising edge.
  task automatic shift(input int number);
    if (number < patterns) begin
      $readmemb($sformatf("%s/load%0d.txt", folder, number), load, 0, shifts - 1);
    end
    for (int k = 0; k < shifts; k++) begin
      scan_in = (number < patterns) ? load[k] : '0;
      #4;
      unload[k] = scan_out;
      @(negedge clk);
    end
    if (number > 0) begin
      for (int k = 0; k < shifts; k++) begin
        $fdisplay(result, "unload %b", unload[k]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("folder=%s", folder) || !$value$plusargs("patterns=%d", patterns)
        || !$value$plusargs("shifts=%d", shifts)) begin
      quit("no +folder, +patterns or +shifts");
    end
    if (shifts > MAX_SHIFT) begin
      quit("more shifts than the bench holds");
    end
    result = $fopen({folder, "/result.txt"}, "w");
    clear_macros();

    for (int number = 0; number <= patterns; number++) begin
      shift(number);
      if (number == patterns) begin
        break;
      end

      // one capture cycle with the pattern's inputs
      $readmemb($sformatf("%s/inputs%0d.txt", folder, number), inputs);
      scan_en = 1'b0;
      apply_inputs(inputs[0]);
      peek_flops(loaded);
      peek_macros(macro_outputs);
      @(negedge clk);
      scan_en = 1'b1;
      apply_inputs('0);
      peek_flops(captured);
      $fdisplay(result, "pattern %0d", number);
      $fdisplay(result, "loaded %h", loaded);
      $fdisplay(result, "captured %h", captured);
      $fdisplay(result, "macros %h", macro_outputs);
    end

    // both resets low together end the test, then the block starts in its functional mode
    scan_en = 1'b0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    ready_in_reset = 1'b0;
    repeat (END_RESET_CYCLES) begin
      @(negedge clk);
      ready_in_reset = ready_in_reset | (mac_ready !== 1'b0);
    end
    test_mode = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    ready_cycles = 0;
    while (mac_ready !== 1'b1 && ready_cycles <= READY_LIMIT) begin
      @(negedge clk);
      ready_cycles++;
    end
    $fdisplay(result, "end ready_in_reset %b ready_cycles %0d bist_done %b bist_fail %b",
              ready_in_reset, ready_cycles, bist_done, bist_fail);
    $fclose(result);
    $display("SCAN CAPTURE DONE");
    $finish;
  end

endmodule
