module rre_mem_collar_2p #(
  parameter int ADDRESS_BITS = 6,
  parameter int WIDTH = 64
) (
  input  logic                    clk,
  input  logic                    test_mode,

  // functional ports
  input  logic                    rd_en,
  input  logic [ADDRESS_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]        rd_data,
  input  logic                    wr_en,
  input  logic [ADDRESS_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]        wr_data,

  // bist bus
  input  logic                    bist_enable,
  input  logic                    bist_clear,
  input  logic                    bist_read,
  input  logic                    bist_write,
  input  logic [7:0]              bist_address,
  input  logic [1:0]              bist_pattern,
  output logic                    bist_fail,

  // macro pins
  output logic                    macro_read,
  output logic [ADDRESS_BITS-1:0] macro_read_address,
  output logic                    macro_write,
  output logic [ADDRESS_BITS-1:0] macro_write_address,
  output logic [WIDTH-1:0]        macro_write_data,
  input  logic [WIDTH-1:0]        macro_read_data
);

  localparam int PAIRS = WIDTH / 2;
  localparam int CONTROL_BITS = 2 * ADDRESS_BITS + 2;

  // bist inputs
  logic                    enable_q;
  logic                    clear_q;
  logic                    read_q;
  logic                    write_q;
  logic [ADDRESS_BITS-1:0] address_q;
  logic [1:0]              pattern_q;
  logic                    in_range;

  // the bus counts over 256 rows, and rows beyond this depth are skipped
  assign in_range = (bist_address >> ADDRESS_BITS) == 8'd0;

  always_ff @(posedge clk) begin
    enable_q <= bist_enable;
    clear_q <= bist_clear;
    read_q <= bist_read & in_range;
    write_q <= bist_write & in_range;
    address_q <= bist_address[ADDRESS_BITS-1:0];
    pattern_q <= bist_pattern;
  end

  // macro input select
  assign macro_read = enable_q ? read_q : rd_en;
  assign macro_read_address = enable_q ? address_q : rd_addr;
  assign macro_write = enable_q ? write_q : wr_en;
  assign macro_write_address = enable_q ? address_q : wr_addr;
  assign macro_write_data = enable_q ? {PAIRS{pattern_q}} : wr_data;

  // read data compare
  logic       compare_q;
  logic [1:0] expected_q;
  logic       fail_q;
  logic       mismatch;

  always_ff @(posedge clk) begin
    compare_q <= read_q;
    expected_q <= pattern_q;
  end

  assign mismatch = compare_q & (macro_read_data != {PAIRS{expected_q}});

  always_ff @(posedge clk) begin
    if (clear_q) begin
      fail_q <= 1'b0;
    end else if (mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

  // forwarding and scan bypass
  logic                    forward_hit;
  logic                    forward_q;
  logic [CONTROL_BITS-1:0] control_pins;
  logic [WIDTH-1:0]        observed;
  logic [WIDTH-1:0]        capture_q;

  assign forward_hit = wr_en & (wr_addr == rd_addr);

  always_ff @(posedge clk) begin
    if (rd_en) begin
      forward_q <= forward_hit;
    end
  end

  // test mode folds the control pins into the write data to observe every macro input
  assign control_pins = {macro_read, macro_write, macro_read_address, macro_write_address};
  assign observed = macro_write_data ^ WIDTH'(control_pins & {CONTROL_BITS{test_mode}});

  always_ff @(posedge clk) begin
    if (test_mode | (rd_en & forward_hit)) begin
      capture_q <= observed;
    end
  end

  // one mux level after the macro output
  assign rd_data = (test_mode | forward_q) ? capture_q : macro_read_data;

endmodule
