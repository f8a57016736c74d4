// Rounding and saturation of release 1.2 on the channel partition, from sums driven at its lanes
module round_saturate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Pins
  logic         cclk;
  logic         rst_n;
  logic [3:0]   lclk;
  logic [71:0]  lane_d;
  logic         lrst_n;
  logic [1:0]   frame_slot;
  logic [11:0]  lane_offset;
  logic [3:0]   lane_offset_valid;
  logic         wl_valid;
  logic [2:0]   wl_track;
  logic [62:0]  wl_data;
  logic         w_switch;
  logic [2:0]   cap_track;
  logic         cap_en;
  logic [1:0]   out_valid;
  logic [3:0]   out_tag;
  logic [15:0]  out_data;
  logic         cap_valid;
  logic [25:0]  cap_data;
  logic [11:0]  lane_phase;
  logic [3:0]   lane_aligned;
  logic [3:0]   lane_err;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  localparam int PARTITIONS_UNDER_TEST = 1;

  `include "round_saturate.svh"

  for (genvar lane = 0; lane < LANES_UNDER_TEST; lane++) begin : lane_pins
    assign lclk[lane] = lane_clock[lane];
    assign lane_d[18 * lane +: 18] = lane_word[lane];
  end

  stc_channel dut (
    .cclk              (cclk),
    .rst_n             (rst_n),
    .lclk              (lclk),
    .lane_d            (lane_d),
    .lrst_n            (lrst_n),
    .frame_slot        (frame_slot),
    .lane_offset       (lane_offset),
    .lane_offset_valid (lane_offset_valid),
    .wl_valid          (wl_valid),
    .wl_track          (wl_track),
    .wl_data           (wl_data),
    .w_switch          (w_switch),
    .cap_track         (cap_track),
    .cap_en            (cap_en),
    .out_valid         (out_valid),
    .out_tag           (out_tag),
    .out_data          (out_data),
    .cap_valid         (cap_valid),
    .cap_data          (cap_data),
    .lane_phase        (lane_phase),
    .lane_aligned      (lane_aligned),
    .lane_err          (lane_err),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  //--------------------------------------------------------------------------
  // Ports that the top drives
  //--------------------------------------------------------------------------

  // Weight reload writes, one a cycle, and a switch request for top slot 2
  int       reload_track [$];
  weights_t reload_data [$];
  bit       switch_wanted;

  // Inputs change after the falling edge and are taken at the next rising
  // one. The partition registers frame_slot, so it gets the top's slot plus one.
  function automatic void bench_cycle();
    check_outputs(out_valid, out_tag, out_data);
    frame_slot = 2'(cycle + 1);
    wl_valid = 1'b0;
    w_switch = 1'b0;
    if (reload_track.size() > 0) begin
      wl_valid = 1'b1;
      wl_track = 3'(reload_track.pop_front());
      wl_data = reload_data.pop_front();
    end else if (switch_wanted && cycle % 4 == 2) begin
      w_switch = 1'b1;
      switch_wanted = 1'b0;
    end
  endfunction

  task automatic load_weights(int phase);
    for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
      reload_track.push_back(track);
      reload_data.push_back(kind_weights(track_kind(phase, track)));
    end
    switch_wanted = 1'b1;
    while (switch_wanted) begin
      wait_cycles(1);
    end
  endtask

  // Each lane gets the offset that the top would give a lone lane in its
  // measured slot: window end at that slot, read 1 to 4 cycles after it
  task automatic set_lane_offsets();
    int slot;
    for (int waited = 0; waited < 150; waited++) begin
      if (lane_phase[2] === 1'b1 && lane_phase[5] === 1'b1 && lane_phase[8] === 1'b1 &&
          lane_phase[11] === 1'b1) begin
        break;
      end
      wait_cycles(4);
    end
    @(negedge cclk);
    for (int lane = 0; lane < LANES_UNDER_TEST; lane++) begin
      if (lane_phase[3 * lane + 2] !== 1'b1) begin
        fail($sformatf("lane %0d reports no measured slot", lane));
        finish_run();
      end
      slot = int'(lane_phase[3 * lane +: 2]);
      lane_offset[3 * lane +: 3] = 3'(((2 - slot + 4) % 4) + 1);
      note($sformatf("lane %0d measured slot %0d, offset %0d", lane, slot, lane_offset[3 * lane +: 3]));
    end
    lane_offset_valid = 4'hF;
  endtask

  // Lane 3 drops its offset: its tracks must present 0 while not valid, come
  // back after a new measurement and keep their latency
  task automatic drop_lane_offset();
    longint invalid_before;
    invalid_before = invalid_seen[6] + invalid_seen[7];
    @(negedge cclk);
    lane_offset_valid[3] = 1'b0;
    wait_cycles(160);
    if (invalid_seen[6] + invalid_seen[7] < invalid_before + 40) begin
      fail("lane 3 stayed valid after its offset was dropped");
    end
    @(negedge cclk);
    lane_offset_valid[3] = 1'b1;
    for (int waited = 0; waited < 200; waited++) begin
      if (run_length[6] >= 8 && run_length[7] >= 8) begin
        return;
      end
      wait_cycles(4);
    end
    fail("lane 3 did not come back after its offset was restored");
  endtask

  function automatic bit runs_longer(int length);
    for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
      if (run_length[track] < length) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // rst_n clears the shadow sets as well as the active ones, so a switch
  // after it with no reload must leave every output at 0. The lanes align
  // again with their offsets and must keep their latency.
  task automatic reset_core();
    @(negedge cclk);
    checks_on = 1'b0;
    rst_n = 1'b0;
    for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
      weights_before[track] = '0;
      weights_after[track] = '0;
      change_low[track] = 0;
      change_high[track] = -1;
    end
    wait_cycles(16);
    @(negedge cclk);
    rst_n = 1'b1;
    wait_cycles(8);
    start_checks();
    for (int waited = 0; !runs_longer(8); waited++) begin
      if (waited > 200) begin
        fail("the lanes did not align again after rst_n");
        finish_run();
      end
      wait_cycles(4);
    end
    switch_wanted = 1'b1;
    while (switch_wanted) begin
      wait_cycles(1);
    end
    wait_cycles(4 * LATENCY_LIMIT);
  endtask

  //--------------------------------------------------------------------------
  // Sequence
  //--------------------------------------------------------------------------

  initial begin : main
    int seed;
    rst_n = 1'b0;
    lrst_n = 1'b0;
    frame_slot = '0;
    lane_offset = '0;
    lane_offset_valid = '0;
    wl_valid = 1'b0;
    wl_track = '0;
    wl_data = '0;
    w_switch = 1'b0;
    cap_track = '0;
    cap_en = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    switch_wanted = 1'b0;
    reload_track.delete();
    reload_data.delete();
    period = 0.892857;
    void'($value$plusargs("period_ns=%f", period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ 32'(seed);
    origin = 4.0;
    for (int lane = 0; lane < LANES_UNDER_TEST; lane++) begin
      lane_phase16[lane] = 4 + lane;
    end
    clear_checks();
    note($sformatf("cclk period %0.6f ns, seed %0d", period, seed));
    clocks_on = 1'b1;

    // Resets, with the lane clocks running so that the write pointers clear
    wait_cycles(16);
    #(period / 4.0);
    lrst_n = 1'b1;
    wait_cycles(2);
    @(negedge cclk);
    rst_n = 1'b1;
    wait_cycles(8);
    start_checks();

    // First weights, then alignment
    load_weights(0);
    set_weights(0);
    wait_cycles(24);
    lock_allowed = 1'b1;
    set_lane_offsets();
    wait_latency_found(200);

    queue_cases(0);
    wait_queues_empty(400);
    wait_cycles(4 * LATENCY_LIMIT);
    finish_phase("first");

    drop_lane_offset();

    // Second weights, switched while the lanes send zeros
    queue_zeros(1, 24);
    wait_zeros_taken(12);
    load_weights(1);
    wait_queues_empty(40);
    wait_cycles(4 * LATENCY_LIMIT);
    settle_weights();
    queue_cases(1);
    wait_queues_empty(400);
    wait_cycles(4 * LATENCY_LIMIT);
    finish_phase("second");

    // Carry weights on every track, switched the same way
    queue_zeros(2, 24);
    wait_zeros_taken(12);
    load_weights(2);
    wait_queues_empty(40);
    wait_cycles(4 * LATENCY_LIMIT);
    settle_weights();
    queue_cases(2);
    wait_queues_empty(500);
    wait_cycles(4 * LATENCY_LIMIT);
    finish_phase("carry");

    // Core reset, then the first weights again
    reset_core();
    queue_zeros(0, 24);
    wait_zeros_taken(12);
    load_weights(0);
    wait_queues_empty(40);
    wait_cycles(4 * LATENCY_LIMIT);
    settle_weights();
    queue_cases(0);
    wait_queues_empty(400);
    wait_cycles(4 * LATENCY_LIMIT);
    finish_phase("after rst_n");

    finish_run();
  end

  initial begin : watchdog
    #40000;
    fail("watchdog: the run did not finish within 40 us");
    finish_run();
  end

endmodule
