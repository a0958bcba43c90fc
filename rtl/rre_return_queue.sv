module rre_return_queue
  import rre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,

  // two returns a cycle, reassembly first
  input  logic                   return0_valid,
  input  logic [HANDLE_BITS-1:0] return0_handle,
  input  logic                   return1_valid,
  input  logic [HANDLE_BITS-1:0] return1_handle,

  // read-back of a released bearer, on the P3 port when P3 gives nothing back
  input  logic                   readback_valid,
  input  logic [HANDLE_BITS-1:0] readback_handle,
  output logic                   readback_take,
  output logic                   readback_lost,

  output logic                   return_room,
  output logic                   flush_room,

  // buffer return
  output logic                   buf_valid,
  input  logic                   buf_ready,
  output logic [HANDLE_BITS-1:0] buf_handle,
  output logic                   ev_returned
);

  localparam int POINTER_BITS = 5;
  localparam int FILL_BITS = POINTER_BITS + 1;
  localparam int HALF_DEPTH = RETURN_DEPTH / 2;
  localparam int ROW_BITS = POINTER_BITS - 1;

  // ring of handles in an even and an odd half, so each half takes at most one write a cycle
  logic [HANDLE_BITS-1:0]  even_ring [HALF_DEPTH];
  logic [HANDLE_BITS-1:0]  odd_ring [HALF_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    stored;
  logic [FILL_BITS-1:0]    claimed;
  logic                    reserved;
  logic                    claim;
  logic                    second_port_valid;
  logic [HANDLE_BITS-1:0]  second_port_handle;
  logic                    out_valid;
  logic                    out_load;
  logic [FILL_BITS-1:0]    fill;

  // a read-back claims a place once the queue has room for a flush, which leaves room for every item in
  // flight, and keeps it until the P3 port is free, so that it never needs room and port in one cycle
  assign claim = readback_valid & ~reserved & flush_room;
  assign readback_take = readback_valid & ~return1_valid & (reserved | flush_room);
  assign readback_lost = reserved & return1_valid;
  assign second_port_valid = return1_valid | readback_take;
  assign second_port_handle = return1_valid ? return1_handle : readback_handle;

  // the first handle of the cycle goes to the write pointer, the second after it
  logic [HANDLE_BITS-1:0]  first_handle;
  logic                    first_valid;
  logic                    second_valid;
  logic                    even_write;
  logic                    odd_write;
  logic [ROW_BITS-1:0]     even_row;
  logic [ROW_BITS-1:0]     odd_row;
  logic [HANDLE_BITS-1:0]  even_handle;
  logic [HANDLE_BITS-1:0]  odd_handle;

  assign first_handle = return0_valid ? return0_handle : second_port_handle;
  assign first_valid = return0_valid | second_port_valid;
  assign second_valid = return0_valid & second_port_valid;

  assign even_write = write_pointer[0] ? second_valid : first_valid;
  assign odd_write = write_pointer[0] ? first_valid : second_valid;
  assign even_row = write_pointer[POINTER_BITS-1:1] + ROW_BITS'(write_pointer[0]);
  assign odd_row = write_pointer[POINTER_BITS-1:1];
  assign even_handle = write_pointer[0] ? second_port_handle : first_handle;
  assign odd_handle = write_pointer[0] ? first_handle : second_port_handle;

  always_ff @(posedge clk) begin
    for (int i = 0; i < HALF_DEPTH; i++) begin
      if (even_write && even_row == ROW_BITS'(i)) begin
        even_ring[i] <= even_handle;
      end
      if (odd_write && odd_row == ROW_BITS'(i)) begin
        odd_ring[i] <= odd_handle;
      end
    end
  end

  assign buf_valid = out_valid & rst_n & ~hold;
  // the raw reset is left out here, because the registers reset anyway and its
  // budget would otherwise run into the queue state
  assign ev_returned = out_valid & ~hold & buf_ready;
  assign out_load = (~out_valid | ev_returned) & (stored != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      claimed <= '0;
      reserved <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(return0_valid) + POINTER_BITS'(second_port_valid);
      read_pointer <= read_pointer + POINTER_BITS'(out_load);
      stored <= stored + FILL_BITS'(return0_valid) + FILL_BITS'(second_port_valid) - FILL_BITS'(out_load);
      claimed <= claimed + FILL_BITS'(return0_valid) + FILL_BITS'(return1_valid) + FILL_BITS'(claim) - FILL_BITS'(out_load);
      reserved <= (reserved | claim) & ~readback_take;
      out_valid <= out_load | (out_valid & ~ev_returned);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      buf_handle <= read_pointer[0] ? odd_ring[read_pointer[POINTER_BITS-1:1]] : even_ring[read_pointer[POINTER_BITS-1:1]];
    end
  end

  // free places against the room for handles in flight, a claimed place counted as taken
  assign fill = claimed + FILL_BITS'(out_valid);
  assign return_room = fill <= FILL_BITS'(RETURN_DEPTH - RETURN_ROOM);
  assign flush_room = fill <= FILL_BITS'(RETURN_DEPTH - FLUSH_ROOM);

endmodule
