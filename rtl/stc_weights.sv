// Shadow and active weight sets of the partition's eight tracks
module stc_weights
  import stc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  logic                                 write_valid,
  input  logic [2:0]                           write_track,
  input  logic [WEIGHT_SET_BITS-1:0]           write_data,
  input  logic                                 switch_sets,
  output logic [7:0][WEIGHT_SET_BITS-1:0]      active
);

  for (genvar track = 0; track < 8; track++) begin : g_track
    logic                       shadow_enable;
    logic                       active_enable;
    logic                       shadow_clk;
    logic                       active_clk;
    logic [WEIGHT_SET_BITS-1:0] shadow_set;
    logic [WEIGHT_SET_BITS-1:0] active_set;

    assign shadow_enable = (write_valid && write_track == 3'(track)) || !reset_n;
    assign active_enable = switch_sets || !reset_n;

    stc_icg u_shadow_icg (
      .clk     (clk),
      .enable  (shadow_enable),
      .test_en (scan_en),
      .gclk    (shadow_clk)
    );

    stc_icg u_active_icg (
      .clk     (clk),
      .enable  (active_enable),
      .test_en (scan_en),
      .gclk    (active_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!reset_n) begin
        shadow_set <= '0;
      end else begin
        shadow_set <= write_data;
      end
    end

    // A switch with a write in the same cycle takes the shadow set from before the write
    always_ff @(posedge active_clk) begin
      if (!reset_n) begin
        active_set <= '0;
      end else begin
        active_set <= shadow_set;
      end
    end

    assign active[track] = active_set;
  end

endmodule
