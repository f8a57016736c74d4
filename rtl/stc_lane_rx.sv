// The lane's pins are captured on both edges of lclk, and the next rising edge
// writes the falling half together with the rising half as one 36-bit word into
// the FIFO entry that the Gray write pointer names. Each entry has its own clock
// gate. lrst_n clears the pointer at once, and the entries hold data and are
// not reset.
module stc_lane_rx
  import stc_pkg::*;
(
  input  logic                                      lclk,
  input  logic                                      lrst_n,
  input  logic                                      test_mode,
  input  logic                                      scan_en,
  input  logic [TRACK_BITS-1:0]                     lane_d,
  output logic [FIFO_DEPTH-1:0][LANE_WORD_BITS-1:0] fifo_words,
  output logic [2:0]                                write_gray
);

  logic                  reset_n;
  logic [TRACK_BITS-1:0] rise_capture;
  logic [TRACK_BITS-1:0] fall_capture;
  logic [2:0]            write_binary;
  logic [2:0]            next_binary;

  stc_reset_sync u_reset_sync (
    .clk       (lclk),
    .rst_in_n  (lrst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  // Capture at the pins
  always_ff @(posedge lclk) begin
    rise_capture <= lane_d;
  end

  always_ff @(negedge lclk) begin
    fall_capture <= lane_d;
  end

  // Gray write pointer
  assign write_binary[2] = write_gray[2];
  assign write_binary[1] = write_gray[2] ^ write_gray[1];
  assign write_binary[0] = write_gray[2] ^ write_gray[1] ^ write_gray[0];
  assign next_binary = write_binary + 3'd1;

  // Cleared without lclk too, so that a lane whose clock has not started
  // shows a known pointer in cclk
  always_ff @(posedge lclk or negedge reset_n) begin
    if (!reset_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= next_binary ^ (next_binary >> 1);
    end
  end

  // Entries
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    localparam logic [2:0] ENTRY_GRAY = 3'(entry ^ (entry >> 1));

    logic                      entry_clk;
    logic [LANE_WORD_BITS-1:0] word;

    stc_icg u_icg (
      .clk     (lclk),
      .enable  (write_gray == ENTRY_GRAY),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {fall_capture, rise_capture};
    end

    assign fifo_words[entry] = word;
  end

endmodule
