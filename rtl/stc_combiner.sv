// One combiner serves the four tracks of two lanes, one track per cycle in the
// slot order of tags 0, 2, 1, 3. The track's current samples, its history and
// its weights are muxed into a register, then multiplied, summed in two stages,
// rounded to nearest even and saturated to +-127 into the output register, five
// edges after the read.
// The history of a track moves only when its lane's word is valid.
module stc_combiner
  import stc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic [1:0]                           slot,
  input  logic [1:0]                           total_tag,
  input  logic [1:0][LANE_WORD_BITS-1:0]       lane_word,
  input  logic [1:0]                           lane_valid,
  input  logic [1:0]                           history_clear,
  input  logic [3:0][WEIGHT_SET_BITS-1:0]      weights,
  output logic [TRACK_BITS-1:0]                tap_samples,
  output logic                                 out_valid,
  output logic [1:0]                           out_tag,
  output logic [OUT_BITS-1:0]                  out_data
);

  localparam int HISTORY = TAPS - 1;
  localparam int SCALED_BITS = TOTAL_BITS - 4;

  logic [1:0]                                 tag;
  logic                                       lane;
  logic [TRACK_BITS-1:0]                      current;
  logic [3:0][HISTORY-1:0][TRACK_BITS-1:0]    history;

  logic [TAPS-1:0][TRACK_BITS-1:0]            mux_taps_n;
  logic [TAPS-1:0][TRACK_BITS-1:0]            mux_taps;
  logic [WEIGHT_SET_BITS-1:0]                 mux_weights_n;
  logic [WEIGHT_SET_BITS-1:0]                 mux_weights;
  logic                                       mux_valid;

  logic [READERS-1:0][TAPS-1:0][PRODUCT_BITS-1:0] product;
  logic                                       product_valid;

  logic [READERS-1:0][PARTIAL_BITS-1:0]       reader_sum;
  logic [READERS-1:0][PARTIAL_BITS-1:0]       partial;
  logic                                       partial_valid;

  logic [TOTAL_BITS-1:0]                      total_sum;
  logic [TOTAL_BITS-1:0]                      total;
  logic                                       total_fraction_zero;
  logic                                       total_valid;

  // The four fraction bits below the rounding point are dropped, and the
  // three below the half are only read through total_fraction_zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [TOTAL_BITS-1:0]               biased;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [SCALED_BITS-1:0]              scaled;
  logic                                       tie;
  logic signed [SCALED_BITS-1:0]              even;
  logic                                       in_range;
  logic [OUT_BITS-1:0]                        saturated;

  // Track of this slot
  assign tag = {slot[0], slot[1]};
  assign lane = tag[1];
  assign current = lane_word[lane][tag[0]*TRACK_BITS +: TRACK_BITS];

  // History, one clock gate per track
  for (genvar track = 0; track < 4; track++) begin : g_track
    localparam logic [1:0] TRACK_SLOT = {1'(track), 1'(track >> 1)};

    logic                               shift;
    logic                               zero;
    logic                               history_clk;
    logic [HISTORY-1:0][TRACK_BITS-1:0] samples;

    assign shift = slot == TRACK_SLOT && lane_valid[track >> 1];
    assign zero = history_clear[track >> 1] || !reset_n;

    stc_icg u_icg (
      .clk     (clk),
      .enable  (shift || zero),
      .test_en (scan_en),
      .gclk    (history_clk)
    );

    always_ff @(posedge history_clk) begin
      if (zero) begin
        samples <= '0;
      end else begin
        samples[0] <= current;
        for (int age = 1; age < HISTORY; age++) begin
          samples[age] <= samples[age-1];
        end
      end
    end

    assign history[track] = samples;
  end

  // Weight mux register. It holds the complement, because the flops have only an inverted
  // output: the muxes can then end in an inverting gate, and the multipliers read their
  // operands without an inverter.
  always_ff @(posedge clk) begin
    mux_taps_n[0] <= ~current;
    for (int age = 1; age < TAPS; age++) begin
      mux_taps_n[age] <= ~history[tag][age-1];
    end
    mux_weights_n <= ~weights[tag];
  end

  assign mux_taps = ~mux_taps_n;
  assign mux_weights = ~mux_weights_n;

  // Products
  always_ff @(posedge clk) begin
    for (int reader = 0; reader < READERS; reader++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        product[reader][tap] <= signed'(mux_taps[tap][reader*SAMPLE_BITS +: SAMPLE_BITS]) * signed'(mux_weights[(reader*TAPS+tap)*WEIGHT_BITS +: WEIGHT_BITS]);
      end
    end
  end

  // Sum 1, one partial sum per reader
  always_comb begin
    for (int reader = 0; reader < READERS; reader++) begin
      reader_sum[reader] = '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        reader_sum[reader] = reader_sum[reader] + PARTIAL_BITS'(signed'(product[reader][tap]));
      end
    end
  end

  always_ff @(posedge clk) begin
    partial <= reader_sum;
  end

  // Sum 2
  always_comb begin
    total_sum = '0;
    for (int reader = 0; reader < READERS; reader++) begin
      total_sum = total_sum + TOTAL_BITS'(signed'(partial[reader]));
    end
  end

  always_ff @(posedge clk) begin
    total <= total_sum;
    total_fraction_zero <= total_sum[2:0] == '0;
  end

  // Round to nearest, ties to even, and saturate to +-127. The clamp acts on
  // the even value, so that a tie just above +127 still gives +127.
  // -128 is never sent, because the detectors take it as an erasure.
  assign tie = total[3] && total_fraction_zero;
  assign biased = signed'(total) + TOTAL_BITS'(8);
  assign scaled = biased[TOTAL_BITS-1:4];
  assign even = {scaled[SCALED_BITS-1:1], scaled[0] && !tie};
  assign in_range = even[SCALED_BITS-1:OUT_BITS-1] == '0
                 || (even[SCALED_BITS-1:OUT_BITS-1] == '1 && even[OUT_BITS-2:0] != '0);
  assign saturated = in_range ? even[OUT_BITS-1:0] : {even[SCALED_BITS-1], {(OUT_BITS-2){!even[SCALED_BITS-1]}}, 1'b1};

  always_ff @(posedge clk) begin
    out_tag <= total_tag;
  end

  // Zero whenever out_valid is low, on the first edge of a reset too
  always_ff @(posedge clk) begin
    if (!reset_n || !total_valid) begin
      out_data <= '0;
    end else begin
      out_data <= saturated;
    end
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mux_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      total_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mux_valid <= lane_valid[lane];
      product_valid <= mux_valid;
      partial_valid <= product_valid;
      total_valid <= partial_valid;
      out_valid <= total_valid;
    end
  end

  assign tap_samples = mux_taps[0];

endmodule
