// Formal bench of the SRAM wrappers' clock gates
module sram_gate_env (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce_next,
  input  logic        we_next,
  input  logic        test_en_next,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata
);

  // ce and we come from cclk registers and scan_en is timed against cclk, so
  // all three change only after a rising edge
  logic ce;
  logic we;
  logic test_en;

  always_ff @(posedge clk) begin
    ce <= ce_next;
    we <= we_next;
    test_en <= test_en_next;
  end

  // The run starts in the low phase of the clock, so that each gate's latch
  // has taken its enable before the first rising edge
  initial assume (!clk);

  // Both wrappers
  logic [63:0] bank_rdata;
  logic [31:0] buffer_rdata;

  stc_sram_128x64 u_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr[6:0]),
    .wdata   (wdata),
    .rdata   (bank_rdata)
  );

  stc_sram_256x32 u_buffer (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata[31:0]),
    .rdata   (buffer_rdata)
  );

endmodule
