// How long a slice holds a forwarded bank request before sram_done answers it
module slice_answer_harness #(
  parameter int ANSWER_CYCLES = 12,
  parameter int RELOAD_GAP = 10
) (
  input  logic free_rst_n,
  input  logic free_reload_start,
  input  logic free_sram_req,
  input  logic free_sram_capture,
  output logic bad
);

  logic       clk = 1'b0;
  logic [3:0] choice = 4'd0;
  logic       started = 1'b0;
  logic       rst_n;
  logic       reload_start;
  logic       sram_req;
  logic       sram_capture;
  logic       sram_done;

  logic       rst_n_before = 1'b0;
  logic       sram_req_before = 1'b0;
  logic       sram_req_low_twice = 1'b1;
  logic       sram_capture_before = 1'b0;
  logic       sram_done_before = 1'b0;
  logic [3:0] reload_age = 4'd0;
  logic [4:0] age = 5'd0;

  // One step is half a cclk period, and the free inputs change only with a rising edge
  always @($global_clock) begin
    clk <= !clk;
    if (!clk) begin
      choice <= {free_rst_n, free_reload_start, free_sram_req, free_sram_capture};
    end
  end

  always_ff @(posedge clk) started <= 1'b1;

  assign rst_n = started && choice[3];

  // Servo reloads, at most one in RELOAD_GAP cycles unless the core reset comes between
  assign reload_start = choice[2] && reload_age == RELOAD_GAP - 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_age <= RELOAD_GAP - 1;
    end else if (reload_start) begin
      reload_age <= 4'd0;
    end else if (reload_age != RELOAD_GAP - 1) begin
      reload_age <= reload_age + 4'd1;
    end
  end

  // Requests as the answer side drives them: low after a core reset and after an answer, low for
  // two cycles between requests, and the kind of access fixed while the request is held
  assign sram_req = choice[1] && rst_n_before && !(sram_req_before && sram_done_before)
                 && (sram_req_before || sram_req_low_twice);
  assign sram_capture = sram_req && sram_req_before ? sram_capture_before : choice[0];

  always_ff @(posedge clk) begin
    rst_n_before <= rst_n;
    sram_req_before <= sram_req;
    sram_req_low_twice <= !sram_req && !sram_req_before;
    sram_capture_before <= sram_capture;
    sram_done_before <= sram_done;
  end

  stc_slice u_slice (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .reload_start (reload_start),
    .sram_req     (sram_req),
    .sram_capture (sram_capture),
    .sram_done    (sram_done)
  );

  // Cycles for which the request has been held
  always_ff @(posedge clk) begin
    if (!sram_req) begin
      age <= 5'd0;
    end else if (age != ANSWER_CYCLES) begin
      age <= age + 5'd1;
    end
  end

  assign bad = sram_req && !sram_capture && age == ANSWER_CYCLES && !sram_done;

endmodule
