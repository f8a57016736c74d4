// Frame slot counter. A frame_ref pulse at the pin in cycle k makes cycle k+2
// slot 0, and the counter runs on by itself when frame_ref stops. The partitions
// get a copy one slot ahead, which their input register brings back in step.
module stc_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_ref,
  output logic [1:0] slot,
  output logic [1:0] slot_ahead,
  output logic       missing,
  output logic       rephased,
  output logic       moved
);

  logic       ref_seen;
  logic       locked;
  logic [2:0] quiet_cycles;

  always_ff @(posedge clk) begin
    ref_seen <= frame_ref;
  end

  // Slot counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
      slot_ahead <= 2'd1;
    end else if (ref_seen) begin
      slot <= 2'd0;
      slot_ahead <= 2'd1;
    end else begin
      slot <= slot + 2'd1;
      slot_ahead <= slot_ahead + 2'd1;
    end
  end

  // Missing reference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= 3'd0;
      missing <= 1'b0;
    end else if (ref_seen) begin
      quiet_cycles <= 3'd0;
      missing <= 1'b0;
    end else if (quiet_cycles == 3'd7) begin
      missing <= 1'b1;
    end else begin
      quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  // The first pulse after reset sets the phase quietly. A disagreeing pulse
  // later, or after a stretch without reference, counts as a re-phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      rephased <= 1'b0;
      moved <= 1'b0;
    end else begin
      moved <= ref_seen && slot != 2'd3 && (locked || missing);
      if (ref_seen) begin
        locked <= 1'b1;
        if (slot != 2'd3 && (locked || missing)) begin
          rephased <= 1'b1;
        end
      end
    end
  end

endmodule
