// Scan shift through every chain of a placed or routed netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS, and LATENCY and INVERTED of each chain as traced in the layout
  `include "chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int BITS = 200;

  logic clock = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // Shift mode: every clock in phase, resets released, the other inputs left floating
`ifdef TOP_LEVEL
  hayle_stc dut (
    .cclk (clock), .pclk (clock), .lclk ({16{clock}}),
    .crst_n (1'b1), .prst_n (1'b1), .lrst_n (1'b1),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in, .scan_out
  );
`else
  stc_channel dut (
    .cclk (clock), .lclk ({4{clock}}), .rst_n (1'b1), .lrst_n (1'b1),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in, .scan_out
  );
`endif

  bit pattern [CHAINS][BITS];
  int matched [CHAINS];
  int failed = 0;
  int longest = 0;

  // Rising edges come at 5 ns and every period after. Each bit enters a quarter period after a
  // rising edge, and the outputs are sampled just before it.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < BITS; bit_index++) pattern[chain][bit_index] = 1'($urandom);
      longest = LATENCY[chain] > longest ? LATENCY[chain] : longest;
    end
    #(PERIOD * 3 / 4);
    for (int cycle = 0; cycle < longest + BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - LATENCY[chain];
        if (position >= 0 && position < BITS && scan_out[chain] === (pattern[chain][position] ^ INVERTED[chain])) begin
          matched[chain]++;
        end
        scan_in[chain] = cycle < BITS ? pattern[chain][cycle] : 1'($urandom);
      end
      #PERIOD;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == BITS) begin
        $display("chain %0d: %0d bits after %0d cycles, %s", chain, BITS, LATENCY[chain], INVERTED[chain] ? "inverted" : "not inverted");
      end else begin
        failed++;
        $error("chain %0d: %0d of %0d bits came out after %0d cycles", chain, matched[chain], BITS, LATENCY[chain]);
      end
    end
    if (failed == 0) $display("scan shift passed: %0d chains", CHAINS);
    $finish;
  end

endmodule
