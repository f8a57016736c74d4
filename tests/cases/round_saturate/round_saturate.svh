// Lanes, stimulus and output checks of the rounding and saturation case. The including bench
// declares PARTITIONS_UNDER_TEST, cclk and bench_cycle().

  localparam int LANES_UNDER_TEST = 4 * PARTITIONS_UNDER_TEST;
  localparam int TRACKS_UNDER_TEST = 8 * PARTITIONS_UNDER_TEST;
  localparam int COMBINERS_UNDER_TEST = 2 * PARTITIONS_UNDER_TEST;
  localparam int SAMPLE_LIMIT = 16384;
  localparam int LATENCY_LIMIT = 48;
  localparam int PRINT_LIMIT = 6;
  localparam int MIN_CHECKED = 150;

  typedef bit [62:0] weights_t;
  typedef bit [17:0] readers_t;

  //--------------------------------------------------------------------------
  // Output rule of release 1.2
  //--------------------------------------------------------------------------

  // Round to nearest with ties to even, then clamp to -127..+127. The clamp
  // acts on the even value, so a tie just above +127 still gives +127.
  function automatic int rounded_output(int sum);
    int value;
    value = (sum + 8) >>> 4;
    if ((sum & 15) == 8) begin
      value = value & ~1;
    end
    if (value > 127) begin
      value = 127;
    end
    if (value < -127) begin
      value = -127;
    end
    return value;
  endfunction

  function automatic int weight_of(weights_t set, int reader, int tap);
    return int'($signed(set[7 * (3 * reader + tap) +: 7]));
  endfunction

  function automatic weights_t with_weight(weights_t set, int reader, int tap, int value);
    weights_t result;
    result = set;
    result[7 * (3 * reader + tap) +: 7] = 7'(value);
    return result;
  endfunction

  function automatic int sample_of(readers_t readers, int reader);
    return int'($signed(readers[6 * reader +: 6]));
  endfunction

  function automatic readers_t readers_from(int first, int second, int third);
    return {6'(third), 6'(second), 6'(first)};
  endfunction

  //--------------------------------------------------------------------------
  // Random numbers
  //--------------------------------------------------------------------------

  bit [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  //--------------------------------------------------------------------------
  // Weight sets
  //--------------------------------------------------------------------------

  // FINE uses tap 0 only and reaches every sum from -3040 to +3071.
  // DEEP adds the two history taps of reader 0, and with each case held for
  // three samples reaches every sum from -7008 to +7167.
  // WIDE has all nine weights at -64 and reaches the largest sums (+18432).
  // CARRY has unit weights on tap 0, so each reader's partial sum is its own
  // sample and the low three bits of all three can be chosen. The other sets
  // leave readers 0 and 1 with zero low bits, where no carry forms.
  typedef enum int {FINE, DEEP, WIDE, CARRY} weight_kind_t;

  function automatic weights_t kind_weights(weight_kind_t kind);
    weights_t set;
    set = '0;
    case (kind)
      FINE: begin
        set = with_weight(set, 0, 0, -64);
        set = with_weight(set, 1, 0, 32);
        set = with_weight(set, 2, 0, 1);
      end
      DEEP: begin
        set = with_weight(set, 0, 0, -64);
        set = with_weight(set, 0, 1, -64);
        set = with_weight(set, 0, 2, -64);
        set = with_weight(set, 1, 0, 32);
        set = with_weight(set, 2, 0, 1);
      end
      CARRY: begin
        for (int reader = 0; reader < 3; reader++) begin
          set = with_weight(set, reader, 0, 1);
        end
      end
      default: begin
        for (int reader = 0; reader < 3; reader++) begin
          for (int tap = 0; tap < 3; tap++) begin
            set = with_weight(set, reader, tap, -64);
          end
        end
      end
    endcase
    return set;
  endfunction

  function automatic string kind_name(weight_kind_t kind);
    case (kind)
      FINE: return "fine";
      DEEP: return "deep";
      CARRY: return "carry";
      default: return "wide";
    endcase
  endfunction

  // The second phase moves every set to the next track of its combiner, so
  // each combiner runs every set and the fine one on three of its tags. The
  // third phase runs the carry set on every track. Each partition starts one
  // track further on, so that a partition that got another's weights fails.
  function automatic weight_kind_t track_kind(int phase, int track);
    weight_kind_t first [4] = '{FINE, DEEP, WIDE, FINE};
    if (phase == 2) begin
      return CARRY;
    end
    return first[(track + track / 8 + phase) % 4];
  endfunction

  // Samples held for this many lane samples reach the target sum on the last
  function automatic int kind_hold(weight_kind_t kind);
    return kind == FINE || kind == CARRY ? 1 : 3;
  endfunction

  //--------------------------------------------------------------------------
  // Target sums
  //--------------------------------------------------------------------------

  // The release 1.2 examples, ties at odd and even quotients, the edges of
  // the range, ties just inside and outside it, and non-ties whose fraction
  // bit 3 is set, each at both signs
  function automatic void fine_targets(ref int targets [$]);
    int magnitudes [$] = '{8, 24, 2024, 2040, 2056, 2072, 2088, 40, 56, 1, 7, 9, 10, 12, 15, 16,
                           17, 25, 26, 28, 1000, 1992, 2008, 2031, 2032, 2033, 2039, 2041, 2047,
                           2048, 2049, 2055, 2057, 2104, 3000};
    targets.delete();
    targets.push_back(0);
    foreach (magnitudes[entry]) begin
      targets.push_back(magnitudes[entry]);
      targets.push_back(-magnitudes[entry]);
    end
    for (int count = 0; count < 32; count++) begin
      targets.push_back(random_between(-3040, 3071));
    end
  endfunction

  // Quotients past 8 bits, where the low byte alone would wrap (256 reads
  // as 0, 264 as 8), and ties around them
  function automatic void deep_targets(ref int targets [$]);
    int magnitudes [$] = '{8, 24, 2040, 2056, 4088, 4096, 4104, 4120, 6144};
    targets.delete();
    foreach (magnitudes[entry]) begin
      targets.push_back(magnitudes[entry]);
      targets.push_back(-magnitudes[entry]);
    end
    targets.push_back(7167);
    targets.push_back(-7008);
    for (int count = 0; count < 6; count++) begin
      targets.push_back(random_between(-7008, 7167));
    end
  endfunction

  // Multiples of 192, up to the largest sums of the 17-bit total
  function automatic void wide_targets(ref int targets [$]);
    int sums [$] = '{18432, -17856, 4224, -4224, 4032, -4032, 2304, -2304, 2112, -2112, 1920,
                     -1920, 0};
    targets = sums;
  endfunction

  // Samples with the carry weights and the given low bits on readers 0 and 1
  // that give the sum. A sample is its low bits plus 8k - 32 with k from 0
  // to 7, so the three k add up to steps, and they are drawn at random so
  // that the partial sums take both signs.
  function automatic bit solve_carry(int sum, int first_low, int second_low, output readers_t readers);
    int third_low;
    int steps;
    int first;
    int second;
    third_low = (sum - first_low - second_low) & 7;
    steps = (sum - first_low - second_low - third_low + 96) / 8;
    readers = '0;
    if (steps < 0 || steps > 21) begin
      return 1'b0;
    end
    first = random_between(steps > 14 ? steps - 14 : 0, steps < 7 ? steps : 7);
    second = random_between(steps - first > 7 ? steps - first - 7 : 0, steps - first < 7 ? steps - first : 7);
    readers = readers_from(first_low - 32 + 8 * first, second_low - 32 + 8 * second,
                           third_low - 32 + 8 * (steps - first - second));
    return 1'b1;
  endfunction

  // Readers 0 and 1 get every pair of low three bits, and reader 2 makes
  // the low bits of the sum zero, so the ties take every carry pattern into
  // bits 1 and 2 (4 + 4 + 0, 3 + 3 + 2, 7 + 1 + 0, 5 + 5 + 6), at both signs.
  // Each tie rounds to an odd quotient, so a missed tie changes the output.
  // Two non-ties follow it, with the same low bits on readers 0 and 1 and
  // those of reader 2 one and 2 to 7 higher (4 + 4 + 1), where a lost carry
  // would show a false tie.
  function automatic void carry_cases(ref int targets [$], ref readers_t cases [$]);
    int pair;
    int offsets [3];
    int tie;
    bit solved;
    readers_t readers [3];
    targets.delete();
    cases.delete();

    // Pairs and signs share one loop of 128 passes, because Verilator unrolls
    // a loop of 64 passes or fewer, and two nested loops here took its build
    // from 3 to 27 seconds.
    for (int group = 0; group < 128; group++) begin
      pair = group / 2;
      offsets = '{0, 1, 2 + pair % 6};
      solved = 1'b0;
      for (int step = 0; step < 3 && !solved; step++) begin
        tie = group % 2 == 0 ? 8 + 32 * ((pair + step) % 3) : -24 - 32 * ((pair + step) % 3);
        solved = 1'b1;
        for (int entry = 0; entry < 3; entry++) begin
          solved &= solve_carry(tie + offsets[entry], pair / 8, pair % 8, readers[entry]);
        end
      end
      if (!solved) begin
        fail($sformatf("no carry case for low bits %0d and %0d", pair / 8, pair % 8));
        continue;
      end
      for (int entry = 0; entry < 3; entry++) begin
        targets.push_back(tie + offsets[entry]);
        cases.push_back(readers[entry]);
      end
    end
  endfunction

  // Reader samples, held for kind_hold samples, that give the sum. With the
  // wide set every reader has the same held weight; with the others reader 1
  // weighs 32 and reader 2 weighs 1.
  function automatic bit solve_readers(weight_kind_t kind, int sum, output readers_t readers);
    weights_t set;
    int held [3];
    int samples [3];
    int rest;
    set = kind_weights(kind);
    for (int reader = 0; reader < 3; reader++) begin
      held[reader] = 0;
      for (int tap = 0; tap < kind_hold(kind); tap++) begin
        held[reader] += weight_of(set, reader, tap);
      end
    end
    readers = '0;
    if (kind == WIDE) begin
      if (sum % held[0] != 0) begin
        return 1'b0;
      end
      rest = sum / held[0];
      for (int reader = 0; reader < 3; reader++) begin
        samples[reader] = rest > 31 ? 31 : rest < -32 ? -32 : rest;
        rest -= samples[reader];
      end
      readers = readers_from(samples[0], samples[1], samples[2]);
      return rest == 0;
    end
    for (int first = -32; first < 32; first++) begin
      rest = sum - held[0] * first;
      samples[1] = (rest + 16) >>> 5;
      samples[1] = samples[1] > 31 ? 31 : samples[1] < -32 ? -32 : samples[1];
      samples[2] = rest - 32 * samples[1];
      if (samples[2] >= -32 && samples[2] < 32) begin
        readers = readers_from(first, samples[1], samples[2]);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Random samples between the cases give neither a tie nor a saturated sum,
  // whatever the history holds, so that the released rounding locks onto
  // them as well and fails only on the cases
  function automatic readers_t filler_readers(weight_kind_t kind);
    int last;
    readers_t readers;
    if (kind == CARRY) begin
      do begin
        readers = readers_from(random_between(-32, 31), random_between(-32, 31), random_between(-32, 31));
      end while (((sample_of(readers, 0) + sample_of(readers, 1) + sample_of(readers, 2)) & 15) == 8);
      return readers;
    end
    do begin
      last = random_between(-32, 31);
    end while ((last & 15) == 8);
    case (kind)
      FINE: return readers_from(random_between(-16, 15), random_between(-16, 15), last);
      DEEP: return readers_from(random_between(-8, 7), random_between(-8, 7), last);
      default: return readers_from(random_between(-3, 3), random_between(-3, 3), random_between(-3, 3));
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Clock grid
  //--------------------------------------------------------------------------

  real    period;
  real    origin;
  longint cycle;
  bit     clocks_on = 1'b0;
  bit     finished = 1'b0;

  // Edges are computed from their index on a grid of 1/16 cclk period, so the
  // lane clocks stay locked to cclk/4
  function automatic real grid_time(longint sixteenths);
    return origin + real'(sixteenths) * period / 16.0;
  endfunction

  task automatic wait_until(real target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  initial begin : core_clock
    cclk = 1'b0;
    cycle = -1;
    wait (clocks_on);
    for (longint index = 0; !finished; index++) begin
      wait_until(grid_time(16 * index));
      cclk = 1'b1;
      cycle = index;
      wait_until(grid_time(16 * index + 8));
      cclk = 1'b0;
      bench_cycle();
    end
  end

  //--------------------------------------------------------------------------
  // Lanes
  //--------------------------------------------------------------------------

  logic         lane_clock [LANES_UNDER_TEST];
  logic [17:0]  lane_word [LANES_UNDER_TEST];
  int           lane_phase16 [LANES_UNDER_TEST];
  longint       first_sample [LANES_UNDER_TEST];
  longint       next_sample [LANES_UNDER_TEST];
  readers_t     sent [TRACKS_UNDER_TEST][SAMPLE_LIMIT];
  readers_t     track_queue [TRACKS_UNDER_TEST][$];
  weight_kind_t filler_kind [TRACKS_UNDER_TEST];

  function automatic readers_t next_readers(int track);
    if (track_queue[track].size() > 0) begin
      return track_queue[track].pop_front();
    end
    return filler_readers(filler_kind[track]);
  endfunction

  // Sample n of a lane rises in cycle 4n, and its data change midway between
  // edges, so they are stable for a whole cclk cycle either side
  task automatic drive_lane(int lane);
    longint index;
    real rise;
    readers_t odd;
    lane_clock[lane] = 1'b0;
    lane_word[lane] = '0;
    wait (clocks_on);
    index = 1;
    first_sample[lane] = index;
    forever begin
      rise = grid_time(64 * index + lane_phase16[lane]);
      wait_until(rise - period);
      if (index >= SAMPLE_LIMIT) begin
        fail("the run outgrew the sample store");
        finish_run();
      end
      sent[2 * lane][index] = next_readers(2 * lane);
      sent[2 * lane + 1][index] = next_readers(2 * lane + 1);
      next_sample[lane] = index + 1;
      lane_word[lane] = sent[2 * lane][index];
      odd = sent[2 * lane + 1][index];
      wait_until(rise);
      lane_clock[lane] = 1'b1;
      wait_until(rise + period);
      lane_word[lane] = odd;
      wait_until(rise + 2.0 * period);
      lane_clock[lane] = 1'b0;
      index++;
    end
  endtask

  for (genvar lane = 0; lane < LANES_UNDER_TEST; lane++) begin : lane_drivers
    initial drive_lane(lane);
  end

  //--------------------------------------------------------------------------
  // Errors
  //--------------------------------------------------------------------------

  int error_count;
  int tie_errors;
  int erasure_errors;
  int saturation_errors;
  int other_errors;
  int partition_errors [PARTITIONS_UNDER_TEST];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 4 * PRINT_LIMIT) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Each kind of wrong output is printed a few times and counted, so that
  // the summary names every kind that occurred
  function automatic void wrong_output(int track, longint index, int sum, int got, int expected);
    string kind;
    int count;
    if (got == -128) begin
      erasure_errors++;
      count = erasure_errors;
      kind = "-128, the erasure mark";
    end else if ((sum & 15) == 8) begin
      tie_errors++;
      count = tie_errors;
      kind = "a tie";
    end else if (((sum + 8) >>> 4) > 127 || ((sum + 8) >>> 4) < -127) begin
      saturation_errors++;
      count = saturation_errors;
      kind = "saturated";
    end else begin
      other_errors++;
      count = other_errors;
      kind = "in range";
    end
    error_count++;
    partition_errors[track / 8]++;
    if (count <= PRINT_LIMIT) begin
      $display("BENCH FAIL at %0.3f ns: track %0d sample %0d: sum %0d gave %0d, expected %0d (%s)",
               $realtime, track, index, sum, got, expected, kind);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Weights in use
  //--------------------------------------------------------------------------

  // A switch happens while the lanes send zeros, so outputs of samples from
  // change_low to change_high may use either set and are 0 with both
  weights_t weights_before [TRACKS_UNDER_TEST];
  weights_t weights_after [TRACKS_UNDER_TEST];
  longint   change_low [TRACKS_UNDER_TEST];
  longint   change_high [TRACKS_UNDER_TEST];

  function automatic void set_weights(int phase);
    for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
      weights_before[track] = kind_weights(track_kind(phase, track));
      weights_after[track] = weights_before[track];
      filler_kind[track] = track_kind(phase, track);
      change_low[track] = 0;
      change_high[track] = -1;
    end
  endfunction

  // Sample index and the history it reads were all sent
  function automatic bit samples_sent(int track, longint index, int history);
    return index - history >= first_sample[track / 2] && index < next_sample[track / 2];
  endfunction

  function automatic int sum_of(weights_t set, int track, longint index, int history);
    int sum;
    sum = 0;
    for (int tap = 0; tap <= history; tap++) begin
      for (int reader = 0; reader < 3; reader++) begin
        sum += weight_of(set, reader, tap) * sample_of(sent[track][index - tap], reader);
      end
    end
    return sum;
  endfunction

  //--------------------------------------------------------------------------
  // Output checks
  //--------------------------------------------------------------------------

  bit     checks_on;
  longint tags_from;
  bit     lock_allowed;
  int     tag_seen [COMBINERS_UNDER_TEST];
  longint latency [TRACKS_UNDER_TEST];
  int     run_length [TRACKS_UNDER_TEST];
  longint run_frame [TRACKS_UNDER_TEST][$];
  int     run_data [TRACKS_UNDER_TEST][$];
  int     run_history [TRACKS_UNDER_TEST][$];
  longint checked [TRACKS_UNDER_TEST];
  longint invalid_seen [TRACKS_UNDER_TEST];
  int     pending [TRACKS_UNDER_TEST][$];

  // The frame takes a few cycles after reset to settle, and the tag order is
  // checked from 16 cycles on
  function automatic void start_checks();
    checks_on = 1'b1;
    tags_from = cycle + 16;
  endfunction

  function automatic void clear_checks();
    error_count = 0;
    tie_errors = 0;
    erasure_errors = 0;
    saturation_errors = 0;
    other_errors = 0;
    for (int partition = 0; partition < PARTITIONS_UNDER_TEST; partition++) begin
      partition_errors[partition] = 0;
    end
    checks_on = 1'b0;
    tags_from = 0;
    lock_allowed = 1'b0;
    finished = 1'b0;
    for (int combiner = 0; combiner < COMBINERS_UNDER_TEST; combiner++) begin
      tag_seen[combiner] = -1;
    end
    for (int lane = 0; lane < LANES_UNDER_TEST; lane++) begin
      first_sample[lane] = 0;
      next_sample[lane] = 0;
    end
    for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
      latency[track] = -1;
      run_length[track] = 0;
      checked[track] = 0;
      invalid_seen[track] = 0;
      track_queue[track].delete();
      pending[track].delete();
      run_frame[track].delete();
      run_data[track].delete();
      run_history[track].delete();
    end
    set_weights(0);
  endfunction

  function automatic void reached(int track, int sum);
    for (int entry = 0; entry < pending[track].size(); entry++) begin
      if (pending[track][entry] == sum) begin
        pending[track].delete(entry);
        return;
      end
    end
  endfunction

  // The output of sample index against the weights that may be in use
  function automatic bit output_fits(int track, longint index, int history, int data,
                                     output int sum, output int expected);
    bit fits;
    sum = sum_of(weights_after[track], track, index, history);
    expected = rounded_output(sum);
    fits = data == expected;
    if (index < change_low[track]) begin
      sum = sum_of(weights_before[track], track, index, history);
      expected = rounded_output(sum);
      fits = data == expected;
    end else if (index <= change_high[track] && !fits) begin
      fits = data == rounded_output(sum_of(weights_before[track], track, index, history));
    end
    return fits;
  endfunction

  function automatic void check_known(int track, longint frame, int data);
    longint index;
    int history;
    int sum;
    int expected;
    index = frame - latency[track];
    history = run_length[track] < 2 ? run_length[track] : 2;
    if (!samples_sent(track, index, history)) begin
      fail($sformatf("track %0d output in frame %0d belongs to sample %0d, which was never sent", track,
                     frame, index));
      return;
    end
    checked[track]++;
    if (output_fits(track, index, history, data, sum, expected)) begin
      reached(track, sum);
    end else begin
      wrong_output(track, index, sum, data, expected);
    end
  endfunction

  // The first run after the weights are set finds the track's latency in
  // frames: the one offset at which four or more outputs all fit their samples
  function automatic void find_latency(int track, longint frame, int data);
    int sum;
    int expected;
    int fitting [$];
    run_frame[track].push_back(frame);
    run_data[track].push_back(data);
    run_history[track].push_back(run_length[track] < 2 ? run_length[track] : 2);
    for (int offset = 1; offset <= LATENCY_LIMIT; offset++) begin
      bit fits;
      fits = 1'b1;
      for (int entry = 0; entry < run_frame[track].size() && fits; entry++) begin
        fits = samples_sent(track, run_frame[track][entry] - offset, run_history[track][entry]) &&
               output_fits(track, run_frame[track][entry] - offset, run_history[track][entry],
                           run_data[track][entry], sum, expected);
      end
      if (fits) begin
        fitting.push_back(offset);
      end
    end
    if (fitting.size() == 0) begin
      fail($sformatf("track %0d: output %0d in frame %0d fits no sample sent in the last %0d frames",
                     track, data, frame, LATENCY_LIMIT));
      run_frame[track].delete();
      run_data[track].delete();
      run_history[track].delete();
    end else if (fitting.size() == 1 && run_frame[track].size() >= 4) begin
      latency[track] = fitting[0];
      checked[track] += run_frame[track].size();
      note($sformatf("track %0d presents sample n in frame n + %0d", track, latency[track]));
    end
  endfunction

  function automatic int next_tag(int tag);
    case (tag)
      0: return 2;
      2: return 1;
      1: return 3;
      default: return 0;
    endcase
  endfunction

  // One cycle of every combiner's outputs; frame counts cclk cycles by four
  function automatic void check_outputs(logic [COMBINERS_UNDER_TEST-1:0] valid,
                                        logic [2*COMBINERS_UNDER_TEST-1:0] tag,
                                        logic [8*COMBINERS_UNDER_TEST-1:0] data);
    longint frame;
    int track;
    int value;
    if (!checks_on) begin
      return;
    end
    frame = cycle >> 2;
    for (int combiner = 0; combiner < COMBINERS_UNDER_TEST; combiner++) begin
      if ($isunknown(valid[combiner]) || $isunknown(tag[2 * combiner +: 2])) begin
        fail($sformatf("combiner %0d: out_valid or out_tag is unknown", combiner));
        continue;
      end
      if (cycle >= tags_from && int'(tag[2 * combiner +: 2]) != next_tag(tag_seen[combiner])) begin
        fail($sformatf("combiner %0d: tag %0d follows tag %0d", combiner, tag[2 * combiner +: 2],
                       tag_seen[combiner]));
      end
      tag_seen[combiner] = int'(tag[2 * combiner +: 2]);
      track = 4 * combiner + tag_seen[combiner];
      if (!valid[combiner]) begin
        if (data[8 * combiner +: 8] !== 8'h00) begin
          fail($sformatf("track %0d: out_data %h while out_valid is low", track, data[8 * combiner +: 8]));
        end
        invalid_seen[track]++;
        run_length[track] = 0;
        run_frame[track].delete();
        run_data[track].delete();
        run_history[track].delete();
        continue;
      end
      if ($isunknown(data[8 * combiner +: 8])) begin
        fail($sformatf("track %0d: out_data is unknown while out_valid is high", track));
        run_length[track]++;
        continue;
      end
      value = int'($signed(data[8 * combiner +: 8]));
      if (latency[track] >= 0) begin
        check_known(track, frame, value);
      end else if (lock_allowed) begin
        find_latency(track, frame, value);
      end
      run_length[track]++;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Sequence helpers
  //--------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge cclk);
  endtask

  task automatic wait_latency_found(int limit_frames);
    for (int waited = 0; waited < limit_frames; waited++) begin
      bit all_found;
      all_found = 1'b1;
      for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
        all_found &= latency[track] >= 0;
      end
      if (all_found) begin
        return;
      end
      wait_cycles(4);
    end
    for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
      if (latency[track] < 0) begin
        fail($sformatf("track %0d: no latency found after %0d frames (%0d invalid outputs, run of %0d)",
                       track, limit_frames, invalid_seen[track], run_length[track]));
      end
    end
    finish_run();
  endtask

  task automatic wait_queues_empty(int limit_frames);
    for (int waited = 0; waited < limit_frames; waited++) begin
      bit empty;
      empty = 1'b1;
      for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
        empty &= track_queue[track].size() == 0;
      end
      if (empty) begin
        return;
      end
      wait_cycles(4);
    end
    fail("the lanes did not take the queued samples");
    finish_run();
  endtask

  // Every target of every track is queued with its hold, and must reach
  // out_data before finish_phase
  function automatic void queue_cases(int phase);
    int targets [$];
    readers_t cases [$];
    readers_t readers;
    weight_kind_t kind;
    for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
      kind = track_kind(phase, track);
      case (kind)
        FINE: fine_targets(targets);
        DEEP: deep_targets(targets);
        CARRY: carry_cases(targets, cases);
        default: wide_targets(targets);
      endcase
      foreach (targets[entry]) begin
        if (kind == CARRY) begin
          readers = cases[entry];
        end else if (!solve_readers(kind, targets[entry], readers)) begin
          fail($sformatf("no samples give the sum %0d with the %s weights", targets[entry], kind_name(kind)));
          continue;
        end
        repeat (kind_hold(kind)) begin
          track_queue[track].push_back(readers);
        end
        pending[track].push_back(targets[entry]);
      end
    end
  endfunction

  // Zeros on every track, with the new weights allowed from the third zero
  // on and required after the last
  function automatic void queue_zeros(int phase, int count);
    for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
      repeat (count) begin
        track_queue[track].push_back('0);
      end
      weights_after[track] = kind_weights(track_kind(phase, track));
      filler_kind[track] = track_kind(phase, track);
      change_low[track] = next_sample[track / 2] + 2;
      change_high[track] = next_sample[track / 2] + count - 1;
    end
  endfunction

  task automatic wait_zeros_taken(int count);
    longint target;
    target = next_sample[0] + count;
    while (next_sample[0] < target) begin
      wait_cycles(1);
    end
  endtask

  // The switch has taken effect once the zeros have passed
  function automatic void settle_weights();
    for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
      weights_before[track] = weights_after[track];
      change_low[track] = 0;
      change_high[track] = -1;
    end
  endfunction

  function automatic void finish_phase(string name);
    int missing;
    missing = 0;
    for (int track = 0; track < TRACKS_UNDER_TEST; track++) begin
      for (int entry = 0; entry < pending[track].size(); entry++) begin
        missing++;
        if (missing <= PRINT_LIMIT) begin
          $display("BENCH FAIL at %0.3f ns: %s phase: sum %0d never reached out_data of track %0d",
                   $realtime, name, pending[track][entry], track);
        end
      end
      pending[track].delete();
    end
    error_count += missing;
    note($sformatf("%s phase done, %0d targets not reached", name, missing));
  endfunction

  function automatic longint checked_in(int partition);
    longint sum;
    sum = 0;
    for (int track = 8 * partition; track < 8 * partition + 8; track++) begin
      sum += checked[track];
      if (checked[track] < MIN_CHECKED) begin
        fail($sformatf("track %0d: only %0d outputs checked", track, checked[track]));
      end
    end
    return sum;
  endfunction

  // The summary names each kind of wrong output and counts them by
  // partition, which the planted fault runs on the released rounding read
  task automatic finish_run();
    longint total;
    longint partition_checked [PARTITIONS_UNDER_TEST];
    total = 0;
    for (int partition = 0; partition < PARTITIONS_UNDER_TEST; partition++) begin
      partition_checked[partition] = checked_in(partition);
      total += partition_checked[partition];
    end
    $display("checked %0d outputs", total);
    $display("wrong outputs: %0d ties, %0d at -128, %0d saturated, %0d in range", tie_errors,
             erasure_errors, saturation_errors, other_errors);
    for (int partition = 0; partition < PARTITIONS_UNDER_TEST; partition++) begin
      $display("partition %0d: %0d outputs checked, %0d wrong", partition, partition_checked[partition],
               partition_errors[partition]);
    end
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask
