// Yellowthroat-SSP package

package ssp_pkg;

  // Interpolation multipliers per channel (3, 4 or 6)
  localparam int INTERP_MULTIPLIERS = 6;

  // Cycles per center
  localparam int CENTER_CYCLES = 12 / INTERP_MULTIPLIERS;

  localparam int MAX_CENTERS = 128;
  localparam int BIN_COUNT = 512;
  localparam int ORDER_COUNT_WIDTH = 16;

endpackage
