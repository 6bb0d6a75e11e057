// Tullow-MC shared definitions

package mc_pkg;

  // Sizing
  localparam int HFILTER_WIDTH = 2;
  localparam int NUM_PARTITIONS = 4;
  localparam int NUM_REFS = 4;
  localparam int NUM_SETS = 8;
  localparam int NUM_MSHRS = 48;
  localparam int MSHR_W = $clog2(NUM_MSHRS);

  // Command opcodes
  localparam logic [3:0] OP_BLOCK = 4'd1;
  localparam logic [3:0] OP_COEF = 4'd2;
  localparam logic [3:0] OP_MODE = 4'd3;
  localparam logic [3:0] OP_REF = 4'd4;
  localparam logic [3:0] OP_STATUS = 4'd5;

  // Packet lengths in beats
  localparam int LEN_BLOCK = 2;
  localparam int LEN_COEF = 17;
  localparam int LEN_MODE = 1;
  localparam int LEN_REF = 2;
  localparam int LEN_STATUS = 1;

  // Answer status codes
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_BAD_OPCODE = 4'd1;
  localparam logic [3:0] ST_BAD_LENGTH = 4'd2;
  localparam logic [3:0] ST_NO_SET = 4'd3;
  localparam logic [3:0] ST_NO_REF = 4'd4;
  localparam logic [3:0] ST_READ_ERROR = 4'd5;

  // Status revision in bits 19:16
  localparam logic [3:0] STATUS_REVISION = 4'd2;

  // Picture geometry
  localparam int COORD_W = 15;
  localparam int DIM_W = 13;
  localparam int TILE_X_W = 10;
  localparam int TILE_Y_W = 11;
  localparam int STRIDE_W = 11;
  localparam int LINE_ADDR_W = 34;

  // Partition ports
  localparam int L2_TILE_W = 2 + TILE_Y_W + TILE_X_W;
  localparam int L1_LINE_W = 7;

  // Block descriptor sent from the dispatcher to a partition
  typedef struct packed {
    logic invalidate;
    logic round_mode;
    logic [63:0] vtaps;
    logic [63:0] htaps;
    logic [DIM_W-1:0] last_y;
    logic [DIM_W-1:0] last_x;
    logic signed [COORD_W-1:0] y0;
    logic signed [COORD_W-1:0] x0;
    logic [1:0] ref_index;
    logic list;
  } blk_desc_t;

  localparam int BLK_W = $bits(blk_desc_t);

  // L2 request tile, reference in the upper bits
  typedef struct packed {
    logic [1:0] ref_index;
    logic [TILE_Y_W-1:0] tile_y;
    logic [TILE_X_W-1:0] tile_x;
  } l2_tile_t;

endpackage
