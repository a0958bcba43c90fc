module rre_edge_regfile
  import rre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // arrival read, rlc columns, the upper edge as its offset bits only
  input  logic [4:0]  rlc_read_bearer,
  output logic [17:0] rlc_read_rx_next,
  output logic [6:0]  rlc_read_rx_next_highest_low,

  // arrival read, pdcp columns, RX_NEXT and RX_REORD as their offset bits only
  input  logic [4:0]  pdcp_read_bearer,
  output logic [17:0] pdcp_read_rx_next_low,
  output logic [31:0] pdcp_read_rx_deliv,
  output logic [17:0] pdcp_read_rx_reord_low,

  // reassembly read, the low bits of RX_DELIV for the store span of AM SDUs
  input  logic [4:0]  reassembly_bearer,
  output logic [17:0] reassembly_rx_deliv_low,

  // timer read
  input  logic [4:0]  timer_bearer,
  output logic [17:0] timer_rlc_rx_next,
  output logic [17:0] timer_rlc_rx_next_highest,
  output logic [31:0] timer_pdcp_rx_deliv,
  output logic [31:0] timer_pdcp_rx_reord,

  // delivery read, the upper bits of RX_DELIV only
  input  logic [4:0]  delivery_bearer,
  output logic [18:0] delivery_rx_deliv_high,

  // rlc write from the reassembly unit
  input  logic        rlc_write_valid,
  input  logic [4:0]  rlc_write_bearer,
  input  logic [17:0] rlc_write_rx_next,
  input  logic [17:0] rlc_write_rx_next_highest,

  // pdcp write from the pdcp stage
  input  logic        pdcp_write_valid,
  input  logic [4:0]  pdcp_write_bearer,
  input  logic [31:0] pdcp_write_rx_next,
  input  logic [31:0] pdcp_write_rx_deliv,
  input  logic [31:0] pdcp_write_rx_reord
);

  logic [17:0] rx_next         [NUM_BEARERS];
  logic [17:0] rx_next_highest [NUM_BEARERS];
  logic [31:0] pdcp_rx_next    [NUM_BEARERS];
  logic [31:0] pdcp_rx_deliv   [NUM_BEARERS];
  logic [31:0] pdcp_rx_reord   [NUM_BEARERS];

  // edge columns
  for (genvar b = 0; b < NUM_BEARERS; b++) begin : g_bearer
    logic rlc_hit;
    logic pdcp_hit;

    assign rlc_hit = rlc_write_valid & (rlc_write_bearer == 5'(b));
    assign pdcp_hit = pdcp_write_valid & (pdcp_write_bearer == 5'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rx_next[b] <= 18'd0;
        rx_next_highest[b] <= 18'd0;
      end else if (rlc_hit) begin
        rx_next[b] <= rlc_write_rx_next;
        rx_next_highest[b] <= rlc_write_rx_next_highest;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pdcp_rx_next[b] <= 32'd0;
        pdcp_rx_deliv[b] <= 32'd0;
        pdcp_rx_reord[b] <= 32'd0;
      end else if (pdcp_hit) begin
        pdcp_rx_next[b] <= pdcp_write_rx_next;
        pdcp_rx_deliv[b] <= pdcp_write_rx_deliv;
        pdcp_rx_reord[b] <= pdcp_write_rx_reord;
      end
    end
  end

  // read ports, bearers beyond the count read as zero
  logic rlc_read_legal;
  logic pdcp_read_legal;
  logic reassembly_legal;
  logic timer_legal;
  logic delivery_legal;

  assign rlc_read_legal = 6'(rlc_read_bearer) < 6'(NUM_BEARERS);
  assign pdcp_read_legal = 6'(pdcp_read_bearer) < 6'(NUM_BEARERS);
  assign reassembly_legal = 6'(reassembly_bearer) < 6'(NUM_BEARERS);
  assign timer_legal = 6'(timer_bearer) < 6'(NUM_BEARERS);
  assign delivery_legal = 6'(delivery_bearer) < 6'(NUM_BEARERS);

  assign rlc_read_rx_next = rlc_read_legal ? rx_next[rlc_read_bearer] : 18'd0;
  assign rlc_read_rx_next_highest_low = rlc_read_legal ? rx_next_highest[rlc_read_bearer][6:0] : 7'd0;

  assign pdcp_read_rx_next_low = pdcp_read_legal ? pdcp_rx_next[pdcp_read_bearer][17:0] : 18'd0;
  assign pdcp_read_rx_deliv = pdcp_read_legal ? pdcp_rx_deliv[pdcp_read_bearer] : 32'd0;
  assign pdcp_read_rx_reord_low = pdcp_read_legal ? pdcp_rx_reord[pdcp_read_bearer][17:0] : 18'd0;

  assign reassembly_rx_deliv_low = reassembly_legal ? pdcp_rx_deliv[reassembly_bearer][17:0] : 18'd0;

  assign timer_rlc_rx_next = timer_legal ? rx_next[timer_bearer] : 18'd0;
  assign timer_rlc_rx_next_highest = timer_legal ? rx_next_highest[timer_bearer] : 18'd0;
  assign timer_pdcp_rx_deliv = timer_legal ? pdcp_rx_deliv[timer_bearer] : 32'd0;
  assign timer_pdcp_rx_reord = timer_legal ? pdcp_rx_reord[timer_bearer] : 32'd0;

  assign delivery_rx_deliv_high = delivery_legal ? pdcp_rx_deliv[delivery_bearer][31:13] : 19'd0;

endmodule
