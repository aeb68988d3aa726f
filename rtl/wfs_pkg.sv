// ============================================================================
// wfs_pkg.sv : renderer-wide sizes and constants
// ============================================================================
package wfs_pkg;

  // Sizing
  localparam int TAPS        = 4;
  localparam int DMAX        = 1016 - TAPS;
  localparam int WIN_BITS    = 24 * TAPS;

  // Frame schedule
  localparam int PAIR_CYCLES = 8192;
  localparam int FRAME_SHORT = 11067;
  localparam int PATTERN_LEN = 24;
  localparam logic [23:0] LONG_MASK = 24'b1110_1101_1101_1011_1011_0110;
  localparam int UPD_START   = 8192;
  localparam int UPD_END     = 8384;
  localparam int END_WINDOW  = 64;
  localparam int CLAMP_LATCH = 8448;

  // Motion
  localparam int HOLD_FRAMES = 1016;
  localparam int STEP_LIMIT  = 256;

  // Packet types
  localparam logic [3:0] PKT_AUDIO = 4'd0;
  localparam logic [3:0] PKT_STATE = 4'd1;
  localparam logic [3:0] PKT_DRV   = 4'd2;
  localparam logic [3:0] PKT_COEF  = 4'd3;
  localparam logic [3:0] PKT_ALIGN = 4'd4;

  // TAP
  localparam logic [31:0] IDCODE  = 32'h1574_6001;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST  = 4'b1000;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;

  // ==========================================================================
  // Top level
  // ==========================================================================

  // Run start and initialisation
  localparam int START_DELAY   = 16;
  localparam int INIT_CYCLES   = 256;

  // Update window schedule
  localparam int MOTION_START  = 8196;
  localparam int MOTION_STEPS  = 5;
  localparam int PRELOAD_START = 8360;
  localparam int CFG_DRAIN     = 8320;

  // Object parameter reads within a slot
  localparam int SRC_READ      = 62;
  localparam int SRC_SPACING   = 32;

  // Buffers
  localparam int AUDIO_DEPTH   = 8;
  localparam int TABLE_DEPTH   = 8;

  // Output merge
  localparam int DRAIN_START   = 4;

  // Object state entry, current state in entries 0 to 31
  typedef struct packed {
    logic [3:0]  spare;
    logic [9:0]  hold;
    logic [15:0] bulk;
    logic [15:0] gain;
    logic [15:0] vel_z;
    logic [15:0] vel_y;
    logic [15:0] vel_x;
    logic [26:0] tgt_z;
    logic [26:0] tgt_y;
    logic [26:0] tgt_x;
    logic [26:0] pos_z;
    logic [26:0] pos_y;
    logic [26:0] pos_x;
  } obj_entry_t;

endpackage
