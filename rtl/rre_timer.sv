module rre_timer
  import rre_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      init_active,
  input  logic [BEARER_BITS-1:0]    init_row,
  input  logic [TIME_BITS-1:0]      time_base,

  // requests from the reassembly unit and the pdcp stage
  input  logic                      reassembly_start_valid,
  input  logic [BEARER_BITS-1:0]    reassembly_start_bearer,
  input  logic                      reassembly_stop_valid,
  input  logic [BEARER_BITS-1:0]    reassembly_stop_bearer,
  input  logic                      reordering_start_valid,
  input  logic [BEARER_BITS-1:0]    reordering_start_bearer,
  input  logic                      reordering_stop_valid,
  input  logic [BEARER_BITS-1:0]    reordering_stop_bearer,

  // durations
  output logic [BEARER_BITS-1:0]    duration_bearer,
  input  logic [DURATION_BITS-1:0]  t_reassembly,
  input  logic [DURATION_BITS-1:0]  t_reordering,

  // window edges
  output logic [BEARER_BITS-1:0]    edge_bearer,
  input  logic [SN_BITS-1:0]        edge_rlc_rx_next,
  input  logic [SN_BITS-1:0]        edge_rlc_rx_next_highest,
  input  logic [COUNT_BITS-1:0]     edge_pdcp_rx_deliv,
  input  logic [COUNT_BITS-1:0]     edge_pdcp_rx_reord,

  // expiries
  output logic                      reassembly_expiry_valid,
  output logic [BEARER_BITS-1:0]    reassembly_expiry_bearer,
  input  logic                      reassembly_expiry_ready,
  output logic                      reordering_expiry_valid,
  output logic [BEARER_BITS-1:0]    reordering_expiry_bearer,
  input  logic                      reordering_expiry_ready,

  // deadline memory
  output logic                      deadline_rd_en,
  output logic [BEARER_BITS-1:0]    deadline_rd_addr,
  input  logic [45:0]               deadline_rd_data,
  output logic                      deadline_wr_en,
  output logic [BEARER_BITS-1:0]    deadline_wr_addr,
  output logic [45:0]               deadline_wr_data
);

  localparam int BEARER_SPACE = 2 ** BEARER_BITS;

  // deadline row
  //   [15:0]   t-Reassembly deadline
  //   [16]     t-Reassembly running
  //   [32:17]  t-Reordering deadline
  //   [33]     t-Reordering running
  //   [45:34]  zero

  // time base port register
  logic [TIME_BITS-1:0] time_now;

  always_ff @(posedge clk) begin
    time_now <= time_base;
  end

  // scan position, one bearer a cycle
  logic [BEARER_BITS-1:0] scan_bearer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_bearer <= '0;
    end else begin
      scan_bearer <= scan_bearer + 1'b1;
    end
  end

  assign deadline_rd_en = 1'b1;
  assign deadline_rd_addr = scan_bearer;
  assign duration_bearer = scan_bearer;
  assign edge_bearer = scan_bearer;

  // visit stage
  logic                     visit_valid;
  logic [BEARER_BITS-1:0]   visit_bearer;
  logic [DURATION_BITS-1:0] visit_t_reassembly;
  logic [DURATION_BITS-1:0] visit_t_reordering;
  logic                     visit_reassembly_gap;
  logic                     visit_reordering_gap;
  logic [COUNT_BITS-1:0]    deliv_minus_reord;

  assign deliv_minus_reord = edge_pdcp_rx_deliv - edge_pdcp_rx_reord;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
    end else begin
      visit_valid <= ~init_active;
    end
  end

  always_ff @(posedge clk) begin
    visit_bearer <= scan_bearer;
    visit_t_reassembly <= t_reassembly;
    visit_t_reordering <= t_reordering;
    visit_reassembly_gap <= edge_rlc_rx_next != edge_rlc_rx_next_highest;
    visit_reordering_gap <= deliv_minus_reord[COUNT_BITS-1];
  end

  // request flags
  logic [NUM_BEARERS-1:0] reassembly_start_pending;
  logic [NUM_BEARERS-1:0] reassembly_stop_pending;
  logic [NUM_BEARERS-1:0] reordering_start_pending;
  logic [NUM_BEARERS-1:0] reordering_stop_pending;

  // a later request replaces an earlier one, and a start in the cycle of a stop wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reassembly_start_pending <= '0;
      reassembly_stop_pending <= '0;
    end else begin
      for (int b = 0; b < NUM_BEARERS; b++) begin
        if (reassembly_start_valid && reassembly_start_bearer == BEARER_BITS'(b)) begin
          reassembly_start_pending[b] <= 1'b1;
          reassembly_stop_pending[b] <= 1'b0;
        end else if (reassembly_stop_valid && reassembly_stop_bearer == BEARER_BITS'(b)) begin
          reassembly_start_pending[b] <= 1'b0;
          reassembly_stop_pending[b] <= 1'b1;
        end else if (visit_valid && visit_bearer == BEARER_BITS'(b)) begin
          reassembly_start_pending[b] <= 1'b0;
          reassembly_stop_pending[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reordering_start_pending <= '0;
      reordering_stop_pending <= '0;
    end else begin
      for (int b = 0; b < NUM_BEARERS; b++) begin
        if (reordering_start_valid && reordering_start_bearer == BEARER_BITS'(b)) begin
          reordering_start_pending[b] <= 1'b1;
          reordering_stop_pending[b] <= 1'b0;
        end else if (reordering_stop_valid && reordering_stop_bearer == BEARER_BITS'(b)) begin
          reordering_start_pending[b] <= 1'b0;
          reordering_stop_pending[b] <= 1'b1;
        end else if (visit_valid && visit_bearer == BEARER_BITS'(b)) begin
          reordering_start_pending[b] <= 1'b0;
          reordering_stop_pending[b] <= 1'b0;
        end
      end
    end
  end

  // flags of the visited bearer, zero above the bearer count
  logic [BEARER_SPACE-1:0] reassembly_start_space;
  logic [BEARER_SPACE-1:0] reassembly_stop_space;
  logic [BEARER_SPACE-1:0] reordering_start_space;
  logic [BEARER_SPACE-1:0] reordering_stop_space;
  logic                    reassembly_start;
  logic                    reassembly_stop;
  logic                    reordering_start;
  logic                    reordering_stop;

  assign reassembly_start_space = BEARER_SPACE'(reassembly_start_pending);
  assign reassembly_stop_space = BEARER_SPACE'(reassembly_stop_pending);
  assign reordering_start_space = BEARER_SPACE'(reordering_start_pending);
  assign reordering_stop_space = BEARER_SPACE'(reordering_stop_pending);
  assign reassembly_start = reassembly_start_space[visit_bearer];
  assign reassembly_stop = reassembly_stop_space[visit_bearer];
  assign reordering_start = reordering_start_space[visit_bearer];
  assign reordering_stop = reordering_stop_space[visit_bearer];

  // t-Reassembly
  logic [TIME_BITS-1:0] reassembly_deadline;
  logic                 reassembly_running;
  logic [TIME_BITS-1:0] reassembly_elapsed;
  logic                 reassembly_expired;
  logic [TIME_BITS-1:0] reassembly_next_deadline;
  logic                 reassembly_next_running;

  assign reassembly_deadline = deadline_rd_data[15:0];
  assign reassembly_running = deadline_rd_data[16];
  assign reassembly_elapsed = time_now - reassembly_deadline;

  // a requested timer counts as running and unexpired until it is written
  assign reassembly_expiry_valid = visit_valid & reassembly_running & ~reassembly_elapsed[TIME_BITS-1]
                                   & visit_reassembly_gap & ~reassembly_start & ~reassembly_stop;
  assign reassembly_expiry_bearer = visit_bearer;
  assign reassembly_expired = reassembly_expiry_valid & reassembly_expiry_ready;

  always_comb begin
    if (reassembly_start) begin
      reassembly_next_deadline = time_now + TIME_BITS'(visit_t_reassembly);
      reassembly_next_running = 1'b1;
    end else begin
      reassembly_next_deadline = reassembly_deadline;
      reassembly_next_running = reassembly_running & ~reassembly_stop & ~reassembly_expired;
    end
  end

  // t-Reordering
  logic [TIME_BITS-1:0] reordering_deadline;
  logic                 reordering_running;
  logic [TIME_BITS-1:0] reordering_elapsed;
  logic                 reordering_expired;
  logic [TIME_BITS-1:0] reordering_next_deadline;
  logic                 reordering_next_running;

  assign reordering_deadline = deadline_rd_data[32:17];
  assign reordering_running = deadline_rd_data[33];
  assign reordering_elapsed = time_now - reordering_deadline;

  assign reordering_expiry_valid = visit_valid & reordering_running & ~reordering_elapsed[TIME_BITS-1]
                                   & visit_reordering_gap & ~reordering_start & ~reordering_stop;
  assign reordering_expiry_bearer = visit_bearer;
  assign reordering_expired = reordering_expiry_valid & reordering_expiry_ready;

  always_comb begin
    if (reordering_start) begin
      reordering_next_deadline = time_now + TIME_BITS'(visit_t_reordering);
      reordering_next_running = 1'b1;
    end else begin
      reordering_next_deadline = reordering_deadline;
      reordering_next_running = reordering_running & ~reordering_stop & ~reordering_expired;
    end
  end

  // row write, zero rows during initialisation
  logic visit_write;

  assign visit_write = visit_valid & (reassembly_start | reassembly_stop | reassembly_expired
                                      | reordering_start | reordering_stop | reordering_expired);

  assign deadline_wr_en = init_active | visit_write;
  assign deadline_wr_addr = init_active ? init_row : visit_bearer;
  assign deadline_wr_data = init_active ? '0 : {12'b0, reordering_next_running, reordering_next_deadline,
                                                reassembly_next_running, reassembly_next_deadline};

endmodule
