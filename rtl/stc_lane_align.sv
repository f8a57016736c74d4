// The lane's Gray write pointer is synchronized into cclk, and the slot in which
// it changes is measured over 16 frames. With its offset the lane samples the
// pointer once, in the slot after its write slot, sets a free-running read
// pointer from it and is aligned. From then on the same sample must advance by
// exactly one every frame, or the lane drops alignment and measures again.
module stc_lane_align
  import stc_pkg::*;
(
  input  logic                                      cclk,
  input  logic                                      reset_n,
  input  logic                                      lrst_n,
  input  logic                                      test_mode,
  input  logic [1:0]                                slot,
  input  logic [2:0]                                write_gray,
  input  logic [FIFO_DEPTH-1:0][LANE_WORD_BITS-1:0] fifo_words,
  input  logic [2:0]                                offset,
  input  logic                                      offset_valid,
  output logic [LANE_WORD_BITS-1:0]                 read_word,
  output logic                                      read_valid,
  output logic                                      history_clear,
  output logic                                      aligned,
  output logic [2:0]                                phase,
  output logic                                      error
);

  typedef enum logic [2:0] {
    WAIT_CHANGE,
    WAIT_FRAME,
    MEASURE,
    WAIT_OFFSET,
    ALIGNED
  } state_t;

  // Resets the pointer synchronizer asynchronously and everything else synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic       lane_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic       clear;
  logic [2:0] sync_gray;
  logic [2:0] previous_gray;
  logic [2:0] wsync;
  logic       changed;

  state_t     state;
  state_t     next_state;
  logic       read_slot;
  logic [3:0] frame_count;
  logic [1:0] frame_hits;
  logic [1:0] hits_now;
  logic [3:0] slots_seen;
  logic [3:0] seen_now;
  logic       seen_ok;
  logic [1:0] seen_slot;
  logic       measure_fail;
  logic       measured;
  logic [1:0] measured_slot;

  logic [1:0] load_slot;
  logic [2:0] read_start;
  logic       load;
  logic [1:0] check_slot;
  logic [2:0] expected;
  logic       check_fail;
  logic [2:0] read_pointer;

  // Lane reset in cclk
  stc_reset_sync u_reset_sync (
    .clk       (cclk),
    .rst_in_n  (lrst_n),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n)
  );

  assign clear = !reset_n || !lane_reset_n;

  // Write pointer in cclk
  stc_sync2 #(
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

  always_ff @(posedge cclk) begin
    previous_gray <= sync_gray;
  end

  assign changed = sync_gray != previous_gray;
  assign read_slot = slot == 2'd3;

  // Slot measurement
  assign hits_now = (changed && frame_hits != 2'd2) ? frame_hits + 2'd1 : frame_hits;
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

  assign measure_fail = state == MEASURE && read_slot && (hits_now != 2'd1 || (frame_count == 4'd15 && !seen_ok));

  always_ff @(posedge cclk) begin
    if (state == WAIT_FRAME) begin
      frame_count <= '0;
      frame_hits <= '0;
      slots_seen <= '0;
    end else if (state == MEASURE) begin
      slots_seen <= seen_now;
      if (read_slot) begin
        frame_count <= frame_count + 4'd1;
        frame_hits <= '0;
      end else begin
        frame_hits <= hits_now;
      end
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
          next_state = WAIT_FRAME;
        end
      end
      WAIT_FRAME: begin
        if (read_slot) begin
          next_state = MEASURE;
        end
      end
      MEASURE: begin
        if (measure_fail) begin
          next_state = WAIT_CHANGE;
        end else if (read_slot && frame_count == 4'd15) begin
          next_state = WAIT_OFFSET;
        end
      end
      WAIT_OFFSET: begin
        if (load) begin
          next_state = ALIGNED;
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
  end

  always_ff @(posedge cclk) begin
    if (clear) begin
      state <= WAIT_CHANGE;
      aligned <= 1'b0;
      measured <= 1'b0;
      measured_slot <= '0;
      error <= 1'b0;
      history_clear <= 1'b0;
    end else begin
      state <= next_state;
      aligned <= next_state == ALIGNED;
      measured <= next_state == WAIT_OFFSET || next_state == ALIGNED;
      error <= measure_fail || check_fail;
      history_clear <= load;
      if (state == MEASURE && next_state == WAIT_OFFSET) begin
        measured_slot <= seen_slot;
      end
    end
  end

  assign phase = {measured, measured_slot};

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

  // A word is valid only while the check sees every write
  always_ff @(posedge cclk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else if (read_slot) begin
      read_valid <= aligned && !check_fail && lane_reset_n;
    end
  end

endmodule
