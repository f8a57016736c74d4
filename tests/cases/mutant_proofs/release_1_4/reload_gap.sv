// Cycles between two reloads of a slice that no core reset separates
module reload_gap_harness #(
  parameter int RELOAD_GAP = 10,
  parameter int CRST_LOW_STEPS = 2
) (
  input  logic free_crst_n,
  output logic bad
);

  logic       cclk = 1'b0;
  logic       crst_n = 1'b0;
  logic [4:0] crst_age = 5'd0;
  logic       crst_next;

  logic [3:0] reload_starts;
  logic       reload_start;
  logic       core_rst_n;
  logic       reload_before = 1'b0;
  logic       core_rst_n_before = 1'b0;
  logic [3:0] reload_age = 4'd0;
  logic [3:0] reload_age_next;

  // One step is half a cclk period
  always @($global_clock) cclk <= !cclk;

  // Core reset, low from power-up, then free but low for a least number of steps
  assign crst_next = !crst_n && crst_age != CRST_LOW_STEPS - 1 ? 1'b0 : free_crst_n;

  always @($global_clock) begin
    crst_n <= crst_next;
    crst_age <= crst_next != crst_n ? 5'd0 : crst_age == CRST_LOW_STEPS - 1 ? crst_age : crst_age + 5'd1;
  end

  hayle_stc u_top (
    .cclk         (cclk),
    .crst_n       (crst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .reload_start (reload_starts),
    .core_rst_n   (core_rst_n)
  );

  // Every slice takes the same reload pulse, and slice 0's switch lets the servo accept the next
  assign reload_start = |reload_starts;

  // At a rising edge the age counts the cycles since the last reload, and a cycle that the slice
  // saw in reset frees the next one, as in the slice's own case
  always @($global_clock) begin
    reload_before <= reload_start;
    core_rst_n_before <= core_rst_n;
  end

  assign reload_age_next = !core_rst_n_before ? RELOAD_GAP - 1
                         : reload_before ? 4'd0
                         : reload_age == RELOAD_GAP - 1 ? reload_age : reload_age + 4'd1;

  always @($global_clock) begin
    if (cclk) begin
      reload_age <= reload_age_next;
    end
  end

  assign bad = cclk && reload_start && reload_age_next != RELOAD_GAP - 1
            || reload_starts != 4'd0 && reload_starts != 4'hF;

endmodule
