// Four-state reset check of both levels: control outputs must be known while a reset acts, and with
// +late_lanes also after the resets, while the lane clocks start one by one and the lanes align
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The lane clocks are locked to cclk / 4, exactly at this time precision, so that the lanes stay
  // aligned however long the run watches
  localparam realtime CCLK_HALF = 0.446;
  localparam realtime LCLK_HALF = 4 * CCLK_HALF;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime ACTED = 80.0;
  localparam realtime HELD = 200.0;
  localparam realtime RELEASED = ACTED + HELD;

  // Lane starts in the late-lane run, after the resets end. Lanes 12 to 14 start while the first
  // lanes measure, and lane 15 long after the read window has been decided.
  localparam realtime FIRST_LANES = 20.0;
  localparam realtime LATER_LANES = 150.0;
  localparam realtime LAST_LANE = 1000.0;
  localparam realtime WATCHED = 1500.0;

  bit late_lanes = $test$plusargs("late_lanes");

  logic cclk = 0, pclk = 0;
  logic [15:0] lclk = '0;
  logic [1:0] slot = '0;
  // The resets start unknown and fall at time 0, so that their first assertion is an edge
  logic crst_n, prst_n, lrst_n;

  // Control inputs are unknown in the plain run, which watches only while a reset acts, and idle
  // in the late-lane run, which watches on after the resets
  logic apb_sel, apb_enable, servo_valid;
  logic [11:0] lane_offset;
  logic [3:0] lane_offset_valid;
  logic wl_valid, w_switch, cap_en;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    {apb_sel, apb_enable, servo_valid, wl_valid, w_switch, cap_en} = late_lanes ? '0 : 'x;
    lane_offset = late_lanes ? {4{3'd4}} : 'x;
    lane_offset_valid = late_lanes ? '1 : 'x;
  end

  logic [7:0] out_valid;
  logic [15:0] out_tag;
  logic servo_ready, apb_ready, apb_slverr;
  logic [1:0] part_out_valid;
  logic [3:0] part_out_tag;
  logic part_cap_valid;
  logic [3:0] part_aligned, part_err;

  // Clocks, with the lanes spread in phase
  always #CCLK_HALF cclk = ~cclk;
  always #PCLK_HALF pclk = ~pclk;

  function automatic realtime lane_start(int lane);
    if (!late_lanes) return 0.0;
    if (lane < 12) return RELEASED + FIRST_LANES;
    if (lane < 15) return RELEASED + LATER_LANES;
    return RELEASED + LAST_LANE;
  endfunction

  for (genvar n = 0; n < 16; n++) begin : lanes
    initial begin
      #(lane_start(n) + 0.217 * n);
      forever #LCLK_HALF lclk[n] = ~lclk[n];
    end
  end

  // frame_ref and frame_slot carry the phase of the divided clock, so they count like a clock
  always @(posedge cclk) slot <= slot + 2'd1;

  hayle_stc dut (
    .cclk, .pclk, .crst_n, .prst_n, .lrst_n, .lclk,
    .frame_ref (slot == 2'd0), .lane_d ('x),
    .out_valid, .out_tag, .out_data (),
    .servo_valid, .servo_offset ('x), .servo_tilt ('x), .servo_ready,
    .apb_sel, .apb_enable, .apb_write ('x), .apb_addr ('x), .apb_wdata ('x),
    .apb_strb ('x), .apb_prot ('x), .apb_rdata (), .apb_ready, .apb_slverr,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('x), .scan_out ()
  );

  stc_channel part (
    .cclk, .rst_n (crst_n), .lclk (lclk[3:0]), .lane_d ('x), .lrst_n,
    .frame_slot (slot + 2'd1), .lane_offset, .lane_offset_valid,
    .wl_valid, .wl_track ('x), .wl_data ('x), .w_switch,
    .cap_track ('x), .cap_en,
    .out_valid (part_out_valid), .out_tag (part_out_tag), .out_data (), .cap_valid (part_cap_valid),
    .cap_data (), .lane_phase (), .lane_aligned (part_aligned), .lane_err (part_err),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('x), .scan_out ()
  );

  // Outputs behind each reset, watched from ACTED after assertion until two cycles after release,
  // or in the late-lane run until the end. Each output keeps its own count and times.
  // Unknown samples shown in full; the rest are only counted
  localparam int PRINTED = 20;

  logic watch_core = 0, watch_lane = 0, watch_apb = 0;
  int samples = 0, unknown = 0;
  int unknown_samples[string];
  realtime first_unknown[string], last_unknown[string];

  function automatic bit is_unknown(string name, logic [15:0] value);
    if (!$isunknown(value)) return 0;
    if (!unknown_samples.exists(name)) first_unknown[name] = $realtime;
    unknown_samples[name]++;
    last_unknown[name] = $realtime;
    return 1;
  endfunction

  always @(negedge cclk) if (watch_core || watch_lane) begin
    samples++;
    if (is_unknown("out_valid", out_valid) | is_unknown("out_tag", out_tag)
        | (watch_core && is_unknown("servo_ready", servo_ready))
        | is_unknown("partition out_valid", part_out_valid) | is_unknown("partition out_tag", part_out_tag)
        | is_unknown("partition cap_valid", part_cap_valid) | is_unknown("partition lane_aligned", part_aligned)
        | is_unknown("partition lane_err", part_err)) begin
      if (unknown < PRINTED)
        $error("unknown at %t: out_valid %b out_tag %h servo_ready %b, partition out_valid %b out_tag %b cap_valid %b lane_aligned %b lane_err %b",
               $realtime, out_valid, out_tag, servo_ready, part_out_valid, part_out_tag, part_cap_valid, part_aligned, part_err);
      unknown++;
    end
  end

  always @(negedge pclk) if (watch_apb) begin
    samples++;
    if (is_unknown("apb_ready", apb_ready) | is_unknown("apb_slverr", apb_slverr)) begin
      if (unknown < PRINTED) $error("unknown at %t: apb_ready %b apb_slverr %b", $realtime, apb_ready, apb_slverr);
      unknown++;
    end
  end

  // Resets as {prst_n, lrst_n, crst_n}: all together at power-up, then each alone
  task automatic apply(input logic [2:0] asserted, input string name);
    {prst_n, lrst_n, crst_n} = ~asserted;
    #ACTED {watch_apb, watch_lane, watch_core} = asserted;
    #HELD {prst_n, lrst_n, crst_n} = '1;
    #(4 * CCLK_HALF) {watch_apb, watch_lane, watch_core} = '0;
    $display("reset %s: %0d samples, %0d unknown so far", name, samples, unknown);
    #400;
  endtask

  // Every lane of the top and of the partition counts as aligned once every output valid has been
  // high for a whole frame, which needs both lanes of each combiner
  int valid_cycles = 0;
  realtime all_aligned = 0.0;

  always @(negedge cclk) begin
    valid_cycles = out_valid === '1 && part_out_valid === '1 && part_aligned === '1 ? valid_cycles + 1 : 0;
    if (valid_cycles == 4 && all_aligned == 0.0) all_aligned = $realtime;
  end

  // Power-up with every lane clock still, watched until long after the last lane has aligned
  bit aligned_at_end = 1;

  task automatic late_power_up();
    {prst_n, lrst_n, crst_n} = '0;
    #ACTED {watch_apb, watch_lane, watch_core} = '1;
    #HELD {prst_n, lrst_n, crst_n} = '1;
    $display("resets released at %t; lanes 0 to 11 start %0.0f ns later, 12 to 14 %0.0f ns, 15 %0.0f ns",
             $realtime, FIRST_LANES, LATER_LANES, LAST_LANE);
    #WATCHED;
    {watch_apb, watch_lane, watch_core} = '0;
    $display("late lanes: %0d samples until %0.0f ns after release, %0d unknown", samples, WATCHED, unknown);
    aligned_at_end = all_aligned != 0.0 && valid_cycles >= 4;
    if (aligned_at_end)
      $display("every lane aligned at %t, %0.0f ns after release", all_aligned, all_aligned - RELEASED);
    else
      $error("lanes not all aligned %0.0f ns after release: out_valid %b, partition out_valid %b lane_aligned %b",
             WATCHED, out_valid, part_out_valid, part_aligned);
  endtask

  initial begin
    if (late_lanes) begin
      late_power_up();
    end else begin
      apply(3'b111, "power-up");
      apply(3'b001, "crst_n");
      apply(3'b010, "lrst_n");
      apply(3'b100, "prst_n");
    end
    foreach (unknown_samples[name])
      $display("%s unknown in %0d samples, from %t to %t", name, unknown_samples[name], first_unknown[name],
               last_unknown[name]);
    if (samples == 0 || unknown != 0 || !aligned_at_end)
      $error("reset X check failed: %0d samples, %0d unknown%s", samples, unknown,
             aligned_at_end ? "" : ", lanes not all aligned");
    else
      $display("reset X check passed: %0d samples, none unknown", samples);
    $finish;
  end

endmodule
