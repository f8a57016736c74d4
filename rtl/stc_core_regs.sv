// Answer side of the register crossing, in cclk. A new request toggle starts a
// command: the held address and data are taken once, a register is read or
// written in the next cycle, and an SRAM command is passed to its slice and
// waits there for a free cycle. The read data is held for pclk and the
// acknowledge toggle then flips.
module stc_core_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             handshake_rst_n,

  input  logic             req_toggle,
  input  logic [13:2]      req_addr,
  input  logic             req_write,
  input  logic [63:0]      req_wdata,
  output logic             ack_toggle,
  output logic             core_up,
  output logic [31:0]      core_rdata,

  input  logic             frame_missing,
  input  logic             frame_rephased,
  input  logic [15:0]      lane_aligned,
  input  logic [15:0]      lane_err,
  // The half-cycle bit of each lane is for the window search alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      lane_phase,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [1:0]       keep_offset_write,
  output logic             keep_ctrl_write,
  output logic [31:0]      keep_wdata,
  input  logic [15:0][2:0] keep_offset,
  input  logic [15:0]      keep_valid,
  input  logic [1:0]       window_end,
  input  logic             window_valid,
  input  logic             no_gap,

  output logic             cap_write,
  output logic [3:0]       cap_arm,
  output logic [3:0][2:0]  cap_select,
  input  logic [3:0][2:0]  cap_track,
  input  logic [3:0]       cap_busy,
  input  logic [3:0]       cap_done,
  input  logic [3:0]       cap_gap,

  output logic [3:0]       sram_req,
  output logic             sram_capture,
  output logic             sram_odd,
  output logic             sram_write,
  output logic [7:0]       sram_addr,
  output logic [63:0]      sram_wdata,
  input  logic [3:0]       sram_done,
  input  logic [3:0][63:0] sram_rdata
);

  logic             request_seen;
  logic             busy;
  logic             forwarded;
  logic             start;
  logic [13:2]      command_addr;
  logic             command_write;
  logic             command_sram;
  logic             command_capture;
  logic [1:0]       partition;
  logic [5:0]       index;
  logic             register_step;
  logic             register_write;
  logic             answered;
  logic [63:0]      answer;
  logic [31:0]      register_value;
  logic [15:0]      lane_errors;
  logic [1:0][31:0] phase_words;
  logic [1:0][31:0] offset_words;
  logic [31:0]      capture_control;

  // The request synchronizer has no reset. A reset that cleared it at once
  // could make the request differ from ack_toggle, which changes only at the
  // next edge, and start a command. In the handshake reset and in the cycle
  // after it ack_toggle takes the synchronized request at every edge, so a
  // request that the reset dropped is never started. The release comes four
  // cclk edges after the pclk side's, by which time any toggle launched before
  // that has arrived.
  stc_sync3 u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!handshake_rst_n || !rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // Command, taken while the pclk side holds it
  assign start = core_up && !busy && request_seen != ack_toggle;

  always_ff @(posedge clk) begin
    if (start) begin
      command_addr <= req_addr;
      command_write <= req_write;
      sram_wdata <= req_wdata;
    end
  end

  assign command_sram = command_addr[13:12] != 2'b00;
  assign command_capture = command_addr[13:12] == 2'b01;
  assign partition = command_capture ? command_addr[11:10] : command_addr[12:11];
  assign index = command_addr[7:2];
  assign register_step = busy && !forwarded && !command_sram;
  assign register_write = register_step && command_write;
  assign answered = forwarded && (sram_done & sram_req) != 4'd0;
  assign answer = sram_rdata[partition];

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      busy <= 1'b0;
      forwarded <= 1'b0;
      ack_toggle <= request_seen;
      sram_req <= 4'd0;
    end else if (!core_up) begin
      ack_toggle <= request_seen;
    end else if (start) begin
      busy <= 1'b1;
    end else if (register_step || answered) begin
      busy <= 1'b0;
      forwarded <= 1'b0;
      ack_toggle <= !ack_toggle;
      sram_req <= 4'd0;
    end else if (busy && !forwarded) begin
      forwarded <= 1'b1;
      sram_req[partition] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && !forwarded) begin
      sram_capture <= command_capture;
      sram_odd <= command_addr[10];
      sram_write <= command_write;
      sram_addr <= command_capture ? command_addr[9:2] : {1'b0, command_addr[9:3]};
    end
  end

  // Read data for pclk
  always_ff @(posedge clk) begin
    if (register_step && !command_write) begin
      core_rdata <= register_value;
    end else if (answered) begin
      core_rdata <= !command_capture && command_addr[2] ? answer[63:32] : answer[31:0];
    end
  end

  // Register writes
  assign keep_offset_write[0] = register_write && index == 6'h0C;
  assign keep_offset_write[1] = register_write && index == 6'h0D;
  assign keep_ctrl_write = register_write && index == 6'h0E;
  assign keep_wdata = sram_wdata[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_write <= 1'b0;
    end else begin
      cap_write <= register_write && index == 6'h10;
    end
  end

  always_ff @(posedge clk) begin
    if (register_write) begin
      for (int slice = 0; slice < 4; slice++) begin
        cap_select[slice] <= sram_wdata[4*slice +: 3];
        cap_arm[slice] <= sram_wdata[16+slice];
      end
    end
  end

  // Lane errors, write 1 to clear; a new event wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_errors <= 16'd0;
    end else if (register_write && index == 6'h09) begin
      lane_errors <= (lane_errors & ~sram_wdata[15:0]) | lane_err;
    end else begin
      lane_errors <= lane_errors | lane_err;
    end
  end

  // Register read
  always_comb begin
    capture_control = 32'd0;
    for (int lane = 0; lane < 16; lane++) begin
      phase_words[lane/8][4*(lane%8) +: 4] = {1'b0, lane_phase[4*lane +: 3]};
      offset_words[lane/8][4*(lane%8) +: 4] = {keep_valid[lane], keep_offset[lane]};
    end
    for (int slice = 0; slice < 4; slice++) begin
      capture_control[4*slice +: 3] = cap_track[slice];
    end
  end

  always_comb begin
    case (index)
      6'h04: register_value = {30'd0, frame_rephased, frame_missing};
      6'h08: register_value = {16'd0, lane_aligned};
      6'h09: register_value = {16'd0, lane_errors};
      6'h0A: register_value = phase_words[0];
      6'h0B: register_value = phase_words[1];
      6'h0C: register_value = offset_words[0];
      6'h0D: register_value = offset_words[1];
      6'h0E: register_value = {23'd0, no_gap, 3'd0, window_valid, 2'd0, window_end};
      6'h10: register_value = capture_control;
      6'h11: register_value = {20'd0, cap_gap, cap_done, cap_busy};
      default: register_value = 32'd0;
    endcase
  end

endmodule
