package vsb_pkg;

  // sizes
  localparam int NUM_TILES = 8;
`ifdef VSB_QUEUE_DEPTH
  localparam int QUEUE_DEPTH = `VSB_QUEUE_DEPTH;
`else
  localparam int QUEUE_DEPTH = 7;
`endif
  localparam int BATCH_SIZE = 64;
  localparam int WORDS_PER_TILE = 64;

  // input packet kinds
  localparam logic [1:0] KIND_PRIM = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  // configuration subtypes, packet bits 247:240
  localparam logic [7:0] CFG_SCREEN = 8'd1;
  localparam logic [7:0] CFG_RING = 8'd2;
  localparam logic [7:0] CFG_CLEAR = 8'd3;

  // broadcast operations, bcast_data bits 1:0
  localparam logic [1:0] OP_PRIM = 2'd0;
  localparam logic [1:0] OP_SCREEN = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_CLOSE = 2'd3;

  localparam int BCAST_WIDTH = 257;
  localparam int PAYLOAD_WIDTH = 248;

  // payload fields, as bits of the input packet
  localparam int EDGE0_A_LSB = 232;
  localparam int EDGE0_B_LSB = 216;
  localparam int EDGE0_C_LSB = 184;
  localparam int EDGE1_A_LSB = 168;
  localparam int EDGE1_B_LSB = 152;
  localparam int EDGE1_C_LSB = 120;
  localparam int EDGE2_A_LSB = 104;
  localparam int EDGE2_B_LSB = 88;
  localparam int EDGE2_C_LSB = 56;
  localparam int BOX_XMIN_LSB = 50;
  localparam int BOX_XMAX_LSB = 44;
  localparam int BOX_YMIN_LSB = 38;
  localparam int BOX_YMAX_LSB = 32;
  localparam int ZMAX_LSB = 16;
  localparam int ZMIN_LSB = 0;

  // depth after a core reset
  localparam logic [15:0] DEPTH_RESET = 16'hffff;

  // output side
  localparam int FIFO_BEATS = 32;
  localparam int FIFO_BURSTS = 8;
  localparam int MAX_OUTSTANDING = 8;

endpackage
