// ===========================================================================
// trk_pkg.sv : shared sizes of the tracking core
// ===========================================================================

package trk_pkg;

  // lag products per channel
  localparam int LAGS = 2;

  // segment and buffer geometry
  localparam int SEG_SAMPLES   = 20460;
  localparam int SEG_PAIRS     = SEG_SAMPLES / 2;
  localparam int BUF_WORDS     = 3072;
  localparam int DEADLINE_WORDS = 2474;
  localparam int WATCHDOG_CYCLES = 104;

  // aiding scale factors, Q24
  localparam logic signed [31:0] CAR_AID_SCALE  = 32'sd26146312;
  localparam logic signed [31:0] CHIP_AID_SCALE = 32'sd108943;

endpackage
