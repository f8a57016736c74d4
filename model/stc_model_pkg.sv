// Reference arithmetic of Hayle-STC, written from the interface page
package stc_model_pkg;

  localparam int TRACKS = 32;
  localparam int LANES = 16;
  localparam int READERS = 3;
  localparam int TAPS = 3;
  localparam int POSITION_MAX = 3968;
  localparam int LATENCY_MAX_CYCLES = 23;
  localparam int SERVO_LATENCY_MAX_CYCLES = 24;

  // One track's sample: reader r on bits 6r+5:6r
  typedef bit [17:0] readers_t;

  // One track's weights: w[r][k] on bits 7(3r+k)+6:7(3r+k)
  typedef bit [62:0] weight_set_t;

  // Register map
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_FRAME_STATUS = 16'h0010;
  localparam bit [15:0] ADDR_LANE_ALIGNED = 16'h0020;
  localparam bit [15:0] ADDR_LANE_ERR = 16'h0024;
  localparam bit [15:0] ADDR_LANE_PHASE0 = 16'h0028;
  localparam bit [15:0] ADDR_LANE_PHASE1 = 16'h002C;
  localparam bit [15:0] ADDR_KEEP_OFFSET0 = 16'h0030;
  localparam bit [15:0] ADDR_KEEP_OFFSET1 = 16'h0034;
  localparam bit [15:0] ADDR_KEEP_CTRL = 16'h0038;
  localparam bit [15:0] ADDR_CAP_CTRL = 16'h0040;
  localparam bit [15:0] ADDR_CAP_STATUS = 16'h0044;
  localparam bit [15:0] ADDR_CAPTURE = 16'h1000;
  localparam bit [15:0] ADDR_WEIGHTS = 16'h2000;
  localparam bit [31:0] ID_VALUE = 32'h5354_4302;

  function automatic int reader_sample(readers_t readers, int reader);
    bit signed [5:0] value;
    value = readers[6*reader +: 6];
    return int'(value);
  endfunction

  function automatic int weight(weight_set_t set, int reader, int tap);
    bit signed [6:0] value;
    value = set[7*(3*reader + tap) +: 7];
    return int'(value);
  endfunction

  function automatic weight_set_t set_weight(weight_set_t set, int reader, int tap, int value);
    weight_set_t result;
    bit [6:0] field;
    result = set;
    field = value[6:0];
    result[7*(3*reader + tap) +: 7] = field;
    return result;
  endfunction

  // Output of one track: current sample and the two before it
  function automatic bit signed [7:0] combine(weight_set_t weights, readers_t current,
                                              readers_t previous, readers_t earlier);
    readers_t history [TAPS];
    int sum;
    int rounded;
    history[0] = current;
    history[1] = previous;
    history[2] = earlier;
    sum = 0;
    for (int reader = 0; reader < READERS; reader++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        sum += weight(weights, reader, tap) * reader_sample(history[tap], reader);
      end
    end
    rounded = (sum + 8) >>> 4;
    if ((sum & 15) == 8) begin
      rounded = rounded & ~1;
    end
    if (rounded > 127) begin
      rounded = 127;
    end
    if (rounded < -127) begin
      rounded = -127;
    end
    return rounded[7:0];
  endfunction

  // Position of a track in offset units, clamped to the table
  function automatic int track_position(int offset, int tilt, int track);
    int position;
    position = offset + ((tilt * (2 * track - 31) + 16) >>> 5);
    if (position < 0) begin
      position = 0;
    end
    if (position > POSITION_MAX) begin
      position = POSITION_MAX;
    end
    return position;
  endfunction

  function automatic int position_bin(int position);
    return position >> 7;
  endfunction

  function automatic int position_fraction(int position);
    return position & 127;
  endfunction

  // Bank words of the bin pair b, b+1 for a track's local word base
  function automatic int even_bank_word(int bin);
    return (bin + 1) >> 1;
  endfunction

  function automatic int odd_bank_word(int bin);
    return bin >> 1;
  endfunction

  // Word address inside a bank. For bin 31 the upper word lies outside the
  // track's 16 words; it only occurs with fraction 0 and is never used.
  function automatic int bank_address(int local_track, int word);
    return (16 * local_track + word) & 127;
  endfunction

  function automatic bit [15:0] weight_apb_address(int partition, int bank, int address, int half);
    return 16'(32'h2000 + 32'h800 * partition + 32'h400 * bank + 8 * address + 4 * half);
  endfunction

  function automatic bit [15:0] capture_apb_address(int partition, int word);
    return 16'(32'h1000 + 32'h400 * partition + 4 * word);
  endfunction

  function automatic weight_set_t interpolate(weight_set_t lower, weight_set_t upper, int fraction);
    weight_set_t result;
    int difference;
    int value;
    result = '0;
    for (int reader = 0; reader < READERS; reader++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        difference = weight(upper, reader, tap) - weight(lower, reader, tap);
        value = weight(lower, reader, tap) + ((difference * fraction + 64) >>> 7);
        result = set_weight(result, reader, tap, value);
      end
    end
    return result;
  endfunction

  // Even bins sit in the even bank, so the lower point of an odd bin is odd
  function automatic weight_set_t track_weights(bit [63:0] even_word, bit [63:0] odd_word, int bin,
                                                int fraction);
    weight_set_t lower;
    weight_set_t upper;
    if (bin % 2 == 0) begin
      lower = even_word[62:0];
      upper = odd_word[62:0];
    end else begin
      lower = odd_word[62:0];
      upper = even_word[62:0];
    end
    if (fraction == 0) begin
      upper = lower;
    end
    return interpolate(lower, upper, fraction);
  endfunction

  function automatic bit [31:0] capture_word(readers_t readers, bit [7:0] out);
    return {6'b0, readers, out};
  endfunction

  // Combiner slot order inside a frame: tags 0, 2, 1, 3
  function automatic int slot_tag(int slot);
    case (slot & 3)
      0: return 0;
      1: return 2;
      2: return 1;
      default: return 3;
    endcase
  endfunction

endpackage
