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

  // Combiner arithmetic. The largest product is (-32) * (-64) = 2048 and every
  // other lies above -2048, so a sum of n products needs the bits of n * 2048
  // and a sign.
  localparam int PRODUCT_BITS = SAMPLE_BITS + WEIGHT_BITS;
  localparam int PRODUCT_MAX = 2 ** (PRODUCT_BITS - 2);
  localparam int PARTIAL_BITS = $clog2(TAPS * PRODUCT_MAX + 1) + 1;
  localparam int TOTAL_BITS = $clog2(READERS * TAPS * PRODUCT_MAX + 1) + 1;
  localparam int OUT_BITS = 8;
  localparam int CAPTURE_BITS = TRACK_BITS + OUT_BITS;

  localparam int FIFO_DEPTH = 8;

endpackage
