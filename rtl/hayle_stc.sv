// Hayle-STC top: four channel partitions under a strip that holds the SRAMs,
// the servo reload, the register interface and the frame counter. The
// partitions' outputs leave through one register next to the north pins.
module hayle_stc
  import stc_pkg::*;
(
  input  logic         cclk,
  input  logic         pclk,
  input  logic         crst_n,
  input  logic         prst_n,
  input  logic         lrst_n,
  input  logic         frame_ref,
  input  logic [15:0]  lclk,
  input  logic [287:0] lane_d,
  output logic [7:0]   out_valid,
  output logic [15:0]  out_tag,
  output logic [63:0]  out_data,
  input  logic         servo_valid,
  input  logic [11:0]  servo_offset,
  input  logic [9:0]   servo_tilt,
  output logic         servo_ready,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  // Byte address bits 1:0 and the protection type are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   apb_prot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  logic                              core_rst_n;
  logic                              apb_rst_n;
  logic                              core_handshake_rst_n;
  logic                              core_handshake_early_n;
  logic                              apb_handshake_rst_n;
  logic                              keep_rst_n;
  logic                              handshake_in_n;
  logic                              core_handshake_in_n;
  logic                              keep_in_n;

  logic [1:0]                        slot;
  logic [1:0]                        slot_ahead;
  logic                              frame_missing;
  logic                              frame_rephased;
  logic                              frame_moved;

  logic [3:0]                        reload_start;
  logic [3:0][11:0]                  reload_offset;
  logic [3:0][9:0]                   reload_tilt;
  logic [3:0]                        wl_valid;
  logic [3:0][2:0]                   wl_track;
  logic [3:0][WEIGHT_SET_BITS-1:0]   wl_data;
  logic [3:0]                        w_switch;

  logic                              cap_write;
  logic [3:0]                        cap_arm;
  logic [3:0][2:0]                   cap_select;
  logic [3:0]                        cap_en;
  logic [3:0][2:0]                   cap_track;
  logic [3:0]                        cap_valid;
  logic [3:0][CAPTURE_BITS-1:0]      cap_data;
  logic [3:0]                        cap_done;
  logic [3:0]                        cap_gap;

  logic [3:0]                        sram_req;
  logic                              sram_capture;
  logic                              sram_odd;
  logic                              sram_write;
  logic [7:0]                        sram_addr;
  logic [63:0]                       sram_wdata;
  logic [3:0]                        sram_done;
  logic [3:0][63:0]                  sram_rdata;

  logic                              req_toggle;
  logic [13:2]                       req_addr;
  logic                              req_write;
  logic [63:0]                       req_wdata;
  logic                              ack_toggle;
  logic                              core_up;
  logic [31:0]                       core_rdata;

  logic [1:0]                        keep_offset_write;
  logic                              keep_ctrl_write;
  logic [31:0]                       keep_wdata;
  logic [15:0][2:0]                  keep_offset;
  logic [15:0]                       keep_valid;
  logic [1:0]                        window_end;
  logic                              window_valid;
  logic                              no_gap;

  logic [7:0]                        channel_valid;
  logic [15:0]                       channel_tag;
  logic [63:0]                       channel_data;
  logic [63:0]                       lane_phase;
  logic [15:0]                       lane_aligned;
  logic [15:0]                       lane_err;

  // Resets. The request handshake is reset by either domain's reset, and the
  // kept lane registers only when both are low together.
  assign handshake_in_n = crst_n && prst_n;
  assign keep_in_n = crst_n || prst_n;

  // The cclk side of the handshake leaves reset only after the pclk side has. The pclk side can
  // launch a request up to the edge that ends its own reset, and the cclk side must still be in
  // reset when that toggle arrives, so that it takes it as dropped and never runs it.
  assign core_handshake_in_n = handshake_in_n && apb_handshake_rst_n;

  stc_reset_sync u_core_reset (
    .clk       (cclk),
    .rst_in_n  (crst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  stc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (prst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Four cclk edges of release, three for the request synchronizer and one for a late first stage
  stc_reset_sync u_core_handshake_reset (
    .clk       (cclk),
    .rst_in_n  (core_handshake_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_handshake_early_n)
  );

  stc_reset_sync u_core_handshake_reset_late (
    .clk       (cclk),
    .rst_in_n  (core_handshake_early_n),
    .test_mode (test_mode),
    .rst_out_n (core_handshake_rst_n)
  );

  stc_reset_sync u_apb_handshake_reset (
    .clk       (pclk),
    .rst_in_n  (handshake_in_n),
    .test_mode (test_mode),
    .rst_out_n (apb_handshake_rst_n)
  );

  stc_reset_sync u_keep_reset (
    .clk       (cclk),
    .rst_in_n  (keep_in_n),
    .test_mode (test_mode),
    .rst_out_n (keep_rst_n)
  );

  // Frame
  stc_frame u_frame (
    .clk        (cclk),
    .rst_n      (core_rst_n),
    .frame_ref  (frame_ref),
    .slot       (slot),
    .slot_ahead (slot_ahead),
    .missing    (frame_missing),
    .rephased   (frame_rephased),
    .moved      (frame_moved)
  );

  // Servo; every slice switches on the same edge, so the westmost one stands
  // for all four
  stc_servo_in u_servo_in (
    .clk           (cclk),
    .rst_n         (core_rst_n),
    .slot          (slot),
    .servo_valid   (servo_valid),
    .servo_offset  (servo_offset),
    .servo_tilt    (servo_tilt),
    .servo_ready   (servo_ready),
    .weight_switch (w_switch[0]),
    .reload_start  (reload_start),
    .reload_offset (reload_offset),
    .reload_tilt   (reload_tilt)
  );

  // Register interface
  stc_apb_if u_apb_if (
    .clk             (pclk),
    .rst_n           (apb_rst_n),
    .handshake_rst_n (apb_handshake_rst_n),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr[15:2]),
    .apb_wdata       (apb_wdata),
    .apb_strb        (apb_strb),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .core_up         (core_up),
    .ack_toggle      (ack_toggle),
    .core_rdata      (core_rdata),
    .req_toggle      (req_toggle),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata)
  );

  stc_core_regs u_core_regs (
    .clk               (cclk),
    .rst_n             (core_rst_n),
    .handshake_rst_n   (core_handshake_rst_n),
    .req_toggle        (req_toggle),
    .req_addr          (req_addr),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .ack_toggle        (ack_toggle),
    .core_up           (core_up),
    .core_rdata        (core_rdata),
    .frame_missing     (frame_missing),
    .frame_rephased    (frame_rephased),
    .lane_aligned      (lane_aligned),
    .lane_err          (lane_err),
    .lane_phase        (lane_phase),
    .keep_offset_write (keep_offset_write),
    .keep_ctrl_write   (keep_ctrl_write),
    .keep_wdata        (keep_wdata),
    .keep_offset       (keep_offset),
    .keep_valid        (keep_valid),
    .window_end        (window_end),
    .window_valid      (window_valid),
    .no_gap            (no_gap),
    .cap_write         (cap_write),
    .cap_arm           (cap_arm),
    .cap_select        (cap_select),
    .cap_track         (cap_track),
    .cap_busy          (cap_en),
    .cap_done          (cap_done),
    .cap_gap           (cap_gap),
    .sram_req          (sram_req),
    .sram_capture      (sram_capture),
    .sram_odd          (sram_odd),
    .sram_write        (sram_write),
    .sram_addr         (sram_addr),
    .sram_wdata        (sram_wdata),
    .sram_done         (sram_done),
    .sram_rdata        (sram_rdata)
  );

  // Kept lane offsets
  stc_lane_keep u_lane_keep (
    .clk          (cclk),
    .rst_n        (keep_rst_n),
    .lane_phase   (lane_phase),
    .offset_write (keep_offset_write),
    .ctrl_write   (keep_ctrl_write),
    .write_data   (keep_wdata),
    .rephase      (frame_moved),
    .keep_offset  (keep_offset),
    .keep_valid   (keep_valid),
    .window_end   (window_end),
    .window_valid (window_valid),
    .no_gap       (no_gap)
  );

  // Slices
  for (genvar partition = 0; partition < 4; partition++) begin : g_slice
    stc_slice #(
      .PARTITION (partition)
    ) u_slice (
      .clk           (cclk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .slot          (slot),
      .reload_start  (reload_start[partition]),
      .reload_offset (reload_offset[partition]),
      .reload_tilt   (reload_tilt[partition]),
      .wl_valid      (wl_valid[partition]),
      .wl_track      (wl_track[partition]),
      .wl_data       (wl_data[partition]),
      .w_switch      (w_switch[partition]),
      .cap_write     (cap_write),
      .cap_arm       (cap_arm[partition]),
      .cap_select    (cap_select[partition]),
      .cap_en        (cap_en[partition]),
      .cap_track     (cap_track[partition]),
      .cap_valid     (cap_valid[partition]),
      .cap_data      (cap_data[partition]),
      .cap_done      (cap_done[partition]),
      .cap_gap       (cap_gap[partition]),
      .sram_req      (sram_req[partition]),
      .sram_capture  (sram_capture),
      .sram_odd      (sram_odd),
      .sram_write    (sram_write),
      .sram_addr     (sram_addr),
      .sram_wdata    (sram_wdata),
      .sram_done     (sram_done[partition]),
      .sram_rdata    (sram_rdata[partition])
    );
  end

  // Partitions, west to east
  stc_channel u_chan0 (
    .cclk              (cclk),
    .rst_n             (core_rst_n),
    .lclk              (lclk[3:0]),
    .lane_d            (lane_d[71:0]),
    .lrst_n            (lrst_n),
    .frame_slot        (slot_ahead),
    .lane_offset       (keep_offset[3:0]),
    .lane_offset_valid (keep_valid[3:0]),
    .wl_valid          (wl_valid[0]),
    .wl_track          (wl_track[0]),
    .wl_data           (wl_data[0]),
    .w_switch          (w_switch[0]),
    .cap_track         (cap_track[0]),
    .cap_en            (cap_en[0]),
    .out_valid         (channel_valid[1:0]),
    .out_tag           (channel_tag[3:0]),
    .out_data          (channel_data[15:0]),
    .cap_valid         (cap_valid[0]),
    .cap_data          (cap_data[0]),
    .lane_phase        (lane_phase[15:0]),
    .lane_aligned      (lane_aligned[3:0]),
    .lane_err          (lane_err[3:0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  stc_channel u_chan1 (
    .cclk              (cclk),
    .rst_n             (core_rst_n),
    .lclk              (lclk[7:4]),
    .lane_d            (lane_d[143:72]),
    .lrst_n            (lrst_n),
    .frame_slot        (slot_ahead),
    .lane_offset       (keep_offset[7:4]),
    .lane_offset_valid (keep_valid[7:4]),
    .wl_valid          (wl_valid[1]),
    .wl_track          (wl_track[1]),
    .wl_data           (wl_data[1]),
    .w_switch          (w_switch[1]),
    .cap_track         (cap_track[1]),
    .cap_en            (cap_en[1]),
    .out_valid         (channel_valid[3:2]),
    .out_tag           (channel_tag[7:4]),
    .out_data          (channel_data[31:16]),
    .cap_valid         (cap_valid[1]),
    .cap_data          (cap_data[1]),
    .lane_phase        (lane_phase[31:16]),
    .lane_aligned      (lane_aligned[7:4]),
    .lane_err          (lane_err[7:4]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  stc_channel u_chan2 (
    .cclk              (cclk),
    .rst_n             (core_rst_n),
    .lclk              (lclk[11:8]),
    .lane_d            (lane_d[215:144]),
    .lrst_n            (lrst_n),
    .frame_slot        (slot_ahead),
    .lane_offset       (keep_offset[11:8]),
    .lane_offset_valid (keep_valid[11:8]),
    .wl_valid          (wl_valid[2]),
    .wl_track          (wl_track[2]),
    .wl_data           (wl_data[2]),
    .w_switch          (w_switch[2]),
    .cap_track         (cap_track[2]),
    .cap_en            (cap_en[2]),
    .out_valid         (channel_valid[5:4]),
    .out_tag           (channel_tag[11:8]),
    .out_data          (channel_data[47:32]),
    .cap_valid         (cap_valid[2]),
    .cap_data          (cap_data[2]),
    .lane_phase        (lane_phase[47:32]),
    .lane_aligned      (lane_aligned[11:8]),
    .lane_err          (lane_err[11:8]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  stc_channel u_chan3 (
    .cclk              (cclk),
    .rst_n             (core_rst_n),
    .lclk              (lclk[15:12]),
    .lane_d            (lane_d[287:216]),
    .lrst_n            (lrst_n),
    .frame_slot        (slot_ahead),
    .lane_offset       (keep_offset[15:12]),
    .lane_offset_valid (keep_valid[15:12]),
    .wl_valid          (wl_valid[3]),
    .wl_track          (wl_track[3]),
    .wl_data           (wl_data[3]),
    .w_switch          (w_switch[3]),
    .cap_track         (cap_track[3]),
    .cap_en            (cap_en[3]),
    .out_valid         (channel_valid[7:6]),
    .out_tag           (channel_tag[15:12]),
    .out_data          (channel_data[63:48]),
    .cap_valid         (cap_valid[3]),
    .cap_data          (cap_data[3]),
    .lane_phase        (lane_phase[63:48]),
    .lane_aligned      (lane_aligned[15:12]),
    .lane_err          (lane_err[15:12]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

  assign scan_out[39:32] = 8'd0;

  // Output registers at the north pins
  always_ff @(posedge cclk) begin
    if (!core_rst_n) begin
      out_valid <= 8'd0;
      out_tag <= 16'd0;
      out_data <= 64'd0;
    end else begin
      out_valid <= channel_valid;
      out_tag <= channel_tag;
      out_data <= channel_data;
    end
  end

endmodule
