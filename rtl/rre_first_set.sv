module rre_first_set #(
  parameter int WIDTH      = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  // groups of eight, at most eight of them
  localparam int GROUPS = WIDTH / 8;
  localparam int GROUP_BITS = INDEX_BITS - 3;

  // lowest set bit of eight by halving, so the depth grows with the log of the width
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] byte_bits);
    logic       upper_half;
    logic [2:0] half;
    logic       upper_pair;
    logic       pair_low;
    upper_half = ~|byte_bits[3:0];
    half = upper_half ? byte_bits[6:4] : byte_bits[2:0];
    upper_pair = ~|half[1:0];
    pair_low = upper_pair ? half[2] : half[0];
    return {upper_half, upper_pair, ~pair_low};
  endfunction

  logic [7:0]            group_any;
  logic [2:0]            group_index;
  logic [GROUP_BITS-1:0] group;
  logic [7:0]            group_bits;
  logic [2:0]            inner;

  always_comb begin
    group_any = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
  end

  assign group_index = lowest_of_eight(group_any);
  assign group = group_index[GROUP_BITS-1:0];
  assign group_bits = bits[8*group +: 8];
  assign inner = lowest_of_eight(group_bits);

  assign found = |group_any;
  assign index = {group, inner};

endmodule
