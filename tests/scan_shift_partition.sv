// Stand-in for a placed channel partition in the top's scan shift simulation. Chain k of
// u_chanN shifts through 8N + k + 1 flops on the chain's own clock, so a chain that is wired to
// the wrong partition pin comes out after the wrong number of cycles.
module stc_channel (
  input  logic         cclk,
  input  logic         rst_n,
  input  logic [3:0]   lclk,
  input  logic [71:0]  lane_d,
  input  logic         lrst_n,
  input  logic [1:0]   frame_slot,
  input  logic [11:0]  lane_offset,
  input  logic [3:0]   lane_offset_valid,
  input  logic         wl_valid,
  input  logic [2:0]   wl_track,
  input  logic [62:0]  wl_data,
  input  logic         w_switch,
  input  logic [2:0]   cap_track,
  input  logic         cap_en,
  output logic [1:0]   out_valid,
  output logic [3:0]   out_tag,
  output logic [15:0]  out_data,
  output logic         cap_valid,
  output logic [25:0]  cap_data,
  output logic [11:0]  lane_phase,
  output logic [3:0]   lane_aligned,
  output logic [3:0]   lane_err,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  int copy;
  logic [39:0] stages [8];

  initial begin
    string path;
    path = $sformatf("%m");
    copy = path.substr(path.len() - 1, path.len() - 1).atoi();
  end

  assign {out_valid, out_tag, out_data, cap_valid, cap_data, lane_phase, lane_aligned, lane_err} = '0;

  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    logic clock;

    if (chain < 4) begin : g_core
      assign clock = cclk;
    end else begin : g_lane
      assign clock = lclk[chain - 4];
    end

    always_ff @(posedge clock) begin
      stages[chain] <= {stages[chain][38:0], scan_in[chain]};
    end

    assign scan_out[chain] = stages[chain][8 * copy + chain];
  end

endmodule
