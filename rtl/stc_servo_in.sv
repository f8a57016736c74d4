// Servo port. A transfer is registered at the west pins and sent along the
// strip in two stages, the second copied once per slice so that every slice
// gets it on the same edge. servo_ready stays low from the transfer until the
// edge at which the partitions load their new active sets. The reset also holds
// servo_ready low at once, so no transfer completes at the first edge of a reset.
module stc_servo_in (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       slot,
  input  logic             servo_valid,
  input  logic [11:0]      servo_offset,
  input  logic [9:0]       servo_tilt,
  output logic             servo_ready,
  input  logic             weight_switch,
  output logic [3:0]       reload_start,
  output logic [3:0][11:0] reload_offset,
  output logic [3:0][9:0]  reload_tilt
);

  logic        ready;
  logic        take;
  logic        taken;
  logic [11:0] pin_offset;
  logic [9:0]  pin_tilt;
  logic        strip_valid;
  logic [11:0] strip_offset;
  logic [9:0]  strip_tilt;
  logic        switch_seen;
  logic        after_reset;

  assign servo_ready = ready && rst_n;
  assign take = servo_valid && servo_ready;

  // Pin registers
  always_ff @(posedge clk) begin
    pin_offset <= servo_offset;
    pin_tilt <= servo_tilt;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  // Broadcast, first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_valid <= 1'b0;
    end else begin
      strip_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      strip_offset <= pin_offset;
      strip_tilt <= pin_tilt;
    end
  end

  // Broadcast, one copy per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_start <= '0;
    end else begin
      reload_start <= {4{strip_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (strip_valid) begin
      reload_offset <= {4{strip_offset}};
      reload_tilt <= {4{strip_tilt}};
    end
  end

  // Ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_seen <= 1'b0;
    end else begin
      switch_seen <= weight_switch;
    end
  end

  // weight_switch is high in slot 2 and the partitions load their active sets
  // at the end of slot 3, which is two edges later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      after_reset <= 1'b1;
    end else if (take) begin
      ready <= 1'b0;
    end else if (switch_seen || (after_reset && slot == 2'd3)) begin
      ready <= 1'b1;
      after_reset <= 1'b0;
    end
  end

endmodule
