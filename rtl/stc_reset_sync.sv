// Reset synchronizer: asynchronous assertion, release after two clock edges
module stc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;
  logic pin_reset_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan bypass. In scan the pin drives the reset directly, so the tester
  // controls it. Cells are instantiated so that the pin's path is cut by a
  // gate whose output is constant when test_mode is 0; a synthesized mux
  // merged into one complex gate keeps the raw reset in the functional
  // logic.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AND2x2_ASAP7_75t_R u_pin_gate (
    .A (test_mode),
    .B (rst_in_n),
    .Y (pin_reset_n)
  );

  AO21x1_ASAP7_75t_R u_select (
    .A1 (test_mode_n),
    .A2 (stage2),
    .B  (pin_reset_n),
    .Y  (rst_out_n)
  );

endmodule
