// The lane's Gray write pointer is synchronized into cclk, and the slot in which
// it changes is measured over 16 writes, together with the half of the cycle in
// which the write came. With its offset the lane samples the pointer once, in
// the slot after its write slot, sets a free-running read pointer from it and
// is aligned. From then on the same sample must advance by exactly one every
// frame, or the lane drops alignment and measures again. A jump of the slot
// counter or a falling offset_valid makes the lane measure again too.
module stc_lane_align
  import stc_pkg::*;
(
  input  logic                                      cclk,
  input  logic                                      reset_n,
  // Resets the pointer synchronizer asynchronously and everything else synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                                      lane_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [1:0]                                slot,
  input  logic                                      slot_jump,
  input  logic [2:0]                                write_gray,
  input  logic [FIFO_DEPTH-1:0][LANE_WORD_BITS-1:0] fifo_words,
  input  logic [2:0]                                offset,
  input  logic                                      offset_valid,
  output logic [LANE_WORD_BITS-1:0]                 read_word,
  output logic                                      read_valid,
  output logic                                      history_clear,
  output logic                                      aligned,
  output logic [3:0]                                phase,
  output logic                                      error
);

  // Bit 2 is aligned and bit 1 measured
  typedef enum logic [2:0] {
    WAIT_CHANGE = 3'b000,
    MEASURE     = 3'b001,
    WAIT_OFFSET = 3'b010,
    ALIGNED     = 3'b110
  } state_t;

  logic       clear;
  logic [2:0] sync_gray;
  logic [2:0] previous_gray;
  logic [2:0] fall_gray;
  logic [2:0] previous_fall_gray;
  logic [2:0] wsync;
  logic       changed;
  logic       early_now;
  logic       offset_was_valid;
  logic       offset_dropped;

  state_t     state;
  state_t     next_state;
  logic       read_slot;
  logic [3:0] write_count;
  logic [2:0] since_change;
  logic       spacing_bad;
  logic [3:0] slots_seen;
  logic [3:0] seen_now;
  logic       seen_ok;
  logic [1:0] seen_slot;
  logic [1:0] late_seen;
  logic [1:0] late_now;
  logic       measure_fail;
  logic [1:0] measured_slot;
  logic       measured_early;

  logic [1:0] load_slot;
  logic [2:0] read_start;
  logic       load;
  logic [1:0] check_slot;
  logic [2:0] expected;
  logic       check_fail;
  logic [2:0] read_pointer;
  logic       word_valid;

  assign clear = !reset_n || !lane_reset_n;

  // Write pointer in cclk
  stc_sync3 #(
    .WIDTH (3)
  ) u_pointer_sync (
    .clk   (cclk),
    .rst_n (lane_reset_n),
    .d     (write_gray),
    .q     (sync_gray)
  );

  assign wsync[2] = sync_gray[2];
  assign wsync[1] = sync_gray[2] ^ sync_gray[1];
  assign wsync[0] = sync_gray[2] ^ sync_gray[1] ^ sync_gray[0];

  // The same pointer taken first on the falling edge. It leads the rising-edge
  // copy by one cycle when the write came in the first half of the cycle.
  stc_sync3_fall #(
    .WIDTH (3)
  ) u_pointer_fall_sync (
    .clk   (cclk),
    .rst_n (lane_reset_n),
    .d     (write_gray),
    .q     (fall_gray)
  );

  always_ff @(posedge cclk) begin
    previous_gray <= sync_gray;
    previous_fall_gray <= fall_gray;
  end

  assign changed = sync_gray != previous_gray;
  assign early_now = previous_fall_gray == sync_gray;
  assign read_slot = slot == 2'd3;

  // Dropped offsets
  always_ff @(posedge cclk) begin
    offset_was_valid <= offset_valid;
  end

  assign offset_dropped = offset_was_valid && !offset_valid;

  // Slot measurement. Writes must follow each other by 3 to 5 cycles; counting
  // changes per frame instead would fail forever on a lane whose write slot
  // flips across the frame boundary.
  always_ff @(posedge cclk) begin
    if (changed) begin
      since_change <= '0;
    end else if (since_change != 3'd7) begin
      since_change <= since_change + 3'd1;
    end
  end

  assign spacing_bad = changed ? (since_change < 3'd2 || since_change > 3'd4) : since_change >= 3'd5;
  assign seen_now = changed ? slots_seen | (4'b0001 << slot) : slots_seen;

  // Two adjacent slots count as the later one
  always_comb begin
    seen_ok = 1'b1;
    seen_slot = 2'd0;
    case (seen_now)
      4'b0001: seen_slot = 2'd0;
      4'b0010: seen_slot = 2'd1;
      4'b0100: seen_slot = 2'd2;
      4'b1000: seen_slot = 2'd3;
      4'b0011: seen_slot = 2'd1;
      4'b0110: seen_slot = 2'd2;
      4'b1100: seen_slot = 2'd3;
      4'b1001: seen_slot = 2'd0;
      default: seen_ok = 1'b0;
    endcase
  end

  // Half of the cycle: a slot counts as early only if every write seen in it
  // came early. The flags are kept by slot parity, because a measurement that
  // passes saw at most two slots, and those are adjacent.
  assign late_now = changed ? late_seen | ({1'b0, !early_now} << slot[0]) : late_seen;

  assign measure_fail = state == MEASURE && (spacing_bad || (changed && write_count == 4'd15 && !seen_ok));

  always_ff @(posedge cclk) begin
    if (state == WAIT_CHANGE) begin
      write_count <= '0;
      slots_seen <= '0;
      late_seen <= '0;
    end else if (state == MEASURE && changed) begin
      write_count <= write_count + 4'd1;
      slots_seen <= seen_now;
      late_seen <= late_now;
    end
  end

  // Loading, in the slot farthest from the two that an uncertain write can take
  assign load_slot = 2'd0 - offset[1:0];
  assign load = state == WAIT_OFFSET && offset_valid && slot == load_slot;

  always_comb begin
    if (offset == 3'd1) begin
      read_start = wsync;
    end else if (offset >= 3'd6) begin
      read_start = wsync - 3'd2;
    end else begin
      read_start = wsync - 3'd1;
    end
  end

  // Per-frame check
  assign check_fail = state == ALIGNED && slot == check_slot && wsync != expected;

  always_ff @(posedge cclk) begin
    if (load) begin
      check_slot <= load_slot;
      expected <= wsync + 3'd1;
    end else if (state == ALIGNED && slot == check_slot) begin
      expected <= expected + 3'd1;
    end
  end

  // Lane state
  always_comb begin
    next_state = state;
    case (state)
      WAIT_CHANGE: begin
        if (changed) begin
          next_state = MEASURE;
        end
      end
      MEASURE: begin
        if (measure_fail) begin
          next_state = WAIT_CHANGE;
        end else if (changed && write_count == 4'd15) begin
          next_state = WAIT_OFFSET;
        end
      end
      WAIT_OFFSET: begin
        if (load) begin
          next_state = ALIGNED;
        end else if (offset_dropped) begin
          next_state = WAIT_CHANGE;
        end
      end
      ALIGNED: begin
        if (check_fail || !offset_valid) begin
          next_state = WAIT_CHANGE;
        end
      end
      default: begin
        next_state = WAIT_CHANGE;
      end
    endcase
    if (slot_jump) begin
      next_state = WAIT_CHANGE;
    end
  end

  always_ff @(posedge cclk) begin
    if (clear) begin
      state <= WAIT_CHANGE;
      measured_slot <= '0;
      measured_early <= 1'b0;
      error <= 1'b0;
      history_clear <= 1'b0;
    end else begin
      state <= next_state;
      error <= (measure_fail || check_fail) && !slot_jump;
      history_clear <= load;
      if (state == MEASURE && next_state == WAIT_OFFSET) begin
        measured_slot <= seen_slot;
        measured_early <= !late_now[seen_slot[0]];
      end
    end
  end

  assign aligned = state[2];
  assign phase = {measured_early, state[1], measured_slot};

  // Read pointer and read register
  always_ff @(posedge cclk) begin
    if (load) begin
      read_pointer <= read_start;
    end else if (read_slot) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // Bounded crossing from the lclk entries, each written at least two cycles before its read
  always_ff @(posedge cclk) begin
    if (read_slot) begin
      read_word <= fifo_words[read_pointer];
    end
  end

  // A word is valid only while the check sees every write. A slot jump ends it
  // in the same cycle, because the combiner would otherwise take a track of the
  // word a second time or skip one.
  always_ff @(posedge cclk) begin
    if (!reset_n || slot_jump) begin
      word_valid <= 1'b0;
    end else if (read_slot) begin
      word_valid <= aligned && !check_fail && lane_reset_n;
    end
  end

  assign read_valid = word_valid && !slot_jump;

endmodule
