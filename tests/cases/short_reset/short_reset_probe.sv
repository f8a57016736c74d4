// Accesses at one SRAM macro's pins, passed to the short reset bench
module short_reset_probe #(
  parameter int ADDR_BITS = 7,
  parameter int DATA_BITS = 64
) (
  input logic                 clk,
  input logic                 ce_in,
  input logic                 we_in,
  input logic [ADDR_BITS-1:0] addr_in,
  input logic [DATA_BITS-1:0] wd_in
);

  // The macro samples its pins at the rising edge of its own, gated clock
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      short_reset_tb.macro_access($sformatf("%m"), ce_in, we_in, 64'(addr_in), 64'(wd_in));
    end
  end

endmodule
