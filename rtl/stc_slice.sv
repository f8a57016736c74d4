// One partition's share of the top. After a servo transfer it computes the
// positions of the partition's eight tracks, one per cycle, reads both bins of
// each track from the even and odd banks together and sends the interpolated
// set to the shadow weights, then raises w_switch in slot 2. It also runs the
// capture buffer, and firmware reaches all three SRAMs in their free cycles.
module stc_slice
  import stc_pkg::*;
#(
  parameter int PARTITION = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 slot,

  input  logic                       reload_start,
  input  logic [11:0]                reload_offset,
  input  logic [9:0]                 reload_tilt,
  output logic                       wl_valid,
  output logic [2:0]                 wl_track,
  output logic [WEIGHT_SET_BITS-1:0] wl_data,
  output logic                       w_switch,

  input  logic                       cap_write,
  input  logic                       cap_arm,
  input  logic [2:0]                 cap_select,
  output logic                       cap_en,
  output logic [2:0]                 cap_track,
  input  logic                       cap_valid,
  input  logic [CAPTURE_BITS-1:0]    cap_data,
  output logic                       cap_done,
  output logic                       cap_gap,

  input  logic                       sram_req,
  input  logic                       sram_capture,
  input  logic                       sram_odd,
  input  logic                       sram_write,
  input  logic [7:0]                 sram_addr,
  input  logic [63:0]                sram_wdata,
  output logic                       sram_done,
  output logic [63:0]                sram_rdata
);

  localparam logic signed [15:0] FIRST_FACTOR = 16'(16 * PARTITION - 31);
  localparam logic signed [15:0] TOP_POSITION = 16'sd3968;

  logic signed [15:0]  tilt_wide;
  logic signed [15:0]  term;
  logic [2:0]          term_track;
  logic                term_valid;
  logic signed [15:0]  raw_position;
  logic [11:0]         position;
  logic [4:0]          bin;
  logic [6:0]          fraction;
  logic [2:0]          bin_track;
  logic                bin_valid;
  logic [3:0]          even_word;

  logic                bank_busy;
  logic                served;
  logic                grant_bank;
  logic                grant_capture;
  logic                capture_write;
  logic [1:0]          access_stage;

  logic                even_ce;
  logic                even_we;
  logic [6:0]          even_addr;
  logic [63:0]         even_rdata;
  logic                odd_ce;
  logic                odd_we;
  logic [6:0]          odd_addr;
  logic [63:0]         odd_rdata;
  logic [63:0]         bank_wdata;

  logic                buffer_ce;
  logic                buffer_we;
  logic [7:0]          buffer_addr;
  logic [31:0]         buffer_wdata;
  logic [31:0]         buffer_rdata;

  logic [3:0]                 read_valid;
  logic [3:0][2:0]            read_track;
  logic [1:0][6:0]            read_fraction;
  logic [1:0]                 read_lower_odd;
  logic                       switch_armed;

  logic                arming;
  logic [7:0]          capture_word;
  logic                capture_first;
  logic [2:0]          capture_quiet;

  // Track term, tilt * (2T - 31) + 16, stepped by 2 * tilt per track
  assign tilt_wide = {{6{reload_tilt[9]}}, reload_tilt};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_track <= 3'd0;
    end else if (reload_start) begin
      term_valid <= 1'b1;
      term_track <= 3'd0;
    end else if (term_valid) begin
      term_valid <= term_track != 3'd7;
      term_track <= term_track + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reload_start) begin
      term <= tilt_wide * FIRST_FACTOR + 16'sd16;
    end else if (term_valid) begin
      term <= term + (tilt_wide <<< 1);
    end
  end

  // Position, clamped to the last bin
  assign raw_position = $signed({4'b0000, reload_offset}) + (term >>> 5);
  assign position = raw_position[15] ? 12'd0 : raw_position > TOP_POSITION ? 12'd3968 : raw_position[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin <= position[11:7];
    fraction <= position[6:0];
    bin_track <= term_track;
  end

  // Arbitration. Reload reads own both banks from the first track term to the
  // last address, so a firmware write that arrives after the transfer waits
  // for them. A capture write goes ahead of a firmware read of the buffer.
  assign bank_busy = term_valid || bin_valid;
  assign arming = cap_write && cap_arm;
  assign capture_write = cap_en && cap_valid && !arming;
  assign grant_bank = sram_req && !served && !sram_capture && !bank_busy;
  assign grant_capture = sram_req && !served && sram_capture && !capture_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
    end else if (grant_bank || grant_capture) begin
      served <= 1'b1;
    end else if (!sram_req) begin
      served <= 1'b0;
    end
  end

  // Bank address registers. For bin b the even bank reads word (b+1)/2 and the
  // odd bank word b/2. At bin 31, where the fraction is always 0, the even bank
  // reads word 15 (bin 30) rather than wrapping to bin 0, so the unused upper
  // point is a word of the same region of the table.
  assign even_word = (bin == 5'd31) ? 4'd15 : bin[4:1] + {3'd0, bin[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_ce <= 1'b0;
      even_we <= 1'b0;
      odd_ce <= 1'b0;
      odd_we <= 1'b0;
    end else begin
      even_ce <= bin_valid || (grant_bank && !sram_odd);
      even_we <= grant_bank && !sram_odd && sram_write;
      odd_ce <= bin_valid || (grant_bank && sram_odd);
      odd_we <= grant_bank && sram_odd && sram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      even_addr <= {bin_track, even_word};
      odd_addr <= {bin_track, bin[4:1]};
    end else begin
      even_addr <= sram_addr[6:0];
      odd_addr <= sram_addr[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_bank) begin
      bank_wdata <= sram_wdata;
    end
  end

  stc_sram_128x64 u_even (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .ce      (even_ce),
    .we      (even_we),
    .addr    (even_addr),
    .wdata   (bank_wdata),
    .rdata   (even_rdata)
  );

  stc_sram_128x64 u_odd (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .ce      (odd_ce),
    .we      (odd_we),
    .addr    (odd_addr),
    .wdata   (bank_wdata),
    .rdata   (odd_rdata)
  );

  // Read pipeline: address, macro output, then the interpolation. For an odd
  // bin the lower point is in the odd bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[2:0], bin_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_track <= {read_track[2:0], bin_track};
    read_fraction <= {read_fraction[0], fraction};
    read_lower_odd <= {read_lower_odd[0], bin[0]};
  end

  stc_interp u_interp (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_first   (read_valid[1]),
    .load_second  (read_valid[2]),
    .load_result  (read_valid[3]),
    .even_set     (even_rdata[WEIGHT_SET_BITS-1:0]),
    .odd_set      (odd_rdata[WEIGHT_SET_BITS-1:0]),
    .lower_is_odd (read_lower_odd[1]),
    .fraction     (read_fraction[1]),
    .weights      (wl_data)
  );

  // Reload port; the interpolator's last register holds wl_data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wl_valid <= 1'b0;
    end else begin
      wl_valid <= read_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    wl_track <= read_track[3];
  end

  // Switch in slot 2, at least one cycle after the last shadow write. A last
  // write in a slot-1 cycle therefore waits for the next frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_armed <= 1'b0;
      w_switch <= 1'b0;
    end else begin
      w_switch <= switch_armed && slot == 2'd1;
      if (read_valid[3] && read_track[3] == 3'd7) begin
        switch_armed <= 1'b1;
      end else if (slot == 2'd1) begin
        switch_armed <= 1'b0;
      end
    end
  end

  // Capture control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_track <= 3'd0;
    end else if (cap_write && !cap_en) begin
      cap_track <= cap_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_en <= 1'b0;
      cap_done <= 1'b0;
      capture_word <= 8'd0;
    end else if (arming) begin
      cap_en <= 1'b1;
      cap_done <= 1'b0;
      capture_word <= 8'd0;
    end else if (capture_write) begin
      capture_word <= capture_word + 8'd1;
      if (capture_word == 8'd255) begin
        cap_en <= 1'b0;
        cap_done <= 1'b1;
      end
    end
  end

  // After the first captured word a sample is due every four cycles. The
  // first one comes with the selected track's first valid sample after the
  // arm, so its wait is not counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_gap <= 1'b0;
      capture_first <= 1'b0;
      capture_quiet <= 3'd0;
    end else if (arming) begin
      cap_gap <= 1'b0;
      capture_first <= 1'b1;
      capture_quiet <= 3'd0;
    end else if (capture_write) begin
      capture_first <= 1'b0;
      capture_quiet <= 3'd0;
    end else if (cap_en) begin
      capture_quiet <= capture_quiet + 3'd1;
      if (!capture_first && capture_quiet[1:0] == 2'd3) begin
        cap_gap <= 1'b1;
      end
    end
  end

  // Capture buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_ce <= 1'b0;
      buffer_we <= 1'b0;
    end else begin
      buffer_ce <= capture_write || grant_capture;
      buffer_we <= capture_write;
    end
  end

  always_ff @(posedge clk) begin
    buffer_addr <= capture_write ? capture_word : sram_addr;
    buffer_wdata <= {{(32 - CAPTURE_BITS){1'b0}}, cap_data};
  end

  stc_sram_256x32 u_buffer (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .ce      (buffer_ce),
    .we      (buffer_we),
    .addr    (buffer_addr),
    .wdata   (buffer_wdata),
    .rdata   (buffer_rdata)
  );

  // Firmware read data, two edges after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_stage <= 2'b00;
      sram_done <= 1'b0;
    end else begin
      access_stage <= {access_stage[0], grant_bank || grant_capture};
      sram_done <= access_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    if (access_stage[1]) begin
      sram_rdata <= sram_capture ? {32'd0, buffer_rdata} : sram_odd ? odd_rdata : even_rdata;
    end
  end

endmodule
