module rre_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [17:0] fail_vector,

  // collar bus
  output logic        bist_enable,
  output logic        bist_clear,
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic [1:0]  bist_pattern,
  input  logic [17:0] collar_fail
);

  // march c- elements
  localparam logic [2:0] WRITE_ZERO     = 3'd0;
  localparam logic [2:0] UP_READ_ZERO   = 3'd1;
  localparam logic [2:0] UP_READ_ONE    = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE  = 3'd4;
  localparam logic [2:0] READ_ZERO      = 3'd5;

  // collar pipeline from the last operation to its fail flag
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  // test port registers
  logic mode_q;
  logic start_q;
  logic start_last_q;

  always_ff @(posedge clk) begin
    mode_q <= bist_mode;
    start_q <= bist_start;
    start_last_q <= start_q;
  end

  // axil_rst_n is the copy registered on axi_clk
  logic start;
  logic power_on;

  assign start = rst_n & mode_q & start_q & ~start_last_q;
  assign power_on = ~rst_n & ~axil_rst_n;

  // sequencer
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       alternate;
  logic [1:0] drain;
  logic       descending;
  logic       last_operation;
  logic       last_address;

  assign descending = (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  assign last_operation = (element == WRITE_ZERO) | (element == READ_ZERO) | second;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= WRITE_ZERO;
      address <= 8'd0;
      second <= 1'b0;
      alternate <= 1'b0;
      drain <= 2'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= WRITE_ZERO;
      address <= 8'd0;
      second <= 1'b0;
      alternate <= 1'b0;
      drain <= 2'd0;
    end else if (running) begin
      if (!last_operation) begin
        second <= 1'b1;
      end else if (!last_address) begin
        second <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element != READ_ZERO) begin
        second <= 1'b0;
        element <= element + 3'd1;
        address <= (element == UP_READ_ONE || element == DOWN_READ_ZERO) ? 8'd255 : 8'd0;
      end else if (!alternate) begin
        alternate <= 1'b1;
        element <= WRITE_ZERO;
        address <= 8'd0;
      end else begin
        running <= 1'b0;
        drain <= DRAIN_CYCLES;
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
    end
  end

  // one operation a cycle, read before write within an element
  logic read_zero_write_one;
  logic read_one_write_zero;
  logic value;

  assign read_zero_write_one = (element == UP_READ_ZERO) | (element == DOWN_READ_ZERO);
  assign read_one_write_zero = (element == UP_READ_ONE) | (element == DOWN_READ_ONE);
  assign value = (read_zero_write_one & second) | (read_one_write_zero & ~second);

  assign bist_enable = mode_q;
  assign bist_read = running & (element != WRITE_ZERO) & ~second;
  assign bist_write = running & ((element == WRITE_ZERO) | ((element != READ_ZERO) & second));
  assign bist_address = address;
  assign bist_pattern = {value ^ alternate, value};

  // status, kept through rst_n alone
  logic clear_q;
  logic done_q;
  logic fail_q;

  always_ff @(posedge clk) begin
    clear_q <= power_on | start;
  end

  always_ff @(posedge clk) begin
    if (power_on || start) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (rst_n && drain == 2'd1) begin
      done_q <= 1'b1;
      fail_q <= |collar_fail;
    end
  end

  assign bist_clear = clear_q;
  assign bist_done = done_q;
  assign bist_fail = fail_q;
  assign fail_vector = collar_fail;

endmodule
