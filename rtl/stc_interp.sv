// Weight interpolation between two bins. The difference is taken right behind
// the SRAM outputs, the product with the fraction in the next stage, and the
// rounded step is added in the third, whose register drives the reload port.
// Each stage is clocked through its own gate, which opens only when a reload
// word enters the stage, so between reloads the stages hold their last word.
module stc_interp
  import stc_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       load_first,
  input  logic                       load_second,
  input  logic                       load_result,
  input  logic [WEIGHT_SET_BITS-1:0] even_set,
  input  logic [WEIGHT_SET_BITS-1:0] odd_set,
  input  logic                       lower_is_odd,
  input  logic [6:0]                 fraction,
  output logic [WEIGHT_SET_BITS-1:0] weights
);

  localparam int WEIGHTS = READERS * TAPS;

  logic       first_clk;
  logic       second_clk;
  logic       result_clk;
  logic [6:0] fraction_held;

  // Stage clocks
  stc_icg u_first_gate (
    .clk     (clk),
    .enable  (load_first),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  stc_icg u_second_gate (
    .clk     (clk),
    .enable  (load_second),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  stc_icg u_result_gate (
    .clk     (clk),
    .enable  (load_result),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge first_clk) begin
    fraction_held <= fraction;
  end

  for (genvar index = 0; index < WEIGHTS; index++) begin : g_weight
    logic signed [WEIGHT_BITS-1:0] even_weight;
    logic signed [WEIGHT_BITS-1:0] odd_weight;
    logic signed [WEIGHT_BITS-1:0] lower;
    logic signed [WEIGHT_BITS-1:0] upper;
    logic signed [WEIGHT_BITS:0]   difference;
    logic [WEIGHT_BITS-1:0]        lower_first;
    logic signed [15:0]            product;
    logic [7:0]                    product_held;
    logic [WEIGHT_BITS-1:0]        lower_second;
    logic [WEIGHT_BITS-1:0]        result;

    // Difference
    assign even_weight = even_set[index*WEIGHT_BITS +: WEIGHT_BITS];
    assign odd_weight = odd_set[index*WEIGHT_BITS +: WEIGHT_BITS];
    assign lower = lower_is_odd ? odd_weight : even_weight;
    assign upper = lower_is_odd ? even_weight : odd_weight;

    always_ff @(posedge first_clk) begin
      difference <= {upper[WEIGHT_BITS-1], upper} - {lower[WEIGHT_BITS-1], lower};
      lower_first <= lower;
    end

    // Product, kept over 64 and modulo 256. Its top seven bits are the step
    // modulo 128, which is exact because the result always lies between the
    // two bins, and its lowest bit rounds.
    assign product = difference * $signed({1'b0, fraction_held});

    always_ff @(posedge second_clk) begin
      product_held <= 8'(product >>> 6);
      lower_second <= lower_first;
    end

    // Rounded step
    always_ff @(posedge result_clk) begin
      result <= lower_second + product_held[7:1] + {6'd0, product_held[0]};
    end

    assign weights[index*WEIGHT_BITS +: WEIGHT_BITS] = result;
  end

endmodule
