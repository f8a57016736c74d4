// APB slave in pclk. Every access is decoded in its setup phase, so ID,
// STATUS, the low half of a weight word and every error answer in the first
// access cycle; an access phase whose setup fell in our reset is decoded in
// the access phase and answered one cycle later. An access to a cclk location is handed over with a request
// toggle and ends when the acknowledge toggle matches it, or with an error as
// soon as the cclk side is seen down, which a reset of either domain forces at
// once. Every decision reads that through the one register core_seen, and no
// reset changes a toggle between edges, so a reset can end a waiting access
// with an error but never make it match. The APB reset takes apb_ready low at
// once; apb_slverr and apb_rdata count only with it.
module stc_apb_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:2] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        core_up,
  input  logic        ack_toggle,
  input  logic [31:0] core_rdata,
  output logic        req_toggle,
  output logic [13:2] req_addr,
  output logic        req_write,
  output logic [63:0] req_wdata
);

  localparam logic [31:0] ID_VALUE = 32'h5354_4302;

  logic        core_ready;
  logic        core_seen;
  logic        ack_seen;
  logic        ready;
  logic        error;
  logic        crossed;
  logic        lost;
  logic        dropped;
  logic [31:0] read_data;
  logic        waiting;
  logic        low_held;
  logic [31:0] low_half;

  logic        decode;
  logic        in_registers;
  logic        in_buffers;
  logic        in_banks;
  logic        is_id;
  logic        is_status;
  logic        core_register;
  logic        read_only;
  logic        mapped;
  logic        high_half;
  logic        low_half_write;
  logic        high_half_write;
  logic        pclk_read;
  logic        refused;
  logic        launch;

  // Crossings
  // core_up passes core_ready and core_seen. The handshake reset clears
  // core_ready at once, between edges, so only core_seen samples it, and every
  // decision below sees the fall at the same edge.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_up;
    end
  end

  always_ff @(posedge clk) begin
    core_seen <= core_ready;
  end

  stc_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // Address map
  assign in_registers = apb_addr[15:8] == 8'h00;
  assign in_buffers = apb_addr[15:12] == 4'h1;
  assign in_banks = apb_addr[15:13] == 3'b001;
  assign is_id = in_registers && apb_addr[7:2] == 6'h00;
  assign is_status = in_registers && apb_addr[7:2] == 6'h01;

  always_comb begin
    core_register = 1'b1;
    read_only = 1'b0;
    case (apb_addr[7:2])
      6'h04, 6'h08, 6'h0A, 6'h0B, 6'h11: read_only = 1'b1;
      6'h09, 6'h0C, 6'h0D, 6'h0E, 6'h10: read_only = 1'b0;
      default: core_register = 1'b0;
    endcase
  end

  assign mapped = is_id || is_status || (in_registers && core_register) || in_buffers || in_banks;
  assign high_half = apb_addr[2];
  assign low_half_write = in_banks && apb_write && !high_half;
  assign high_half_write = in_banks && apb_write && high_half;
  assign pclk_read = (is_id || is_status) && !apb_write;

  // Errors: strobes, unmapped, writes to read-only locations, cclk in reset,
  // and a high half with no low half held
  assign refused = (apb_write && apb_strb != 4'hF)
                || !mapped
                || (apb_write && (is_id || is_status || in_buffers || (in_registers && read_only)))
                || (!(is_id || is_status) && !core_seen)
                || (high_half_write && !low_held);

  assign decode = apb_sel && !waiting && !ready;
  assign launch = decode && !refused && !pclk_read && !low_half_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      crossed <= 1'b0;
      read_data <= 32'd0;
    end else if (ready) begin
      ready <= 1'b0;
      error <= 1'b0;
      crossed <= 1'b0;
      read_data <= 32'd0;
    end else if (waiting) begin
      if (!core_seen) begin
        waiting <= 1'b0;
      end else if (ack_seen == req_toggle) begin
        waiting <= 1'b0;
        ready <= 1'b1;
        crossed <= 1'b1;
        read_data <= req_write ? 32'd0 : core_rdata;
      end
    end else if (decode) begin
      waiting <= launch;
      ready <= !launch;
      error <= refused;
      if (pclk_read && !refused) begin
        read_data <= is_id ? ID_VALUE : {30'd0, low_held, core_seen};
      end
    end
  end

  // A waiting access whose cclk side goes down is answered with an error in
  // the cycle after core_seen falls, and so is an acknowledge taken at that
  // edge, since the access was still pending when the reset asserted.
  assign lost = waiting && !core_seen;
  assign dropped = crossed && !core_seen;

  // Only apb_ready is gated by the reset. Were the answer's other outputs
  // gated too, a reset that asserts close to an edge could let the requester
  // take apb_ready high with some of them already cleared.
  assign apb_ready = (ready || lost) && rst_n;
  assign apb_slverr = error || lost || dropped;
  assign apb_rdata = dropped ? 32'd0 : read_data;

  // Held low half, released by either reset and by the commit
  always_ff @(posedge clk) begin
    if (!core_seen) begin
      low_held <= 1'b0;
    end else if (decode && !refused && low_half_write) begin
      low_held <= 1'b1;
    end else if (launch && high_half_write) begin
      low_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode && !refused && low_half_write) begin
      low_half <= apb_wdata;
    end
  end

  // Request, held stable until the acknowledge matches. Only the APB reset
  // clears it, at an edge. The cclk side takes the toggle as it stands while
  // in its handshake reset, so a core reset needs no change here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      req_addr <= apb_addr[13:2];
      req_write <= apb_write;
      req_wdata <= {apb_wdata, high_half_write ? low_half : apb_wdata};
    end
  end

endmodule
