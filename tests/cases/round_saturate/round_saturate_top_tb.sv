// ID register of release 1.2, and the rounding and saturation case through all four partitions of the top
module round_saturate_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [31:0] ID_EXPECTED = 32'h5354_4302;
  localparam real PCLK_PERIOD = 10.0;

  // Pins
  logic          cclk;
  logic          pclk;
  logic          crst_n;
  logic          prst_n;
  logic          lrst_n;
  logic          frame_ref;
  logic [15:0]   lclk;
  logic [287:0]  lane_d;
  logic [7:0]    out_valid;
  logic [15:0]   out_tag;
  logic [63:0]   out_data;
  logic          servo_valid;
  logic [11:0]   servo_offset;
  logic [9:0]    servo_tilt;
  logic          servo_ready;
  logic          apb_sel;
  logic          apb_enable;
  logic          apb_write;
  logic [15:0]   apb_addr;
  logic [31:0]   apb_wdata;
  logic [3:0]    apb_strb;
  logic [2:0]    apb_prot;
  logic [31:0]   apb_rdata;
  logic          apb_ready;
  logic          apb_slverr;
  logic          test_mode;
  logic          scan_en;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;

  localparam int PARTITIONS_UNDER_TEST = 4;

  `include "round_saturate.svh"

  for (genvar lane = 0; lane < LANES_UNDER_TEST; lane++) begin : case_lanes
    assign lclk[lane] = lane_clock[lane];
    assign lane_d[18 * lane +: 18] = lane_word[lane];
  end

  hayle_stc dut (
    .cclk         (cclk),
    .lclk         (lclk),
    .pclk         (pclk),
    .crst_n       (crst_n),
    .prst_n       (prst_n),
    .lrst_n       (lrst_n),
    .frame_ref    (frame_ref),
    .lane_d       (lane_d),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_data     (out_data),
    .servo_valid  (servo_valid),
    .servo_offset (servo_offset),
    .servo_tilt   (servo_tilt),
    .servo_ready  (servo_ready),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_strb     (apb_strb),
    .apb_prot     (apb_prot),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  //--------------------------------------------------------------------------
  // cclk side
  //--------------------------------------------------------------------------

  function automatic void bench_cycle();
    check_outputs(out_valid, out_tag, out_data);
    frame_ref = cycle % 4 == 0;
  endfunction

  // One transfer, then the wait until its weights are active. servo_ready
  // is a register output, so its level at the falling edge holds at the next
  // rising edge.
  task automatic servo_transfer(int offset);
    @(negedge cclk);
    for (int waited = 0; servo_ready !== 1'b1; waited++) begin
      if (waited > 400) begin
        fail("servo_ready stayed low");
        finish_run();
      end
      @(negedge cclk);
    end
    servo_valid = 1'b1;
    servo_offset = 12'(offset);
    servo_tilt = '0;
    @(negedge cclk);
    servo_valid = 1'b0;
    if (servo_ready !== 1'b0) begin
      fail("servo_ready did not fall at the transfer");
    end
    for (int waited = 0; servo_ready !== 1'b1; waited++) begin
      if (waited > 40) begin
        fail("the transfer's weights never became active");
        finish_run();
      end
      @(negedge cclk);
    end
  endtask

  //--------------------------------------------------------------------------
  // APB
  //--------------------------------------------------------------------------

  initial begin : apb_clock
    pclk = 1'b0;
    wait (clocks_on);
    #3.217;
    while (!finished) begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Setup phase, then the access phase until apb_ready, sampled 2 ns before
  // each rising edge
  task automatic apb_access(bit write, bit [15:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit slverr);
    bit ready;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : '0;
    apb_strb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    ready = 1'b0;
    for (int waits = 0; !ready; waits++) begin
      if (waits > 200) begin
        fail($sformatf("APB access to %h never completed", address));
        finish_run();
      end
      #(PCLK_PERIOD - 3.0);
      ready = apb_ready === 1'b1;
      rdata = apb_rdata;
      slverr = apb_slverr === 1'b1;
      @(posedge pclk);
      #1;
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic check_id(string when);
    bit [31:0] rdata;
    bit slverr;
    apb_access(1'b0, 16'h0000, '0, rdata, slverr);
    if (slverr || rdata !== ID_EXPECTED) begin
      fail($sformatf("ID %s reads %h%s, expected %h", when, rdata, slverr ? " with apb_slverr" : "",
                     ID_EXPECTED));
    end else begin
      note($sformatf("ID %s reads %h", when, rdata));
    end
  endtask

  task automatic wait_core_ready();
    bit [31:0] rdata;
    bit slverr;
    for (int attempt = 0; attempt < 100; attempt++) begin
      apb_access(1'b0, 16'h0004, '0, rdata, slverr);
      if (!slverr && rdata[0] === 1'b1) begin
        return;
      end
    end
    fail("STATUS.core_ready never rose");
    finish_run();
  endtask

  // Word 16t + k of partition p holds bin 2k (even bank) or 2k + 1 (odd bank)
  // of track 8p + t; the high half commits the word
  task automatic write_bin(int track, int bin, weights_t set);
    bit [15:0] address;
    bit [31:0] rdata;
    bit slverr;
    address = 16'h2000 + 16'(track / 8) * 16'h0800 + 16'(bin % 2) * 16'h0400 +
              16'(16 * (track % 8) + bin / 2) * 16'h0008;
    apb_access(1'b1, address, set[31:0], rdata, slverr);
    if (slverr) begin
      fail($sformatf("low half write to %h ended with apb_slverr", address));
    end
    apb_access(1'b1, address + 16'h0004, {1'b0, set[62:32]}, rdata, slverr);
    if (slverr) begin
      fail($sformatf("high half write to %h ended with apb_slverr", address + 16'h0004));
    end
  endtask

  // An offset of 128 * phase with no tilt puts every track on bin phase with
  // fraction 0, so the lower bin's set is used as written, from the even bank
  // in the first and third phases and from the odd one in the second. The
  // upper bin must still be written, because a four-state product of an
  // unwritten word and a zero fraction is unknown. Bins 1 and 2 serve both
  // ways, and bin 3 repeats the carry set.
  localparam int OFFSET_STEP = 128;

  task automatic write_tables();
    for (int bin = 0; bin < 4; bin++) begin
      for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
        write_bin(track, bin, kind_weights(track_kind(bin < 2 ? bin : 2, track)));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Sequence
  //--------------------------------------------------------------------------

  initial begin : main
    int seed;
    crst_n = 1'b0;
    prst_n = 1'b0;
    lrst_n = 1'b0;
    frame_ref = 1'b0;
    servo_valid = 1'b0;
    servo_offset = '0;
    servo_tilt = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    apb_strb = '0;
    apb_prot = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    period = 0.892857;
    void'($value$plusargs("period_ns=%f", period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ 32'(seed);
    origin = 4.0;
    // Each partition's lanes lie two sixteenths later than the last one's
    for (int lane = 0; lane < LANES_UNDER_TEST; lane++) begin
      lane_phase16[lane] = 4 + lane % 4 + 2 * (lane / 4);
    end
    clear_checks();
    note($sformatf("cclk period %0.6f ns, seed %0d", period, seed));
    clocks_on = 1'b1;

    // All three resets together, as at power-up, with every clock running
    wait_cycles(40);
    #(period / 4.0);
    prst_n = 1'b1;
    lrst_n = 1'b1;
    @(negedge cclk);
    crst_n = 1'b1;
    wait_cycles(8);
    start_checks();

    check_id("after reset");
    wait_core_ready();
    write_tables();
    servo_transfer(0);
    set_weights(0);
    wait_cycles(48);
    lock_allowed = 1'b1;
    wait_latency_found(700);

    queue_cases(0);
    wait_queues_empty(400);
    wait_cycles(4 * LATENCY_LIMIT);
    finish_phase("first");

    // Second weights, switched while the lanes send zeros
    queue_zeros(1, 32);
    wait_zeros_taken(10);
    servo_transfer(OFFSET_STEP);
    wait_queues_empty(40);
    wait_cycles(4 * LATENCY_LIMIT);
    settle_weights();
    queue_cases(1);
    wait_queues_empty(400);
    wait_cycles(4 * LATENCY_LIMIT);
    finish_phase("second");

    // Carry weights on every track
    queue_zeros(2, 32);
    wait_zeros_taken(10);
    servo_transfer(2 * OFFSET_STEP);
    wait_queues_empty(40);
    wait_cycles(4 * LATENCY_LIMIT);
    settle_weights();
    queue_cases(2);
    wait_queues_empty(500);
    wait_cycles(4 * LATENCY_LIMIT);
    finish_phase("carry");

    check_id("at the end");
    finish_run();
  end

  initial begin : watchdog
    #60000;
    fail("watchdog: the run did not finish within 60 us");
    finish_run();
  end

endmodule
