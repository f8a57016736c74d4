// Kept lane offsets and the common read window. When no window end is kept,
// we wait 64 frames after the first lane reports its write slot, then take as
// window end the slot of the latest lane before the widest run of empty
// half-cycle positions. Every measured lane without a kept offset then gets its
// offset from the window end and its own slot. Only both resets together,
// remeasure or a re-phase clear these registers, so later core and lane resets
// align on the same offsets.
module stc_lane_keep (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      lane_phase,
  input  logic [1:0]       offset_write,
  input  logic             ctrl_write,
  input  logic [31:0]      write_data,
  input  logic             rephase,
  output logic [15:0][2:0] keep_offset,
  output logic [15:0]      keep_valid,
  output logic [1:0]       window_end,
  output logic             window_valid,
  output logic             no_gap
);

  logic [15:0][3:0] phase_seen;
  logic [15:0]      measured;
  logic [15:0]      measured_before;
  logic [15:0]      lost;
  logic [3:0]       occupied;
  logic [7:0]       occupied_half;
  logic             remeasure;
  logic             restart;
  logic             searching;
  logic [7:0]       search_cycles;
  logic             search_done;
  logic [1:0]       widest_end;
  logic [2:0]       window_distance;

  // A written field is valid only with its valid bit and a non-zero offset
  function automatic logic field_valid(input logic [3:0] field);
    return field[3] && field[2:0] != 3'd0;
  endfunction

  // Half-cycle positions run from 0 to 7, two per slot: the late half of slot s
  // is 2s and its early half 2s - 1. Among equal gaps the preferred end is the
  // one closest before the read slot (slot 2, 1, 0, then 3).
  function automatic logic [1:0] end_before_widest_gap(input logic [7:0] positions);
    logic [1:0] best_end;
    int         best_run;
    best_end = 2'd2;
    best_run = -1;
    for (int rank = 0; rank < 8; rank++) begin
      logic [2:0] candidate;
      int         run;
      logic       open;
      candidate = 3'(4 - rank);
      run = 0;
      open = 1'b1;
      for (int step = 1; step < 8; step++) begin
        if (open && !positions[3'(candidate + step)]) begin
          run++;
        end else begin
          open = 1'b0;
        end
      end
      if (positions[candidate] && run > best_run) begin
        best_end = 2'((candidate + 3'd1) >> 1);
        best_run = run;
      end
    end
    return best_end;
  endfunction

  always_ff @(posedge clk) begin
    phase_seen <= lane_phase;
  end

  always_comb begin
    occupied = '0;
    occupied_half = '0;
    for (int lane = 0; lane < 16; lane++) begin
      measured[lane] = phase_seen[lane][2];
      if (phase_seen[lane][2]) begin
        occupied[phase_seen[lane][1:0]] = 1'b1;
        occupied_half[3'({phase_seen[lane][1:0], 1'b0} - {2'd0, phase_seen[lane][3]})] = 1'b1;
      end
    end
  end

  // A lane without a kept offset that loses its measurement was reset or
  // re-phased, and the search waits for it again
  always_ff @(posedge clk) begin
    measured_before <= measured;
  end

  assign lost = measured_before & ~measured & ~keep_valid;

  assign remeasure = ctrl_write && write_data[16];

  // A re-phase moves the frame under the kept offsets and window, so they are
  // found again as after remeasure
  assign restart = remeasure || rephase;

  // Window search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_cycles <= 8'd0;
    end else if (restart || window_valid || lost != 16'd0) begin
      searching <= 1'b0;
    end else if (!searching) begin
      searching <= |measured;
      search_cycles <= 8'd0;
    end else begin
      searching <= search_cycles != 8'd255;
      search_cycles <= search_cycles + 8'd1;
    end
  end

  assign search_done = searching && search_cycles == 8'd255;
  assign widest_end = end_before_widest_gap(occupied_half);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_end <= 2'd2;
      window_valid <= 1'b0;
      no_gap <= 1'b0;
    end else if (ctrl_write) begin
      window_end <= write_data[1:0];
      window_valid <= write_data[4] && !remeasure;
      if (remeasure) begin
        no_gap <= 1'b0;
      end
    end else if (rephase) begin
      window_valid <= 1'b0;
      no_gap <= 1'b0;
    end else if (search_done && occupied != 4'd0) begin
      window_valid <= 1'b1;
      no_gap <= occupied == 4'hF;
      if (occupied != 4'hF) begin
        window_end <= widest_end;
      end
    end
  end

  // Offsets. x = ((2 - e) mod 4) + 1 cycles from the window end to the read.
  assign window_distance = {1'b0, 2'(2'd2 - window_end)} + 3'd1;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    localparam int REGISTER = lane / 8;
    localparam int FIELD = 4 * (lane % 8);

    logic [1:0] lane_slot;
    logic       written;
    logic       cleared;
    logic       stale;
    logic [2:0] offset;
    logic       valid;

    assign lane_slot = phase_seen[lane][1:0];
    assign written = offset_write[REGISTER];
    assign cleared = restart || (written && !field_valid(write_data[FIELD +: 4]));

    // A lane whose valid offset is cleared drops and measures again, so its old
    // report is ignored until it drops. A lane still waiting for its offset
    // keeps its report and takes the new window.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale <= 1'b0;
      end else if (cleared && valid) begin
        stale <= 1'b1;
      end else if (!measured[lane]) begin
        stale <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offset <= 3'd0;
        valid <= 1'b0;
      end else if (written) begin
        offset <= write_data[FIELD +: 3];
        valid <= field_valid(write_data[FIELD +: 4]);
      end else if (restart) begin
        valid <= 1'b0;
      end else if (window_valid && !valid && measured[lane] && !stale) begin
        offset <= window_distance + {1'b0, 2'(window_end - lane_slot)};
        valid <= 1'b1;
      end
    end

    assign keep_offset[lane] = offset;
    assign keep_valid[lane] = valid;
  end

endmodule
