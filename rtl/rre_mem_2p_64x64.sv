module rre_mem_2p_64x64 (
  input  logic        clk,
  input  logic        test_mode,

  // functional ports
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,

  // bist bus
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_pattern,
  output logic        bist_fail
);

  logic        macro_read;
  logic [5:0]  macro_read_address;
  logic        macro_write;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  rre_mem_collar_2p #(
    .ADDRESS_BITS(6),
    .WIDTH(64)
  ) u_collar (
    .clk                 (clk),
    .test_mode           (test_mode),
    .rd_en               (rd_en),
    .rd_addr             (rd_addr),
    .rd_data             (rd_data),
    .wr_en               (wr_en),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .bist_enable         (bist_enable),
    .bist_clear          (bist_clear),
    .bist_read           (bist_read),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_pattern        (bist_pattern),
    .bist_fail           (bist_fail),
    .macro_read          (macro_read),
    .macro_read_address  (macro_read_address),
    .macro_write         (macro_write),
    .macro_write_address (macro_write_address),
    .macro_write_data    (macro_write_data),
    .macro_read_data     (macro_read_data)
  );

  // the write mask is unused by the function and tied
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_write),
    .ren_in    (macro_read),
    .waddr_in  (macro_write_address),
    .raddr_in  (macro_read_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_read_data)
  );

endmodule
