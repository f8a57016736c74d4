// Top-level testbench of Hayle-STC, checked at the pins against stc_model_pkg
module hayle_stc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import stc_model_pkg::*;

  localparam int RING = 512;
  localparam int PARTITIONS = 4;
  localparam int COMBINERS = 8;
  localparam int ERROR_LIMIT = 20;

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

  logic          lane_clock [LANES];
  logic [17:0]   lane_word [LANES];

  for (genvar n = 0; n < LANES; n++) begin : lane_pins
    assign lclk[n] = lane_clock[n];
    assign lane_d[18*n +: 18] = lane_word[n];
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

  // Run settings
  string test_name;
  real   period;
  real   origin;
  int    error_count;
  bit    finished;

  // Random numbers
  bit [63:0] random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Errors and the end of a run
  function automatic void fail(string message);
    if (error_count >= ERROR_LIMIT) begin
      return;
    end
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count == ERROR_LIMIT) begin
      finished = 1'b1;
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  //--------------------------------------------------------------------------
  // Clock grid
  //--------------------------------------------------------------------------

  // Every cclk and lclk edge sits on a grid of 1/16 cclk period, computed
  // from the edge index, so the clocks never drift apart and a lane whose
  // phase is a whole number of cycles meets cclk edges exactly.
  function automatic real grid_time(longint sixteenths);
    return origin + real'(sixteenths) * period / 16.0;
  endfunction

  task automatic wait_until(real target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  longint cycle;

  // frame_ref is driven high in the cycles with (cycle - frame_phase) a
  // multiple of 4. The outputs follow a new phase only some cycles later, so
  // the checks number frames and slots by output_phase.
  int frame_phase;
  int output_phase;

  function automatic longint frame_of(longint out_cycle);
    return (out_cycle - output_phase) >>> 2;
  endfunction

  function automatic int slot_of(longint out_cycle);
    return int'(out_cycle - output_phase) & 3;
  endfunction

  //--------------------------------------------------------------------------
  // Lanes
  //--------------------------------------------------------------------------

  int       phase16 [LANES];
  real      phase_ps [LANES];
  int       edge_jitter_ps [LANES];
  real      duty [LANES];
  bit       lane_running [LANES];
  real      lane_start_time [LANES];
  longint   ring_index [LANES][RING];
  readers_t ring_even [LANES][RING];
  readers_t ring_odd [LANES][RING];
  real      ring_rise [LANES][RING];
  real      ring_fall [LANES][RING];
  bit       ring_rise_seen [LANES][RING];
  bit       ring_fall_seen [LANES][RING];

  function automatic real lane_rise_time(int lane, longint index);
    return grid_time(64 * index + phase16[lane]) + phase_ps[lane] / 1000.0;
  endfunction

  function automatic real lane_fall_time(int lane, longint index);
    return lane_rise_time(lane, index) + duty[lane] * 4.0 * period;
  endfunction

  // Edge jitter of 2 ps or more, so that rounding to the 1 ps step keeps its sign
  function automatic real edge_jitter(int lane);
    int picoseconds;
    if (edge_jitter_ps[lane] < 2) begin
      return 0.0;
    end
    picoseconds = random_range(2, edge_jitter_ps[lane]);
    if (random32() % 2 == 0) begin
      picoseconds = -picoseconds;
    end
    return real'(picoseconds) / 1000.0;
  endfunction

  // Data changes halfway between edges, so it is stable 400 ps either side
  task automatic run_lane(int lane);
    longint index;
    int slot;
    real rise;
    real fall;
    real previous_fall;
    lane_clock[lane] = 1'b0;
    lane_word[lane] = '0;
    index = 0;
    #0.001;
    forever begin
      if (!lane_running[lane]) begin
        lane_clock[lane] = 1'b0;
        while (!lane_running[lane]) begin
          #(period * 8.0);
        end
      end
      rise = lane_rise_time(lane, index) + edge_jitter(lane);
      previous_fall = lane_fall_time(lane, index - 1);
      if ((previous_fall + rise) / 2.0 < $realtime + 0.002 || rise < lane_start_time[lane]) begin
        index++;
        continue;
      end
      slot = int'(index % RING);
      ring_index[lane][slot] = index;
      ring_even[lane][slot] = 18'(random32());
      ring_odd[lane][slot] = 18'(random32());
      ring_rise_seen[lane][slot] = 1'b0;
      ring_fall_seen[lane][slot] = 1'b0;
      wait_until((previous_fall + rise) / 2.0);
      lane_word[lane] = ring_even[lane][slot];
      wait_until(rise);
      lane_clock[lane] = 1'b1;
      ring_rise[lane][slot] = $realtime;
      ring_rise_seen[lane][slot] = 1'b1;
      fall = lane_fall_time(lane, index) + edge_jitter(lane);
      wait_until((rise + fall) / 2.0);
      lane_word[lane] = ring_odd[lane][slot];
      wait_until(fall);
      lane_clock[lane] = 1'b0;
      ring_fall[lane][slot] = $realtime;
      ring_fall_seen[lane][slot] = 1'b1;
      index++;
    end
  endtask

  for (genvar n = 0; n < LANES; n++) begin : lane_drivers
    initial run_lane(n);
  end

  // Readers of one track's sample, if that sample reached the pins
  function automatic bit sample_readers(int track, longint index, output readers_t readers,
                                        output real pin_time);
    int lane;
    int slot;
    lane = track / 2;
    slot = int'(index % RING);
    readers = '0;
    pin_time = 0.0;
    if (index < 0 || ring_index[lane][slot] != index) begin
      return 1'b0;
    end
    if (track % 2 == 0) begin
      readers = ring_even[lane][slot];
      pin_time = ring_rise[lane][slot];
      return ring_rise_seen[lane][slot];
    end
    readers = ring_odd[lane][slot];
    pin_time = ring_fall[lane][slot];
    return ring_fall_seen[lane][slot];
  endfunction

  //--------------------------------------------------------------------------
  // Weight tables and weights in use
  //--------------------------------------------------------------------------

  bit [63:0] table_word [PARTITIONS][2][128];
  bit        table_known [PARTITIONS][2][128];

  // The APB write that may reach a bank while a servo transfer happens
  bit        inflight_valid;
  int        inflight_partition;
  int        inflight_bank;
  int        inflight_address;
  bit [63:0] inflight_word;

  function automatic bit lookup_word(int partition, int bank, int address, bit use_inflight,
                                     output bit [63:0] word);
    word = table_word[partition][bank][address];
    if (use_inflight && inflight_valid && inflight_partition == partition &&
        inflight_bank == bank && inflight_address == address) begin
      word = inflight_word;
      return 1'b1;
    end
    return table_known[partition][bank][address];
  endfunction

  // An unwritten upper word is not used at fraction 0, but a four-state
  // simulation can still carry its unknown value into the output
  function automatic bit servo_weights(int track, int offset, int tilt, bit use_inflight,
                                       output weight_set_t weights, output bit unused_unknown);
    int partition;
    int local_track;
    int position;
    int bin;
    int fraction;
    bit [63:0] even_word;
    bit [63:0] odd_word;
    bit even_known;
    bit odd_known;
    partition = track / 8;
    local_track = track % 8;
    position = track_position(offset, tilt, track);
    bin = position_bin(position);
    fraction = position_fraction(position);
    even_known = lookup_word(partition, 0, bank_address(local_track, even_bank_word(bin)),
                             use_inflight, even_word);
    odd_known = lookup_word(partition, 1, bank_address(local_track, odd_bank_word(bin)),
                            use_inflight, odd_word);
    weights = track_weights(even_word, odd_word, bin, fraction);
    unused_unknown = 1'b0;
    if (fraction == 0) begin
      unused_unknown = (bin % 2 == 0) ? !odd_known : !even_known;
      if (bin == 31) begin
        unused_unknown = 1'b1;
      end
      return (bin % 2 == 0) ? even_known : odd_known;
    end
    return even_known && odd_known;
  endfunction

  // Weight candidates: more than one only where an APB write races a reload
  weight_set_t active_set [TRACKS][$];
  bit          active_unknown [TRACKS];
  bit          active_unused [TRACKS];
  weight_set_t pending_set [TRACKS][$];
  bit          pending_unknown [TRACKS];
  bit          pending_unused [TRACKS];
  longint      pending_frame;
  weight_set_t transfer_set [TRACKS][$];
  bit          transfer_unknown [TRACKS];
  bit          transfer_unused [TRACKS];
  bit          transfer_pending;
  longint      transfer_edge;

  function automatic void clear_weights();
    for (int track = 0; track < TRACKS; track++) begin
      active_set[track].delete();
      active_set[track].push_back('0);
      active_unknown[track] = 1'b0;
      active_unused[track] = 1'b0;
    end
    pending_frame = -1;
    transfer_pending = 1'b0;
  endfunction

  function automatic void promote_weights(longint frame);
    if (pending_frame >= 0 && frame >= pending_frame) begin
      for (int track = 0; track < TRACKS; track++) begin
        active_set[track] = pending_set[track];
        active_unknown[track] = pending_unknown[track];
        active_unused[track] = pending_unused[track];
      end
      pending_frame = -1;
    end
  endfunction

  function automatic void record_transfer(longint edge_index, int offset, int tilt);
    weight_set_t weights;
    weight_set_t racing;
    bit known;
    bit racing_known;
    bit unused;
    bit racing_unused;
    transfer_pending = 1'b1;
    transfer_edge = edge_index;
    for (int track = 0; track < TRACKS; track++) begin
      known = servo_weights(track, offset, tilt, 1'b0, weights, unused);
      racing_known = servo_weights(track, offset, tilt, 1'b1, racing, racing_unused);
      transfer_set[track].delete();
      transfer_set[track].push_back(weights);
      if (racing != weights) begin
        transfer_set[track].push_back(racing);
      end
      transfer_unknown[track] = !(known && racing_known);
      transfer_unused[track] = unused || racing_unused;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Output checking
  //--------------------------------------------------------------------------

  bit     checks_on;
  bit     tags_checked;
  longint tag_check_from;
  real    latency_min_allowed;
  real    latency_max_allowed;
  bit     compare_reference;

  bit     locked [TRACKS];
  int     track_frame_offset [TRACKS];
  bit     reference_valid [TRACKS];
  int     reference_offset [TRACKS];
  int     run_length [TRACKS];
  int     run_number [TRACKS];
  int     informative [TRACKS];
  int     candidate_offset [TRACKS][$];
  longint valid_count [TRACKS];
  longint invalid_count [TRACKS];
  longint lock_count [TRACKS];
  longint checked_count [TRACKS];
  real    latency_worst;
  real    latency_best;
  longint unknown_unused;
  longint lrst_deadline;
  longint quiet_until;
  longint first_valid [TRACKS];
  bit     latency_counted;

  // Across a frame_ref re-phase the frame numbers of the outputs jump, so
  // until rephase_until a track that stays aligned is held to the sample
  // after its last one instead, and invalid outputs are not attributed.
  longint rephase_until;
  bit     follow_sequence [TRACKS];
  longint last_index [TRACKS];

  // No lane can be aligned this soon after a reset ends, because its
  // measurement takes 16 write transitions at least 3 cycles apart
  localparam int QUIET_CYCLES = 48;

  function automatic void watch_restart();
    quiet_until = cycle + QUIET_CYCLES;
    for (int track = 0; track < TRACKS; track++) begin
      first_valid[track] = -1;
    end
  endfunction

  // Acceptance figures
  localparam int     SWITCH_SLOTS = 4;
  localparam int     SWITCH_AFTER = 3;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  bit          acceptance_on;
  int          latency_samples_reference;
  int          latency_samples_low;
  int          latency_samples_high;
  longint      latency_samples_runs;
  longint      latency_samples_outputs;
  longint      switches_counted;
  longint      switches_evaluated;
  longint      switch_spread_worst;
  longint      switch_tracks_pinned;
  longint      switch_tracks_bracketed;
  bit          switch_open [SWITCH_SLOTS];
  longint      switch_first_frame [SWITCH_SLOTS];
  longint      switch_frame [SWITCH_SLOTS];
  weight_set_t switch_old [SWITCH_SLOTS][TRACKS];
  weight_set_t switch_new [SWITCH_SLOTS][TRACKS];
  longint      switch_last_old [SWITCH_SLOTS][TRACKS];
  longint      switch_first_new [SWITCH_SLOTS][TRACKS];
  int          switch_slot_next;
  int          switch_waiting;

  // Capture logs: the valid outputs of one track per partition
  typedef struct {
    longint   index;
    longint   out_cycle;
    int       run;
    bit [7:0] out;
    readers_t readers;
  } capture_entry_t;

  bit             capture_logging [PARTITIONS];
  int             capture_track [PARTITIONS];
  capture_entry_t capture_log [PARTITIONS][$];

  function automatic void log_output(int track, longint out_cycle, longint index, bit [7:0] data);
    capture_entry_t entry;
    real pin_time;
    int partition;
    partition = track / 8;
    if (!capture_logging[partition] || capture_track[partition] != track % 8) begin
      return;
    end
    if (capture_log[partition].size() >= 2000) begin
      return;
    end
    entry.index = index;
    entry.out_cycle = out_cycle;
    entry.run = run_number[track];
    entry.out = data;
    entry.readers = '0;
    if (index >= 0) begin
      void'(sample_readers(track, index, entry.readers, pin_time));
    end
    capture_log[partition].push_back(entry);
  endfunction

  // Outputs seen before the lock get their sample index once it is known
  function automatic void backfill_log(int track);
    int partition;
    real pin_time;
    partition = track / 8;
    if (!capture_logging[partition] || capture_track[partition] != track % 8) begin
      return;
    end
    for (int entry = 0; entry < capture_log[partition].size(); entry++) begin
      if (capture_log[partition][entry].run == run_number[track] &&
          capture_log[partition][entry].index < 0) begin
        capture_log[partition][entry].index =
          frame_of(capture_log[partition][entry].out_cycle) - track_frame_offset[track];
        void'(sample_readers(track, capture_log[partition][entry].index,
                             capture_log[partition][entry].readers, pin_time));
      end
    end
  endfunction

  function automatic bit expected_output(int track, longint index, int history, weight_set_t weights,
                                         output bit [7:0] value);
    readers_t current;
    readers_t previous;
    readers_t earlier;
    real pin_time;
    bit found;
    value = '0;
    previous = '0;
    earlier = '0;
    found = sample_readers(track, index, current, pin_time);
    if (history >= 1) begin
      found &= sample_readers(track, index - 1, previous, pin_time);
    end
    if (history >= 2) begin
      found &= sample_readers(track, index - 2, earlier, pin_time);
    end
    if (!found) begin
      return 1'b0;
    end
    value = combine(weights, current, previous, earlier);
    return 1'b1;
  endfunction

  function automatic bit weights_zero(int track);
    for (int candidate = 0; candidate < active_set[track].size(); candidate++) begin
      if (active_set[track][candidate] != '0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit output_matches(int track, longint index, bit [7:0] data, bit prune);
    bit [7:0] value;
    weight_set_t kept [$];
    bit any;
    any = 1'b0;
    for (int candidate = 0; candidate < active_set[track].size(); candidate++) begin
      if (expected_output(track, index, run_length[track], active_set[track][candidate], value) &&
          value == data) begin
        kept.push_back(active_set[track][candidate]);
        any = 1'b1;
      end
    end
    if (prune && any) begin
      active_set[track] = kept;
    end
    return any;
  endfunction

  function automatic void lock_track(int track, int frame_offset, longint out_cycle);
    locked[track] = 1'b1;
    lock_count[track]++;
    track_frame_offset[track] = frame_offset;
    if (compare_reference && reference_valid[track] && reference_offset[track] != frame_offset) begin
      fail($sformatf("track %0d now leaves in output frame index minus sample index %0d, it was %0d before", track,
                     frame_offset, reference_offset[track]));
    end
    backfill_log(track);
    if (acceptance_on) begin
      accept_run_latency(track, frame_offset);
    end
  endfunction

  function automatic void check_latency(int track, longint out_cycle, longint index);
    readers_t readers;
    real pin_time;
    real latency;
    void'(sample_readers(track, index, readers, pin_time));
    latency = (grid_time(16 * out_cycle) - pin_time) / period;
    if (latency > latency_worst && latency_counted) begin
      latency_worst = latency;
    end
    if (latency < latency_best) begin
      latency_best = latency;
    end
    if (latency > latency_max_allowed || latency < latency_min_allowed) begin
      fail($sformatf("track %0d latency %0.2f cycles, outside %0.1f to %0.1f", track, latency,
                     latency_min_allowed, latency_max_allowed));
    end
  endfunction

  function automatic void valid_output(int track, longint out_cycle, bit [7:0] data, bit known);
    longint frame;
    longint index;
    readers_t readers;
    real pin_time;
    real latency;
    bit [7:0] value;
    bit found;
    int kept [$];
    frame = frame_of(out_cycle);
    promote_weights(frame);
    valid_count[track]++;
    if (first_valid[track] < 0) begin
      first_valid[track] = out_cycle;
    end
    if (lrst_deadline >= 0 && out_cycle > lrst_deadline) begin
      fail($sformatf("track %0d valid at cycle %0d, after the lane reset took effect", track,
                     out_cycle));
    end

    // Locked track: the sample is known
    if (locked[track]) begin
      index = frame - track_frame_offset[track];
      if (follow_sequence[track]) begin
        index = last_index[track] + 1;
        if (out_cycle > rephase_until) begin
          track_frame_offset[track] = int'(frame - index);
          follow_sequence[track] = 1'b0;
        end
      end
      last_index[track] = index;
      found = sample_readers(track, index, readers, pin_time);
      if (!found) begin
        fail($sformatf("track %0d at cycle %0d: sample %0d never reached the pins", track,
                       out_cycle, index));
      end else begin
        check_latency(track, out_cycle, index);
        if (!active_unknown[track] && known) begin
          checked_count[track]++;
        end
        if (!active_unknown[track] && known && !output_matches(track, index, data, 1'b1)) begin
          void'(expected_output(track, index, run_length[track], active_set[track][0], value));
          fail($sformatf("track %0d at cycle %0d (sample %0d, history %0d): got %0d, expected %0d",
                         track, out_cycle, index, run_length[track], $signed(data),
                         $signed(value)));
        end
        if (acceptance_on && !active_unknown[track] && known) begin
          measure_output(track, frame, index, data);
        end
      end
      log_output(track, out_cycle, index, data);
      run_length[track]++;
      return;
    end

    // New run: every sample that could be in flight is a candidate
    if (run_length[track] == 0) begin
      candidate_offset[track].delete();
      informative[track] = 0;
      for (longint back = -1; back <= 12; back++) begin
        found = sample_readers(track, frame - back, readers, pin_time);
        if (found) begin
          latency = (grid_time(16 * out_cycle) - pin_time) / period;
          if (latency >= 4.0 && latency <= 32.0) begin
            candidate_offset[track].push_back(int'(back));
          end
        end
      end
    end
    if (!active_unknown[track] && known) begin
      for (int candidate = 0; candidate < candidate_offset[track].size(); candidate++) begin
        if (output_matches(track, frame - candidate_offset[track][candidate], data, 1'b0)) begin
          kept.push_back(candidate_offset[track][candidate]);
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("track %0d at cycle %0d: output %0d matches no sample near the pins%s",
                       track, out_cycle, $signed(data), near_samples(track, out_cycle)));
      end
      if (!weights_zero(track)) begin
        informative[track]++;
      end
      candidate_offset[track] = kept;
    end
    log_output(track, out_cycle, -1, data);
    run_length[track]++;
    if (candidate_offset[track].size() == 1 && informative[track] >= 4) begin
      last_index[track] = frame - candidate_offset[track][0];
      lock_track(track, candidate_offset[track][0], out_cycle);
      check_latency(track, out_cycle, frame - candidate_offset[track][0]);
    end
  endfunction

  // What the samples around an output would have given, for the error message
  function automatic string near_samples(int track, longint out_cycle);
    string text;
    bit [7:0] value;
    readers_t readers;
    real pin_time;
    longint frame;
    bit found;
    frame = frame_of(out_cycle);
    text = "";
    for (longint back = 0; back <= 8; back++) begin
      found = sample_readers(track, frame - back, readers, pin_time);
      if (!found) begin
        continue;
      end
      text = {text, $sformatf("; sample %0d at %0.1f cycles:", frame - back,
                              (grid_time(16 * out_cycle) - pin_time) / period)};
      for (int history = 0; history <= 2; history++) begin
        if (expected_output(track, frame - back, history, active_set[track][0], value)) begin
          text = {text, $sformatf(" %0d", $signed(value))};
        end
      end
    end
    return text;
  endfunction

  function automatic longint checked_total();
    longint sum;
    sum = 0;
    for (int track = 0; track < TRACKS; track++) begin
      sum += checked_count[track];
    end
    return sum;
  endfunction

  function automatic longint locks_total();
    longint sum;
    sum = 0;
    for (int track = 0; track < TRACKS; track++) begin
      sum += lock_count[track];
    end
    return sum;
  endfunction

  function automatic void invalid_output(int track);
    invalid_count[track]++;
    locked[track] = 1'b0;
    follow_sequence[track] = 1'b0;
    run_length[track] = 0;
    run_number[track]++;
    candidate_offset[track].delete();
  endfunction

  //--------------------------------------------------------------------------
  // Acceptance figures
  //--------------------------------------------------------------------------

  // The latency in samples of an output is its output frame m (the frame whose
  // tag-0 sample appears in cycle 4m) minus the number n of the ADC sample that
  // gives it its newest reader samples x_r[n], where the ADC array takes sample
  // n of every track at the start of cycle 4n and each lane forwards it after
  // a delay of its own.
  function automatic void accept_run_latency(int track, int samples);
    if (latency_samples_runs == 0) begin
      latency_samples_reference = samples;
      latency_samples_low = samples;
      latency_samples_high = samples;
    end
    latency_samples_runs++;
    if (samples < latency_samples_low) begin
      latency_samples_low = samples;
    end
    if (samples > latency_samples_high) begin
      latency_samples_high = samples;
    end
    if (samples != latency_samples_reference) begin
      fail($sformatf("acceptance: track %0d presents sample n in output frame n + %0d, the first aligned track in n + %0d",
                     track, samples, latency_samples_reference));
    end
  endfunction

  // Outputs from zero weights fit every sample and show no latency
  function automatic void measure_output(int track, longint frame, longint index, bit [7:0] data);
    if (!weights_zero(track) && output_matches(track, index, data, 1'b0)) begin
      latency_samples_outputs++;
    end
    classify_switch(track, frame, index, data);
  endfunction

  // A record opens when a transfer is accepted. Until its switch, the weights
  // in use are those of the switch still pending, if any, else the active ones.
  function automatic void open_switch(longint out_cycle);
    int slot;
    bit single;
    slot = switch_slot_next;
    switch_slot_next = (slot + 1) % SWITCH_SLOTS;
    if (switch_open[slot]) begin
      fail("acceptance: more weight switches in flight than the bench follows");
    end
    switch_open[slot] = 1'b1;
    switch_frame[slot] = -1;
    switch_first_frame[slot] = pending_frame >= 0 ? pending_frame : frame_of(out_cycle);
    single = 1'b1;
    for (int track = 0; track < TRACKS; track++) begin
      if (pending_frame >= 0) begin
        single &= pending_set[track].size() == 1;
        switch_old[slot][track] = pending_set[track][0];
      end else begin
        single &= active_set[track].size() == 1;
        switch_old[slot][track] = active_set[track][0];
      end
      single &= transfer_set[track].size() == 1;
      switch_new[slot][track] = transfer_set[track][0];
      switch_last_old[slot][track] = -1;
      switch_first_new[slot][track] = NEVER;
    end

    // Several candidates come only from an APB write racing a reload
    if (!single) begin
      switch_open[slot] = 1'b0;
      switch_waiting = -1;
      return;
    end
    switch_waiting = slot;
  endfunction

  function automatic void set_switch_frame(longint frame);
    if (switch_waiting >= 0) begin
      switch_frame[switch_waiting] = frame;
      switch_waiting = -1;
    end
  endfunction

  // A core reset clears the weights, and a switch across it cannot be judged
  function automatic void drop_switches();
    for (int slot = 0; slot < SWITCH_SLOTS; slot++) begin
      switch_open[slot] = 1'b0;
    end
    switch_waiting = -1;
  endfunction

  // An output shows the old or the new weights only where the two differ
  function automatic void classify_switch(int track, longint frame, longint index, bit [7:0] data);
    bit [7:0] old_value;
    bit [7:0] new_value;
    for (int slot = 0; slot < SWITCH_SLOTS; slot++) begin
      if (!switch_open[slot] || frame < switch_first_frame[slot]) begin
        continue;
      end
      if (switch_frame[slot] >= 0 && frame > switch_frame[slot] + SWITCH_AFTER) begin
        continue;
      end
      if (!expected_output(track, index, run_length[track], switch_old[slot][track], old_value) ||
          !expected_output(track, index, run_length[track], switch_new[slot][track], new_value) ||
          old_value == new_value) begin
        continue;
      end
      if (data == old_value && frame > switch_last_old[slot][track]) begin
        switch_last_old[slot][track] = frame;
      end
      if (data == new_value && frame < switch_first_new[slot][track]) begin
        switch_first_new[slot][track] = frame;
      end
    end
  endfunction

  // Each track's switch is placed at the frame nearest the interface's frame
  // that its outputs allow. A spread is then reported only where the outputs
  // show one.
  function automatic void evaluate_switch(int slot);
    longint named;
    longint last_old;
    longint first_new;
    longint estimate;
    longint earliest;
    longint latest;
    int     earliest_track;
    int     latest_track;
    int     seen;
    named = switch_frame[slot];
    earliest = named;
    latest = named;
    earliest_track = 0;
    latest_track = 0;
    seen = 0;
    for (int track = 0; track < TRACKS; track++) begin
      last_old = switch_last_old[slot][track];
      first_new = switch_first_new[slot][track];
      if (last_old >= 0 && first_new != NEVER) begin
        seen++;
        if (first_new == last_old + 1) begin
          switch_tracks_pinned++;
        end else begin
          switch_tracks_bracketed++;
        end
        if (last_old >= first_new) begin
          fail($sformatf("acceptance: track %0d used the old weights in output frame %0d, after the new ones in frame %0d",
                         track, last_old, first_new));
        end
      end
      estimate = named;
      if (estimate <= last_old) begin
        estimate = last_old + 1;
      end
      if (estimate > first_new) begin
        estimate = first_new;
      end
      if (estimate < earliest) begin
        earliest = estimate;
        earliest_track = track;
      end
      if (estimate > latest) begin
        latest = estimate;
        latest_track = track;
      end
    end
    switches_evaluated++;
    if (seen == TRACKS) begin
      switches_counted++;
    end
    if (latest - earliest > switch_spread_worst) begin
      switch_spread_worst = latest - earliest;
    end
    if (latest != earliest) begin
      fail($sformatf("acceptance: one weight switch reaches track %0d in output frame %0d and track %0d in frame %0d",
                     earliest_track, earliest, latest_track, latest));
    end else if (earliest != named) begin
      fail($sformatf("acceptance: every track switched in output frame %0d, the interface names frame %0d",
                     earliest, named));
    end
  endfunction

  function automatic void close_switches(longint out_cycle);
    for (int slot = 0; slot < SWITCH_SLOTS; slot++) begin
      if (switch_open[slot] && switch_frame[slot] >= 0 &&
          frame_of(out_cycle) > switch_frame[slot] + SWITCH_AFTER) begin
        evaluate_switch(slot);
        switch_open[slot] = 1'b0;
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Servo
  //--------------------------------------------------------------------------

  typedef enum {SERVO_IDLE, SERVO_RANDOM, SERVO_LIST} servo_mode_t;

  servo_mode_t servo_mode;
  int          servo_offset_low;
  int          servo_offset_high;
  int          servo_tilt_low;
  int          servo_tilt_high;
  int          servo_list_offset [$];
  int          servo_list_tilt [$];
  bit          servo_accepted;
  bit          servo_ready_seen;
  bit          ready_rise_allowed;
  longint      transfer_count;
  int          servo_latency_worst;
  longint      switch_count;

  function automatic void drive_servo();
    if (servo_valid && !servo_accepted) begin
      return;
    end
    servo_valid = 1'b0;
    servo_accepted = 1'b0;
    if (servo_mode == SERVO_RANDOM) begin
      servo_valid = 1'b1;
      servo_offset = 12'(random_range(servo_offset_low, servo_offset_high));
      servo_tilt = 10'(random_range(servo_tilt_low, servo_tilt_high));
    end else if (servo_mode == SERVO_LIST && servo_list_offset.size() > 0) begin
      servo_valid = 1'b1;
      servo_offset = 12'(servo_list_offset.pop_front());
      servo_tilt = 10'(servo_list_tilt.pop_front());
    end
  endfunction

  function automatic void sample_servo(longint out_cycle);
    bit ready;
    int latency;
    if ($isunknown(servo_ready)) begin
      if (checks_on && crst_n) begin
        fail("servo_ready is unknown");
      end
      servo_ready_seen = 1'b0;
      return;
    end
    ready = servo_ready;

    // Rising edge: new weights are active
    if (ready && !servo_ready_seen) begin
      promote_weights(frame_of(out_cycle));
      if (transfer_pending) begin
        latency = int'(out_cycle - transfer_edge);
        if (latency > servo_latency_worst) begin
          servo_latency_worst = latency;
        end
        if (latency > SERVO_LATENCY_MAX_CYCLES) begin
          fail($sformatf("servo latency %0d cycles", latency));
        end
        if (slot_of(out_cycle + 6) != 0) begin
          fail($sformatf("servo_ready rose at cycle %0d, whose tag-0 output 6 cycles later is not a frame start",
                         out_cycle));
        end
        pending_frame = frame_of(out_cycle + 6);
        for (int track = 0; track < TRACKS; track++) begin
          pending_set[track] = transfer_set[track];
          pending_unknown[track] = transfer_unknown[track];
          pending_unused[track] = transfer_unused[track];
        end
        transfer_pending = 1'b0;
        switch_count++;
        if (acceptance_on) begin
          set_switch_frame(pending_frame);
        end
      end else if (ready_rise_allowed) begin
        ready_rise_allowed = 1'b0;
        if (slot_of(out_cycle) != 2) begin
          fail($sformatf("servo_ready rose after reset at cycle %0d, not at a frame boundary",
                         out_cycle));
        end
      end else if (checks_on && !core_in_reset) begin
        fail($sformatf("servo_ready rose at cycle %0d with no transfer pending", out_cycle));
      end
    end
    if (ready && transfer_pending && out_cycle == transfer_edge) begin
      fail("servo_ready did not fall at the transfer");
    end
    servo_ready_seen = ready;
  endfunction

  // Inputs driven now are taken at the next edge, with the ready just sampled
  function automatic void accept_servo(longint out_cycle);
    if (servo_ready_seen && servo_valid === 1'b1 && crst_n) begin
      servo_accepted = 1'b1;
      transfer_count++;
      record_transfer(out_cycle + 1, int'(servo_offset), int'($signed(servo_tilt)));
      if (acceptance_on) begin
        open_switch(out_cycle);
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // cclk, frame reference and per-cycle checks
  //--------------------------------------------------------------------------

  bit     frame_ref_on;
  real    crst_fall_time;
  real    prst_fall_time;
  bit     core_in_reset;
  longint core_reset_cycle;
  longint window_valid;
  longint window_cycles;
  bit     window_on;

  function automatic void drive_cycle(longint out_cycle);
    frame_ref = frame_ref_on && ((out_cycle - frame_phase) % 4 == 0);
    drive_servo();
    accept_servo(out_cycle);
  endfunction

  function automatic void sample_cycle(longint out_cycle);
    int tag;
    int expected_tag;
    int track;
    bit valid;
    bit [7:0] data;
    sample_servo(out_cycle);
    promote_weights(frame_of(out_cycle));
    if (!checks_on) begin
      return;
    end
    if (core_in_reset && out_cycle > core_reset_cycle + 3) begin
      if (out_valid !== 8'h00) begin
        fail($sformatf("out_valid %b while crst_n is low", out_valid));
      end
      if (servo_ready !== 1'b0) begin
        fail("servo_ready high while crst_n is low");
      end
    end
    if (core_in_reset && out_cycle > core_reset_cycle + 3 && pending_frame < 0) begin
      clear_weights();
    end
    if (out_cycle <= quiet_until && out_valid !== 8'h00) begin
      fail($sformatf("out_valid %b in cycle %0d, within %0d cycles of the end of a reset", out_valid,
                     out_cycle, QUIET_CYCLES));
    end
    expected_tag = slot_tag(slot_of(out_cycle));
    for (int combiner = 0; combiner < COMBINERS; combiner++) begin
      if ($isunknown(out_valid[combiner])) begin
        fail($sformatf("out_valid[%0d] is unknown", combiner));
        continue;
      end
      valid = out_valid[combiner];
      tag = int'(out_tag[2*combiner +: 2]);
      data = out_data[8*combiner +: 8];
      if (tags_checked && out_cycle >= tag_check_from && out_tag[2*combiner +: 2] !== 2'(expected_tag)) begin
        fail($sformatf("combiner %0d tag %0d in cycle %0d, expected %0d", combiner, tag,
                       out_cycle, expected_tag));
      end
      if (!valid) begin
        if (out_data[8*combiner +: 8] !== 8'h00) begin
          fail($sformatf("combiner %0d data %h while out_valid is low", combiner,
                         out_data[8*combiner +: 8]));
        end
        if (out_cycle > rephase_until) begin
          invalid_output(4 * combiner + expected_tag);
        end
        continue;
      end
      if ($isunknown(out_tag[2*combiner +: 2])) begin
        fail($sformatf("combiner %0d presents an unknown tag", combiner));
        continue;
      end
      track = 4 * combiner + tag;

      // Weights from table words never written give unknown data
      if ($isunknown(out_data[8*combiner +: 8])) begin
        if (active_unused[track]) begin
          unknown_unused++;
        end else if (!active_unknown[track]) begin
          fail($sformatf("track %0d presents unknown data in cycle %0d (run %0d, %s)", track,
                         out_cycle, run_length[track], locked[track] ? "aligned" : "aligning"));
        end
        valid_output(track, out_cycle, data, 1'b0);
        continue;
      end
      if (window_on) begin
        window_valid++;
      end
      valid_output(track, out_cycle, data, 1'b1);
    end
    if (window_on) begin
      window_cycles++;
    end
    close_switches(out_cycle);
  endfunction

  // No servo transfer may complete at an edge once crst_n has fallen. In
  // test_mode a reset acts only on a clock edge, so the rule is left out.
  function automatic void check_servo_edge();
    if (checks_on && !test_mode && crst_n === 1'b0 && crst_fall_time < $realtime &&
        servo_ready !== 1'b0) begin
      fail("servo_ready high at a cclk edge while crst_n is low");
    end
  endfunction

  initial begin : core_clock
    cclk = 1'b0;
    cycle = -1;
    #0.001;
    for (longint index = 0; !finished; index++) begin
      wait_until(grid_time(16 * index));
      check_servo_edge();
      cclk = 1'b1;
      cycle = index;
      wait_until(grid_time(16 * index + 8));
      cclk = 1'b0;
      sample_cycle(index);
      drive_cycle(index);
    end
  end

  //--------------------------------------------------------------------------
  // APB
  //--------------------------------------------------------------------------

  localparam real PCLK_PERIOD = 10.0;


  initial begin : apb_clock
    pclk = 1'b0;
    #3.217;
    while (!finished) begin
      check_apb_edge();
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD * 0.4);
      check_apb_outputs();
      #(PCLK_PERIOD * 0.1);
    end
  end

  // At the pclk edge itself, so that a prst_n that falls late in the cycle
  // counts too
  function automatic void check_apb_edge();
    if (checks_on && prst_n === 1'b0 && prst_fall_time < $realtime && apb_ready !== 1'b0) begin
      fail("apb_ready high at a pclk edge while prst_n is low");
    end
  endfunction

  // Sampled just before each pclk edge
  function automatic void check_apb_outputs();
    if (!checks_on) begin
      return;
    end
    if (!prst_n) begin
      if (apb_ready !== 1'b0) begin
        fail("apb_ready high while prst_n is low");
      end
      return;
    end
    if ($isunknown({apb_ready, apb_slverr})) begin
      fail("apb_ready or apb_slverr is unknown");
      return;
    end
    if (!(apb_sel && apb_enable && apb_ready && !apb_write && !apb_slverr) && apb_rdata !== 32'h0) begin
      fail($sformatf("apb_rdata %h outside a completing read", apb_rdata));
    end
  endfunction

  bit        held_low_valid;
  bit [31:0] held_low;
  bit        apb_trace;

  function automatic bit is_weight_address(bit [15:0] address);
    return address >= 16'h2000 && address < 16'h4000;
  endfunction

  // One process runs every APB transfer, so that its code exists once; a
  // prst_n during a transfer abandons it
  bit        request_pending;
  bit        request_write;
  bit [15:0] request_address;
  bit [31:0] request_wdata;
  bit [3:0]  request_strobes;
  bit [31:0] answer_rdata;
  bit        answer_slverr;
  bit        answer_completed;

  initial begin : apb_master
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      serve_transfer(request_write, request_address, request_wdata, request_strobes, answer_rdata,
                     answer_slverr, answer_completed);
      request_pending = 1'b0;
    end
  end

  task automatic serve_transfer(bit write, bit [15:0] address, bit [31:0] wdata, bit [3:0] strobes,
                                output bit [31:0] rdata, output bit slverr, output bit completed);
    int waits;
    bit ready;
    int partition;
    int bank;
    int word;
    rdata = '0;
    slverr = 1'b0;
    completed = 1'b0;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : 32'(random32());
    apb_strb = write ? strobes : 4'b0000;
    apb_prot = 3'(random32());
    partition = int'(address[12:11]);
    bank = int'(address[10]);
    word = int'(address[9:3]);
    if (write && is_weight_address(address) && address[2] && strobes == 4'hF && held_low_valid) begin
      inflight_partition = partition;
      inflight_bank = bank;
      inflight_address = word;
      inflight_word = {wdata, held_low};
      inflight_valid = 1'b1;
    end
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      #(PCLK_PERIOD - 2.0);
      ready = (apb_ready === 1'b1);
      rdata = apb_rdata;
      slverr = apb_slverr;
      @(posedge pclk);
      if (!prst_n) begin
        break;
      end
      if (ready) begin
        completed = 1'b1;
        break;
      end
      waits++;
      if (waits > 300) begin
        fail($sformatf("APB %s at %h never completed", write ? "write" : "read", address));
        break;
      end
      #1;
    end
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    if (apb_trace) begin
      note($sformatf("APB %s %h data %h: completed %0d, slverr %0d, %0d waits",
                     write ? "write" : "read", address, write ? wdata : rdata, completed, slverr,
                     waits));
    end

    // Bench copy of the held half and the tables
    if (completed && write && is_weight_address(address) && strobes == 4'hF) begin
      if (!address[2]) begin
        if (!slverr) begin
          held_low = wdata;
          held_low_valid = 1'b1;
        end
      end else begin
        if (!slverr) begin
          if (!held_low_valid) begin
            fail($sformatf("high half at %h accepted with no low half held", address));
          end
          table_word[partition][bank][word] = {wdata, held_low};
          table_known[partition][bank][word] = 1'b1;
        end
        held_low_valid = 1'b0;
      end
    end
    inflight_valid = 1'b0;
  endtask

  // Test procedures set these levels, and only this process drives the reset
  // pins, because a simulator may not propagate a pin written inside a class
  bit   crst_level;
  bit   prst_level;
  bit   lrst_level;
  event reset_change;

  initial begin : reset_pins
    forever begin
      @(reset_change);
      if (crst_n !== 1'b0 && !crst_level) begin
        crst_fall_time = $realtime;
      end
      if (prst_n !== 1'b0 && !prst_level) begin
        prst_fall_time = $realtime;
      end
      crst_n = crst_level;
      prst_n = prst_level;
      lrst_n = lrst_level;
    end
  end

  // Test procedures live in a class, whose methods the simulators compile once
  // instead of copying them into every caller
  class bench_sequence;

    function new();
      upper_band = 1'b0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        capture_first[partition] = -1;
        for (int word = 0; word < 256; word++) begin
          buffer_known[partition][word] = 1'b0;
          buffer_word[partition][word] = '0;
        end
      end
    endfunction

    task automatic wait_cycles(int count);
      repeat (count) @(posedge cclk);
    endtask

    task automatic apb_transfer(bit write, bit [15:0] address, bit [31:0] wdata, bit [3:0] strobes,
                                output bit [31:0] rdata, output bit slverr, output bit completed);
      wait (!request_pending);
      request_write = write;
      request_address = address;
      request_wdata = wdata;
      request_strobes = strobes;
      request_pending = 1'b1;
      wait (!request_pending);
      rdata = answer_rdata;
      slverr = answer_slverr;
      completed = answer_completed;
    endtask

    task automatic apb_read(bit [15:0] address, output bit [31:0] rdata, output bit slverr);
      bit completed;
      apb_transfer(1'b0, address, '0, 4'h0, rdata, slverr, completed);
    endtask

    task automatic apb_write_word(bit [15:0] address, bit [31:0] wdata, output bit slverr);
      bit completed;
      bit [31:0] rdata;
      apb_transfer(1'b1, address, wdata, 4'hF, rdata, slverr, completed);
    endtask

    // An access that must succeed
    task automatic reg_read(bit [15:0] address, output bit [31:0] rdata);
      bit slverr;
      apb_read(address, rdata, slverr);
      if (slverr) begin
        fail($sformatf("read of %h ended with apb_slverr", address));
      end
    endtask

    task automatic reg_write(bit [15:0] address, bit [31:0] wdata);
      bit slverr;
      apb_write_word(address, wdata, slverr);
      if (slverr) begin
        fail($sformatf("write of %h ended with apb_slverr", address));
      end
    endtask

    task automatic wait_core_ready();
      bit [31:0] status;
      for (int attempt = 0; attempt < 200; attempt++) begin
        reg_read(ADDR_STATUS, status);
        if (status[0]) begin
          return;
        end
      end
      fail("STATUS.core_ready never rose");
    endtask

    task automatic write_table_word(int partition, int bank, int address, bit [63:0] word);
      reg_write(weight_apb_address(partition, bank, address, 0), word[31:0]);
      reg_write(weight_apb_address(partition, bank, address, 1), word[63:32]);
    endtask

    function automatic bit [63:0] random_weight_word(int magnitude);
      weight_set_t set;
      set = '0;
      for (int reader = 0; reader < READERS; reader++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          set = set_weight(set, reader, tap, random_range(-magnitude, magnitude - 1));
        end
      end
      return {1'(random32()), set};
    endfunction

    // Writes bins low to high of the listed tracks
    task automatic load_bins(int tracks [$], int bin_low, int bin_high, int magnitude);
      int partition;
      int local_track;
      foreach (tracks[entry]) begin
        partition = tracks[entry] / 8;
        local_track = tracks[entry] % 8;
        for (int bin = bin_low; bin <= bin_high; bin++) begin
          write_table_word(partition, bin % 2, bank_address(local_track, bin >> 1),
                           random_weight_word(magnitude));
        end
      end
    endtask

    function automatic void all_tracks(ref int tracks [$]);
      tracks.delete();
      for (int track = 0; track < TRACKS; track++) begin
        tracks.push_back(track);
      end
    endfunction

    //--------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------

    task automatic assert_core_reset();
      crst_level = 1'b0;
      ->reset_change;
      core_in_reset = 1'b1;
      core_reset_cycle = cycle;
      transfer_pending = 1'b0;
      for (int track = 0; track < TRACKS; track++) begin
        if (pending_frame >= 0) begin
          for (int candidate = 0; candidate < pending_set[track].size(); candidate++) begin
            active_set[track].push_back(pending_set[track][candidate]);
          end
        end
        active_set[track].push_back('0);
      end
      pending_frame = -1;
      tags_checked = 1'b0;
      held_low_valid = 1'b0;
      drop_switches();
    endtask

    task automatic release_core_reset();
      clear_weights();
      crst_level = 1'b1;
      ->reset_change;
      core_in_reset = 1'b0;
      ready_rise_allowed = 1'b1;
      servo_ready_seen = 1'b0;
      tag_check_from = cycle + 16;
      tags_checked = 1'b1;
      watch_restart();
    endtask

    task automatic pulse_core_reset(int hold_cycles);
      #(random_range(1, 800) / 1000.0);
      assert_core_reset();
      wait_cycles(hold_cycles);
      #(random_range(1, 800) / 1000.0);
      release_core_reset();
    endtask

    task automatic pulse_lane_reset(int hold_cycles);
      #(random_range(1, 800) / 1000.0);
      lrst_level = 1'b0;
      ->reset_change;
      lrst_deadline = cycle + 24;
      wait_cycles(hold_cycles);
      #(random_range(1, 800) / 1000.0);
      lrst_level = 1'b1;
      ->reset_change;
      lrst_deadline = -1;
      watch_restart();
    endtask

    task automatic pulse_apb_reset(int hold_pclk);
      @(posedge pclk);
      #(random_range(100, 9000) / 1000.0);
      prst_level = 1'b0;
      ->reset_change;
      held_low_valid = 1'b0;
      repeat (hold_pclk) @(posedge pclk);
      #(random_range(100, 9000) / 1000.0);
      prst_level = 1'b1;
      ->reset_change;
    endtask

    // All three resets low together, as at power-up; clears the kept registers
    task automatic full_reset();
      lrst_level = 1'b0;
      ->reset_change;
      prst_level = 1'b0;
      ->reset_change;
      held_low_valid = 1'b0;
      assert_core_reset();
      for (int track = 0; track < TRACKS; track++) begin
        reference_valid[track] = 1'b0;
      end
      wait_cycles(60);
      #(random_range(1, 800) / 1000.0);
      prst_level = 1'b1;
      ->reset_change;
      #(random_range(1, 800) / 1000.0);
      release_core_reset();
      #(random_range(1, 800) / 1000.0);
      lrst_level = 1'b1;
      ->reset_change;
    endtask

    //--------------------------------------------------------------------------
    // Test helpers
    //--------------------------------------------------------------------------

    // Lanes spread over at most two cycles, so every sample set lies in one window
    task automatic place_lanes(int base16, int spread16, bit exact);
      for (int lane = 0; lane < LANES; lane++) begin
        phase16[lane] = base16 + (lane == 0 ? 0 : random_range(0, spread16));
        phase_ps[lane] = 0.0;
        if (!exact) begin
          phase16[lane] = (phase16[lane] / 16) * 16 + 8;
        end
        duty[lane] = random_range(450, 550) / 1000.0;
      end
      if (exact && spread16 > 0) begin
        phase16[LANES - 1] = base16 + spread16;
        if ((base16 + 15) / 16 * 16 <= base16 + spread16) begin
          phase16[1] = (base16 + 15) / 16 * 16;
        end
      end
    endtask

    task automatic jitter_lanes(int picoseconds);
      for (int lane = 0; lane < LANES; lane++) begin
        phase_ps[lane] = real'(random_range(-picoseconds, picoseconds));
      end
    endtask

    function automatic bit all_locked(bit [TRACKS-1:0] mask);
      for (int track = 0; track < TRACKS; track++) begin
        if (mask[track] && !locked[track]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    task automatic wait_locked(bit [TRACKS-1:0] mask, int limit_cycles, string context_name);
      for (int waited = 0; waited < limit_cycles; waited += 4) begin
        if (all_locked(mask)) begin
          return;
        end
        wait_cycles(4);
      end
      for (int track = 0; track < TRACKS; track++) begin
        if (mask[track] && !locked[track]) begin
          fail($sformatf("%s: track %0d not aligned after %0d cycles (valid %0d, candidates %0d)",
                         context_name, track, limit_cycles, valid_count[track],
                         candidate_offset[track].size()));
          return;
        end
      end
    endtask

    // Tracks whose lanes lie within two cycles must share one output frame
    task automatic check_common_frame(bit [TRACKS-1:0] mask, string context_name);
      int first;
      first = -1;
      for (int track = 0; track < TRACKS; track++) begin
        if (!mask[track] || !locked[track]) begin
          continue;
        end
        if (first < 0) begin
          first = track;
        end else if (track_frame_offset[track] != track_frame_offset[first]) begin
          fail($sformatf("%s: track %0d leaves in frame %0d, track %0d in %0d", context_name,
                         track, track_frame_offset[track], first, track_frame_offset[first]));
        end
      end
    endtask

    // The cclk cycle in which a lane's rising edges fall, or -1 for a lane
    // whose edges come within its jitter of a cclk edge
    function automatic int edge_cycle(int lane);
      real position;
      real margin_ps;
      position = real'(phase16[lane]) / 16.0 + phase_ps[lane] / (period * 1000.0);
      margin_ps = (position - $floor(position)) * period * 1000.0;
      if (margin_ps > period * 500.0) begin
        margin_ps = period * 1000.0 - margin_ps;
      end
      if (margin_ps < real'(edge_jitter_ps[lane] + 5)) begin
        return -1;
      end
      return ((int'($floor(position)) % 4) + 4) % 4;
    endfunction

    // After crst_n alone, lanes whose edges fall in one cclk cycle and that
    // keep one offset measure alike, so their first outputs share a frame
    task automatic check_common_start(bit [TRACKS-1:0] mask, string context_name);
      bit [31:0] kept0;
      bit [31:0] kept1;
      int group [LANES];
      int frame [LANES];
      read_kept(kept0, kept1);
      for (int lane = 0; lane < LANES; lane++) begin
        group[lane] = -1;
        if (!mask[2 * lane] || !mask[2 * lane + 1] || !lane_running[lane] || edge_cycle(lane) < 0 ||
            first_valid[2 * lane] < 0) begin
          continue;
        end
        group[lane] = 16 * edge_cycle(lane) + lane_field(kept0, kept1, lane);
        frame[lane] = int'(frame_of(first_valid[2 * lane]));
        if (frame_of(first_valid[2 * lane + 1]) != frame[lane]) begin
          fail($sformatf("%s: tracks %0d and %0d of one lane start in frames %0d and %0d", context_name,
                         2 * lane, 2 * lane + 1, frame[lane], frame_of(first_valid[2 * lane + 1])));
        end
        for (int other = 0; other < lane; other++) begin
          if (group[other] == group[lane] && frame[other] != frame[lane]) begin
            fail($sformatf("%s: lanes %0d and %0d share a cycle and an offset, but start in frames %0d and %0d",
                           context_name, other, lane, frame[other], frame[lane]));
            break;
          end
        end
      end
    endtask

    task automatic keep_reference(bit [TRACKS-1:0] mask);
      for (int track = 0; track < TRACKS; track++) begin
        if (mask[track] && locked[track]) begin
          reference_valid[track] = 1'b1;
          reference_offset[track] = track_frame_offset[track];
        end
      end
    endtask

    // All three resets low together; the caller places the lanes while they
    // are held
    task automatic hold_all_resets();
      lrst_level = 1'b0;
      ->reset_change;
      prst_level = 1'b0;
      ->reset_change;
      held_low_valid = 1'b0;
      assert_core_reset();
      for (int track = 0; track < TRACKS; track++) begin
        reference_valid[track] = 1'b0;
      end
    endtask

    task automatic release_all_resets();
      wait_cycles(50);
      prst_level = 1'b1;
      ->reset_change;
      #(random_range(1, 800) / 1000.0);
      release_core_reset();
      #(random_range(1, 800) / 1000.0);
      lrst_level = 1'b1;
      ->reset_change;
    endtask

    // Lanes at random within 1.35 cycles, kept a sixteenth of a cycle off
    // the cclk edges so that every measurement gives the same slot
    function automatic void place_within(int base16, int spread16);
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane_phase(lane, base16 + random_range(0, spread16), 0);
        if (phase16[lane] % 16 == 0) begin
          phase16[lane]++;
        end
      end
    endfunction

    // After remeasure or a cleared offset a lane measures for 16 transitions
    // (at most 80 cycles after its first), the window is decided 256 cycles
    // after the first report, and the bench locks a track after four more
    // frames: about 360 cycles after the write reaches cclk. The bound is
    // three times that, and a lane left without an offset never returns.
    localparam int REALIGN_CYCLES = 1200;

    task automatic realign_all(string context_name);
      bit [31:0] aligned;
      wait_locked(ALL_TRACKS, REALIGN_CYCLES, context_name);
      reg_read(ADDR_LANE_ALIGNED, aligned);
      if (aligned[15:0] != 16'hFFFF) begin
        fail($sformatf("%s: LANE_ALIGNED %h", context_name, aligned));
      end
    endtask

    // Every track presents sample n in output frame n + samples
    task automatic check_latency_samples(int samples, string context_name);
      for (int track = 0; track < TRACKS; track++) begin
        if (locked[track] && track_frame_offset[track] != samples) begin
          fail($sformatf("%s: track %0d presents sample n in output frame n + %0d, expected n + %0d",
                         context_name, track, track_frame_offset[track], samples));
        end
      end
    endtask

    function automatic longint invalid_sum(bit [TRACKS-1:0] mask);
      longint sum;
      sum = 0;
      for (int track = 0; track < TRACKS; track++) begin
        if (mask[track]) begin
          sum += invalid_count[track];
        end
      end
      return sum;
    endfunction

    function automatic bit [TRACKS-1:0] lane_tracks(int lane);
      bit [TRACKS-1:0] mask;
      mask = '0;
      mask[2*lane] = 1'b1;
      mask[2*lane + 1] = 1'b1;
      return mask;
    endfunction

    localparam bit [TRACKS-1:0] ALL_TRACKS = '1;

    task automatic start_random_servo(int offset_low, int offset_high, int tilt_low, int tilt_high);
      servo_offset_low = offset_low;
      servo_offset_high = offset_high;
      servo_tilt_low = tilt_low;
      servo_tilt_high = tilt_high;
      servo_mode = SERVO_RANDOM;
    endtask

    task automatic wait_transfers(int count);
      longint target;
      target = switch_count + count;
      for (int waited = 0; switch_count < target; waited++) begin
        wait_cycles(1);
        if (waited > 40 * count + 200) begin
          fail("servo transfers stalled");
          return;
        end
      end
    endtask

    // The first power-up of every run
    task automatic power_up();
      wait_cycles(2);
      checks_on = 1'b1;
      full_reset();
      wait_core_ready();
    endtask

    //--------------------------------------------------------------------------
    // Runs
    //--------------------------------------------------------------------------

    // All 16 lanes, back-to-back servo updates and weights from APB-loaded tables
    task automatic run_workload();
      int tracks [$];
      longint start_valid;
      longint start_cycle;
      real window_start;
      all_tracks(tracks);
      load_bins(tracks, 8, 12, 24);
      set_lanes(1'b1);
      start_random_servo(1064, 1495, -40, 40);
      wait_locked(ALL_TRACKS, 1500, "workload");
      check_common_frame(ALL_TRACKS, "workload");
      keep_reference(ALL_TRACKS);
      compare_reference = 1'b1;
      start_valid = invalid_sum(ALL_TRACKS);
      window_valid = 0;
      window_cycles = 0;
      window_start = $realtime;
      window_on = 1'b1;
      wait_cycles(2400);
      window_on = 1'b0;
      if (invalid_sum(ALL_TRACKS) != start_valid) begin
        fail("a track lost a sample during the measurement window");
      end
      if (switch_count < 80) begin
        fail($sformatf("only %0d weight switches", switch_count));
      end
      note($sformatf("%0d switches, latency %0.2f to %0.2f cycles", switch_count, latency_best,
                     latency_worst));
      $display("FIGURE track_samples_per_cycle %0.3f", real'(window_valid) / real'(window_cycles));
      $display("FIGURE servo_latency_cycles %0d", servo_latency_worst);
      $display("FIGURE power_from_ns %0.1f", window_start);
      $display("FIGURE power_to_ns %0.1f", $realtime);
    endtask

    // Lane phases over every sixteenth of a cycle, with repeated single resets
    task automatic run_phases();
      int tracks [$];
      int base16;
      all_tracks(tracks);
      load_bins(tracks, 4, 5, 24);
      set_lanes(1'b1);
      start_random_servo(520, 630, -8, 8);
      for (int step = 0; step < 16; step++) begin
        base16 = 16 * (step % 4) + step;
        lrst_level = 1'b0;
        ->reset_change;
        prst_level = 1'b0;
        ->reset_change;
        assert_core_reset();
        place_lanes(base16, (step % 3 == 0) ? 32 : random_range(8, 32), 1'b1);
        for (int track = 0; track < TRACKS; track++) begin
          reference_valid[track] = 1'b0;
        end
        wait_cycles(50);
        prst_level = 1'b1;
        ->reset_change;
        #(random_range(1, 800) / 1000.0);
        release_core_reset();
        #(random_range(1, 800) / 1000.0);
        lrst_level = 1'b1;
        ->reset_change;
        wait_locked(ALL_TRACKS, 1200, $sformatf("phase step %0d", step));
        check_common_frame(ALL_TRACKS, $sformatf("phase step %0d", step));
        keep_reference(ALL_TRACKS);
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          jitter_lanes(4);
          pulse_core_reset(random_range(5, 9));
          wait_locked(ALL_TRACKS, 600, $sformatf("phase step %0d after crst_n", step));
          check_common_start(ALL_TRACKS, $sformatf("phase step %0d after crst_n", step));
          jitter_lanes(4);
          pulse_lane_reset(random_range(18, 26));
          wait_locked(ALL_TRACKS, 600, $sformatf("phase step %0d after lrst_n", step));
        end
        note($sformatf("phase step %0d: lanes from %0d/16 cycle, frame %0d", step, base16,
                       track_frame_offset[0]));
      end
    endtask

    // Lane phases move slowly, as with temperature, while the lanes run
    task automatic drift_lanes(real target_ps, real step_ps);
      bit moving;
      moving = 1'b1;
      while (moving) begin
        moving = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (phase_ps[lane] < target_ps - step_ps) begin
            phase_ps[lane] += step_ps;
            moving = 1'b1;
          end else if (phase_ps[lane] > target_ps + step_ps) begin
            phase_ps[lane] -= step_ps;
            moving = 1'b1;
          end else begin
            phase_ps[lane] = target_ps;
          end
        end
        wait_cycles(4);
      end
    endtask

    // Stops the servo once its last transfer has switched
    task automatic wait_servo_idle();
      servo_mode = SERVO_LIST;
      for (int waited = 0; servo_ready !== 1'b1 || servo_valid || transfer_pending || pending_frame >= 0;
           waited++) begin
        if (waited > 200) begin
          fail("the servo did not come to rest");
          return;
        end
        wait_cycles(1);
      end
    endtask

    // The new phase is set in the third cycle after a pulse, so the next pulse
    // comes shift cycles away from where the counter expects it
    task automatic rephase(int shift);
      while (((cycle - frame_phase) & 3) != 3) begin
        wait_cycles(1);
      end
      frame_phase = (frame_phase + shift) & 3;
      rephase_until = cycle + 24;
      tag_check_from = rephase_until + 4;
      for (int track = 0; track < TRACKS; track++) begin
        follow_sequence[track] = locked[track];
      end
      wait_cycles(25);
      output_phase = frame_phase;

      // One more frame, so that every track has shown whether it is valid
      wait_cycles(4);
    endtask

    task automatic read_kept(output bit [31:0] kept0, output bit [31:0] kept1);
      reg_read(ADDR_KEEP_OFFSET0, kept0);
      reg_read(ADDR_KEEP_OFFSET1, kept1);
    endtask

    task automatic check_kept(bit [31:0] kept0, bit [31:0] kept1, string context_name);
      bit [31:0] now0;
      bit [31:0] now1;
      read_kept(now0, now1);
      if (now0 != kept0 || now1 != kept1) begin
        fail($sformatf("%s: kept offsets %h %h, were %h %h", context_name, now1, now0, kept1, kept0));
      end
    endtask

    // Both halves of one weight word
    task automatic read_table_word(int partition, int bank, int address, output bit [63:0] word,
                                   output bit slverr);
      bit low_error;
      bit high_error;
      apb_read(weight_apb_address(partition, bank, address, 0), word[31:0], low_error);
      apb_read(weight_apb_address(partition, bank, address, 1), word[63:32], high_error);
      slverr = low_error || high_error;
    endtask

    // A high-half write still crossing into cclk when crst_n asserts
    task automatic write_pending_at_core_reset(int partition, int address);
      bit [31:0] rdata;
      bit slverr;
      bit completed;
      bit [63:0] old_word;
      bit [63:0] word;
      bit [63:0] after;

      // The table is not reset, so the word gets a known value first
      old_word = random_weight_word(24);
      write_table_word(partition, 0, address, old_word);
      read_table_word(partition, 0, address, after, slverr);
      if (slverr || after != old_word) begin
        fail($sformatf("weight word reads %h after writing %h", after, old_word));
      end

      // High half dropped by crst_n
      word = random_weight_word(24);
      reg_write(weight_apb_address(partition, 0, address, 0), word[31:0]);
      fork
        apb_transfer(1'b1, weight_apb_address(partition, 0, address, 1), word[63:32], 4'hF, rdata,
                     slverr, completed);
        begin
          repeat (2) @(posedge pclk);
          #2;
          assert_core_reset();
          wait_cycles(8);
          release_core_reset();
        end
      join
      if (!completed || !slverr) begin
        fail($sformatf("write pending at crst_n ended with completed %0d, slverr %0d", completed,
                       slverr));
      end
      wait_core_ready();
      read_table_word(partition, 0, address, after, slverr);
      if (slverr || (after != old_word && after != word)) begin
        fail($sformatf("word after a dropped write is %h, neither %h nor %h", after, old_word, word));
      end
      table_word[partition][0][address] = after;
      table_known[partition][0][address] = 1'b1;
    endtask

    // Resets of one domain alone in mid-traffic
    task automatic run_resets();
      int tracks [$];
      bit [31:0] kept0;
      bit [31:0] kept1;
      bit [31:0] rdata;
      bit [63:0] word;
      bit [63:0] old_word;
      bit slverr;
      bit completed;
      longint invalid_before;
      longint switches_before;
      int delay;
      int delays [$];
      int base_cycle;
      string context_name;
      all_tracks(tracks);
      load_bins(tracks, 2, 3, 24);
      set_lanes(1'b1);
      start_random_servo(260, 380, -4, 4);
      wait_locked(ALL_TRACKS, 1500, "resets");
      check_common_frame(ALL_TRACKS, "resets");
      keep_reference(ALL_TRACKS);
      read_kept(kept0, kept1);

      // lrst_n alone, then an access in the first pclk cycle after it. The
      // reset drops alignment without a lane error.
      reg_write(ADDR_LANE_ERR, 32'h0000_FFFF);
      reg_read(ADDR_LANE_ERR, rdata);
      if (rdata != 0) begin
        fail($sformatf("LANE_ERR %h with every lane aligned", rdata));
      end
      pulse_lane_reset(22);
      apb_read(ADDR_LANE_ALIGNED, rdata, slverr);
      if (slverr) begin
        fail("LANE_ALIGNED read right after lrst_n ended with apb_slverr");
      end
      wait_locked(ALL_TRACKS, 800, "after lrst_n");
      check_kept(kept0, kept1, "after lrst_n");
      reg_read(ADDR_LANE_ERR, rdata);
      if (rdata != 0) begin
        fail($sformatf("LANE_ERR %h after lrst_n alone", rdata));
      end

      // crst_n alone, then an access in the first pclk cycle after it
      pulse_core_reset(8);
      apb_read(ADDR_KEEP_OFFSET0, rdata, slverr);
      if (!slverr && rdata != kept0) begin
        fail($sformatf("KEEP_OFFSET0 right after crst_n reads %h, kept %h", rdata, kept0));
      end
      wait_core_ready();
      wait_locked(ALL_TRACKS, 800, "after crst_n");
      check_common_start(ALL_TRACKS, "after crst_n");
      check_kept(kept0, kept1, "after crst_n");

      // prst_n alone leaves the datapath running
      invalid_before = invalid_sum(ALL_TRACKS);
      switches_before = switch_count;
      pulse_apb_reset(6);
      apb_read(ADDR_ID, rdata, slverr);
      if (slverr || rdata != ID_VALUE) begin
        fail($sformatf("ID right after prst_n reads %h, slverr %0d", rdata, slverr));
      end
      wait_core_ready();
      wait_cycles(200);
      if (invalid_sum(ALL_TRACKS) != invalid_before) begin
        fail("prst_n alone interrupted the outputs");
      end
      if (switch_count < switches_before + 4) begin
        fail("prst_n alone stopped the servo path");
      end
      check_kept(kept0, kept1, "after prst_n");

      // A request pending at prst_n is abandoned, and the next ones work
      fork
        apb_transfer(1'b0, ADDR_KEEP_OFFSET1, '0, 4'h0, rdata, slverr, completed);
        begin
          repeat (2) @(posedge pclk);
          #2;
          prst_level = 1'b0;
          ->reset_change;
          held_low_valid = 1'b0;
          repeat (5) @(posedge pclk);
          #4.3;
          prst_level = 1'b1;
          ->reset_change;
        end
      join
      wait_core_ready();
      check_kept(kept0, kept1, "after a request dropped by prst_n");

      // Requests pending at crst_n, for both parities of the toggle pair
      write_pending_at_core_reset(1, 5);
      reg_read(ADDR_LANE_ALIGNED, rdata);
      write_pending_at_core_reset(2, 6);
      read_table_word(3, 1, 7, word, slverr);
      word = random_weight_word(24);
      write_table_word(3, 1, 7, word);
      read_table_word(3, 1, 7, old_word, slverr);
      if (old_word != word) begin
        fail($sformatf("weight word reads %h after writing %h", old_word, word));
      end
      wait_locked(ALL_TRACKS, 800, "after the pending writes");

      // A held low half never reaches a word across a reset
      for (int which = 0; which < 2; which++) begin
        read_table_word(0, 1, 9, word, slverr);
        old_word = word;
        reg_write(weight_apb_address(0, 1, 9, 0), ~old_word[31:0]);
        reg_read(ADDR_STATUS, rdata);
        if (!rdata[1]) begin
          fail("STATUS.low_held is low after a low-half write");
        end
        if (which == 0) begin
          pulse_apb_reset(5);
          wait_core_ready();
        end else begin
          pulse_core_reset(8);
          wait_core_ready();
        end
        reg_read(ADDR_STATUS, rdata);
        if (rdata[1]) begin
          fail("STATUS.low_held is still high after a reset");
        end
        apb_write_word(weight_apb_address(0, 1, 9, 1), ~old_word[63:32], slverr);
        if (!slverr) begin
          fail("a high half after a reset was accepted with no low half held");
        end
        read_table_word(0, 1, 9, word, slverr);
        if (word != old_word) begin
          fail($sformatf("word %h after a refused high half, was %h", word, old_word));
        end
      end
      wait_locked(ALL_TRACKS, 800, "after the held-half checks");

      // prst_n, then crst_n and lrst_n, after the lanes drift by part of a cycle
      invalid_before = invalid_sum(ALL_TRACKS);
      drift_lanes(0.6 * period * 1000.0, 8.0);
      if (invalid_sum(ALL_TRACKS) != invalid_before) begin
        fail("a drifting lane lost a sample");
      end
      pulse_apb_reset(5);
      pulse_core_reset(10);
      wait_core_ready();
      wait_locked(ALL_TRACKS, 800, "after prst_n, crst_n and a drift");
      check_kept(kept0, kept1, "after the drift");
      drift_lanes(-0.6 * period * 1000.0, 8.0);
      pulse_apb_reset(5);
      pulse_lane_reset(20);
      wait_core_ready();
      wait_locked(ALL_TRACKS, 800, "after prst_n, lrst_n and a drift");
      check_kept(kept0, kept1, "after the second drift");

      // crst_n, then remeasure, and lrst_n while the lanes wait for the new
      // window, its start swept over the time in which the lanes report
      // again. The lanes lie in three neighbouring cycles, and the window
      // must still come from all of them. The start counts from the first
      // output that the remeasure drops.
      compare_reference = 1'b0;
      for (int placement = 0; placement < 2; placement++) begin
        hold_all_resets();
        base_cycle = random_range(0, 3);
        for (int lane = 0; lane < LANES; lane++) begin
          set_lane_phase(lane, 16 * base_cycle + 14 + 10 * (lane % 3), 0);
        end
        release_all_resets();
        wait_core_ready();
        wait_locked(ALL_TRACKS, 1500, "lanes in three cycles");
        delays = '{138, 139, 140, 141, 142, 143, 144, 145};
        if (placement == 0) begin
          delays = '{60, 110, 138, 139, 140, 141, 142, 143, 144, 145, 200, 250};
        end
        foreach (delays[step]) begin
          delay = delays[step];
          context_name = $sformatf("lrst_n %0d cycles after a remeasure dropped the lanes", delay);
          pulse_core_reset(8);
          wait_core_ready();
          wait_locked(ALL_TRACKS, 800, "after crst_n, before remeasure");
          invalid_before = invalid_sum(ALL_TRACKS);
          fork
            reg_write(ADDR_KEEP_CTRL, 32'h0001_0002);
            begin
              while (invalid_sum(ALL_TRACKS) == invalid_before) begin
                wait_cycles(1);
              end
              wait_cycles(delay);
              pulse_lane_reset(24);
            end
          join
          realign_all(context_name);
          check_common_frame(ALL_TRACKS, context_name);
          check_window_rule(2, context_name);
        end
      end
      compare_reference = 1'b1;
      note($sformatf("resets: latency %0.2f to %0.2f cycles", latency_best, latency_worst));
    endtask

    // lclk[0] stopped and one lane clock started late
    task automatic run_lane_stop();
      localparam int LATE_LANE = 5;
      int tracks [$];
      bit [31:0] rdata;
      bit [TRACKS-1:0] others;
      bit [TRACKS-1:0] stopped;
      bit [31:0] phase0;
      bit [31:0] phase1;
      longint invalid_before;
      longint switches_before;
      longint release_cycle;
      int expected;
      int base_cycle;
      int shifts [3];
      longint track_invalid_before [TRACKS];
      string context_name;
      all_tracks(tracks);
      load_bins(tracks, 2, 3, 24);
      start_random_servo(260, 380, -4, 4);

      // The late lane is absent while the others align
      set_lanes(1'b1);
      lane_running[LATE_LANE] = 1'b0;
      full_reset();
      wait_core_ready();
      others = ALL_TRACKS & ~lane_tracks(LATE_LANE);
      wait_locked(others, 1500, "without the late lane");
      check_common_frame(others, "without the late lane");
      keep_reference(others);
      invalid_before = invalid_sum(others);
      lane_running[LATE_LANE] = 1'b1;
      wait_locked(ALL_TRACKS, 800, "late lane");
      check_common_frame(ALL_TRACKS, "late lane");
      if (invalid_sum(others) != invalid_before) begin
        fail("a late lane disturbed the others");
      end
      keep_reference(ALL_TRACKS);

      // lclk[0] stops: the other 30 tracks and the servo run on
      others = ALL_TRACKS & ~lane_tracks(0);
      invalid_before = invalid_sum(others);
      switches_before = switch_count;
      lane_running[0] = 1'b0;
      wait_cycles(400);
      if (locked[0] || locked[1]) begin
        fail("tracks 0 and 1 stay valid with lclk[0] stopped");
      end
      if (invalid_sum(others) != invalid_before) begin
        fail("stopping lclk[0] disturbed the other lanes");
      end
      if (switch_count < switches_before + 10) begin
        fail("the servo stalled with lclk[0] stopped");
      end
      reg_read(ADDR_LANE_ALIGNED, rdata);
      if (rdata[15:0] != 16'hFFFE) begin
        fail($sformatf("LANE_ALIGNED %h with lclk[0] stopped", rdata));
      end
      reg_read(ADDR_LANE_ERR, rdata);
      if (!rdata[0]) begin
        fail("LANE_ERR bit 0 not set after lclk[0] stopped");
      end
      reg_write(ADDR_LANE_ERR, 32'h0000_FFFF);
      reg_read(ADDR_LANE_ERR, rdata);
      if (rdata[15:1] != 0) begin
        fail($sformatf("LANE_ERR %h after clearing", rdata));
      end

      // crst_n while lclk[0] is absent: frame and servo come back without it
      pulse_core_reset(8);
      wait_core_ready();
      switches_before = switch_count;
      wait_locked(others, 800, "crst_n with lclk[0] stopped");
      check_common_start(others, "crst_n with lclk[0] stopped");
      wait_cycles(200);
      if (switch_count < switches_before + 4) begin
        fail("the servo did not restart with lclk[0] stopped");
      end

      // lclk[0] returns at its old phase and keeps its latency
      lane_running[0] = 1'b1;
      wait_locked(ALL_TRACKS, 800, "lclk[0] restarted");

      // frame_ref missing for a while, then back in phase
      invalid_before = invalid_sum(ALL_TRACKS);
      @(posedge cclk);
      frame_ref_on = 1'b0;
      wait_cycles(40);
      reg_read(ADDR_FRAME_STATUS, rdata);
      if (rdata[1:0] != 2'b01) begin
        fail($sformatf("FRAME_STATUS %h with frame_ref missing", rdata));
      end
      frame_ref_on = 1'b1;
      wait_cycles(40);
      reg_read(ADDR_FRAME_STATUS, rdata);
      if (rdata[1:0] != 2'b00) begin
        fail($sformatf("FRAME_STATUS %h after frame_ref returned in phase", rdata));
      end
      if (invalid_sum(ALL_TRACKS) != invalid_before) begin
        fail("a missing frame_ref interrupted the outputs");
      end

      // Every lane in the middle of one cycle, so that a release can be
      // placed against their edges
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane_phase(lane, mid_cycle_phase(3), 0);
      end
      full_reset();
      wait_core_ready();
      wait_locked(ALL_TRACKS, 1500, "lanes in slot 3");
      keep_reference(ALL_TRACKS);

      // Lanes 4p and 4p + 1 stop at whatever pointer they reached
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane % 4 < 2) begin
          lane_running[lane] = 1'b0;
        end
      end
      wait_cycles(40);
      reg_write(ADDR_LANE_ERR, 32'h0000_FFFF);

      // lrst_n ends 0.3 cycle after a cclk edge, and the stopped lanes start
      // 2.2 cycles later, between the second and third cclk edges after the
      // release. Their cclk side has just left reset there, and the pointer
      // they stopped at must not reach it.
      release_cycle = (cycle + 44) / 4 * 4;
      lrst_level = 1'b0;
      ->reset_change;
      lrst_deadline = cycle + 24;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane % 4 < 2) begin
          lane_start_time[lane] = grid_time(16 * release_cycle + 40) - 0.1;
          lane_running[lane] = 1'b1;
        end
      end
      wait_until(grid_time(16 * release_cycle) + 0.3 * period);
      lrst_level = 1'b1;
      ->reset_change;
      lrst_deadline = -1;
      watch_restart();
      wait_locked(ALL_TRACKS, 1200, "lanes started as lrst_n ended");
      reg_read(ADDR_LANE_ERR, rdata);
      if (rdata != 0) begin
        fail($sformatf("LANE_ERR %h after lane clocks started as lrst_n ended", rdata));
      end

      // Lanes 4p + 3 stop while they measure after crst_n. Their LANE_PHASE
      // fields keep the reset value, and the others read measured in slot 3.
      stopped = '0;
      pulse_core_reset(8);
      wait_cycles(30);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane % 4 == 3) begin
          lane_running[lane] = 1'b0;
          stopped |= lane_tracks(lane);
        end
      end
      wait_core_ready();
      wait_cycles(100);
      reg_read(ADDR_LANE_PHASE0, phase0);
      reg_read(ADDR_LANE_PHASE1, phase1);
      for (int lane = 0; lane < LANES; lane++) begin
        expected = lane % 4 == 3 ? 0 : 7;
        if (lane_field(phase0, phase1, lane) != expected) begin
          fail($sformatf("lane %0d LANE_PHASE field %h, expected %h", lane,
                         lane_field(phase0, phase1, lane), expected));
        end
      end
      check_common_start(ALL_TRACKS & ~stopped, "lanes stopped while measuring");
      for (int lane = 0; lane < LANES; lane++) begin
        lane_running[lane] = 1'b1;
      end
      wait_locked(ALL_TRACKS, 800, "lanes stopped while measuring");

      // frame_ref re-phased one cycle late, two late and one early, with the
      // lanes in the middle of two neighbouring cycles. A lane that stays
      // aligned must go on with its next samples, and every lane must come
      // back in one output frame. The servo rests, so that no weight switch
      // crosses a re-phase.
      hold_all_resets();
      base_cycle = random_range(0, 3);
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane_phase(lane, 16 * (base_cycle + random_range(0, 1)) + 8, 0);
      end
      release_all_resets();
      wait_core_ready();
      wait_locked(ALL_TRACKS, 1500, "lanes before the re-phases");
      compare_reference = 1'b0;
      shifts = '{1, 2, -1};
      foreach (shifts[position]) begin
        context_name = $sformatf("frame_ref re-phased by %0d cycles", shifts[position]);
        wait_servo_idle();
        wait_locked(ALL_TRACKS, 800, {context_name, ", before"});
        for (int track = 0; track < TRACKS; track++) begin
          track_invalid_before[track] = invalid_count[track];
        end
        rephase(shifts[position]);
        for (int track = 0; track < TRACKS; track++) begin
          if (invalid_count[track] == track_invalid_before[track]) begin
            fail($sformatf("%s: track %0d stayed valid", context_name, track));
          end
        end
        realign_all(context_name);
        check_common_frame(ALL_TRACKS, context_name);
        reg_read(ADDR_FRAME_STATUS, rdata);
        if (rdata[1:0] != 2'b10) begin
          fail($sformatf("%s: FRAME_STATUS %h", context_name, rdata));
        end
        start_random_servo(260, 380, -4, 4);
        wait_cycles(100);
      end
      compare_reference = 1'b1;
    endtask

    // Servo positions at the ends of the table
    task automatic servo_case(int offset, int tilt, string name);
      longint checked_before [2];
      checked_before[0] = checked_count[0];
      checked_before[1] = checked_count[31];
      servo_list_offset.push_back(offset);
      servo_list_tilt.push_back(tilt);
      note($sformatf("servo case %s: offset %0d, tilt %0d", name, offset, tilt));
      wait_transfers(1);
      wait_cycles(48);
      if (checked_count[0] == checked_before[0] || checked_count[31] == checked_before[1]) begin
        fail($sformatf("servo case %s: tracks 0 and 31 were not checked", name));
      end
    endtask

    task automatic run_servo_edges();
      int tracks [$];
      int edge_tracks [$];
      all_tracks(tracks);
      load_bins(tracks, 27, 31, 64);
      edge_tracks = '{0, 1, 30, 31};
      load_bins(edge_tracks, 0, 4, 64);
      set_lanes(1'b1);
      servo_mode = SERVO_LIST;
      servo_list_offset.push_back(28 * 128 + 64);
      servo_list_tilt.push_back(0);
      wait_locked(ALL_TRACKS, 1500, "servo_edges");
      servo_case(29 * 128 + 37, 0, "bin 29");
      servo_case(29 * 128, 0, "bin 29 fraction 0");
      servo_case(30 * 128 + 100, 0, "bin 30");
      servo_case(30 * 128 + 127, 0, "bin 30 fraction 127");
      servo_case(3968, 0, "position 3968");
      servo_case(3969, 0, "position 3969");
      servo_case(4095, 0, "offset 4095");
      servo_case(4095, 511, "offset 4095 tilt 511");
      servo_case(4095, -512, "offset 4095 tilt -512");
      servo_case(3800, 511, "bin 29 tilt 511");
      servo_case(3800, -512, "bin 29 tilt -512");
      servo_case(0, 511, "offset 0 tilt 511");
      servo_case(0, -512, "offset 0 tilt -512");
      servo_case(200, 511, "offset 200 tilt 511");
      servo_case(200, -512, "offset 200 tilt -512");
      for (int step = 0; step < 16; step++) begin
        servo_list_offset.push_back(random_range(3456, 4095));
        servo_list_tilt.push_back(random_range(-512, 511));
        wait_transfers(1);
        wait_cycles(24);
      end

      // servo_valid rises just after an edge with servo_ready high, and
      // crst_n falls before the next edge, swept over the cycle. That edge
      // must not take the transfer (check_servo_edge).
      for (int step = 0; step < 20; step++) begin
        wait_servo_idle();
        @(posedge cclk);
        #0.01;
        servo_valid = 1'b1;
        servo_offset = 12'(random_range(3456, 3900));
        servo_tilt = 10'(random_range(-512, 511));
        #((real'(step) + 0.5) / 20.0 * period - 0.01);
        assert_core_reset();
        wait_cycles(random_range(4, 7));
        #(random_range(1, 800) / 1000.0);
        release_core_reset();
      end
      servo_list_offset.push_back(28 * 128 + 64);
      servo_list_tilt.push_back(0);
      wait_servo_idle();
      wait_core_ready();
      wait_locked(ALL_TRACKS, 800, "after crst_n against servo transfers");
    endtask

    // Capture logs against the buffer contents
    typedef struct {
      int        partition;
      int        word;
      bit [31:0] value;
      longint    start_cycle;
      longint    end_cycle;
    } buffer_read_t;

    bit [31:0] buffer_word [PARTITIONS][256];
    bit        buffer_known [PARTITIONS][256];
    int        capture_first [PARTITIONS];

    function automatic bit [31:0] logged_word(int partition, int entry);
      return capture_word(capture_log[partition][entry].readers, capture_log[partition][entry].out);
    endfunction

    task automatic start_capture_log(int partition, int local_track);
      capture_log[partition].delete();
      capture_track[partition] = local_track;
      capture_logging[partition] = 1'b1;
      capture_first[partition] = -1;
    endtask

    // Word 0 is the first logged sample that leaves after the arm
    task automatic find_capture_start(int partition, longint arm_start, longint arm_end);
      bit [31:0] word;
      reg_read(capture_apb_address(partition, 0), word);
      capture_first[partition] = -1;
      for (int entry = 0; entry < capture_log[partition].size(); entry++) begin
        if (capture_log[partition][entry].out_cycle >= arm_start - 8 &&
            capture_log[partition][entry].out_cycle <= arm_end + 24 &&
            capture_log[partition][entry].index >= 0 && logged_word(partition, entry) == word) begin
          capture_first[partition] = entry;
          break;
        end
      end
      if (capture_first[partition] < 0) begin
        fail($sformatf("capture word 0 of partition %0d (%h) is no sample that left after the arm%s",
                       partition, word, capture_neighbours(word)));
      end
    endtask

    // Where the readers of a wrong capture word came from
    function automatic string capture_neighbours(bit [31:0] word);
      string text;
      text = "";
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < RING; slot++) begin
          if (ring_even[lane][slot] == word[25:8]) begin
            text = {text, $sformatf("; its readers are track %0d sample %0d", 2 * lane,
                                    ring_index[lane][slot])};
          end
          if (ring_odd[lane][slot] == word[25:8]) begin
            text = {text, $sformatf("; its readers are track %0d sample %0d", 2 * lane + 1,
                                    ring_index[lane][slot])};
          end
        end
      end
      return text;
    endfunction

    task automatic check_capture_words(int partition, int words [$]);
      bit [31:0] word;
      int entry;
      if (capture_first[partition] < 0) begin
        return;
      end
      foreach (words[position]) begin
        entry = capture_first[partition] + words[position];
        reg_read(capture_apb_address(partition, words[position]), word);
        if (entry >= capture_log[partition].size()) begin
          fail($sformatf("capture word %0d of partition %0d lies past the logged outputs",
                         words[position], partition));
        end else if (word != logged_word(partition, entry)) begin
          fail($sformatf("capture word %0d of partition %0d is %h, expected %h (sample %0d)%s",
                         words[position], partition, word, logged_word(partition, entry),
                         capture_log[partition][entry].index, capture_neighbours(word)));
        end else begin
          buffer_word[partition][words[position]] = word;
          buffer_known[partition][words[position]] = 1'b1;
        end
      end
    endtask

    task automatic wait_capture_done(bit [3:0] partitions, bit [3:0] gaps, int limit_cycles);
      bit [31:0] status;
      longint start;
      start = cycle;
      forever begin
        reg_read(ADDR_CAP_STATUS, status);
        if ((status[7:4] & partitions) == partitions) begin
          break;
        end
        if (cycle - start > limit_cycles) begin
          fail($sformatf("capture not done after %0d cycles, CAP_STATUS %h", limit_cycles, status));
          return;
        end
        wait_cycles(64);
      end
      if ((status[3:0] & partitions) != 0 || (status[11:8] & partitions) != gaps) begin
        fail($sformatf("CAP_STATUS %h after the capture, expected gap bits %b", status, gaps));
      end
    endtask

    function automatic void stop_capture_logs();
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        capture_logging[partition] = 1'b0;
      end
    endfunction

    function automatic void set_lanes(bit running);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_running[lane] = running;
      end
    endfunction

    function automatic void word_range(ref int words [$], input int first, input int last);
      for (int word = first; word <= last; word++) begin
        words.push_back(word);
      end
    endfunction

    // One track per partition, captured, read back and checked against the outputs
    task automatic run_capture();
      int tracks [$];
      int words [$];
      int selected [PARTITIONS];
      bit [31:0] control;
      bit [31:0] rdata;
      longint arm_start;
      longint arm_end;
      longint rearm_start;
      longint rearm_end;
      all_tracks(tracks);
      load_bins(tracks, 6, 7, 24);
      set_lanes(1'b1);
      start_random_servo(780, 890, -8, 8);
      wait_locked(ALL_TRACKS, 1500, "capture");
      keep_reference(ALL_TRACKS);

      // All four partitions at once
      selected = '{3, 6, 1, 7};
      control = '0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        start_capture_log(partition, selected[partition]);
        control[4*partition +: 3] = 3'(selected[partition]);
      end
      arm_start = cycle;
      reg_write(ADDR_CAP_CTRL, control | 32'h000F_0000);
      arm_end = cycle;
      reg_read(ADDR_CAP_STATUS, rdata);
      if (rdata[3:0] != 4'hF || rdata[7:4] != 4'h0) begin
        fail($sformatf("CAP_STATUS %h right after arming", rdata));
      end

      // The track field of a busy partition holds
      reg_write(ADDR_CAP_CTRL, ~control & 32'h0000_7777);
      reg_read(ADDR_CAP_CTRL, rdata);
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (rdata[4*partition +: 3] != 3'(selected[partition])) begin
          fail($sformatf("CAP_CTRL track of busy partition %0d changed to %0d", partition,
                         rdata[4*partition +: 3]));
        end
      end
      wait_capture_done(4'hF, 4'h0, 1600);
      stop_capture_logs();

      // Lanes are stopped during the read-back only to keep the run short
      set_lanes(1'b0);
      word_range(words, 0, 255);
      find_capture_start(0, arm_start, arm_end);
      check_capture_words(0, words);
      words.delete();
      word_range(words, 1, 15);
      word_range(words, 120, 135);
      word_range(words, 240, 255);
      for (int partition = 1; partition < PARTITIONS; partition++) begin
        find_capture_start(partition, arm_start, arm_end);
        check_capture_words(partition, words);
      end
      set_lanes(1'b1);
      wait_locked(ALL_TRACKS, 1000, "lanes restarted after the read-back");

      // A restart of a busy partition, and gaps from a lane reset
      start_capture_log(1, 2);
      start_capture_log(2, 4);
      arm_start = cycle;
      reg_write(ADDR_CAP_CTRL, 32'h0006_0420);
      arm_end = cycle;
      wait_cycles(400);
      start_capture_log(2, 4);
      rearm_start = cycle;
      reg_write(ADDR_CAP_CTRL, 32'h0004_0420);
      rearm_end = cycle;
      wait_cycles(160);
      pulse_lane_reset(20);
      wait_capture_done(4'b0110, 4'b0110, 2400);
      stop_capture_logs();
      set_lanes(1'b0);
      words.delete();
      word_range(words, 1, 255);
      find_capture_start(1, arm_start, arm_end);
      check_capture_words(1, words);
      words.delete();
      word_range(words, 1, 7);
      word_range(words, 30, 60);
      word_range(words, 250, 255);
      find_capture_start(2, rearm_start, rearm_end);
      check_capture_words(2, words);
    endtask

    // APB accesses against reloads, capture writes and the register rules
    task automatic run_apb_collide();
      int tracks [$];
      int words [$];
      buffer_read_t reads [$];
      buffer_read_t read_record;
      bit [31:0] rdata;
      bit [31:0] kept0;
      bit [31:0] kept1;
      bit [31:0] changed;
      bit [31:0] control;
      bit [63:0] word;
      bit [63:0] old_word;
      bit slverr;
      bit completed;
      int track;
      int partition;
      int bank;
      int address;
      int lane;
      int offset;
      int new_offset;
      int delta;
      int entry;
      longint start;
      longint arm_start;
      longint arm_end;
      longint invalid_before;
      bit [15:0] unmapped [$];
      bit [15:0] read_only [$];
      all_tracks(tracks);
      load_bins(tracks, 10, 11, 24);

      // Lanes away from the cycle edges, so a new measurement repeats the old one
      place_lanes(20, 24, 1'b0);
      set_lanes(1'b1);
      start_random_servo(1290, 1400, -8, 8);
      wait_locked(ALL_TRACKS, 1500, "apb_collide");
      keep_reference(ALL_TRACKS);

      // Weight-bank reads while reloads read the same banks
      for (int step = 0; step < 32; step++) begin
        partition = step % 4;
        bank = (step / 4) % 2;
        address = bank_address(random_range(0, 7), 5);
        read_table_word(partition, bank, address, word, slverr);
        if (slverr || word != table_word[partition][bank][address]) begin
          fail($sformatf("bank %0d/%0d word %0d reads %h, expected %h", partition, bank, address,
                         word, table_word[partition][bank][address]));
        end
      end

      // Writes to words that the running reloads read
      for (int step = 0; step < 16; step++) begin
        track = random_range(0, 31);
        bank = random_range(0, 1);
        write_table_word(track / 8, bank, bank_address(track % 8, 5), random_weight_word(24));
      end
      wait_transfers(4);

      // Strobes, unmapped and read-only locations
      reg_read(ADDR_KEEP_CTRL, rdata);
      apb_transfer(1'b1, ADDR_KEEP_CTRL, ~rdata & 32'h0000_0013, 4'b0111, changed, slverr, completed);
      if (!slverr) begin
        fail("a write with strobes 0111 was accepted");
      end
      reg_read(ADDR_KEEP_CTRL, changed);
      if (changed != rdata) begin
        fail($sformatf("KEEP_CTRL %h after a refused write, was %h", changed, rdata));
      end
      apb_transfer(1'b1, weight_apb_address(0, 0, 3, 0), 32'h1234_5678, 4'b1110, changed, slverr,
                   completed);
      reg_read(ADDR_STATUS, rdata);
      if (!slverr || rdata[1]) begin
        fail("a low half with partial strobes was accepted or held");
      end
      unmapped = '{16'h0008, 16'h000C, 16'h0014, 16'h003C, 16'h0048, 16'h00FC, 16'h0100, 16'h0FFC,
                   16'h4000, 16'h8004, 16'hFFFC};
      foreach (unmapped[position]) begin
        apb_read(unmapped[position], rdata, slverr);
        if (!slverr) begin
          fail($sformatf("read of unmapped %h accepted", unmapped[position]));
        end
        apb_write_word(unmapped[position], 32'hFFFF_FFFF, slverr);
        if (!slverr) begin
          fail($sformatf("write of unmapped %h accepted", unmapped[position]));
        end
      end
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FRAME_STATUS, ADDR_LANE_ALIGNED, ADDR_LANE_PHASE0,
                    ADDR_LANE_PHASE1, ADDR_CAP_STATUS, 16'h1000, 16'h1C08};
      foreach (read_only[position]) begin
        apb_write_word(read_only[position], 32'h0000_0000, slverr);
        if (!slverr) begin
          fail($sformatf("write of read-only %h accepted", read_only[position]));
        end
      end
      reg_read(16'h0003, rdata);
      if (rdata != ID_VALUE) begin
        fail($sformatf("ID at 0003 reads %h", rdata));
      end
      reg_read(ADDR_LANE_ALIGNED, rdata);
      if (rdata[15:0] != 16'hFFFF) begin
        fail($sformatf("LANE_ALIGNED %h with every lane aligned", rdata));
      end
      reg_read(ADDR_LANE_PHASE0, rdata);
      reg_read(ADDR_LANE_PHASE1, changed);
      for (lane = 0; lane < LANES; lane++) begin
        if (!(lane < 8 ? rdata[4*lane + 2] : changed[4*(lane - 8) + 2])) begin
          fail($sformatf("LANE_PHASE shows lane %0d unmeasured", lane));
        end
      end
      read_table_word(1, 0, 40, old_word, slverr);
      apb_write_word(weight_apb_address(1, 0, 40, 1), 32'hA5A5_A5A5, slverr);
      read_table_word(1, 0, 40, word, slverr);
      if (word != old_word) begin
        fail("a high half with no low half held changed the word");
      end

      // A new kept offset waits for the lane's next alignment
      read_kept(kept0, kept1);
      lane = -1;
      for (int candidate = 1; candidate < LANES && lane < 0; candidate++) begin
        offset = int'(candidate < 8 ? kept0[4*candidate +: 3] : kept1[4*(candidate - 8) +: 3]);
        if (offset != 4) begin
          lane = candidate;
        end
      end
      for (int candidate = 0; candidate < LANES; candidate++) begin
        if (!(candidate < 8 ? kept0[4*candidate + 3] : kept1[4*(candidate - 8) + 3])) begin
          fail($sformatf("lane %0d has no valid kept offset", candidate));
        end
      end
      if (lane < 0) begin
        fail("every lane has offset 4, no lane to move");
        lane = 1;
        offset = 3;
      end
      new_offset = offset >= 5 ? offset - 4 : offset + 4;
      delta = offset >= 5 ? -1 : 1;
      changed = lane < 8 ? kept0 : kept1;
      changed[4*(lane % 8) +: 4] = 4'(8 + new_offset);
      invalid_before = invalid_sum(lane_tracks(lane));
      reg_write(lane < 8 ? ADDR_KEEP_OFFSET0 : ADDR_KEEP_OFFSET1, changed);
      wait_cycles(200);
      if (invalid_sum(lane_tracks(lane)) != invalid_before) begin
        fail($sformatf("lane %0d dropped alignment when its kept offset was rewritten", lane));
      end
      for (int odd = 0; odd < 2; odd++) begin
        reference_offset[2*lane + odd] += delta;
      end
      // The written offset moves the lane by a frame on purpose, so its
      // latency stays out of the figure
      latency_max_allowed = real'(LATENCY_MAX_CYCLES) + 4.0;
      latency_min_allowed = 8.0;
      latency_counted = 1'b0;
      pulse_lane_reset(20);
      wait_locked(ALL_TRACKS, 800, $sformatf("lane %0d with offset %0d", lane, new_offset));
      reg_write(lane < 8 ? ADDR_KEEP_OFFSET0 : ADDR_KEEP_OFFSET1, lane < 8 ? kept0 : kept1);
      for (int odd = 0; odd < 2; odd++) begin
        reference_offset[2*lane + odd] -= delta;
      end
      pulse_lane_reset(20);
      wait_locked(ALL_TRACKS, 800, $sformatf("lane %0d back at offset %0d", lane, offset));
      latency_max_allowed = real'(LATENCY_MAX_CYCLES);
      latency_min_allowed = 12.0;
      latency_counted = 1'b1;

      // Offset 0 clears valid: the lane aligns again from the kept window
      changed = lane < 8 ? kept0 : kept1;
      changed[4*(lane % 8) +: 4] = 4'h0;
      invalid_before = invalid_sum(lane_tracks(lane));
      reg_write(lane < 8 ? ADDR_KEEP_OFFSET0 : ADDR_KEEP_OFFSET1, changed);
      wait_cycles(40);
      if (invalid_sum(lane_tracks(lane)) == invalid_before) begin
        fail($sformatf("lane %0d stayed aligned after its kept offset was cleared", lane));
      end
      wait_locked(ALL_TRACKS, 800, $sformatf("lane %0d after its offset was cleared", lane));
      check_kept(kept0, kept1, "after clearing one offset");

      // remeasure: every lane measures again
      reg_read(ADDR_KEEP_CTRL, rdata);
      start = cycle;
      invalid_before = invalid_sum(ALL_TRACKS);
      reg_write(ADDR_KEEP_CTRL, rdata | 32'h0001_0000);
      compare_reference = 1'b0;
      wait_cycles(40);
      if (invalid_sum(ALL_TRACKS) == invalid_before) begin
        fail("remeasure left the lanes aligned");
      end
      wait_locked(ALL_TRACKS, 1500, "after remeasure");
      note($sformatf("remeasure: tracks valid again %0d frames after the write", (cycle - start) / 4));
      check_common_frame(ALL_TRACKS, "after remeasure");
      keep_reference(ALL_TRACKS);
      compare_reference = 1'b1;
      reg_read(ADDR_KEEP_CTRL, changed);
      if (changed[16]) begin
        fail("KEEP_CTRL.remeasure reads 1");
      end

      // Capture writes against reads of the same buffer, in every partition
      for (partition = 0; partition < PARTITIONS; partition++) begin
        start_capture_log(partition, 2);
      end
      arm_start = cycle;
      reg_write(ADDR_CAP_CTRL, 32'h000F_2222);
      arm_end = cycle;
      wait_capture_done(4'hF, 4'h0, 1600);
      stop_capture_logs();
      set_lanes(1'b0);
      word_range(words, 1, 47);
      for (partition = 0; partition < PARTITIONS; partition++) begin
        find_capture_start(partition, arm_start, arm_end);
        check_capture_words(partition, words);
      end
      set_lanes(1'b1);
      wait_locked(ALL_TRACKS, 1000, "lanes restarted after the read-back");
      for (partition = 0; partition < PARTITIONS; partition++) begin
        start_capture_log(partition, 2);
      end
      arm_start = cycle;
      reg_write(ADDR_CAP_CTRL, 32'h000F_2222);
      arm_end = cycle;
      for (int step = 0; step < 16; step++) begin
        read_record.partition = step % PARTITIONS;
        read_record.word = int'((cycle - arm_start) / 4) + random_range(1, 8);
        if (read_record.word > 255) begin
          break;
        end
        read_record.start_cycle = cycle;
        reg_read(capture_apb_address(read_record.partition, read_record.word), read_record.value);
        read_record.end_cycle = cycle;
        reads.push_back(read_record);
      end
      wait_capture_done(4'hF, 4'h0, 1600);
      stop_capture_logs();
      for (partition = 0; partition < PARTITIONS; partition++) begin
        find_capture_start(partition, arm_start, arm_end);
      end

      // A read after the word's write must see it, one before it the old word
      foreach (reads[position]) begin
        partition = reads[position].partition;
        entry = capture_first[partition] + reads[position].word;
        if (capture_first[partition] < 0 || entry >= capture_log[partition].size()) begin
          continue;
        end
        word = {32'h0, logged_word(partition, entry)};
        if (capture_log[partition][entry].out_cycle + 6 < reads[position].start_cycle) begin
          if (reads[position].value != word[31:0]) begin
            fail($sformatf("capture word %0d/%0d read after its write returned %h, expected %h",
                           partition, reads[position].word, reads[position].value, word[31:0]));
          end
        end else if (!buffer_known[partition][reads[position].word]) begin
          continue;
        end else if (capture_log[partition][entry].out_cycle - 6 > reads[position].end_cycle) begin
          if (reads[position].value != buffer_word[partition][reads[position].word]) begin
            fail($sformatf("capture word %0d/%0d read ahead of its write returned %h, expected %h",
                           partition, reads[position].word, reads[position].value,
                           buffer_word[partition][reads[position].word]));
          end
        end else if (reads[position].value != word[31:0] &&
                     reads[position].value != buffer_word[partition][reads[position].word]) begin
          fail($sformatf("capture word %0d/%0d read during its write returned %h, neither old %h nor new %h",
                         partition, reads[position].word, reads[position].value,
                         buffer_word[partition][reads[position].word], word[31:0]));
        end
      end
      note($sformatf("apb_collide: %0d buffer reads during the capture", reads.size()));

      // prst_n falls between the pclk edge that registers a read's answer and
      // the edge that would complete it, swept over the cycle, for a pclk and
      // a cclk register. That edge must not complete it (check_apb_edge).
      for (int step = 0; step < 20; step++) begin
        address = step % 2 == 0 ? ADDR_STATUS : ADDR_KEEP_CTRL;
        fork
          apb_transfer(1'b0, address, '0, 4'h0, rdata, slverr, completed);
          begin
            wait_apb_answer();
            #((real'(step / 2) + 0.5) / 10.0 * PCLK_PERIOD - 0.1);
            prst_level = 1'b0;
            ->reset_change;
            held_low_valid = 1'b0;
            repeat (random_range(4, 6)) @(posedge pclk);
            #(random_range(100, 9000) / 1000.0);
            prst_level = 1'b1;
            ->reset_change;
          end
        join
        wait_core_ready();
      end
    endtask

    // Returns 0.1 ns after the pclk edge at which apb_ready rises
    task automatic wait_apb_answer();
      for (int waited = 0; waited < 40; waited++) begin
        @(posedge pclk);
        #0.1;
        if (apb_ready === 1'b1) begin
          return;
        end
      end
      fail("an APB read was not answered within 40 pclk cycles");
    endtask

    //--------------------------------------------------------------------------
    // Kept offsets and the read window
    //--------------------------------------------------------------------------

    // Bench cycle n is slot (n - 2) mod 4, because frame_ref is high in cycles
    // 4k. A lane edge in the middle of cycle c is written in the middle of
    // cycle c + 4 and seen two and a half cycles later, in slot c + 1.
    function automatic int mid_cycle_phase(int slot);
      return 16 * ((slot + 3) % 4) + 8;
    endfunction

    // A lane edge right on the cclk edge that starts cycle c is seen in slot c
    // or c + 1, and the later one counts
    function automatic int edge_phase(int later_slot);
      return 16 * ((later_slot + 3) % 4);
    endfunction

    function automatic void set_lane_phase(int lane, int phase, int jitter_ps);
      phase16[lane] = phase;
      phase_ps[lane] = 0.0;
      edge_jitter_ps[lane] = jitter_ps;
      duty[lane] = random_range(450, 550) / 1000.0;
    endfunction

    function automatic int lane_field(bit [31:0] low_lanes, bit [31:0] high_lanes, int lane);
      return int'(lane < 8 ? low_lanes[4*lane +: 4] : high_lanes[4*(lane - 8) +: 4]);
    endfunction

    // Every lane measured in its expected slot, with the offset that the
    // window end and that slot give
    task automatic check_window(int expected_slot [LANES], int expected_end, bit expected_no_gap,
                                string context_name);
      bit [31:0] phase0;
      bit [31:0] phase1;
      bit [31:0] kept0;
      bit [31:0] kept1;
      bit [31:0] control;
      int phase;
      int kept;
      int window_end;
      int offset;
      reg_read(ADDR_KEEP_CTRL, control);
      reg_read(ADDR_LANE_PHASE0, phase0);
      reg_read(ADDR_LANE_PHASE1, phase1);
      read_kept(kept0, kept1);
      window_end = int'(control[1:0]);
      if (window_end != expected_end || !control[4] || control[8] != expected_no_gap) begin
        fail($sformatf("%s: KEEP_CTRL %h, expected window end %0d, window_valid 1, no_gap %0d",
                       context_name, control, expected_end, expected_no_gap));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        phase = lane_field(phase0, phase1, lane);
        kept = lane_field(kept0, kept1, lane);
        offset = ((2 - window_end + 4) % 4) + 1 + ((window_end - (phase % 4) + 4) % 4);
        if (phase != 4 + expected_slot[lane]) begin
          fail($sformatf("%s: lane %0d LANE_PHASE field %h, expected measured in slot %0d",
                         context_name, lane, phase, expected_slot[lane]));
        end
        if (kept != 8 + offset) begin
          fail($sformatf("%s: lane %0d KEEP_OFFSET field %h, expected valid with offset %0d",
                         context_name, lane, kept, offset));
        end
      end
    endtask

    // Slot of a half-cycle position: the early half of slot s is 2s - 1, the
    // late half 2s
    function automatic int position_slot(int position);
      return ((position + 1) % 8) / 2;
    endfunction

    // The slot of the occupied position just before the widest run of empty
    // positions, among equal runs the one with the smallest x, and the
    // written end if every slot is occupied
    function automatic int position_window_end(bit [7:0] occupied, int written_end);
      bit [3:0] slots;
      int best_end;
      int best_run;
      int best_x;
      int run;
      int x;
      slots = '0;
      for (int position = 0; position < 8; position++) begin
        if (occupied[position]) begin
          slots[position_slot(position)] = 1'b1;
        end
      end
      if (slots == 4'hF) begin
        return written_end;
      end
      best_end = -1;
      best_run = -1;
      best_x = 5;
      for (int position = 0; position < 8; position++) begin
        if (!occupied[position]) begin
          continue;
        end
        run = 0;
        while (run < 7 && !occupied[(position + run + 1) % 8]) begin
          run++;
        end
        x = ((2 - position_slot(position) + 4) % 4) + 1;
        if (run > best_run || (run == best_run && x < best_x)) begin
          best_end = position_slot(position);
          best_run = run;
          best_x = x;
        end
      end
      return best_end;
    endfunction

    // Lanes within 1.35 cycles fill one run of slots, and the window ends at
    // its last slot whatever half of a cycle each lane lies in. For other
    // placements the half-cycle positions decide, which the registers do not
    // show, so only the offsets are held to the window end that was kept.
    function automatic int slot_window_end(bit [3:0] occupied, int written_end);
      int runs;
      int last;
      if (occupied == 4'hF) begin
        return written_end;
      end
      runs = 0;
      last = -1;
      for (int slot = 0; slot < 4; slot++) begin
        if (occupied[slot] && !occupied[(slot + 1) % 4]) begin
          runs++;
          last = slot;
        end
      end
      return runs == 1 ? last : -1;
    endfunction

    // The kept window and offsets against the slots that the lanes report
    task automatic check_window_rule(int written_end, string context_name);
      bit [31:0] control;
      bit [31:0] phase0;
      bit [31:0] phase1;
      bit [31:0] kept0;
      bit [31:0] kept1;
      bit [3:0] occupied;
      int expected_end;
      int phase;
      int offset;
      reg_read(ADDR_KEEP_CTRL, control);
      reg_read(ADDR_LANE_PHASE0, phase0);
      reg_read(ADDR_LANE_PHASE1, phase1);
      read_kept(kept0, kept1);
      occupied = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        phase = lane_field(phase0, phase1, lane);
        if (phase[3:2] != 2'b01) begin
          fail($sformatf("%s: lane %0d LANE_PHASE field %h, not measured", context_name, lane, phase));
        end
        occupied[phase % 4] = 1'b1;
      end
      expected_end = slot_window_end(occupied, written_end);
      if (expected_end < 0) begin
        expected_end = int'(control[1:0]);
      end
      if (int'(control[1:0]) != expected_end || !control[4] || control[8] != (occupied == 4'hF)) begin
        fail($sformatf("%s: KEEP_CTRL %h, expected window end %0d from the measured slots %b",
                       context_name, control, expected_end, occupied));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        phase = lane_field(phase0, phase1, lane);
        offset = ((2 - expected_end + 4) % 4) + 1 + ((expected_end - (phase % 4) + 4) % 4);
        if (lane_field(kept0, kept1, lane) != 8 + offset) begin
          fail($sformatf("%s: lane %0d KEEP_OFFSET field %h, expected valid with offset %0d",
                         context_name, lane, lane_field(kept0, kept1, lane), offset));
        end
      end
    endtask

    // Lanes on cclk edges with per-edge jitter, and all lanes in one slot
    task automatic run_slot_edges();
      int tracks [$];
      int expected_slot [LANES];
      int later_slot;
      real early;
      real late;
      string position_sets [9];
      bit [7:0] occupied;
      int position;
      int shift;
      string context_name;
      all_tracks(tracks);
      load_bins(tracks, 14, 15, 24);
      set_lanes(1'b1);
      start_random_servo(1805, 1910, -8, 8);
      for (int step = 0; step < 3; step++) begin
        later_slot = step == 0 ? 3 : step == 1 ? 1 : 0;
        context_name = step == 0 ? "middle of slot 3" : step == 1 ? "edge of slots 0 and 1" :
                       "edge of slots 3 and 0";
        lrst_level = 1'b0;
        ->reset_change;
        prst_level = 1'b0;
        ->reset_change;
        assert_core_reset();
        for (int lane = 0; lane < LANES; lane++) begin
          if (step == 0) begin
            set_lane_phase(lane, mid_cycle_phase(later_slot) + random_range(-4, 4), 0);
          end else begin
            set_lane_phase(lane, edge_phase(later_slot), 5);
          end
          expected_slot[lane] = later_slot;
        end
        for (int track = 0; track < TRACKS; track++) begin
          reference_valid[track] = 1'b0;
        end
        wait_cycles(50);
        prst_level = 1'b1;
        ->reset_change;
        #(random_range(1, 800) / 1000.0);
        release_core_reset();
        #(random_range(1, 800) / 1000.0);
        lrst_level = 1'b1;
        ->reset_change;
        wait_core_ready();
        wait_locked(ALL_TRACKS, 1500, context_name);
        check_common_frame(ALL_TRACKS, context_name);
        keep_reference(ALL_TRACKS);
        check_window(expected_slot, later_slot, 1'b0, context_name);
        pulse_core_reset(random_range(5, 9));
        wait_locked(ALL_TRACKS, 800, {context_name, ", after crst_n"});
        check_common_start(ALL_TRACKS, {context_name, ", after crst_n"});
        pulse_lane_reset(random_range(18, 26));
        wait_locked(ALL_TRACKS, 800, {context_name, ", after lrst_n"});
        check_window(expected_slot, later_slot, 1'b0, {context_name, ", after the resets"});
        note($sformatf("%s: frame %0d, latency %0.2f to %0.2f cycles", context_name,
                       track_frame_offset[0], latency_best, latency_worst));
      end

      // Two groups of lanes 1.5 cycles apart around the edge that starts
      // slot 0 (bench cycle 4k + 2), whose measured slots lie two apart with
      // none between. The latest lane comes after cycle 4n + 2 in both, so
      // every track presents sample n in frame n + 5.
      for (int step = 0; step < 2; step++) begin
        early = step == 0 ? 0.3 : 1.4;
        late = step == 0 ? 1.2 : 0.1;
        context_name = $sformatf("even lanes %0.1f cycle before a slot-0 edge, odd lanes %0.1f after",
                                 early, late);
        hold_all_resets();
        for (int lane = 0; lane < LANES; lane++) begin
          set_lane_phase(lane, 32, 0);
          phase_ps[lane] = (lane % 2 == 0 ? -early : late) * period * 1000.0;
        end
        release_all_resets();
        wait_core_ready();
        wait_locked(ALL_TRACKS, 1500, context_name);
        check_common_frame(ALL_TRACKS, context_name);
        check_latency_samples(5, context_name);
        keep_reference(ALL_TRACKS);
        pulse_core_reset(random_range(5, 9));
        wait_locked(ALL_TRACKS, 800, {context_name, ", after crst_n"});
        pulse_lane_reset(random_range(18, 26));
        wait_locked(ALL_TRACKS, 800, {context_name, ", after lrst_n"});
        check_common_frame(ALL_TRACKS, {context_name, ", after the resets"});
        note($sformatf("%s: frame %0d, latency %0.2f to %0.2f cycles", context_name,
                       track_frame_offset[0], latency_best, latency_worst));
      end

      // Half-cycle positions that decide the window end. Lane n takes the
      // n-th digit of a set, cyclically. In the first four sets two groups lie
      // four positions apart, and each lane is once, early and once late, in
      // the group whose half of its cycle settles the tie; the rest give
      // other runs of empty positions. A lane at position p lies a quarter
      // cycle into the half cycle (p - 5) / 2 after a slot-0 edge.
      position_sets = '{"15", "51", "62", "26", "0346", "36", "03", "04", "37"};
      foreach (position_sets[set]) begin
        context_name = $sformatf("lanes at half-cycle positions %s", position_sets[set]);
        set_lanes(1'b0);
        wait_cycles(40);
        reg_write(ADDR_KEEP_CTRL, 32'h0001_0002);
        occupied = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          position = position_sets[set][lane % position_sets[set].len()] - "0";
          shift = (position + 3) % 8;
          shift = shift >= 4 ? shift - 8 : shift;
          set_lane_phase(lane, 36 + 8 * shift, 0);
          expected_slot[lane] = position_slot(position);
          occupied[position] = 1'b1;
        end
        for (int track = 0; track < TRACKS; track++) begin
          reference_valid[track] = 1'b0;
        end
        set_lanes(1'b1);
        wait_locked(ALL_TRACKS, 1500, context_name);
        check_window(expected_slot, position_window_end(occupied, 2), 1'b0, context_name);
      end
    endtask

    // Firmware writes to the kept offsets and the window end
    task automatic run_keep_rules();
      localparam int DRIFT_LANE = 1;
      int tracks [$];
      int expected_slot [LANES];
      bit [31:0] kept0;
      longint invalid_before [8];
      longint drift_invalid;
      longint released;
      longint first_write;
      int field;
      int delay;
      string context_name;
      all_tracks(tracks);
      load_bins(tracks, 12, 13, 24);
      start_random_servo(1545, 1655, -8, 8);

      // All lanes in slot 2, so the window ends there and every offset is 1
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane_phase(lane, mid_cycle_phase(2) + random_range(-4, 4), 0);
        expected_slot[lane] = 2;
      end
      set_lanes(1'b1);
      wait_locked(ALL_TRACKS, 1500, "lanes in slot 2");
      check_common_frame(ALL_TRACKS, "lanes in slot 2");
      keep_reference(ALL_TRACKS);
      check_window(expected_slot, 2, 1'b0, "lanes in slot 2");

      // One lane drifts a whole cycle later and keeps its offset and latency
      drift_invalid = invalid_sum(lane_tracks(DRIFT_LANE));
      while (phase_ps[DRIFT_LANE] < period * 1000.0) begin
        phase_ps[DRIFT_LANE] += 8.0;
        wait_cycles(4);
      end
      phase_ps[DRIFT_LANE] = period * 1000.0;
      wait_cycles(40);
      if (invalid_sum(lane_tracks(DRIFT_LANE)) != drift_invalid || !locked[2 * DRIFT_LANE]) begin
        fail($sformatf("lane %0d lost a sample while drifting one cycle", DRIFT_LANE));
      end

      // Valid with offset 0 clears valid on lanes 0 to 7. The drifted lane
      // then measures slot 3, takes offset 4 and leaves one frame later.
      for (int lane = 0; lane < 8; lane++) begin
        invalid_before[lane] = invalid_sum(lane_tracks(lane));
      end
      for (int odd = 0; odd < 2; odd++) begin
        reference_offset[2 * DRIFT_LANE + odd] += 1;
      end
      expected_slot[DRIFT_LANE] = 3;
      reg_write(ADDR_KEEP_OFFSET0, 32'h8888_8888);
      reg_read(ADDR_KEEP_OFFSET0, kept0);
      for (int lane = 0; lane < 8; lane++) begin
        field = int'(kept0[4*lane +: 4]);
        if (field == 8) begin
          fail($sformatf("lane %0d reads valid with offset 0 after a write of valid and offset 0", lane));
        end
      end
      wait_cycles(40);
      for (int lane = 0; lane < 8; lane++) begin
        if (invalid_sum(lane_tracks(lane)) == invalid_before[lane]) begin
          fail($sformatf("lane %0d stayed aligned after a write of valid and offset 0", lane));
        end
      end
      wait_locked(ALL_TRACKS, 1500, "after a write of valid and offset 0");
      check_window(expected_slot, 2, 1'b0, "after a write of valid and offset 0");

      // Lanes over all four slots leave no gap, so the window end that
      // remeasure wrote stays
      set_lanes(1'b0);
      wait_cycles(40);
      reg_write(ADDR_KEEP_CTRL, 32'h0001_0000);
      for (int lane = 0; lane < LANES; lane++) begin
        expected_slot[lane] = lane % 4;
        set_lane_phase(lane, mid_cycle_phase(expected_slot[lane]) + random_range(-4, 4), 0);
      end
      for (int track = 0; track < TRACKS; track++) begin
        reference_valid[track] = 1'b0;
      end
      set_lanes(1'b1);
      wait_locked(ALL_TRACKS, 1500, "lanes over all four slots");
      check_window(expected_slot, 0, 1'b1, "lanes over all four slots");
      keep_reference(ALL_TRACKS);
      pulse_core_reset(random_range(5, 9));
      wait_core_ready();
      wait_locked(ALL_TRACKS, 800, "no gap, after crst_n");
      check_common_start(ALL_TRACKS, "no gap, after crst_n");
      check_window(expected_slot, 0, 1'b1, "no gap, after crst_n");

      // remeasure written again while the lanes wait for the window, and a
      // remeasure or a cleared KEEP_OFFSET0 while they wait for their first
      // window after crst_n and prst_n. Every lane must align again.
      compare_reference = 1'b0;
      for (int step = 0; step < 9; step++) begin
        hold_all_resets();
        place_within(random_range(0, 63), 20);
        release_all_resets();
        released = cycle;
        wait_core_ready();
        if (step < 4) begin
          delay = 130 + 40 * step;
          context_name = $sformatf("remeasure written twice, %0d cycles apart", delay);
          wait_locked(ALL_TRACKS, 1500, "before remeasure");
          first_write = cycle;
          reg_write(ADDR_KEEP_CTRL, 32'h0001_0002);
          wait_cycles(int'(first_write + delay - cycle));
          reg_write(ADDR_KEEP_CTRL, 32'h0001_0002);
        end else if (step < 7) begin
          delay = 80 * (step - 3);
          context_name = $sformatf("remeasure %0d cycles after the resets", delay);
          wait_cycles(int'(released + delay - cycle));
          reg_write(ADDR_KEEP_CTRL, 32'h0001_0002);
        end else begin
          delay = 120 + 100 * (step - 7);
          context_name = $sformatf("KEEP_OFFSET0 cleared %0d cycles after the resets", delay);
          wait_cycles(int'(released + delay - cycle));
          reg_write(ADDR_KEEP_OFFSET0, 32'h0000_0000);
        end
        realign_all(context_name);
        check_common_frame(ALL_TRACKS, context_name);
        check_window_rule(2, context_name);
      end
      clear_offsets_at_load();
      late_last_write(1);
      late_last_write(9);
      compare_reference = 1'b1;
      clear_at_report();
      note($sformatf("keep_rules: latency %0.2f to %0.2f cycles", latency_best, latency_worst));
    endtask

    // The first pclk edge at least earliest_cycles ahead whose place in the
    // frame, in cclk cycles, lies nearest to target
    function automatic real pclk_edge_near(real pclk_edge, real earliest_cycles, real target);
      real best_time;
      real best_distance;
      real edge_time;
      real place;
      real distance;
      edge_time = pclk_edge;
      while (edge_time < $realtime + earliest_cycles * period) begin
        edge_time += PCLK_PERIOD;
      end
      best_time = edge_time;
      best_distance = 4.0;
      for (int candidate = 0; candidate < 16; candidate++) begin
        place = (edge_time - origin) / period;
        place -= 4.0 * $floor(place / 4.0);
        distance = place > target ? place - target : target - place;
        distance = distance > 2.0 ? 4.0 - distance : distance;
        if (distance < best_distance) begin
          best_time = edge_time;
          best_distance = distance;
        end
        edge_time += PCLK_PERIOD;
      end
      return best_time;
    endfunction

    // A lane whose kept offset is cleared after it has reported ignores that
    // report and measures again. Lanes 0 to 7 share one phase, so after each
    // clear they must read alike in KEEP_OFFSET0 and start in one frame. The
    // clear lands a fixed time after its pclk edge, so we sweep it across the
    // report in two ways: the edge is taken at eight places in the frame, and
    // lrst_n rises CLEAR_LEAD_FIRST to CLEAR_LEAD_LAST cycles before the edge,
    // a frame apart.
    localparam int CLEAR_LEAD_FIRST = 56;
    localparam int CLEAR_LEAD_LAST = 68;
    localparam bit [TRACKS-1:0] CLEARED_TRACKS = 32'h0000_FFFF;

    task automatic clear_at_report();
      int expected_slot [LANES];
      bit [31:0] kept0;
      real pclk_edge;
      real write_edge;
      string context_name;
      hold_all_resets();
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane_phase(lane, mid_cycle_phase(2), 0);
        expected_slot[lane] = 2;
      end
      release_all_resets();
      wait_core_ready();
      wait_locked(ALL_TRACKS, 1500, "lanes on one phase");
      keep_reference(ALL_TRACKS);
      check_window(expected_slot, 2, 1'b0, "lanes on one phase");
      @(posedge pclk);
      pclk_edge = $realtime;
      for (int lead = CLEAR_LEAD_FIRST; lead <= CLEAR_LEAD_LAST; lead += 4) begin
        for (int place = 0; place < 8; place++) begin
          context_name = $sformatf("KEEP_OFFSET0 cleared at place %0.1f, lrst_n %0d cycles before",
                                   0.5 * place, lead);
          write_edge = pclk_edge_near(pclk_edge, real'(lead + 32), 0.5 * place);
          wait_until(write_edge - real'(lead + 24) * period);
          lrst_level = 1'b0;
          ->reset_change;
          lrst_deadline = cycle + 24;
          wait_until(write_edge - real'(lead) * period);
          lrst_level = 1'b1;
          ->reset_change;
          lrst_deadline = -1;
          watch_restart();
          wait_until(write_edge - PCLK_PERIOD / 2.0);
          reg_write(ADDR_KEEP_OFFSET0, 32'h0000_0000);
          reg_read(ADDR_KEEP_OFFSET0, kept0);
          if (kept0 != {8{kept0[3:0]}}) begin
            fail($sformatf("%s: lanes 0 to 7 on one phase read KEEP_OFFSET0 %h", context_name, kept0));
          end
          wait_locked(ALL_TRACKS, 800, context_name);
          check_common_start(CLEARED_TRACKS, context_name);
        end
      end
      check_window(expected_slot, 2, 1'b0, "lanes on one phase, after the clears");
    endtask

    // One lane alone in slot 2 and the others early in slot 0, run for a lane
    // of the first and of the third partition. The lane's
    // edges come 4 ps before the middle of the cycle and drift 8 ps later
    // just before the last write of its first measurement, the 17th after
    // its lane reset ends (two lclk edges release it). That write alone comes
    // late, so the lane reads late in slot 2 and the window ends in slot 0.
    localparam int LATE_WRITE_EDGE = 19;

    task automatic late_last_write(int late_lane);
      int expected_slot [LANES];
      hold_all_resets();
      for (int lane = 0; lane < LANES; lane++) begin
        expected_slot[lane] = lane == late_lane ? 2 : 0;
        set_lane_phase(lane, mid_cycle_phase(expected_slot[lane]) - (lane == late_lane ? 0 : 4), 0);
      end
      phase_ps[late_lane] = -4.0;
      fork
        begin
          @(posedge lrst_n);
          repeat (LATE_WRITE_EDGE - 1) @(posedge lclk[late_lane]);
          phase_ps[late_lane] = 4.0;
        end
      join_none
      release_all_resets();
      wait_core_ready();
      wait_locked(ALL_TRACKS, 1500, "one lane late on its last measured write");
      check_window(expected_slot, 0, 1'b0, "one lane late on its last measured write");
    endtask

    // KEEP_OFFSET0 cleared at each cycle around the end of the measurement
    // that follows lrst_n, while the lanes still load their kept offsets. The
    // lanes drift most of a cycle later with the offsets kept before the drift,
    // so that each waits up to four cycles for its load slot. A lane whose
    // offset falls in that wait must measure again and take a new offset from
    // the kept window. The write leaves on a pclk edge, so lrst_n moves
    // against pclk by one cclk cycle at a time.
    localparam int CLEAR_DELAY = 50;

    task automatic clear_offsets_at_load();
      bit [31:0] kept0;
      bit [31:0] kept1;
      string context_name;
      read_kept(kept0, kept1);
      drift_lanes(0.9 * period * 1000.0, 8.0);
      for (int shift = 0; shift < 36; shift++) begin
        context_name = $sformatf("KEEP_OFFSET0 cleared as the lanes load, shift %0d", shift);
        reg_write(ADDR_KEEP_OFFSET0, kept0);
        @(posedge pclk);
        wait_cycles(shift % 12);
        pulse_lane_reset(20);
        wait_cycles(CLEAR_DELAY + 4 * (shift / 12));
        reg_write(ADDR_KEEP_OFFSET0, 32'h0000_0000);
        realign_all(context_name);
      end
    endtask

    // The largest early drift after the offsets are set for which the
    // specification keeps lane pin to output within 23 cycles when the
    // measured slots leave no gap
    localparam real EARLY_DRIFT_CYCLES = 0.15;

    // The latest track of each combiner is the odd track of its second lane
    // (tag 3, slot 3). Those lanes sit in slot 0 just after a cclk edge with
    // 45% duty, so that their odd samples wait longest for the word write, and
    // window end 3 gives them offset 7. The even lanes fill slots 1 to 3, so
    // that no slot is empty. All lanes then drift early, slowly.
    task automatic run_worst_latency();
      int tracks [$];
      int expected_slot [LANES];
      bit [31:0] kept0;
      bit [31:0] kept1;
      longint invalid_before;
      real drift_ps;
      real step_ps;
      all_tracks(tracks);
      load_bins(tracks, 20, 21, 24);
      start_random_servo(2580, 2690, -8, 8);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane % 2 == 1) begin
          expected_slot[lane] = 0;
          set_lane_phase(lane, edge_phase(0), 0);
          phase_ps[lane] = 10.0;
          duty[lane] = 0.45;
        end else begin
          expected_slot[lane] = 1 + (lane / 2) % 3;
          set_lane_phase(lane, mid_cycle_phase(expected_slot[lane]), 0);
        end
      end
      reg_write(ADDR_KEEP_CTRL, 32'h0001_0003);
      set_lanes(1'b1);
      wait_locked(ALL_TRACKS, 1500, "lanes in all four slots, window end 3");
      check_window(expected_slot, 3, 1'b1, "lanes in all four slots, window end 3");
      keep_reference(ALL_TRACKS);
      read_kept(kept0, kept1);
      note($sformatf("worst_latency: latency %0.2f to %0.2f cycles before the drift", latency_best,
                     latency_worst));

      // Early drift of 8 ps a frame
      invalid_before = invalid_sum(ALL_TRACKS);
      drift_ps = EARLY_DRIFT_CYCLES * period * 1000.0;
      while (drift_ps > 0.0) begin
        step_ps = drift_ps < 8.0 ? drift_ps : 8.0;
        for (int lane = 0; lane < LANES; lane++) begin
          phase_ps[lane] -= step_ps;
        end
        drift_ps -= step_ps;
        wait_cycles(4);
      end
      wait_cycles(100);
      if (invalid_sum(ALL_TRACKS) != invalid_before) begin
        fail("a lane lost a sample while drifting early");
      end

      // The kept offsets hold the latency through both resets
      pulse_core_reset(random_range(5, 9));
      wait_core_ready();
      wait_locked(ALL_TRACKS, 800, "after the drift and crst_n");
      check_kept(kept0, kept1, "after the drift and crst_n");
      pulse_lane_reset(random_range(18, 26));
      wait_locked(ALL_TRACKS, 800, "after the drift and lrst_n");
      check_kept(kept0, kept1, "after the drift and lrst_n");
      wait_cycles(100);
      note($sformatf("worst_latency: latency %0.2f to %0.2f cycles", latency_best, latency_worst));
    endtask

    // Scan mode with the shift off: resets come straight from the pins
    task automatic run_test_mode();
      int tracks [$];
      longint switches_before;
      all_tracks(tracks);
      load_bins(tracks, 16, 17, 24);

      // The lane clocks run through the reset, because lrst_n now resets the
      // write pointers only on lclk edges
      set_lanes(1'b1);
      test_mode = 1'b1;
      full_reset();
      wait_core_ready();
      start_random_servo(2060, 2165, -8, 8);
      wait_locked(ALL_TRACKS, 1500, "test_mode");
      check_common_frame(ALL_TRACKS, "test_mode");
      keep_reference(ALL_TRACKS);
      switches_before = switch_count;
      pulse_core_reset(random_range(5, 9));
      wait_core_ready();
      wait_locked(ALL_TRACKS, 800, "test_mode, after crst_n");
      check_common_start(ALL_TRACKS, "test_mode, after crst_n");
      pulse_lane_reset(random_range(18, 26));
      wait_locked(ALL_TRACKS, 800, "test_mode, after lrst_n");
      wait_cycles(200);
      if (switch_count < switches_before + 4) begin
        fail("the servo stalled in test_mode");
      end
    endtask

    //--------------------------------------------------------------------------
    // Acceptance
    //--------------------------------------------------------------------------

    localparam int ACCEPTANCE_BIN = 18;
    localparam int PLACEMENTS = 6;

    bit upper_band;

    // Transfers alternate between low and high fractions of one bin, so that
    // the weights before and after a switch differ on every track
    task automatic push_servo_transfers(int count);
      int base;
      base = 128 * ACCEPTANCE_BIN;
      for (int transfer = 0; transfer < count; transfer++) begin
        upper_band = !upper_band;
        if (upper_band) begin
          servo_list_offset.push_back(random_range(base + 88, base + 116));
        end else begin
          servo_list_offset.push_back(random_range(base + 8, base + 36));
        end
        servo_list_tilt.push_back(random_range(-8, 8));
      end
    endtask

    task automatic run_switches(int count);
      push_servo_transfers(count);
      wait_transfers(count);

      // The last switch is judged once its frame and the ones after it are out
      wait_cycles(4 * (SWITCH_AFTER + 3));
    endtask

    function automatic string placement_name(int placement);
      case (placement)
        0: return "lanes together";
        1: return "lanes a sixteenth apart";
        2: return "lanes an eighth apart, reversed";
        3: return "lanes on cclk edges";
        4: return "lanes at random";
        default: return "lanes in two groups";
      endcase
    endfunction

    // The lanes keep one common delay against the frame, as the PLL gives
    // them, and only their placement against each other changes. Every
    // placement stays within the two cycles that the interface allows
    // between the lanes of one sample. A common delay that takes the latest
    // lane across the start of cycle 4n + 2, which is slot 0, moves every
    // track by one sample. The lane alignment allows that, and the phases run
    // covers it.
    function automatic void place_acceptance_lanes(int placement);
      for (int lane = 0; lane < LANES; lane++) begin
        set_lane_phase(lane, 40, 0);
        case (placement)
          0: begin
            phase_ps[lane] = real'(random_range(-20, 20));
          end
          1: begin
            phase16[lane] = 40 + lane;
          end
          2: begin
            phase16[lane] = 62 - 2 * lane;
          end
          3: begin
            phase16[lane] = lane % 2 == 0 ? 48 : 64;
            edge_jitter_ps[lane] = 5;
          end
          4: begin
            phase16[lane] = random_range(34, 62);
            phase_ps[lane] = real'(random_range(-30, 30));
            edge_jitter_ps[lane] = 3;
          end
          default: begin
            phase16[lane] = lane < 8 ? 33 : 63;
            edge_jitter_ps[lane] = 4;
          end
        endcase
      end
    endfunction

    // All three resets together, with the lanes moved while they are held.
    // The one transfer after the release gives the tracks weights to align on.
    task automatic reset_all_placed(int placement);
      lrst_level = 1'b0;
      ->reset_change;
      prst_level = 1'b0;
      ->reset_change;
      assert_core_reset();
      place_acceptance_lanes(placement);
      for (int track = 0; track < TRACKS; track++) begin
        reference_valid[track] = 1'b0;
      end
      wait_cycles(50);
      prst_level = 1'b1;
      ->reset_change;
      #(random_range(1, 800) / 1000.0);
      release_core_reset();
      #(random_range(1, 800) / 1000.0);
      lrst_level = 1'b1;
      ->reset_change;
      push_servo_transfers(1);
      wait_core_ready();
    endtask

    // All 16 lanes through resets of each domain and several lane placements.
    // Every track must keep one latency in samples, and every weight switch
    // must reach all tracks in one frame.
    task automatic run_acceptance();
      int tracks [$];
      string name;
      longint invalid_before;
      longint target;
      all_tracks(tracks);
      load_bins(tracks, ACCEPTANCE_BIN, ACCEPTANCE_BIN + 1, 24);
      set_lanes(1'b1);
      servo_mode = SERVO_LIST;
      acceptance_on = 1'b1;
      for (int placement = 0; placement < PLACEMENTS; placement++) begin
        name = placement_name(placement);
        reset_all_placed(placement);
        wait_locked(ALL_TRACKS, 1500, name);
        check_common_frame(ALL_TRACKS, name);
        keep_reference(ALL_TRACKS);
        run_switches(8);

        // Each domain alone, in an order that turns with the placement
        for (int step = 0; step < 3; step++) begin
          case ((placement + step) % 3)
            0: begin
              pulse_core_reset(random_range(5, 9));
              push_servo_transfers(1);
              wait_core_ready();
              wait_locked(ALL_TRACKS, 800, {name, ", after crst_n"});
              check_common_start(ALL_TRACKS, {name, ", after crst_n"});
            end
            1: begin
              pulse_lane_reset(random_range(18, 26));
              wait_locked(ALL_TRACKS, 800, {name, ", after lrst_n"});
            end
            default: begin
              invalid_before = invalid_sum(ALL_TRACKS);
              target = switch_count + 6;
              push_servo_transfers(6);
              pulse_apb_reset(random_range(4, 8));
              wait_core_ready();
              wait_transfers(int'(target - switch_count));
              if (invalid_sum(ALL_TRACKS) != invalid_before) begin
                fail($sformatf("%s: prst_n alone interrupted the outputs", name));
              end
            end
          endcase
          check_common_frame(ALL_TRACKS, name);
          run_switches(4);
        end
        note($sformatf("%s: sample n leaves in output frame n + %0d, %0d switches on all tracks so far", name,
                       track_frame_offset[0], switches_counted));
      end
      acceptance_on = 1'b0;

      if (latency_samples_runs == 0 || latency_samples_outputs == 0) begin
        fail("acceptance: no latency was measured");
      end
      if (switches_counted < 20 * PLACEMENTS) begin
        fail($sformatf("acceptance: only %0d weight switches were seen on all 32 tracks", switches_counted));
      end
      note($sformatf("acceptance: the latency came from %0d alignments and %0d outputs", latency_samples_runs,
                     latency_samples_outputs));
      note($sformatf("acceptance: %0d switches judged, %0d track switches seen in one frame and %0d within a range",
                     switches_evaluated, switch_tracks_pinned, switch_tracks_bracketed));
      $display("FIGURE acceptance_latency_samples %0d", latency_samples_low);
      $display("FIGURE acceptance_latency_spread %0d", latency_samples_high - latency_samples_low);
      $display("FIGURE acceptance_switches %0d", switches_counted);
      $display("FIGURE acceptance_switch_spread %0d", switch_spread_worst);
    endtask

  endclass

  //--------------------------------------------------------------------------
  // Main sequence and watchdog
  //--------------------------------------------------------------------------

  initial begin : main
    bench_sequence procedures;
    int seed;
    procedures = new();
    crst_n = 1'b0;
    prst_n = 1'b0;
    lrst_n = 1'b0;
    crst_level = 1'b0;
    prst_level = 1'b0;
    lrst_level = 1'b0;
    core_in_reset = 1'b1;
    core_reset_cycle = 0;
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
    finished = 1'b0;
    error_count = 0;
    origin = 5.0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    apb_trace = $test$plusargs("trace_apb");
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    checks_on = 1'b0;
    tags_checked = 1'b0;
    tag_check_from = 0;
    latency_min_allowed = 12.0;
    latency_max_allowed = real'(LATENCY_MAX_CYCLES);
    latency_worst = 0.0;
    latency_best = 1000.0;
    compare_reference = 1'b1;
    lrst_deadline = -1;
    quiet_until = -1;
    servo_mode = SERVO_IDLE;
    servo_accepted = 1'b0;
    servo_ready_seen = 1'b0;
    ready_rise_allowed = 1'b0;
    transfer_count = 0;
    switch_count = 0;
    servo_latency_worst = 0;
    frame_ref_on = 1'b1;
    frame_phase = 0;
    output_phase = 0;
    rephase_until = -1;
    latency_counted = 1'b1;
    crst_fall_time = 0.0;
    prst_fall_time = 0.0;
    window_on = 1'b0;
    inflight_valid = 1'b0;
    held_low_valid = 1'b0;
    unknown_unused = 0;
    acceptance_on = 1'b0;
    latency_samples_reference = 0;
    latency_samples_low = 0;
    latency_samples_high = 0;
    latency_samples_runs = 0;
    latency_samples_outputs = 0;
    switches_counted = 0;
    switches_evaluated = 0;
    switch_spread_worst = 0;
    switch_tracks_pinned = 0;
    switch_tracks_bracketed = 0;
    switch_slot_next = 0;
    switch_waiting = -1;
    for (int slot = 0; slot < SWITCH_SLOTS; slot++) begin
      switch_open[slot] = 1'b0;
      switch_frame[slot] = -1;
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      capture_logging[partition] = 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int address = 0; address < 128; address++) begin
          table_known[partition][bank][address] = 1'b0;
          table_word[partition][bank][address] = '0;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      edge_jitter_ps[lane] = 0;
      lane_start_time[lane] = 0.0;
      for (int slot = 0; slot < RING; slot++) begin
        ring_index[lane][slot] = -1;
        ring_rise_seen[lane][slot] = 1'b0;
        ring_fall_seen[lane][slot] = 1'b0;
      end
    end
    for (int track = 0; track < TRACKS; track++) begin
      locked[track] = 1'b0;
      informative[track] = 0;
      reference_valid[track] = 1'b0;
      run_length[track] = 0;
      run_number[track] = 0;
      valid_count[track] = 0;
      invalid_count[track] = 0;
      lock_count[track] = 0;
      checked_count[track] = 0;
      first_valid[track] = -1;
      follow_sequence[track] = 1'b0;
      last_index[track] = -1;
    end
    clear_weights();
    // Lanes start once a run has loaded its tables, which keeps the runs short
    procedures.place_lanes(0, 24, 1'b1);
    procedures.set_lanes(1'b0);
    note($sformatf("test %s, seed %0d", test_name, seed));
    procedures.power_up();
    case (test_name)
      "workload":      procedures.run_workload();
      "phases":        procedures.run_phases();
      "resets":        procedures.run_resets();
      "lane_stop":     procedures.run_lane_stop();
      "servo_edges":   procedures.run_servo_edges();
      "apb_collide":   procedures.run_apb_collide();
      "capture":       procedures.run_capture();
      "slot_edges":    procedures.run_slot_edges();
      "keep_rules":    procedures.run_keep_rules();
      "test_mode":     procedures.run_test_mode();
      "acceptance":    procedures.run_acceptance();
      "worst_latency": procedures.run_worst_latency();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d outputs checked, %0d alignments seen, %0d weight switches",
                   checked_total(), locks_total(), switch_count));
    if (unknown_unused > 0) begin
      note($sformatf("%0d outputs unknown from an upper weight word unused at fraction 0",
                     unknown_unused));
    end
    if (latency_worst > 0.0) begin
      $display("FIGURE lane_latency_cycles %0.2f", latency_worst);
    end
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

  initial begin : watchdog
    #100000;
    fail("watchdog: the run did not finish within 100 us");
    $finish;
  end

endmodule
