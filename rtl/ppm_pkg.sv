// Shared sizes and helpers of the PPM synchronizer.
package ppm_pkg;

  // SIZING
  localparam int PHASE_BINS = 160;
  localparam int LANES = 16;
  localparam int COUNT_W = 4;
  localparam int ACC_W = 16;
  localparam int GROUP_BINS = 8;
  localparam int GROUPS = PHASE_BINS / GROUP_BINS;
  localparam int RING_FRAMES = 12;
  localparam int SUM_W = 20;
  localparam int ENERGY_W = 25;
  localparam int BASE_W = 8;
  localparam int RATE_W = 24;
  localparam int FRAME_W = 12;
  localparam int SCAN_CHAINS = 12;
  localparam int HYPOTHESES = 4;
  localparam int REPORT_WORDS = 5;

  // ORDER CODES
  localparam logic [1:0] MAX_ORDER = (PHASE_BINS >= 160) ? 2'd3 : 2'd2;

endpackage
