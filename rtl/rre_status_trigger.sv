module rre_status_trigger
  import rre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,

  // causes
  input  logic                   poll_valid,
  input  logic [BEARER_BITS-1:0] poll_bearer,
  input  logic                   reassembly_cause_valid,
  input  logic [BEARER_BITS-1:0] reassembly_cause_bearer,

  // status trigger
  output logic                   sts_valid,
  input  logic                   sts_ready,
  output logic [63:0]            sts_data,
  output logic                   ev_status
);

  // pending bits, one per bearer and cause
  logic [NUM_BEARERS-1:0] poll_pending;
  logic [NUM_BEARERS-1:0] reassembly_pending;
  logic [NUM_BEARERS-1:0] poll_raise;
  logic [NUM_BEARERS-1:0] reassembly_raise;

  always_comb begin
    for (int b = 0; b < NUM_BEARERS; b++) begin
      poll_raise[b] = poll_valid & (poll_bearer == BEARER_BITS'(b));
      reassembly_raise[b] = reassembly_cause_valid & (reassembly_cause_bearer == BEARER_BITS'(b));
    end
  end

  // output register and the next bearer in rotation
  logic                   out_valid;
  logic [BEARER_BITS-1:0] out_bearer;
  logic                   out_poll;
  logic                   out_reassembly;
  logic                   out_load;
  logic                   grant_valid;
  logic [BEARER_BITS-1:0] grant_bearer;

  rre_round_robin u_rotation (
    .request     (poll_pending | reassembly_pending),
    .last        (out_bearer),
    .grant_valid (grant_valid),
    .grant       (grant_bearer)
  );

  assign sts_valid = out_valid & rst_n & ~hold;
  // the raw reset is left out here, because the registers reset anyway and its
  // budget would otherwise run into the queue state
  assign ev_status = out_valid & ~hold & sts_ready;
  assign out_load = ~out_valid | ev_status;

  // the trigger holds its data until sent, so a cause raised meanwhile stays pending for a later one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_bearer <= '0;
      out_poll <= 1'b0;
      out_reassembly <= 1'b0;
    end else if (out_load) begin
      out_valid <= grant_valid;
      if (grant_valid) begin
        out_bearer <= grant_bearer;
        out_poll <= poll_pending[grant_bearer] | poll_raise[grant_bearer];
        out_reassembly <= reassembly_pending[grant_bearer] | reassembly_raise[grant_bearer];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_pending <= '0;
      reassembly_pending <= '0;
    end else begin
      for (int b = 0; b < NUM_BEARERS; b++) begin
        if (out_load && grant_valid && grant_bearer == BEARER_BITS'(b)) begin
          poll_pending[b] <= 1'b0;
          reassembly_pending[b] <= 1'b0;
        end else begin
          poll_pending[b] <= poll_pending[b] | poll_raise[b];
          reassembly_pending[b] <= reassembly_pending[b] | reassembly_raise[b];
        end
      end
    end
  end

  assign sts_data = 64'({out_reassembly, out_poll, 3'b000, out_bearer});

endmodule
