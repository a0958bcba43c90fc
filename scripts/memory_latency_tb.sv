`timescale 1ns / 1ps

// two-port wrapper and a reference of its rows
module memory_latency_probe_2p #(
  parameter string NAME = "",
  parameter int ADDRESS_BITS = 6,
  parameter int WIDTH = 64,
  parameter int CYCLES = 4000,
  parameter int SEED = 1
) (
  input  logic clk,
  output logic done
);

  localparam int ROWS = 8;
  localparam int LATEST = 3;

  logic                    rd_en = 1'b0;
  logic [ADDRESS_BITS-1:0] rd_addr = '0;
  logic [WIDTH-1:0]        rd_data;
  logic                    wr_en = 1'b0;
  logic [ADDRESS_BITS-1:0] wr_addr = '0;
  logic [WIDTH-1:0]        wr_data = '0;
  logic                    bist_fail;

  if (WIDTH == 64 && ADDRESS_BITS == 7) begin : g_wrapper
    rre_mem_2p_128x64 u_wrapper (.*, .test_mode(1'b0), .bist_enable(1'b0), .bist_clear(1'b0), .bist_read(1'b0),
                                 .bist_write(1'b0), .bist_address(8'd0), .bist_pattern(2'd0));
  end else if (WIDTH == 64) begin : g_wrapper
    rre_mem_2p_64x64 u_wrapper (.*, .test_mode(1'b0), .bist_enable(1'b0), .bist_clear(1'b0), .bist_read(1'b0),
                                .bist_write(1'b0), .bist_address(8'd0), .bist_pattern(2'd0));
  end else begin : g_wrapper
    rre_mem_2p_32x46 u_wrapper (.*, .test_mode(1'b0), .bist_enable(1'b0), .bist_clear(1'b0), .bist_read(1'b0),
                                .bist_write(1'b0), .bist_address(8'd0), .bist_pattern(2'd0));
  end

  logic [WIDTH-1:0] reference [ROWS];
  logic [WIDTH-1:0] expected [CYCLES];
  logic             issued [CYCLES];
  logic             forwarded [CYCLES];
  int               mismatches [LATEST + 1];
  int               reads;
  int               same_row;
  int               writes;
  int unsigned      seed;

  // xorshift stream of the probe
  function automatic int unsigned draw();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction


  // rows 0 to 7 at addresses spread over the macro, so that reads and writes meet often
  function automatic logic [ADDRESS_BITS-1:0] row_address(int row);
    return ADDRESS_BITS'(row * ((1 << ADDRESS_BITS) / ROWS) + row);
  endfunction

  initial begin
    done = 1'b0;
    seed = SEED;
    reads = 0;
    same_row = 0;
    writes = 0;
    for (int latency = 0; latency <= LATEST; latency++) begin
      mismatches[latency] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int read_row;
      int write_row;
      @(negedge clk);

      // every row is written once before the first read, then reads and writes are random
      issued[cycle] = 1'b0;
      forwarded[cycle] = 1'b0;
      read_row = draw() % ROWS;
      write_row = (cycle < ROWS) ? cycle : draw() % ROWS;
      rd_en = (cycle >= ROWS) && (draw() % 4 != 0);
      wr_en = (cycle < ROWS) || (draw() % 2 == 0);
      rd_addr = row_address(read_row);
      wr_addr = row_address(write_row);
      wr_data = {draw(), draw()};
      if (rd_en) begin
        issued[cycle] = 1'b1;
        forwarded[cycle] = wr_en && write_row == read_row;
        expected[cycle] = forwarded[cycle] ? wr_data : reference[read_row];
        reads++;
        same_row += forwarded[cycle];
      end
      if (wr_en) begin
        reference[write_row] = wr_data;
        writes++;
      end

      // read data of the reads issued 0 to 3 cycles before this one, seen at the end of the cycle
      #0.5;
      for (int latency = 0; latency <= LATEST; latency++) begin
        if (cycle >= latency && issued[cycle - latency] && rd_data !== expected[cycle - latency]) begin
          mismatches[latency]++;
        end
      end
    end
    $display("LATENCY %s reads %0d writes %0d same_row %0d mismatches %0d %0d %0d %0d",
             NAME, reads, writes, same_row, mismatches[0], mismatches[1], mismatches[2], mismatches[3]);
    done = 1'b1;
  end

endmodule

// single-port wrapper, a read or a write each cycle
module memory_latency_probe_1p #(
  parameter string NAME = "",
  parameter int CYCLES = 4000,
  parameter int SEED = 1
) (
  input  logic clk,
  output logic done
);

  localparam int ROWS = 8;
  localparam int LATEST = 3;

  logic        en = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  logic        bist_fail;

  rre_mem_1p_256x64 u_wrapper (.*, .test_mode(1'b0), .bist_enable(1'b0), .bist_clear(1'b0), .bist_read(1'b0),
                               .bist_write(1'b0), .bist_address(8'd0), .bist_pattern(2'd0));

  logic [63:0] reference [ROWS];
  logic [63:0] expected [CYCLES];
  logic        issued [CYCLES];
  int          mismatches [LATEST + 1];
  int          reads;
  int          writes;
  int unsigned seed;

  // xorshift stream of the probe
  function automatic int unsigned draw();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction


  initial begin
    done = 1'b0;
    seed = SEED;
    reads = 0;
    writes = 0;
    for (int latency = 0; latency <= LATEST; latency++) begin
      mismatches[latency] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int row;
      @(negedge clk);
      issued[cycle] = 1'b0;
      row = (cycle < ROWS) ? cycle : draw() % ROWS;
      en = (cycle < ROWS) || (draw() % 5 != 0);
      we = (cycle < ROWS) || (draw() % 2 == 0);
      addr = 8'(row * 32 + row);
      wdata = {draw(), draw()};
      if (en && !we) begin
        issued[cycle] = 1'b1;
        expected[cycle] = reference[row];
        reads++;
      end
      if (en && we) begin
        reference[row] = wdata;
        writes++;
      end
      #0.5;
      for (int latency = 0; latency <= LATEST; latency++) begin
        if (cycle >= latency && issued[cycle - latency] && rdata !== expected[cycle - latency]) begin
          mismatches[latency]++;
        end
      end
    end
    $display("LATENCY %s reads %0d writes %0d same_row 0 mismatches %0d %0d %0d %0d",
             NAME, reads, writes, mismatches[0], mismatches[1], mismatches[2], mismatches[3]);
    done = 1'b1;
  end

endmodule

module memory_latency_tb;

  localparam real PERIOD = 1.176;

  logic clk = 1'b0;
  logic [3:0] done;

  always #(PERIOD / 2.0) clk = ~clk;

  memory_latency_probe_2p #(.NAME("rre_mem_2p_128x64"), .ADDRESS_BITS(7), .WIDTH(64), .SEED(11)) u_2p_128x64 (
    .clk(clk), .done(done[0]));
  memory_latency_probe_2p #(.NAME("rre_mem_2p_64x64"), .ADDRESS_BITS(6), .WIDTH(64), .SEED(23)) u_2p_64x64 (
    .clk(clk), .done(done[1]));
  memory_latency_probe_2p #(.NAME("rre_mem_2p_32x46"), .ADDRESS_BITS(5), .WIDTH(46), .SEED(37)) u_2p_32x46 (
    .clk(clk), .done(done[2]));
  memory_latency_probe_1p #(.NAME("rre_mem_1p_256x64"), .SEED(41)) u_1p_256x64 (.clk(clk), .done(done[3]));

  initial begin
    wait (&done);
    $display("LATENCY DONE");
    $finish;
  end

endmodule
