// The partition RTL and a mutated copy side by side from zero: both resets low for the first RESET
// steps while the lane clocks run, then every input free except scan_en and test_mode. One step is
// half a cclk period. MASKED compares each lane's lane_phase bit 3 only while its bit 2 is high.
// INTERFACE_RULES runs each lane clock at cclk/4 from a free phase and holds lrst_n and rst_n low
// for their minimum once they fall.
module harness #(
  parameter bit MASKED = 1'b0,
  parameter bit INTERFACE_RULES = 1'b0
) (
  input         free_rst_n,
  input         free_lrst_n,
  input  [3:0]  free_lclk,
  input  [11:0] free_lclk_phase,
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

  wire        rst_n;
  wire        lrst_n;
  wire [3:0]  lclk;

  generate
    if (INTERFACE_RULES) begin : g_rules
      // Four cclk cycles for rst_n, four lclk cycles for lrst_n
      localparam CORE_RESET_STEPS = 8;
      localparam LANE_RESET_STEPS = 32;

      reg [3:0] core_low = 0;
      reg [5:0] lane_low = 0;

      assign rst_n = reset_phase || (core_low != 0 && core_low < CORE_RESET_STEPS) ? 1'b0 : free_rst_n;
      assign lrst_n = reset_phase || (lane_low != 0 && lane_low < LANE_RESET_STEPS) ? 1'b0 : free_lrst_n;

      always @($global_clock) begin
        core_low <= rst_n ? 4'd0 : core_low + (core_low != CORE_RESET_STEPS);
        lane_low <= lrst_n ? 6'd0 : lane_low + (lane_low != LANE_RESET_STEPS);
      end

      // Lane clocks at cclk/4 and 50% duty, each from its own phase at step 0
      genvar lane;
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lclk
        reg  [2:0] count = 0;
        wire [2:0] now = phase == 0 ? free_lclk_phase[3*lane +: 3] : count;

        assign lclk[lane] = now[2];
        always @($global_clock) count <= now + 3'd1;
      end
    end else begin : g_free
      assign rst_n = reset_phase ? 1'b0 : free_rst_n;
      assign lrst_n = reset_phase ? 1'b0 : free_lrst_n;
      assign lclk = reset_phase ? {4{phase[1]}} : free_lclk;
    end
  endgenerate

  wire [1:0]  gold_out_valid, gate_out_valid;
  wire [3:0]  gold_out_tag, gate_out_tag;
  wire [15:0] gold_out_data, gate_out_data;
  wire        gold_cap_valid, gate_cap_valid;
  wire [25:0] gold_cap_data, gate_cap_data;
  wire [15:0] gold_lane_phase, gate_lane_phase;
  wire [3:0]  gold_lane_aligned, gate_lane_aligned;
  wire [3:0]  gold_lane_err, gate_lane_err;
  wire [7:0]  gold_scan_out, gate_scan_out;

  gold u_gold (
    .cclk (cclk), .rst_n (rst_n), .lclk (lclk), .lane_d (free_lane_d), .lrst_n (lrst_n),
    .frame_slot (free_frame_slot), .lane_offset (free_lane_offset), .lane_offset_valid (free_lane_offset_valid),
    .wl_valid (free_wl_valid), .wl_track (free_wl_track), .wl_data (free_wl_data), .w_switch (free_w_switch),
    .cap_track (free_cap_track), .cap_en (free_cap_en), .out_valid (gold_out_valid), .out_tag (gold_out_tag),
    .out_data (gold_out_data), .cap_valid (gold_cap_valid), .cap_data (gold_cap_data),
    .lane_phase (gold_lane_phase), .lane_aligned (gold_lane_aligned), .lane_err (gold_lane_err),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (free_scan_in), .scan_out (gold_scan_out)
  );

  gate u_gate (
    .cclk (cclk), .rst_n (rst_n), .lclk (lclk), .lane_d (free_lane_d), .lrst_n (lrst_n),
    .frame_slot (free_frame_slot), .lane_offset (free_lane_offset), .lane_offset_valid (free_lane_offset_valid),
    .wl_valid (free_wl_valid), .wl_track (free_wl_track), .wl_data (free_wl_data), .w_switch (free_w_switch),
    .cap_track (free_cap_track), .cap_en (free_cap_en), .out_valid (gate_out_valid), .out_tag (gate_out_tag),
    .out_data (gate_out_data), .cap_valid (gate_cap_valid), .cap_data (gate_cap_data),
    .lane_phase (gate_lane_phase), .lane_aligned (gate_lane_aligned), .lane_err (gate_lane_err),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (free_scan_in), .scan_out (gate_scan_out)
  );

  // Bit 3 of each lane's phase field, read only while bit 2 says measured
  wire [15:0] phase_mask;
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_mask
      assign phase_mask[4*lane +: 3] = 3'b111;
      assign phase_mask[4*lane + 3] = !MASKED || (gold_lane_phase[4*lane + 2] && gate_lane_phase[4*lane + 2]);
    end
  endgenerate

  wire differs =
    gold_out_valid != gate_out_valid || gold_out_tag != gate_out_tag || gold_out_data != gate_out_data ||
    gold_cap_valid != gate_cap_valid || gold_cap_data != gate_cap_data ||
    ((gold_lane_phase ^ gate_lane_phase) & phase_mask) != 16'd0 ||
    gold_lane_aligned != gate_lane_aligned || gold_lane_err != gate_lane_err || gold_scan_out != gate_scan_out;

  assign bad = !reset_phase && differs;
endmodule
