// Short core and APB resets while APB requests cross into cclk, judged at the pins and at the
// SRAM macros' pins
module short_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_PERIOD = 10.0;
  localparam bit [31:0] ID_VALUE = 32'h5354_4302;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_FRAME_STATUS = 16'h0010;
  localparam bit [15:0] ADDR_LANE_ALIGNED = 16'h0020;
  localparam bit [15:0] ADDR_CAP_CTRL = 16'h0040;

  // Sweep
  localparam int LONGEST_PULSE = 6;
  localparam int APB_PULSE_PCLK = 4;
  localparam int APB_EXTRA_CYCLES = 3;
  localparam int WAIT_CYCLES = 4;

  // Keeps a pulse edge off the clock edges
  localparam real START_OFFSET = 0.0371;

  // A STATUS read decoded at this pclk edge after a reset ends, or later, sees core_ready
  localparam int READY_EDGE = 5;

  int print_limit = 12;

  // Pins
  logic          cclk;
  logic          pclk;
  logic          crst_n;
  logic          prst_n;
  logic          lrst_n;
  logic          frame_ref;
  logic [15:0]   lclk;
  logic [287:0]  lane_d;
  logic [7:0]    out_valid;
  logic [15:0]   out_tag;
  logic [63:0]   out_data;
  logic          servo_valid;
  logic [11:0]   servo_offset;
  logic [9:0]    servo_tilt;
  logic          servo_ready;
  logic          apb_sel;
  logic          apb_enable;
  logic          apb_write;
  logic [15:0]   apb_addr;
  logic [31:0]   apb_wdata;
  logic [3:0]    apb_strb;
  logic [2:0]    apb_prot;
  logic [31:0]   apb_rdata;
  logic          apb_ready;
  logic          apb_slverr;
  logic          test_mode;
  logic          scan_en;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;

  hayle_stc dut (
    .cclk         (cclk),
    .lclk         (lclk),
    .pclk         (pclk),
    .crst_n       (crst_n),
    .prst_n       (prst_n),
    .lrst_n       (lrst_n),
    .frame_ref    (frame_ref),
    .lane_d       (lane_d),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_data     (out_data),
    .servo_valid  (servo_valid),
    .servo_offset (servo_offset),
    .servo_tilt   (servo_tilt),
    .servo_ready  (servo_ready),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_strb     (apb_strb),
    .apb_prot     (apb_prot),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Macro probes, bound by module so that RTL and netlists need no instance paths
  bind fakeram7_128x64 short_reset_probe #(
    .ADDR_BITS (7),
    .DATA_BITS (64)
  ) u_short_reset_probe (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in)
  );

  bind fakeram7_256x32 short_reset_probe #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_short_reset_probe (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in)
  );

  //--------------------------------------------------------------------------
  // Results
  //--------------------------------------------------------------------------

  int error_count = 0;
  int late_runs = 0;
  int repeated_runs = 0;
  int unexpected_accesses = 0;
  int late_register_writes = 0;
  int late_requests = 0;
  int repeated_requests = 0;
  int macro_accesses = 0;
  int dropped_ran = 0;
  int dropped_unrun = 0;
  int done_before_reset = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= print_limit) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  real    period;
  real    origin;
  longint pclk_edges = 0;
  bit     clocks_on = 1'b0;
  bit     finished = 1'b0;
  bit     checks_on = 1'b0;

  task automatic wait_until(real target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  // Edges from their index, so that cclk does not drift against pclk
  initial begin : core_clock
    cclk = 1'b0;
    frame_ref = 1'b0;
    wait (clocks_on);
    for (longint index = 0; !finished; index++) begin
      wait_until(origin + real'(index) * period);
      cclk = 1'b1;
      wait_until(origin + (real'(index) + 0.5) * period);
      cclk = 1'b0;
      frame_ref = index % 4 == 0;
    end
  end

  initial begin : apb_clock
    pclk = 1'b0;
    wait (clocks_on);
    #3.217;
    while (!finished) begin
      pclk_edges++;
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  typedef enum int {CORE_RESET, APB_RESET, BOTH_RESETS} reset_kind_t;

  real    reset_fall [$];
  real    reset_rise [$];
  string  reset_name [$];
  longint rise_edge = 0;
  int     launches = 0;
  bit     held_valid = 1'b0;
  int     pulses [3] = '{0, 0, 0};

  function automatic string kind_of_reset(reset_kind_t kind);
    case (kind)
      CORE_RESET: return "crst_n";
      APB_RESET: return "prst_n";
      default: return "crst_n and prst_n";
    endcase
  endfunction

  task automatic pulse_reset(reset_kind_t kind, real length);
    reset_fall.push_back($realtime);
    reset_rise.push_back(1.0e30);
    reset_name.push_back(kind_of_reset(kind));
    pulses[kind]++;
    if (kind != APB_RESET) begin
      crst_n = 1'b0;
    end
    if (kind != CORE_RESET) begin
      prst_n = 1'b0;
    end
    held_valid = 1'b0;
    #(length);
    crst_n = 1'b1;
    prst_n = 1'b1;
    reset_rise[reset_rise.size() - 1] = $realtime;
    rise_edge = pclk_edges;
    launches = 0;
  endtask

  function automatic bit reset_between(real from, real to);
    for (int index = reset_fall.size() - 1; index >= 0; index--) begin
      if (reset_fall[index] > from && reset_fall[index] < to) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string reset_text(int index);
    return $sformatf("%s pulse %0.3f to %0.3f ns", reset_name[index], reset_fall[index], reset_rise[index]);
  endfunction

  //--------------------------------------------------------------------------
  // Requests and the accesses seen at the macros
  //--------------------------------------------------------------------------

  typedef enum int {EVEN_BANK, ODD_BANK, BUFFER, NO_MACRO} macro_t;
  typedef enum int {PENDING, DONE, REFUSED, DROPPED} outcome_t;

  typedef struct {
    string     name;
    macro_t    macro;
    int        partition;
    bit        write;
    int        address;
    bit [63:0] data;
    real       issued;
    outcome_t  outcome;
    int        runs;
    real       first_run;
    bit        late;
  } request_t;

  request_t  requests [$];
  bit [63:0] bank_word [4][2][128];
  bit        bank_known [4][2][128];
  bit [31:0] held_low;

  function automatic string macro_name(macro_t macro);
    case (macro)
      EVEN_BANK: return "even bank";
      ODD_BANK: return "odd bank";
      default: return "capture buffer";
    endcase
  endfunction

  function automatic int find_text(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return index;
      end
    end
    return -1;
  endfunction

  // The macro instance names stay as the slices give them, in RTL and netlists
  function automatic bit locate_macro(string where, output int partition, output macro_t macro);
    int slice;
    slice = find_text(where, "g_slice[");
    partition = slice < 0 ? -1 : where.getc(slice + 8) - "0";
    macro = find_text(where, "u_even") >= 0 ? EVEN_BANK : find_text(where, "u_odd") >= 0 ? ODD_BANK :
            find_text(where, "u_buffer") >= 0 ? BUFFER : NO_MACRO;
    return partition >= 0 && partition < 4 && macro != NO_MACRO;
  endfunction

  // An access belongs to the latest request of the same macro, address, direction and data
  // issued before it
  function automatic void macro_access(string where, logic ce, logic we, logic [63:0] address,
                                       logic [63:0] data);
    int partition;
    macro_t macro;
    int found;
    real now;
    if (!checks_on) begin
      return;
    end
    now = $realtime;
    if (!locate_macro(where, partition, macro)) begin
      fail($sformatf("access at %s, which is no known macro", where));
      return;
    end
    if ($isunknown(ce) || $isunknown(we) || $isunknown(address) || (we === 1'b1 && $isunknown(data))) begin
      fail($sformatf("partition %0d %s: unknown pins at an edge (ce %b, we %b, address %h)", partition,
                     macro_name(macro), ce, we, address));
      return;
    end
    if (macro == BUFFER) begin
      data[63:32] = '0;
    end
    macro_accesses++;
    if (we && macro != BUFFER) begin
      bank_word[partition][macro][address] = data;
      bank_known[partition][macro][address] = 1'b1;
    end
    found = -1;
    for (int index = requests.size() - 1; index >= 0 && found < 0; index--) begin
      if (requests[index].macro == macro && requests[index].partition == partition &&
          requests[index].write == we && requests[index].address == int'(address) &&
          requests[index].issued < now && (!we || requests[index].data == data)) begin
        found = index;
      end
    end
    if (found < 0) begin
      unexpected_accesses++;
      fail($sformatf("partition %0d %s: %s of word %0d%s matches no request", partition,
                     macro_name(macro), we ? "write" : "read", address,
                     we ? $sformatf(" with %h", data) : ""));
      return;
    end
    requests[found].runs++;
    if (requests[found].runs == 1) begin
      requests[found].first_run = now;
    end else begin
      repeated_runs++;
      if (requests[found].runs == 2) begin
        repeated_requests++;
      end
      fail($sformatf("%s, issued at %0.3f ns, ran again at its macro (run %0d, the first at %0.3f ns)",
                     requests[found].name, requests[found].issued, requests[found].runs,
                     requests[found].first_run));
    end
    for (int index = reset_fall.size() - 1; index >= 0; index--) begin
      if (reset_fall[index] > requests[found].issued && reset_rise[index] < now) begin
        late_runs++;
        if (!requests[found].late) begin
          late_requests++;
        end
        requests[found].late = 1'b1;
        fail($sformatf("%s, issued at %0.3f ns, ran at the macro after the end of the %s that followed it",
                       requests[found].name, requests[found].issued, reset_text(index)));
        break;
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // APB master
  //--------------------------------------------------------------------------

  typedef struct {
    bit        completed;
    bit        abandoned;
    bit        slverr;
    bit [31:0] rdata;
    real       decoded;
    longint    decode_edge;
    real       answered;
    longint    answer_edge;
  } answer_t;

  // Where a request goes: ID, STATUS and a low half stay in pclk
  function automatic request_t describe(bit write, bit [15:0] address, bit [31:0] wdata);
    request_t request;
    request.macro = NO_MACRO;
    request.partition = 0;
    request.write = write;
    request.address = 0;
    request.data = '0;
    request.outcome = PENDING;
    request.runs = 0;
    request.first_run = 0.0;
    request.late = 1'b0;
    if (address >= 16'h2000 && address < 16'h4000) begin
      request.partition = int'(address[12:11]);
      request.macro = address[10] ? ODD_BANK : EVEN_BANK;
      request.address = int'(address[9:3]);
      request.data = {wdata, held_low};
      request.name = $sformatf("%s of partition %0d %s word %0d", write ? "write" : "read",
                               request.partition, macro_name(request.macro), request.address);
      if (write) begin
        request.name = {request.name, $sformatf(" (%h)", request.data)};
      end else begin
        request.name = {request.name, address[2] ? " (high half)" : " (low half)"};
      end
    end else if (address >= 16'h1000 && address < 16'h2000) begin
      request.partition = int'(address[11:10]);
      request.macro = BUFFER;
      request.address = int'(address[9:2]);
      request.name = $sformatf("%s of partition %0d capture buffer word %0d", write ? "write" : "read",
                               request.partition, request.address);
    end else begin
      request.name = $sformatf("%s of register %h", write ? "write" : "read", address);
    end
    return request;
  endfunction

  function automatic bit crosses(bit write, bit [15:0] address);
    if (address == ADDR_ID || address == ADDR_STATUS) begin
      return 1'b0;
    end
    return !(write && address >= 16'h2000 && address < 16'h4000 && !address[2]);
  endfunction

  // Called just after a pclk edge, which starts the setup phase, and returns just after the edge
  // that ends the transfer. prst_n low at an edge abandons it.
  task automatic apb_access(bit write, bit [15:0] address, bit [31:0] wdata, output answer_t answer);
    bit ready;
    int index;
    request_t request;
    answer.completed = 1'b0;
    answer.abandoned = 1'b0;
    answer.slverr = 1'b0;
    answer.rdata = '0;
    answer.answered = 0.0;
    answer.answer_edge = 0;
    index = -1;
    request = describe(write, address, wdata);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : '0;
    apb_strb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    answer.decoded = $realtime;
    answer.decode_edge = pclk_edges;
    if (crosses(write, address)) begin
      request.issued = $realtime;
      requests.push_back(request);
      index = requests.size() - 1;
    end
    #1;
    apb_enable = 1'b1;
    for (int waits = 0; ; waits++) begin
      #(PCLK_PERIOD - 3.0);
      ready = apb_ready === 1'b1;
      answer.slverr = apb_slverr === 1'b1;
      answer.rdata = apb_rdata;
      @(posedge pclk);
      if (!prst_n) begin
        answer.abandoned = 1'b1;
        break;
      end
      if (ready) begin
        answer.completed = 1'b1;
        answer.answered = $realtime;
        answer.answer_edge = pclk_edges;
        break;
      end
      if (waits > 60) begin
        fail($sformatf("APB %s never completed", request.name));
        break;
      end
    end
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;

    // Outcome, and the bench's copy of the held half and of the data read
    if (index >= 0) begin
      if (answer.completed && !answer.slverr) begin
        requests[index].outcome = DONE;
        launches++;
      end else if (answer.completed && !reset_between(answer.decoded, answer.answered)) begin
        requests[index].outcome = REFUSED;
      end else begin
        requests[index].outcome = DROPPED;
      end
    end
    if (write && address >= 16'h2000 && address < 16'h4000 && answer.completed && !answer.abandoned) begin
      if (!address[2] && !answer.slverr) begin
        held_low = wdata;
        held_valid = 1'b1;
      end else if (address[2] && !answer.slverr) begin
        held_valid = 1'b0;
      end
    end
    if (answer.completed && !answer.slverr && !write && request.macro != NO_MACRO && request.macro != BUFFER &&
        bank_known[request.partition][request.macro][request.address]) begin
      if (answer.rdata !== (address[2] ? bank_word[request.partition][request.macro][request.address][63:32] :
                                          bank_word[request.partition][request.macro][request.address][31:0])) begin
        fail($sformatf("APB %s returned %h, the word holds %h", request.name, answer.rdata,
                       bank_word[request.partition][request.macro][request.address]));
      end
    end
  endtask

  task automatic idle_cycle();
    @(posedge pclk);
    #1;
  endtask

  function automatic void expect_done(answer_t answer, string what);
    if (!answer.completed || answer.slverr) begin
      fail($sformatf("%s ended with completed %0d, apb_slverr %0d", what, answer.completed, answer.slverr));
    end
  endfunction

  // STATUS.core_ready rises for the decode at READY_EDGE after the release and stays high;
  // low_held is set only by a low half accepted since the reset
  function automatic void check_status(answer_t answer);
    longint edge_after;
    bit expected_ready;
    edge_after = answer.answer_edge - 1 - rise_edge;
    expected_ready = edge_after >= READY_EDGE;
    if (!answer.completed || answer.slverr) begin
      fail($sformatf("STATUS read ended with completed %0d, apb_slverr %0d", answer.completed, answer.slverr));
    end else if (answer.rdata !== {30'd0, held_valid, expected_ready}) begin
      fail($sformatf("STATUS decoded at pclk edge %0d after the release reads %h, expected %h", edge_after,
                     answer.rdata, {30'd0, held_valid, expected_ready}));
    end
  endfunction

  task automatic wait_core_ready();
    answer_t answer;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(1'b0, ADDR_STATUS, '0, answer);
      check_status(answer);
      if (answer.rdata[0] === 1'b1) begin
        return;
      end
    end
    fail("STATUS.core_ready never rose");
  endtask

  //--------------------------------------------------------------------------
  // Cases
  //--------------------------------------------------------------------------

  typedef enum int {BANK_WRITE, BANK_READ_LOW, BANK_READ_HIGH, BUFFER_READ, REGISTER_WRITE, REGISTER_READ}
    access_kind_t;
  localparam int ACCESS_KINDS = 6;

  int kind_cases [ACCESS_KINDS] = '{0, 0, 0, 0, 0, 0};
  int case_count = 0;

  // Cases with a late or repeated request, by reset and pulse length
  int cases_run [3][LONGEST_PULSE + 1];
  int cases_failed [3][LONGEST_PULSE + 1];

  // Case n of a kind takes partition n % 4, bank n / 4 % 2 and word n / 8, so the reads find the
  // words that the writes left
  function automatic bit [15:0] bank_address(int n, bit high);
    return 16'h2000 + 16'((n % 4) * 'h800 + (n / 4 % 2) * 'h400 + (n / 8 % 128) * 8) + (high ? 16'h4 : 16'h0);
  endfunction

  task automatic tested_request(access_kind_t kind, int n, output bit write, output bit [15:0] address,
                                output bit [31:0] wdata);
    write = 1'b0;
    wdata = '0;
    case (kind)
      BANK_WRITE: begin
        write = 1'b1;
        address = bank_address(n, 1'b1);
        wdata = {8'(37 * n + 11), 24'(n)};
      end
      BANK_READ_LOW: address = bank_address(n, 1'b0);
      BANK_READ_HIGH: address = bank_address(n, 1'b1);
      BUFFER_READ: address = 16'h1000 + 16'((n % 4) * 'h400 + (n / 4 % 256) * 4);
      REGISTER_WRITE: begin
        write = 1'b1;
        address = ADDR_CAP_CTRL;
        wdata = {16'd0, {4{1'b0, 3'(n % 7 + 1)}}};
      end
      default: address = n % 2 == 0 ? ADDR_FRAME_STATUS : ADDR_LANE_ALIGNED;
    endcase
  endtask

  // An access in the first pclk cycle after a reset ends. While cclk is held, an access to it
  // ends at once with an error; an APB reset delays every answer by one cycle.
  task automatic first_access(reset_kind_t reset, int choice);
    answer_t answer;
    longint expected_wait;
    string what;
    expected_wait = reset == CORE_RESET ? 1 : 2;
    case (choice)
      0: begin
        apb_access(1'b0, ADDR_ID, '0, answer);
        what = "ID read";
        if (!answer.completed || answer.slverr || answer.rdata !== ID_VALUE) begin
          fail($sformatf("ID read right after a %s reads %h, apb_slverr %0d", kind_of_reset(reset),
                         answer.rdata, answer.slverr));
        end
      end
      1: begin
        apb_access(1'b0, ADDR_STATUS, '0, answer);
        what = "STATUS read";
        check_status(answer);
      end
      default: begin
        case (choice)
          2: begin
            what = "weight read";
            apb_access(1'b0, bank_address(case_count, 1'b0), '0, answer);
          end
          3: begin
            what = "CAP_CTRL write";
            apb_access(1'b1, ADDR_CAP_CTRL, 32'h0000_7777, answer);
          end
          4: begin
            what = "high half write";
            apb_access(1'b1, bank_address(case_count, 1'b1), 32'hDEAD_0000 | 32'(case_count), answer);
          end
          default: begin
            what = "low half write";
            apb_access(1'b1, bank_address(case_count, 1'b0), 32'hBEEF_0000 | 32'(case_count), answer);
          end
        endcase
        if (!answer.completed || !answer.slverr || answer.rdata !== '0) begin
          fail($sformatf("%s right after a %s ended with completed %0d, apb_slverr %0d, data %h", what,
                         kind_of_reset(reset), answer.completed, answer.slverr, answer.rdata));
        end
      end
    endcase
    if (answer.completed && answer.answer_edge - answer.decode_edge != expected_wait) begin
      fail($sformatf("%s right after a %s answered %0d pclk cycles after its setup, expected %0d", what,
                     kind_of_reset(reset), answer.answer_edge - answer.decode_edge, expected_wait));
    end
  endtask

  // A core reset clears the capture controllers, so a CAP_CTRL write issued before it must leave
  // every track field at 0. The writes never arm a capture, which would wait for lanes that the
  // bench leaves idle.
  task automatic check_capture_idle(string write_name);
    answer_t control;
    apb_access(1'b0, ADDR_CAP_CTRL, '0, control);
    expect_done(control, "CAP_CTRL read");
    if (control.rdata !== '0) begin
      late_register_writes++;
      fail($sformatf("%s took effect after the %s: CAP_CTRL reads %h", write_name,
                     reset_text(reset_fall.size() - 1), control.rdata));
    end
  endtask

  // The pending access ends at once with an error after a core reset, unless it was answered
  // before the reset; an APB reset abandons it
  function automatic void check_pending(reset_kind_t reset, answer_t answer, request_t tested);
    real fall;
    string name;
    name = tested.name;
    fall = reset_fall[reset_fall.size() - 1];
    if (answer.completed && !answer.slverr) begin
      if (answer.answered - PCLK_PERIOD > fall) begin
        fail($sformatf("%s answered without error after the %s", name,
                       reset_text(reset_fall.size() - 1)));
      end
      if (tested.macro != NO_MACRO) begin
        done_before_reset++;
      end
    end else if (answer.completed) begin
      if (answer.answered - PCLK_PERIOD > fall + PCLK_PERIOD) begin
        fail($sformatf("%s answered with an error %0.3f ns after the %s", name, answer.answered - fall,
                       reset_text(reset_fall.size() - 1)));
      end
    end else if (!answer.abandoned) begin
      fail($sformatf("%s never ended after the %s", name, reset_text(reset_fall.size() - 1)));
    end else if (reset == CORE_RESET) begin
      fail($sformatf("%s was abandoned without an APB reset", name));
    end
  endfunction

  // Every request that reached a macro ran there exactly once if it completed without error,
  // never if it was refused, and at most once if a reset dropped it
  function automatic void check_requests(int first);
    for (int index = first; index < requests.size(); index++) begin
      if (requests[index].macro == NO_MACRO) begin
        continue;
      end
      case (requests[index].outcome)
        DONE: begin
          if (requests[index].runs != 1) begin
            fail($sformatf("%s, issued at %0.3f ns, completed without error and ran %0d times",
                           requests[index].name, requests[index].issued, requests[index].runs));
          end
        end
        REFUSED: begin
          if (requests[index].runs != 0) begin
            fail($sformatf("%s, issued at %0.3f ns, was refused and ran %0d times", requests[index].name,
                           requests[index].issued, requests[index].runs));
          end
        end
        DROPPED: begin
          if (requests[index].runs == 0) begin
            dropped_unrun++;
          end else begin
            dropped_ran++;
          end
        end
        default: fail($sformatf("%s never ended", requests[index].name));
      endcase
    end
  endfunction

  // One reset pulse, `start` ns after the edge that decodes the tested request. odd_toggle
  // picks the request toggle's level while it waits.
  task automatic run_case(reset_kind_t reset, access_kind_t kind, int column, real length, real start,
                          bit odd_toggle);
    int n;
    int faults_before;
    int first;
    bit write;
    bit [15:0] address;
    bit [31:0] wdata;
    answer_t answer;
    answer_t pending;
    string name;
    request_t tested;
    real decoded;
    real free_at;
    n = kind_cases[kind];
    kind_cases[kind]++;
    first = requests.size();
    faults_before = late_runs + repeated_runs + late_register_writes;

    // Parity of the toggle pair
    if ((launches + 1) % 2 != int'(odd_toggle)) begin
      apb_access(1'b0, ADDR_LANE_ALIGNED, '0, answer);
      expect_done(answer, "LANE_ALIGNED read");
    end

    tested_request(kind, n, write, address, wdata);
    if (kind == BANK_WRITE) begin
      apb_access(1'b1, address & ~16'h4, {8'(11 * n + 5), 24'(~n)}, answer);
      expect_done(answer, "low half write");
    end

    fork
      begin
        apb_access(write, address, wdata, pending);
        free_at = $realtime;
      end
      begin
        @(posedge pclk);
        decoded = $realtime;
        wait_until(decoded + start);
        pulse_reset(reset, length);
      end
    join
    tested = describe(write, address, wdata);
    name = tested.name;
    check_pending(reset, pending, tested);

    // First access after the reset, then the wait for core_ready. Half the cases leave one
    // idle cycle, so the STATUS reads land on both odd and even edges.
    if (reset_rise[reset_rise.size() - 1] > free_at) begin
      idle_cycle();
    end
    first_access(reset, case_count % 6);
    if (case_count / 6 % 2 == 1) begin
      idle_cycle();
    end
    wait_core_ready();
    if (reset != APB_RESET && kind == REGISTER_WRITE) begin
      check_capture_idle(name);
    end
    check_requests(first);
    cases_run[reset][column]++;
    if (late_runs + repeated_runs + late_register_writes != faults_before) begin
      cases_failed[reset][column]++;
    end
    case_count++;
  endtask

  //--------------------------------------------------------------------------
  // Sequence
  //--------------------------------------------------------------------------

  // The full sweep runs every kind of request at every pulse length and start. The rotated one,
  // for netlists, gives each start of each length one kind in turn, at fewer starts. Even there
  // the starts of one toggle level lie less than a cclk period apart at both speed grades.
  bit rotate_kinds = 1'b0;
  int core_phases = 40;
  int apb_phases = 20;

  function automatic access_kind_t kind_for(int kind, int turn, reset_kind_t reset);
    access_kind_t chosen;
    chosen = access_kind_t'(rotate_kinds ? turn % ACCESS_KINDS : kind);
    return reset == APB_RESET && chosen == REGISTER_WRITE ? REGISTER_READ : chosen;
  endfunction

  task automatic sweep_core();
    real phase_step;
    phase_step = PCLK_PERIOD / real'(core_phases);
    for (int kind = 0; kind < (rotate_kinds ? 1 : ACCESS_KINDS); kind++) begin
      for (int cycles = 1; cycles <= LONGEST_PULSE; cycles++) begin
        for (int phase = 0; phase < core_phases; phase++) begin
          run_case(CORE_RESET, kind_for(kind, phase + cycles, CORE_RESET), cycles, real'(cycles) * period,
                   PCLK_PERIOD * real'((phase / 2 + cycles) % WAIT_CYCLES) + real'(phase) * phase_step + START_OFFSET,
                   phase % 2 == 0);
        end
      end
    end
  endtask

  // prst_n alone and both resets together, held for the APB reset's four pclk cycles
  task automatic sweep_apb(reset_kind_t reset);
    real phase_step;
    phase_step = PCLK_PERIOD / real'(apb_phases);
    for (int kind = 0; kind < (rotate_kinds ? 1 : ACCESS_KINDS); kind++) begin
      if (reset == APB_RESET && kind == REGISTER_WRITE) begin
        continue;
      end
      for (int extra = 0; extra <= APB_EXTRA_CYCLES; extra += APB_EXTRA_CYCLES) begin
        for (int phase = 0; phase < apb_phases; phase++) begin
          run_case(reset, kind_for(kind, phase + extra, reset), extra,
                   real'(APB_PULSE_PCLK) * PCLK_PERIOD + real'(extra) * period,
                   PCLK_PERIOD * real'((phase / 2 + extra) % WAIT_CYCLES) + real'(phase) * phase_step + START_OFFSET,
                   phase % 2 == 0);
        end
      end
    end
  endtask

  // apb_rdata is 0 outside a read's completing cycle, and apb_ready stays low in an APB reset. An
  // APB reset that asserts after an edge takes apb_ready low at once but clears apb_rdata only at the
  // next edge, so apb_rdata is not judged until then.
  bit prst_at_edge = 1'b0;

  always @(posedge pclk) begin
    prst_at_edge <= !prst_n;
  end

  always @(negedge pclk) begin
    if (checks_on) begin
      if ($isunknown({apb_ready, apb_slverr})) begin
        fail("apb_ready or apb_slverr is unknown");
      end else if (prst_at_edge && apb_ready) begin
        fail("apb_ready is high in an APB reset");
      end else if (!(apb_ready && !apb_slverr && !apb_write) && apb_rdata !== '0 && (prst_n || prst_at_edge)) begin
        fail($sformatf("apb_rdata is %h outside a read's completing cycle", apb_rdata));
      end
    end
  end

  initial begin : main
    crst_n = 1'b0;
    prst_n = 1'b0;
    lrst_n = 1'b0;
    lclk = '0;
    lane_d = '0;
    servo_valid = 1'b0;
    servo_offset = '0;
    servo_tilt = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    apb_strb = '0;
    apb_prot = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    period = 0.892857;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("print_limit=%d", print_limit));
    rotate_kinds = $test$plusargs("rotate_kinds");
    if (rotate_kinds) begin
      core_phases = 30;
      apb_phases = 10;
    end
    origin = 4.0;
    for (int partition = 0; partition < 4; partition++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < 128; word++) begin
          bank_known[partition][bank][word] = 1'b0;
        end
      end
    end
    $display("cclk period %0.6f ns, pclk period %0.1f ns", period, PCLK_PERIOD);
    clocks_on = 1'b1;

    // All resets together, as at power-up, with the lanes idle
    repeat (6) @(posedge pclk);
    #2.3;
    prst_n = 1'b1;
    lrst_n = 1'b1;
    crst_n = 1'b1;
    rise_edge = pclk_edges;
    @(posedge pclk);
    #1;
    checks_on = 1'b1;
    wait_core_ready();

    sweep_core();
    sweep_apb(APB_RESET);
    sweep_apb(BOTH_RESETS);

    $display("crst_n alone: %0d pulses of 1 to %0d cclk cycles, starting at %0d phases %0.3f ns apart in a pclk period",
             pulses[CORE_RESET], LONGEST_PULSE, core_phases, PCLK_PERIOD / real'(core_phases));
    $display("prst_n alone: %0d pulses, crst_n and prst_n together: %0d pulses, of %0d pclk cycles and 0 or %0d cclk cycles more",
             pulses[APB_RESET], pulses[BOTH_RESETS], APB_PULSE_PCLK, APB_EXTRA_CYCLES);
    $display("SRAM requests at a reset: %0d answered before it, %0d dropped after reaching their macro, %0d dropped before",
             done_before_reset, dropped_ran, dropped_unrun);
    $display("macro accesses: %0d, requests: %0d", macro_accesses, requests.size());
    $display("requests run after the end of a reset that followed them: %0d (%0d runs)", late_requests, late_runs);
    $display("requests run more than once: %0d (%0d runs beyond the first)", repeated_requests, repeated_runs);
    $display("CAP_CTRL writes that took effect after their reset: %0d", late_register_writes);
    $display("macro accesses that match no request: %0d", unexpected_accesses);
    for (int cycles = 1; cycles <= LONGEST_PULSE; cycles++) begin
      $display("crst_n pulses of %0d cclk cycle%s: %0d of %0d cases with a late or repeated request", cycles,
               cycles == 1 ? "" : "s",
               cases_failed[CORE_RESET][cycles], cases_run[CORE_RESET][cycles]);
    end
    for (int extra = 0; extra <= APB_EXTRA_CYCLES; extra += APB_EXTRA_CYCLES) begin
      $display("prst_n alone, %0d cclk cycles more: %0d of %0d cases; both: %0d of %0d cases", extra,
               cases_failed[APB_RESET][extra], cases_run[APB_RESET][extra], cases_failed[BOTH_RESETS][extra],
               cases_run[BOTH_RESETS][extra]);
    end
    finish_run();
  end

  task automatic finish_run();
    finished = 1'b1;
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin : watchdog
    #1000000;
    fail("watchdog: the run did not finish within 1 ms");
    finish_run();
  end

endmodule
