// Sizes used by the partition and the top
package stc_pkg;

  localparam int TAPS = 3;

  // Samples and weights
  localparam int READERS = 3;
  localparam int SAMPLE_BITS = 6;
  localparam int WEIGHT_BITS = 7;
  localparam int TRACK_BITS = READERS * SAMPLE_BITS;
  localparam int LANE_WORD_BITS = 2 * TRACK_BITS;
  localparam int WEIGHT_SET_BITS = READERS * TAPS * WEIGHT_BITS;

  // Combiner arithmetic, with room for up to four products in a partial sum
  localparam int PRODUCT_BITS = SAMPLE_BITS + WEIGHT_BITS;
  localparam int PARTIAL_BITS = PRODUCT_BITS + 2;
  localparam int TOTAL_BITS = PARTIAL_BITS + 2;
  localparam int OUT_BITS = 8;
  localparam int CAPTURE_BITS = TRACK_BITS + OUT_BITS;

  localparam int FIFO_DEPTH = 8;

endpackage
