package mma_pkg;

  // array size
  localparam int ROWS       = 4;
  localparam int TILE_COLS  = 8;
  localparam int PHYS_COLS  = TILE_COLS + 1;
  localparam int GRID_ROWS  = 4;
  localparam int GRID_COLS  = 4;
  localparam int ARRAY_ROWS = ROWS * GRID_ROWS;
  localparam int ARRAY_COLS = TILE_COLS * GRID_COLS;
  localparam int ROW_BITS   = (ROWS > 2) ? 2 : 1;

  // operand and drain lanes
  localparam int ACT_LANE   = 13;
  localparam int WGT_LANE   = 11;
  localparam int DRAIN_LANE = 35;

  // buffers
  localparam int ACT_WORD   = 8 * ARRAY_ROWS;
  localparam int WGT_WORD   = 8 * ARRAY_COLS;
  localparam int RES_WORD   = 32 * ROWS;
  localparam int BEAT       = 256;
  localparam int SLOTS      = 8;

  // scan chains
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS  = 4;
  localparam int SCAN_PORTS  = GRID_ROWS * TILE_CHAINS + TOP_CHAINS + 1;

  // command opcodes
  localparam logic [3:0] OP_LOAD    = 4'h1;
  localparam logic [3:0] OP_COMPUTE = 4'h2;
  localparam logic [3:0] OP_UNLOAD  = 4'h3;

  // register addresses
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CONTROL   = 8'h01;
  localparam logic [7:0] REG_BYPASS_LO = 8'h02;
  localparam logic [7:0] REG_BYPASS_HI = 8'h03;
  localparam logic [7:0] REG_INJECT    = 8'h04;
  localparam logic [7:0] REG_ERROR_LOG = 8'h05;
  localparam logic [7:0] REG_STATUS    = 8'h06;
  localparam logic [7:0] REG_ACTIVE    = 8'h07;

  localparam logic [31:0] ID_VALUE = 32'h4B4D_0001;

endpackage
