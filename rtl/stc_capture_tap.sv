// Capture tap: one track's reader samples beside its output for the same sample
module stc_capture_tap
  import stc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [2:0]                    track,
  input  logic                          enable,
  input  logic [1:0][TRACK_BITS-1:0]    tap_samples,
  input  logic [1:0]                    tap_tag,
  input  logic [1:0]                    out_valid,
  input  logic [1:0][1:0]               out_tag,
  input  logic [1:0][OUT_BITS-1:0]      out_data,
  output logic                          cap_valid,
  output logic [CAPTURE_BITS-1:0]       cap_data
);

  logic                  combiner;
  logic [1:0]            tag;
  logic [TRACK_BITS-1:0] samples;
  logic [2:0]            samples_track;

  assign combiner = track[2];
  assign tag = track[1:0];

  // Held from the mux register, four edges ahead of the output. The held
  // samples carry their track, so that the first output after a new selection
  // is not paired with the readers of the track selected before.
  always_ff @(posedge clk) begin
    if (tap_tag == tag) begin
      samples <= tap_samples[combiner];
      samples_track <= track;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= enable && (combiner ? out_valid[1] && out_tag[1] == tag : out_valid[0] && out_tag[0] == tag) && samples_track == track;
    end
  end

  always_ff @(posedge clk) begin
    cap_data <= {samples, out_data[combiner]};
  end

endmodule
