// ============================================================================
// wfs_tb_pkg.sv : testbench constants, frame pattern, random numbers
// ============================================================================
package wfs_tb_pkg;

  // ==========================================================================
  // Frame schedule
  // ==========================================================================
  localparam int FRAME_SHORT    = 11067;
  localparam int FRAME_LONG     = 11068;
  localparam int PATTERN_LEN    = 24;
  localparam int UPDATE_START   = 8192;
  localparam int UPDATE_END     = 8384;
  localparam int END_WINDOW     = 64;
  localparam int START_DELAY    = 16;
  localparam int BEATS          = 128;
  localparam int POSITIONS      = 1024;

  // ==========================================================================
  // Resets and TAP
  // ==========================================================================
  localparam int          RST_CYCLES    = 16;
  localparam int          INIT_EDGES    = 260;
  localparam int          SYNC_STAGES   = 2;
  localparam real         TCK_PERIOD_NS = 40.0;
  localparam logic [31:0] IDCODE        = 32'h1574_6001;
  localparam logic [3:0]  IR_CAPTURE    = 4'b0001;
  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_MBIST      = 4'b1000;
  localparam logic [3:0]  IR_BYPASS     = 4'b1111;
  localparam int          MBIST_BITS    = 36;
  localparam int          MACROS        = 33;
  localparam int          MBIST_CYCLES  = 2600;

  // ==========================================================================
  // Packet and header fields
  // ==========================================================================
  localparam logic [3:0] TYPE_AUDIO   = 4'd0;
  localparam logic [3:0] TYPE_STATE   = 4'd1;
  localparam logic [3:0] TYPE_CONTROL = 4'd4;

  // Header bits [221:214] hold the dropped-frame count, checked by rule
  localparam logic [255:0] COMPARE_MASK = ~(256'hFF << 214);

  // ==========================================================================
  // Functions
  // ==========================================================================
  function automatic int long_frame(input int phase);
    return (((phase + 1) * 17) / 24 > (phase * 17) / 24) ? 1 : 0;
  endfunction

  function automatic int frame_length(input int phase);
    return FRAME_SHORT + long_frame(phase);
  endfunction

  // xorshift32, so that every simulator draws the same sequence for a seed
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h9E37_79B9 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
