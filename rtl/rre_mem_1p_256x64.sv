module rre_mem_1p_256x64 (
  input  logic        clk,
  input  logic        test_mode,

  // functional ports
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // bist bus
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  output logic        bist_fail
);

  // bist inputs
  logic       enable_q;
  logic       clear_q;
  logic       access_q;
  logic       write_q;
  logic [7:0] address_q;
  logic [1:0] pattern_q;

  always_ff @(posedge clk) begin
    enable_q <= bist_enable;
    clear_q <= bist_clear;
    access_q <= bist_read | bist_write;
    write_q <= bist_write;
    address_q <= bist_address;
    pattern_q <= bist_pattern;
  end

  // macro input select
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  assign macro_enable = enable_q ? access_q : en;
  assign macro_write = enable_q ? write_q : we;
  assign macro_address = enable_q ? address_q : addr;
  assign macro_write_data = enable_q ? {32{pattern_q}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // read data compare
  logic       compare_q;
  logic [1:0] expected_q;
  logic       fail_q;
  logic       mismatch;

  always_ff @(posedge clk) begin
    compare_q <= access_q & ~write_q;
    expected_q <= pattern_q;
  end

  assign mismatch = compare_q & (macro_read_data != {32{expected_q}});

  always_ff @(posedge clk) begin
    if (clear_q) begin
      fail_q <= 1'b0;
    end else if (mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

  // scan bypass, loaded every cycle and used only in test mode
  logic [63:0] capture_q;

  always_ff @(posedge clk) begin
    capture_q <= macro_write_data ^ 64'({macro_enable, macro_write, macro_address});
  end

  assign rdata = test_mode ? capture_q : macro_read_data;

endmodule
