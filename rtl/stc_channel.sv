// The channel partition takes four lanes into its FIFOs, aligns their reads to
// the common frame, and runs two combiners on the weights of its eight tracks.
// Its cclk inputs are registered on entry, rst_n through one more reset stage,
// and every output leaves from a register.
module stc_channel
  import stc_pkg::*;
(
  input  logic                       cclk,
  input  logic                       rst_n,
  input  logic [3:0]                 lclk,
  input  logic [71:0]                lane_d,
  input  logic                       lrst_n,
  input  logic [1:0]                 frame_slot,
  input  logic [11:0]                lane_offset,
  input  logic [3:0]                 lane_offset_valid,
  input  logic                       wl_valid,
  input  logic [2:0]                 wl_track,
  input  logic [WEIGHT_SET_BITS-1:0] wl_data,
  input  logic                       w_switch,
  input  logic [2:0]                 cap_track,
  input  logic                       cap_en,
  output logic [1:0]                 out_valid,
  output logic [3:0]                 out_tag,
  output logic [15:0]                out_data,
  output logic                       cap_valid,
  output logic [CAPTURE_BITS-1:0]    cap_data,
  output logic [15:0]                lane_phase,
  output logic [3:0]                 lane_aligned,
  output logic [3:0]                 lane_err,
  input  logic                       test_mode,
  input  logic                       scan_en,
  // Chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                 scan_out
);

  logic                                  reset_n;
  /* verilator lint_off SYNCASYNCNET */
  logic                                  lane_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [1:0]                            slot;
  logic [1:0]                            previous_slot;
  logic                                  slot_jump;
  logic [11:0]                           offset;
  logic [3:0]                            offset_valid;
  logic                                  weight_write;
  logic [2:0]                            weight_track;
  logic [WEIGHT_SET_BITS-1:0]            weight_data;
  logic                                  weight_switch;
  logic [2:0]                            capture_track;
  logic                                  capture_enable;

  logic [3:0][LANE_WORD_BITS-1:0]        read_word;
  logic [3:0]                            read_valid;
  logic [3:0]                            history_clear;
  logic [7:0][WEIGHT_SET_BITS-1:0]       active;
  logic [1:0][TRACK_BITS-1:0]            tap_samples;
  logic [1:0]                            mux_tag;
  logic [1:0]                            product_tag;
  logic [1:0]                            partial_tag;
  logic [1:0]                            total_tag;

  // Core reset, one more stage
  stc_reset_sync u_reset_sync (
    .clk       (cclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  // Lane reset in cclk, one for all four lanes
  stc_reset_sync u_lane_reset_sync (
    .clk       (cclk),
    .rst_in_n  (lrst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n)
  );

  // Input registers
  always_ff @(posedge cclk) begin
    slot <= frame_slot;
    offset <= lane_offset;
    offset_valid <= lane_offset_valid;
    weight_track <= wl_track;
    weight_data <= wl_data;
    capture_track <= cap_track;
  end

  always_ff @(posedge cclk) begin
    if (!reset_n) begin
      weight_write <= 1'b0;
      weight_switch <= 1'b0;
      capture_enable <= 1'b0;
    end else begin
      weight_write <= wl_valid;
      weight_switch <= w_switch;
      capture_enable <= cap_en;
    end
  end

  // Frame counter jumps, the same for every lane
  always_ff @(posedge cclk) begin
    previous_slot <= slot;
  end

  assign slot_jump = slot != previous_slot + 2'd1;

  // Lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [FIFO_DEPTH-1:0][LANE_WORD_BITS-1:0] fifo_words;
    logic [2:0]                                write_gray;

    stc_lane_rx u_rx (
      .lclk       (lclk[lane]),
      .lrst_n     (lrst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .lane_d     (lane_d[lane*TRACK_BITS +: TRACK_BITS]),
      .fifo_words (fifo_words),
      .write_gray (write_gray)
    );

    stc_lane_align u_align (
      .cclk          (cclk),
      .reset_n       (reset_n),
      .lane_reset_n  (lane_reset_n),
      .slot          (slot),
      .slot_jump     (slot_jump),
      .write_gray    (write_gray),
      .fifo_words    (fifo_words),
      .offset        (offset[lane*3 +: 3]),
      .offset_valid  (offset_valid[lane]),
      .read_word     (read_word[lane]),
      .read_valid    (read_valid[lane]),
      .history_clear (history_clear[lane]),
      .aligned       (lane_aligned[lane]),
      .phase         (lane_phase[lane*4 +: 4]),
      .error         (lane_err[lane])
    );
  end

  // Weights
  stc_weights u_weights (
    .clk         (cclk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .write_valid (weight_write),
    .write_track (weight_track),
    .write_data  (weight_data),
    .switch_sets (weight_switch),
    .active      (active)
  );

  // Track tags of the combiner stages, the same in both combiners
  assign mux_tag = {previous_slot[0], previous_slot[1]};

  always_ff @(posedge cclk) begin
    product_tag <= mux_tag;
    partial_tag <= product_tag;
    total_tag <= partial_tag;
  end

  // Combiners
  for (genvar combiner = 0; combiner < 2; combiner++) begin : g_combiner
    stc_combiner u_combiner (
      .clk           (cclk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .slot          (slot),
      .total_tag     (total_tag),
      .lane_word     (read_word[combiner*2 +: 2]),
      .lane_valid    (read_valid[combiner*2 +: 2]),
      .history_clear (history_clear[combiner*2 +: 2]),
      .weights       (active[combiner*4 +: 4]),
      .tap_samples   (tap_samples[combiner]),
      .out_valid     (out_valid[combiner]),
      .out_tag       (out_tag[combiner*2 +: 2]),
      .out_data      (out_data[combiner*OUT_BITS +: OUT_BITS])
    );
  end

  // Capture tap
  stc_capture_tap u_capture_tap (
    .clk         (cclk),
    .reset_n     (reset_n),
    .track       (capture_track),
    .enable      (capture_enable),
    .tap_samples (tap_samples),
    .tap_tag     (mux_tag),
    .out_valid   (out_valid),
    .out_tag     ({out_tag[3:2], out_tag[1:0]}),
    .out_data    ({out_data[15:8], out_data[7:0]}),
    .cap_valid   (cap_valid),
    .cap_data    (cap_data)
  );

  assign scan_out = '0;

endmodule
