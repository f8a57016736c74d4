// Request handshake while a reset asserts: the pclk end completes a request without error only once the
// cclk end has answered it, and the cclk end starts only requested commands
module handshake_reset_harness #(
  parameter int PCLK_LEVEL_STEPS = 8,
  parameter int CRST_LOW_STEPS = 2,
  parameter int PRST_LOW_STEPS = 2,
  parameter bit CHECK_PCLK_END = 1'b1,
  parameter bit CHECK_CCLK_END = 1'b1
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
  logic       prst_next;

  logic       apb_ready;
  logic       apb_slverr;
  logic       launch;
  logic       busy;
  logic       ack_toggle;
  logic       apb_rst_n;
  logic       core_handshake_rst_n;

  logic       pclk_before = 1'b0;
  logic       apb_ready_before = 1'b0;
  logic       apb_slverr_before = 1'b0;
  logic       launch_before = 1'b0;
  logic       apb_rst_n_before = 1'b0;
  logic       busy_before = 1'b0;
  logic       ack_toggle_before = 1'b0;
  logic       core_handshake_rst_n_before = 1'b0;

  logic       launch_event;
  logic       completion_event;
  logic       answer_event;
  logic       run_event;
  logic       core_reset_reached;
  logic       outstanding = 1'b0;
  logic       answered = 1'b0;
  logic       requested = 1'b0;

  // Clocks and resets as in the request crossing proof
  always @($global_clock) cclk <= !cclk;

  assign pclk_next = pclk_age != PCLK_LEVEL_STEPS - 1 ? pclk : free_pclk;
  assign crst_next = !crst_n && crst_age != CRST_LOW_STEPS - 1 ? 1'b0 : free_crst_n;
  assign prst_next = !prst_n && prst_age != PRST_LOW_STEPS - 1 ? 1'b0 : free_prst_n;

  always @($global_clock) begin
    pclk <= pclk_next;
    pclk_age <= pclk_next != pclk ? 5'd0 : pclk_age == PCLK_LEVEL_STEPS - 1 ? pclk_age : pclk_age + 5'd1;
    crst_n <= crst_next;
    crst_age <= crst_next != crst_n ? 5'd0 : crst_age == CRST_LOW_STEPS - 1 ? crst_age : crst_age + 5'd1;
    prst_n <= prst_next;
    prst_age <= prst_next != prst_n ? 5'd0 : prst_age == PRST_LOW_STEPS - 1 ? prst_age : prst_age + 5'd1;
  end

  hayle_stc u_top (
    .cclk                   (cclk),
    .pclk                   (pclk),
    .crst_n                 (crst_n),
    .prst_n                 (prst_n),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .apb_sel                (apb_sel),
    .apb_enable             (apb_enable),
    .apb_write              (apb_write),
    .apb_addr               (apb_addr),
    .apb_wdata              (apb_wdata),
    .apb_strb               (apb_strb),
    .apb_prot               (apb_prot),
    .apb_ready              (apb_ready),
    .apb_slverr             (apb_slverr),
    .\u_apb_if.launch       (launch),
    .\u_core_regs.busy      (busy),
    .\u_core_regs.ack_toggle (ack_toggle),
    .apb_rst_n              (apb_rst_n),
    .core_handshake_rst_n   (core_handshake_rst_n)
  );

  // What a register clocked in this step took: the values of the step before
  always @($global_clock) begin
    pclk_before <= pclk;
    apb_ready_before <= apb_ready;
    apb_slverr_before <= apb_slverr;
    launch_before <= launch;
    apb_rst_n_before <= apb_rst_n;
    busy_before <= busy;
    ack_toggle_before <= ack_toggle;
    core_handshake_rst_n_before <= core_handshake_rst_n;
  end

  // A launch counts only if the APB reset was high when it was taken. The requester sees a completion
  // at a rising pclk edge. An answer is a change of ack_toggle at a cclk edge taken while the handshake
  // reset was high, so a change that a reset may have made never counts as one.
  assign launch_event = pclk && !pclk_before && launch_before && apb_rst_n_before;
  assign completion_event = pclk && !pclk_before && apb_ready_before && !apb_slverr_before;
  assign answer_event = cclk && ack_toggle != ack_toggle_before && core_handshake_rst_n_before;
  assign run_event = busy && !busy_before;

  // Every register of the cclk end has seen the handshake reset once it has been low for two steps
  assign core_reset_reached = !core_handshake_rst_n && !core_handshake_rst_n_before;

  // pclk end: a launched request stays outstanding until it completes or the APB reset ends it
  always @($global_clock) begin
    if (!apb_rst_n) begin
      outstanding <= 1'b0;
    end else if (launch_event) begin
      outstanding <= 1'b1;
    end else if (pclk && !pclk_before && apb_ready_before) begin
      outstanding <= 1'b0;
    end
  end

  always @($global_clock) begin
    if (launch_event) begin
      answered <= 1'b0;
    end else if (answer_event) begin
      answered <= 1'b1;
    end
  end

  // cclk end: a launch may start one command, unless the handshake reset drops it first
  always @($global_clock) begin
    if (core_reset_reached) begin
      requested <= 1'b0;
    end else if (launch_event) begin
      requested <= 1'b1;
    end else if (run_event) begin
      requested <= 1'b0;
    end
  end

  assign bad = CHECK_PCLK_END && completion_event && outstanding && !answered
            || CHECK_CCLK_END && run_event && !requested;

endmodule
