// Three-flop synchronizer whose first stage takes the falling edge
module stc_sync3_fall #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;

  // No falling-edge flop of the kit has an asynchronous reset, so the first
  // stage has none. It takes the cleared pointer within half a cycle.
  always_ff @(negedge clk) begin
    stage1 <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  assign q = stage3;

endmodule
