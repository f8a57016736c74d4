// The rules by which the answer side drives a slice's request, as the slice's own case assumes them
module request_rules_harness #(
  parameter int PCLK_LEVEL_STEPS = 8,
  parameter int CRST_LOW_STEPS = 2,
  parameter int PRST_LOW_STEPS = 2
) (
  input  logic       free_pclk,
  input  logic       free_crst_n,
  input  logic       free_prst_n,
  input  logic [3:0] sram_done,
  output logic       bad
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

  logic [3:0] sram_req;
  logic       sram_capture;
  logic       core_rst_n;

  logic       core_rst_n_before = 1'b0;
  logic [3:0] sram_done_before = 4'd0;
  logic [3:0] sram_req_before = 4'd0;
  logic [3:0] sram_req_earlier = 4'd0;
  logic       sram_capture_before = 1'b0;
  logic [3:0] broken;

  // Clocks and resets as in the crossing proof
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
    .cclk                           (cclk),
    .pclk                           (pclk),
    .crst_n                         (crst_n),
    .prst_n                         (prst_n),
    .scan_en                        (1'b0),
    .test_mode                      (1'b0),
    .\g_slice[0].u_slice.sram_done  (sram_done[0]),
    .\g_slice[1].u_slice.sram_done  (sram_done[1]),
    .\g_slice[2].u_slice.sram_done  (sram_done[2]),
    .\g_slice[3].u_slice.sram_done  (sram_done[3]),
    .\u_core_regs.sram_req          (sram_req),
    .\u_core_regs.sram_capture      (sram_capture),
    .core_rst_n                     (core_rst_n)
  );

  // What the registers took at the last rising edge, and the request of the two cycles before
  always @($global_clock) begin
    core_rst_n_before <= core_rst_n;
    sram_done_before <= sram_done;
    if (cclk) begin
      sram_req_before <= sram_req;
      sram_req_earlier <= sram_req_before;
      sram_capture_before <= sram_capture;
    end
  end

  // At a rising edge a request is low after a slice reset and after an answer, rises only after two
  // low cycles, and keeps its kind of access while it is held
  for (genvar slice = 0; slice < 4; slice++) begin : g_rule
    assign broken[slice] = sram_req[slice] && (!core_rst_n_before
                                            || sram_req_before[slice] && sram_done_before[slice]
                                            || !sram_req_before[slice] && sram_req_earlier[slice]
                                            || sram_req_before[slice] && sram_capture != sram_capture_before);
  end

  assign bad = cclk && broken != 4'd0;

endmodule
