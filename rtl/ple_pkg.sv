// ============================================================================
// ple_pkg.sv    Constants common to the engine units
// ============================================================================

package ple_pkg;

  // ==========================================================================
  // Loop schedule
  // ==========================================================================

  localparam int TICK_CYCLES  = 2300;
  localparam int CLEAR_CYCLES = 512;
  localparam int FILL_DRAIN   = 100;
  localparam int WINDOW_OPEN  = 256;
  localparam int WINDOW_CLOSE = 1279;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int ACTUATORS    = 36;
  localparam int COLUMNS      = 672;
  localparam int FRAME_BEATS  = 168;
  localparam int SAMPLE_BEATS = 9;
  localparam int BANKS        = 12;
  localparam int ROW_WORDS    = 168;
  localparam int MACS         = ACTUATORS * COLUMNS;


  // ==========================================================================
  // Memory layout
  // ==========================================================================

  localparam int STAGE_LOW  = 36;
  localparam int STAGE_HIGH = 54;

  // ==========================================================================
  // Ring spaces and core registers
  // ==========================================================================

  localparam logic [2:0] SPACE_CORE  = 3'd1;
  localparam logic [2:0] SPACE_COEF  = 3'd2;
  localparam logic [2:0] SPACE_GAINS = 3'd3;
  localparam logic [2:0] SPACE_STATE = 3'd4;
  localparam logic [2:0] SPACE_STEP  = 3'd5;

  localparam logic [2:0] REG_CONTROL     = 3'd0;
  localparam logic [2:0] REG_BASE        = 3'd1;
  localparam logic [2:0] REG_SHIFTS      = 3'd2;
  localparam logic [2:0] REG_HOP         = 3'd3;
  localparam logic [2:0] REG_ALIGN       = 3'd4;
  localparam logic [2:0] REG_STATUS      = 3'd5;
  localparam logic [2:0] REG_FRAME_COUNT = 3'd6;

endpackage
