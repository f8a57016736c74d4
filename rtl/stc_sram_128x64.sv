// Weight bank, 128 words of 64 bits, one access per cycle. The macro's clock
// passes its own gate, which opens on the registered ce that the macro
// samples at the same edge, so an idle macro gets no clock edge and keeps
// its last read word.
module stc_sram_128x64 (
  input  logic        clk,
  // Read only by the assertions below
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gated_clk;

  stc_icg u_gate (
    .clk     (clk),
    .enable  (ce),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Every access finds its gate open. ce changes only after a rising edge, so
  // at the falling edge its past value is the one that the macro sampled, and
  // the gated clock is still high from that edge if the gate passed it. Both
  // checks wait for the reset, because a random start state holds no access.
  assert property (@(negedge clk) disable iff (!rst_n) $past(ce) |-> gated_clk)
    else $error("stc_sram_128x64: access with its clock gate closed");

  // An idle cycle outside scan shift gets no edge. test_en is a port that may
  // change at either edge, so it must be low at both falling edges around the
  // rising edge, as the gate's latch saw it.
  assert property (@(negedge clk) disable iff (!rst_n) !$past(ce) && !$past(test_en) && !test_en |-> !gated_clk)
    else $error("stc_sram_128x64: clock edge without an access");

endmodule
