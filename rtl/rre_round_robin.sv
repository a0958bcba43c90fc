module rre_round_robin
  import rre_pkg::*;
(
  input  logic [NUM_BEARERS-1:0] request,
  input  logic [BEARER_BITS-1:0] last,
  output logic                   grant_valid,
  output logic [BEARER_BITS-1:0] grant
);

  localparam int BEARER_SPACE = 2 ** BEARER_BITS;

  logic [BEARER_SPACE-1:0] request_space;
  logic [BEARER_SPACE-1:0] after_last;
  logic [BEARER_SPACE-1:0] later_request;
  logic                    later_found;
  logic [BEARER_BITS-1:0]  later_grant;
  logic [BEARER_BITS-1:0]  first_grant;

  assign request_space = BEARER_SPACE'(request);

  always_comb begin
    for (int b = 0; b < BEARER_SPACE; b++) begin
      after_last[b] = BEARER_BITS'(b) > last;
    end
  end

  assign later_request = request_space & after_last;

  // first request after the last grant, else the first of all
  rre_first_set #(
    .WIDTH      (BEARER_SPACE),
    .INDEX_BITS (BEARER_BITS)
  ) u_later (
    .bits  (later_request),
    .found (later_found),
    .index (later_grant)
  );

  rre_first_set #(
    .WIDTH      (BEARER_SPACE),
    .INDEX_BITS (BEARER_BITS)
  ) u_first (
    .bits  (request_space),
    .found (grant_valid),
    .index (first_grant)
  );

  assign grant = later_found ? later_grant : first_grant;

endmodule
