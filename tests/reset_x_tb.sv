// Four-state reset check of both levels: control outputs must be known while a reset acts
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CCLK_HALF = 0.892857 / 2;
  localparam realtime LCLK_HALF = 3.571428 / 2;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime ACTED = 80.0;
  localparam realtime HELD = 200.0;

  logic cclk = 0, pclk = 0;
  logic [15:0] lclk = '0;
  logic [1:0] slot = '0;
  // The resets start unknown and fall at time 0, so that their first assertion is an edge
  logic crst_n, prst_n, lrst_n;

  logic [7:0] out_valid;
  logic servo_ready, apb_ready, apb_slverr;
  logic [1:0] part_out_valid;
  logic part_cap_valid;
  logic [3:0] part_aligned, part_err;

  // Clocks, with the lanes spread in phase
  always #CCLK_HALF cclk = ~cclk;
  always #PCLK_HALF pclk = ~pclk;
  for (genvar n = 0; n < 16; n++) begin : lanes
    initial #(0.217 * n) forever #LCLK_HALF lclk[n] = ~lclk[n];
  end

  // frame_ref and frame_slot carry the phase of the divided clock, so they count like a clock
  always @(posedge cclk) slot <= slot + 2'd1;

  hayle_stc dut (
    .cclk, .pclk, .crst_n, .prst_n, .lrst_n, .lclk,
    .frame_ref (slot == 2'd0), .lane_d ('x),
    .out_valid, .out_tag (), .out_data (),
    .servo_valid ('x), .servo_offset ('x), .servo_tilt ('x), .servo_ready,
    .apb_sel ('x), .apb_enable ('x), .apb_write ('x), .apb_addr ('x), .apb_wdata ('x),
    .apb_strb ('x), .apb_prot ('x), .apb_rdata (), .apb_ready, .apb_slverr,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('x), .scan_out ()
  );

  stc_channel part (
    .cclk, .rst_n (crst_n), .lclk (lclk[3:0]), .lane_d ('x), .lrst_n,
    .frame_slot (slot + 2'd1), .lane_offset ('x), .lane_offset_valid ('x),
    .wl_valid ('x), .wl_track ('x), .wl_data ('x), .w_switch ('x),
    .cap_track ('x), .cap_en ('x),
    .out_valid (part_out_valid), .out_tag (), .out_data (), .cap_valid (part_cap_valid),
    .cap_data (), .lane_phase (), .lane_aligned (part_aligned), .lane_err (part_err),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('x), .scan_out ()
  );

  // Outputs behind each reset, watched from ACTED after assertion until two cycles after release
  logic watch_core = 0, watch_lane = 0, watch_apb = 0;
  int samples = 0, unknown = 0;

  always @(negedge cclk) if (watch_core || watch_lane) begin
    samples++;
    if ($isunknown({out_valid, watch_core ? servo_ready : 1'b0, part_out_valid, part_cap_valid, part_aligned, part_err})) begin
      unknown++;
      $error("unknown at %t: out_valid %b servo_ready %b, partition out_valid %b cap_valid %b lane_aligned %b lane_err %b",
             $realtime, out_valid, servo_ready, part_out_valid, part_cap_valid, part_aligned, part_err);
    end
  end

  always @(negedge pclk) if (watch_apb) begin
    samples++;
    if ($isunknown({apb_ready, apb_slverr})) begin
      unknown++;
      $error("unknown at %t: apb_ready %b apb_slverr %b", $realtime, apb_ready, apb_slverr);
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

  initial begin
    apply(3'b111, "power-up");
    apply(3'b001, "crst_n");
    apply(3'b010, "lrst_n");
    apply(3'b100, "prst_n");
    if (samples == 0 || unknown != 0) $error("reset X check failed: %0d samples, %0d unknown", samples, unknown);
    else $display("reset X check passed: %0d samples, none unknown", samples);
    $finish;
  end

endmodule
