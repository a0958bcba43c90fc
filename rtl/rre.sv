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

endmodule
