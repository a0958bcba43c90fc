package rre_pkg;

  // bearer count, set after trial synthesis (24 to 32)
  localparam int NUM_BEARERS = 24;
  localparam int BEARER_BITS = 5;

  // ingress descriptor fields (mac_desc)
  localparam int MAC_HANDLE_LSB   = 96;   // [127:96] buffer handle
  localparam int MAC_LENGTH_LSB   = 82;   // [95:82]  segment length in bytes
  localparam int MAC_PDCP_SN_LSB  = 64;   // [81:64]  PDCP SN, valid when SO is 0
  localparam int MAC_SI_LSB       = 62;   // [63:62]  segmentation info
  localparam int MAC_POLL_BIT     = 61;   // [61]     RLC poll bit
  localparam int MAC_BEARER_LSB   = 56;   // [60:56]  RLC entity
  localparam int MAC_RLC_SN_LSB   = 38;   // [55:38]  RLC SN
  localparam int MAC_SO_LSB       = 22;   // [37:22]  segment offset
                                          // [21:0]   reserved, ignored

  // segmentation info codes
  localparam logic [1:0] SI_FULL   = 2'b00;
  localparam logic [1:0] SI_FIRST  = 2'b01;
  localparam logic [1:0] SI_LAST   = 2'b10;
  localparam logic [1:0] SI_MIDDLE = 2'b11;

  // egress descriptor fields (dec_desc)
  localparam int DEC_HANDLE_LSB = 96;     // [127:96] buffer handle
  localparam int DEC_COUNT_LSB  = 64;     // [95:64]  PDCP COUNT
  localparam int DEC_LENGTH_LSB = 50;     // [63:50]  SDU length in bytes
  localparam int DEC_BEARER_LSB = 45;     // [49:45]  bearer
                                          // [44:0]   reserved, zero

  // status trigger fields (sts_data)
  localparam int STS_BEARER_LSB = 0;      // [4:0]    bearer
  localparam int STS_CAUSE_LSB  = 8;      // [9:8]    cause bits
                                          // other bits reserved, zero
  localparam int CAUSE_POLL       = 0;
  localparam int CAUSE_REASSEMBLY = 1;

  // field widths
  localparam int HANDLE_BITS  = 32;
  localparam int LENGTH_BITS  = 14;
  localparam int SN_BITS      = 18;
  localparam int SO_BITS      = 16;
  localparam int COUNT_BITS   = 32;
  localparam int TIME_BITS    = 16;

  // store and window sizing
  localparam int STORE_SLOTS   = 64;
  localparam int STORE_SPAN    = 48;
  localparam int DRAIN_LIMIT   = 16;
  localparam int REASM_SLOTS   = 8;
  localparam int AM_RX_SPAN    = 32;
  localparam int RETURN_DEPTH  = 32;
  localparam int INIT_CYCLES   = 32;

  // pipeline item kinds
  localparam logic [2:0] KIND_NONE              = 3'd0;
  localparam logic [2:0] KIND_DESCRIPTOR        = 3'd1;
  localparam logic [2:0] KIND_CONFIG_READ       = 3'd2;
  localparam logic [2:0] KIND_REASSEMBLY_EXPIRY = 3'd3;
  localparam logic [2:0] KIND_REORDERING_EXPIRY = 3'd4;
  localparam logic [2:0] KIND_LATE_MARK         = 3'd5;
  localparam logic [2:0] KIND_RELEASE           = 3'd6;

  // configuration row (u_cfg_mem), the CFG0 register
  localparam int CFG_ENABLE_BIT      = 0;
  localparam int CFG_AM_BIT          = 1;
  localparam int CFG_RLC_SN_LEN_LSB  = 2;  // [3:2]
  localparam int CFG_PDCP_SN_LEN_BIT = 4;
  localparam int CFG_BITS            = 5;

  // segment limits and inserted operations
  localparam int SEGMENT_END_LIMIT = 16383;
  localparam int OP_WAIT_LIMIT     = 16;

  // timer and delivery sizing
  localparam int DURATION_BITS  = 12;
  localparam int GENERATION_BITS = 3;
  localparam int SLOT_BITS      = 6;
  localparam int STORE_BANKS    = 8;
  localparam int LOW_COUNT_BITS = 13;
  localparam int ENTRY_BITS     = COUNT_BITS + BEARER_BITS + LENGTH_BITS + HANDLE_BITS;
  localparam int EGRESS_LIMIT   = 48;
  localparam int RETURN_ROOM    = 20;
  localparam int FLUSH_ROOM     = 24;

  // drain commands held back until their bearer has drained
  localparam int COMMAND_DEPTH  = 12;
  localparam int COMMAND_ROOM   = 12;

  // late marks of AM SDUs that PDCP took after the reassembly unit found them beyond the span
  localparam int LATE_MARK_DEPTH = 4;

  // PDUs waiting for the drain to read their slot, the first and the 11 in flight
  localparam int LAG_DEPTH      = 12;

endpackage
