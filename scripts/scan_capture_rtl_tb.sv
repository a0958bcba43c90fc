`timescale 1ns / 1ps

module scan_capture_rtl_tb;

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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  rre dut (.*);

  // register and macro access by name, generated from the rtl
  `include "scan_capture_rtl.svh"

  `include "scan_capture_inputs.svh"

  logic [REGISTER_BITS-1:0] registers;
  logic [MACRO_BITS-1:0]    macros;
  logic [INPUT_BITS-1:0]    values;
  logic [REGISTER_BITS-1:0] captured;
  string                    jobs_file;
  string                    results_file;
  int                       jobs;
  int                       results;
  int                       count;

  // each job is one capture edge from a state given in full
  initial begin
    if (!$value$plusargs("jobs=%s", jobs_file) || !$value$plusargs("results=%s", results_file)) begin
      $display("SCAN CAPTURE ERROR: no +jobs or +results");
      $finish;
    end
    jobs = $fopen(jobs_file, "r");
    results = $fopen(results_file, "w");
    if (jobs == 0 || results == 0) begin
      $display("SCAN CAPTURE ERROR: cannot open %s or %s", jobs_file, results_file);
      $finish;
    end
    count = 0;
    while ($fscanf(jobs, "%h %h %h\n", registers, macros, values) == 3) begin
      apply_inputs(values);
      load_registers(registers);
      load_macros(macros);
      #1;
      clk = 1'b1;
      #1;
      read_registers(captured);
      $fdisplay(results, "%h", captured);
      clk = 1'b0;
      #1;
      count++;
    end
    $fclose(results);
    $display("SCAN CAPTURE DONE %0d", count);
    $finish;
  end

endmodule
