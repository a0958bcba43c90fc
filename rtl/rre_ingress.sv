module rre_ingress
  import rre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // mac handshake
  input  logic         mac_valid,
  input  logic         mac_ready,
  input  logic [127:0] mac_desc,
  output logic         ev_accepted,

  // inserted operation
  input  logic         op_valid,
  input  logic [2:0]   op_kind,
  input  logic [4:0]   op_bearer,
  input  logic [2:0]   op_index,
  input  logic [GENERATION_BITS-1:0] op_generation,
  input  logic [17:0]  op_sn,

  // ingress fifo memory
  output logic         fifo_wr_en,
  output logic [5:0]   fifo_wr_addr,
  output logic [63:0]  fifo_wr_data,
  output logic         fifo_rd_en,
  output logic [5:0]   fifo_rd_addr,

  // read request from H2
  input  logic         h2_descriptor,
  input  logic [5:0]   h2_fifo_index,

  // A0 item
  output logic [2:0]   a0_kind,
  output logic [4:0]   a0_bearer,
  output logic [2:0]   a0_index,
  output logic [GENERATION_BITS-1:0] a0_generation,
  output logic [5:0]   a0_fifo_index,
  output logic [1:0]   a0_si,
  output logic         a0_poll,
  output logic [17:0]  a0_rlc_sn,
  output logic [15:0]  a0_so
);

  logic accept;

  assign accept = mac_valid & mac_ready;
  assign ev_accepted = accept;

  // input register at the pins
  logic [63:0] pass_q;
  logic [5:0]  write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a0_kind <= KIND_NONE;
    end else if (accept) begin
      a0_kind <= KIND_DESCRIPTOR;
    end else if (op_valid) begin
      a0_kind <= op_kind;
    end else begin
      a0_kind <= KIND_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      a0_bearer <= mac_desc[MAC_BEARER_LSB +: BEARER_BITS];
      a0_index <= 3'd0;
      a0_si <= mac_desc[MAC_SI_LSB +: 2];
      a0_poll <= mac_desc[MAC_POLL_BIT];
      a0_rlc_sn <= mac_desc[MAC_RLC_SN_LSB +: SN_BITS];
      a0_so <= mac_desc[MAC_SO_LSB +: SO_BITS];
      pass_q <= mac_desc[127:64];
    end else begin
      a0_bearer <= op_bearer;
      a0_index <= op_index;
      a0_generation <= op_generation;
      a0_si <= SI_FULL;
      a0_rlc_sn <= op_sn;
      a0_so <= '0;
    end
  end

  // the pass-through half waits in the fifo until R1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
    end else if (accept) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      a0_fifo_index <= write_pointer;
    end
  end

  assign fifo_wr_en = a0_kind == KIND_DESCRIPTOR;
  assign fifo_wr_addr = a0_fifo_index;
  assign fifo_wr_data = pass_q;

  assign fifo_rd_en = h2_descriptor;
  assign fifo_rd_addr = h2_fifo_index;

endmodule
