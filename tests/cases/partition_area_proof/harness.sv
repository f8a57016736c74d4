// Two partition RTLs side by side from zero: both resets low for the first RESET steps, then every
// input free except scan_en and test_mode. One step is half a cclk period.
module harness (
  input         free_rst_n,
  input         free_lrst_n,
  input  [3:0]  free_lclk,
  input  [71:0] free_lane_d,
  input  [1:0]  free_frame_slot,
  input  [11:0] free_lane_offset,
  input  [3:0]  free_lane_offset_valid,
  input         free_wl_valid,
  input  [2:0]  free_wl_track,
  input  [62:0] free_wl_data,
  input         free_w_switch,
  input  [2:0]  free_cap_track,
  input         free_cap_en,
  input  [7:0]  free_scan_in,
  output        bad
);
  localparam RESET = 12;
  reg [4:0] phase = 0;
  wire reset_phase = phase != RESET;
  always @($global_clock) if (reset_phase) phase <= phase + 5'd1;

  reg cclk = 0;
  always @($global_clock) cclk <= !cclk;

  wire trigger;
  miter u_miter (
    .in_cclk              (cclk),
    .in_rst_n             (reset_phase ? 1'b0 : free_rst_n),
    .in_lclk              (reset_phase ? {4{phase[1]}} : free_lclk),
    .in_lane_d            (free_lane_d),
    .in_lrst_n            (reset_phase ? 1'b0 : free_lrst_n),
    .in_frame_slot        (free_frame_slot),
    .in_lane_offset       (free_lane_offset),
    .in_lane_offset_valid (free_lane_offset_valid),
    .in_wl_valid          (free_wl_valid),
    .in_wl_track          (free_wl_track),
    .in_wl_data           (free_wl_data),
    .in_w_switch          (free_w_switch),
    .in_cap_track         (free_cap_track),
    .in_cap_en            (free_cap_en),
    .in_test_mode         (1'b0),
    .in_scan_en           (1'b0),
    .in_scan_in           (free_scan_in),
    .trigger              (trigger)
  );

  assign bad = trigger;
endmodule
