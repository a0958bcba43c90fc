module rre_header
  import rre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // A0 item
  input  logic [2:0]  a0_kind,
  input  logic [4:0]  a0_bearer,
  input  logic [2:0]  a0_index,
  input  logic [GENERATION_BITS-1:0] a0_generation,
  input  logic [5:0]  a0_fifo_index,
  input  logic [1:0]  a0_si,
  input  logic        a0_poll,
  input  logic [17:0] a0_rlc_sn,
  input  logic [15:0] a0_so,

  // configuration memory, read side
  output logic        cfg_rd_en,
  output logic [4:0]  cfg_rd_addr,
  // the row holds CFG0 in its low bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0] cfg_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration read answer for the control unit
  output logic        cfg_read_done,
  output logic [4:0]  cfg_read_data,

  // bearers being released, which count as disabled
  input  logic [NUM_BEARERS-1:0] bearer_busy,

  // rlc edge read
  output logic [4:0]  edge_bearer,
  input  logic [17:0] edge_rx_next,
  input  logic [6:0]  edge_rx_next_highest_low,

  // rlc edge write from R3
  input  logic        snoop_valid,
  input  logic [4:0]  snoop_bearer,
  input  logic [17:0] snoop_rx_next,
  input  logic [6:0]  snoop_rx_next_highest_low,

  // poll cause
  output logic        poll_valid,
  output logic [4:0]  poll_bearer,

  // H2 item
  output logic [2:0]  h2_kind,
  output logic [4:0]  h2_bearer,
  output logic [2:0]  h2_index,
  output logic [GENERATION_BITS-1:0] h2_generation,
  output logic [5:0]  h2_fifo_index,
  output logic [1:0]  h2_si,
  output logic [17:0] h2_rlc_sn,
  output logic [15:0] h2_so,
  output logic        h2_legal,
  output logic        h2_am,
  output logic [17:0] h2_sn_mask,
  output logic        h2_pdcp_long,
  output logic        h2_static_fail,
  output logic [17:0] h2_rx_next,
  output logic [6:0]  h2_rx_next_highest
);

  // configuration read, data at H1
  assign cfg_rd_en = a0_kind != KIND_NONE;
  assign cfg_rd_addr = a0_bearer;

  // H1 register
  logic [2:0]  h1_kind;
  logic [4:0]  h1_bearer;
  logic [2:0]  h1_index;
  logic [GENERATION_BITS-1:0] h1_generation;
  logic [5:0]  h1_fifo_index;
  logic [1:0]  h1_si;
  logic        h1_poll;
  logic [17:0] h1_rlc_sn;
  logic [15:0] h1_so;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_kind <= KIND_NONE;
    end else begin
      h1_kind <= a0_kind;
    end
  end

  always_ff @(posedge clk) begin
    h1_bearer <= a0_bearer;
    h1_index <= a0_index;
    h1_generation <= a0_generation;
    h1_fifo_index <= a0_fifo_index;
    h1_si <= a0_si;
    h1_poll <= a0_poll;
    h1_rlc_sn <= a0_rlc_sn;
    h1_so <= a0_so;
  end

  assign cfg_read_done = h1_kind == KIND_CONFIG_READ;
  assign cfg_read_data = cfg_rd_data[CFG_BITS-1:0];

  // rlc edges with the write of this cycle
  logic        h1_snoop_hit;
  logic [17:0] h1_rx_next;
  logic [6:0]  h1_rx_next_highest;

  assign edge_bearer = h1_bearer;
  assign h1_snoop_hit = snoop_valid & (snoop_bearer == h1_bearer);
  assign h1_rx_next = h1_snoop_hit ? snoop_rx_next : edge_rx_next;
  assign h1_rx_next_highest = h1_snoop_hit ? snoop_rx_next_highest_low : edge_rx_next_highest_low;

  // release state of the bearer, sampled with the configuration
  logic h1_busy;

  always_comb begin
    h1_busy = 1'b0;
    for (int b = 0; b < NUM_BEARERS; b++) begin
      if (h1_bearer == 5'(b)) begin
        h1_busy = bearer_busy[b];
      end
    end
  end

  // H2 register
  logic [CFG_BITS-1:0] h2_cfg;
  logic                h2_busy;
  logic                h2_poll;
  logic [17:0]         h2_copy_rx_next;
  logic [6:0]          h2_copy_rx_next_highest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_kind <= KIND_NONE;
    end else if (h1_kind == KIND_CONFIG_READ) begin
      h2_kind <= KIND_NONE;
    end else begin
      h2_kind <= h1_kind;
    end
  end

  always_ff @(posedge clk) begin
    h2_bearer <= h1_bearer;
    h2_index <= h1_index;
    h2_generation <= h1_generation;
    h2_fifo_index <= h1_fifo_index;
    h2_si <= h1_si;
    h2_poll <= h1_poll;
    h2_rlc_sn <= h1_rlc_sn;
    h2_so <= h1_so;
    h2_cfg <= cfg_rd_data[CFG_BITS-1:0];
    h2_busy <= h1_busy;
    h2_copy_rx_next <= h1_rx_next;
    h2_copy_rx_next_highest <= h1_rx_next_highest;
  end

  // static checks
  logic h2_enable;
  logic h2_malformed;
  logic h2_so_zero;

  assign h2_legal = 6'(h2_bearer) < 6'(NUM_BEARERS);
  assign h2_enable = h2_cfg[CFG_ENABLE_BIT] & ~h2_busy;
  assign h2_am = h2_cfg[CFG_AM_BIT];
  assign h2_pdcp_long = h2_cfg[CFG_PDCP_SN_LEN_BIT];
  assign h2_so_zero = h2_so == 16'd0;
  assign h2_malformed = ((h2_si == SI_FIRST) & ~h2_so_zero) | ((h2_si == SI_MIDDLE | h2_si == SI_LAST) & h2_so_zero);
  assign h2_static_fail = ~h2_legal | ~h2_enable | h2_malformed;

  always_comb begin
    case (h2_cfg[CFG_RLC_SN_LEN_LSB +: 2])
      2'd0: h2_sn_mask = 18'h0003f;
      2'd1: h2_sn_mask = 18'h00fff;
      default: h2_sn_mask = 18'h3ffff;
    endcase
  end

  // poll raises its cause whether the descriptor is kept or not
  assign poll_valid = (h2_kind == KIND_DESCRIPTOR) & h2_legal & h2_enable & h2_am & h2_poll;
  assign poll_bearer = h2_bearer;

  // edges with the write of this cycle
  logic h2_snoop_hit;

  assign h2_snoop_hit = snoop_valid & (snoop_bearer == h2_bearer);
  assign h2_rx_next = h2_snoop_hit ? snoop_rx_next : h2_copy_rx_next;
  assign h2_rx_next_highest = h2_snoop_hit ? snoop_rx_next_highest_low : h2_copy_rx_next_highest;

endmodule
