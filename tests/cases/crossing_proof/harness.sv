// Request crossing property: a request runs at most once, and never after a reset that dropped it
module crossing_harness #(
  parameter int PCLK_LEVEL_STEPS = 8,
  parameter int CRST_LOW_STEPS = 2,
  parameter int PRST_LOW_STEPS = 2,
  parameter int PRST_PCLK_EDGES = 0
) (
  input  logic        free_pclk,
  input  logic        free_crst_n,
  input  logic        free_prst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  input  logic [2:0]  apb_prot,
  output logic        bad
);

  logic       cclk = 1'b0;
  logic       pclk = 1'b0;
  logic [4:0] pclk_age = 5'd0;
  logic       pclk_next;
  logic       crst_n = 1'b0;
  logic [4:0] crst_age = 5'd0;
  logic       crst_next;
  logic       prst_n = 1'b0;
  logic [4:0] prst_age = 5'd0;
  logic [2:0] prst_edges = 3'd0;
  logic       prst_next;

  logic       launch;
  logic       busy;
  logic       launch_before = 1'b0;
  logic       busy_before = 1'b0;
  logic       pclk_before = 1'b0;
  logic       launch_event;
  logic       run_event;
  logic       waiting = 1'b0;

  // Clocks
  always @($global_clock) cclk <= !cclk;

  assign pclk_next = pclk_age != PCLK_LEVEL_STEPS - 1 ? pclk : free_pclk;

  always @($global_clock) begin
    pclk <= pclk_next;
    pclk_age <= pclk_next != pclk ? 5'd0 : pclk_age == PCLK_LEVEL_STEPS - 1 ? pclk_age : pclk_age + 5'd1;
  end

  // Resets, low from power-up, then free but low for a least number of steps each, and prst_n
  // also over a least number of rising pclk edges
  assign crst_next = !crst_n && crst_age != CRST_LOW_STEPS - 1 ? 1'b0 : free_crst_n;
  assign prst_next = !prst_n && (prst_age != PRST_LOW_STEPS - 1 || prst_edges != PRST_PCLK_EDGES) ? 1'b0 : free_prst_n;

  always @($global_clock) begin
    crst_n <= crst_next;
    crst_age <= crst_next != crst_n ? 5'd0 : crst_age == CRST_LOW_STEPS - 1 ? crst_age : crst_age + 5'd1;
    prst_n <= prst_next;
    prst_age <= prst_next != prst_n ? 5'd0 : prst_age == PRST_LOW_STEPS - 1 ? prst_age : prst_age + 5'd1;
    prst_edges <= prst_next ? 3'd0 : pclk_next && !pclk && prst_edges != PRST_PCLK_EDGES ? prst_edges + 3'd1 : prst_edges;
  end

  hayle_stc u_top (
    .cclk               (cclk),
    .pclk               (pclk),
    .crst_n             (crst_n),
    .prst_n             (prst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_strb           (apb_strb),
    .apb_prot           (apb_prot),
    .\u_apb_if.launch   (launch),
    .\u_core_regs.busy  (busy)
  );

  // A launch takes effect at the pclk edge after the step that decided it, and a run is busy rising
  always @($global_clock) begin
    launch_before <= launch;
    busy_before <= busy;
    pclk_before <= pclk;
  end

  assign launch_event = pclk && !pclk_before && launch_before;
  assign run_event = busy && !busy_before;

  // A launch waits until it runs once. A step with either reset low drops it, including a launch in
  // that step, because it was launched before the reset ended.
  always @($global_clock) begin
    if (!crst_n || !prst_n) begin
      waiting <= 1'b0;
    end else if (launch_event) begin
      waiting <= 1'b1;
    end else if (run_event) begin
      waiting <= 1'b0;
    end
  end

  assign bad = run_event && !waiting;

endmodule
