// Pitaya-ERL constants

package erl_pkg;

  // Correlator sizing
  localparam int LANES = 10;
  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam int SAMPLES = 2048;
  localparam int LAGS = 1024;

  // Recursion
  localparam int ORDER = 32;
  localparam int WINDOWS = 63;
  localparam int R0_MIN = 65536;
  localparam int D_FLOOR = 1024;

  // Picker
  localparam int CLUSTERS = 16;

  // Scan chains
  localparam int SCAN_CORR = 4;
  localparam int SCAN_TOP = 16;
  localparam int SCAN_CHAINS = SCAN_TOP + 4 * SCAN_CORR;

  // Memory BIST fail bits
  localparam int MBIST_MACROS = 14;

  // Update phases as read in STATUS
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CAPTURE = 3'd1;
  localparam logic [2:0] PHASE_CORRELATE = 3'd2;
  localparam logic [2:0] PHASE_RECURSION = 3'd3;
  localparam logic [2:0] PHASE_PICK = 3'd4;
  localparam logic [2:0] PHASE_OUTPUT = 3'd5;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
