module xhd_huffman_decoder (
  input  wire         clk,
  input  wire         reset,

  input  wire         run,
  input  wire         start,
  input  wire [8:0]   start_pointer,
  input  wire         load,
  input  wire [134:0] ready_limits,
  input  wire [134:0] ready_bases,

  input  wire         frame_complete,
  input  wire [8:0]   frame_last,
  input  wire [1:0]   frame_bytes,
  input  wire [8:0]   write_pointer,
  output reg  [8:0]   read_pointer,

  output wire         fill_request,
  output wire [7:0]   fill_address,
  input  wire         fill_grant,
  input  wire [31:0]  ring_data,

  input  wire         table_active,
  output wire         lookup_enable,
  output wire [7:0]   lookup_address,
  input  wire [31:0]  table0_data,
  input  wire [31:0]  table1_data,

  input  wire [2:0]   token_space,
  output reg          item_valid,
  output reg          item_match,
  output reg          item_error,
  output reg  [2:0]   item_status,
  output reg  [7:0]   item_literal,
  output reg  [16:0]  item_length,
  output reg  [15:0]  item_distance
);

  localparam STATUS_LENGTH = 3'd2;
  localparam STATUS_TRUNCATED = 3'd5;

  localparam NORMAL = 2'd0;
  localparam EXTRA = 2'd1;
  localparam OFFSET = 2'd2;

  integer i;
  integer j;
  integer s;

  // limits and index bases of the table in use
  reg [134:0] limits;
  reg [134:0] bases;

  always @(posedge clk) begin
    if (reset) begin
      limits <= 135'd0;
      bases <= 135'd0;
    end
    else if (load) begin
      limits <= ready_limits;
      bases <= ready_bases;
    end
  end

  // bit window: valid bits from the top, the leading real ones counted apart
  reg [31:0] window;
  reg [5:0]  valid;
  reg [5:0]  real_bits;
  reg [1:0]  loading;
  reg        halted;

  // byte queue from the ring, oldest byte in slot 0
  reg [63:0] queue;
  reg [7:0]  queue_real;
  reg [3:0]  queue_level;

  // refill
  reg        inflight;
  reg [2:0]  inflight_real;

  // table lookup in flight
  reg        pending;
  reg        pending_truncated;
  reg [3:0]  pending_select;

  // match in progress
  reg [1:0]  mode;
  reg [3:0]  match_bits;
  reg [16:0] match_length;

  // a word taken by a load leaves the queue in the next cycle, so the late load decision only sets lag
  reg         lag;

  wire [15:0] word = lag ? queue[31:16] : queue[15:0];
  wire        word_real = lag ? queue_real[3] : queue_real[1];
  wire [3:0]  available = queue_level - {2'd0, lag, 1'b0};
  wire        two_bytes = available >= 4'd2;
  wire        three_bytes = available >= 4'd3;

  // code compare against the per-length limits
  wire [15:0] below;
  wire [15:1] hit;
  wire [8:0]  index_candidate [1:15];

  assign below[0] = 1'b0;

  genvar length;
  generate
    for (length = 1; length < 16; length = length + 1) begin : compare
      localparam integer LOW = (length - 1) * (length + 2) / 2;
      wire [length-1:0] code = window[31 -: length];
      wire [length:0]   limit = limits[LOW +: length + 1];
      wire [8:0]        base = bases[9 * (length - 1) +: 9];
      wire [8:0]        code_low;
      if (length < 9) begin : short_code
        assign code_low = {{(9 - length){1'b0}}, code};
      end
      else begin : long_code
        assign code_low = code[8:0];
      end
      assign below[length] = {1'b0, code} < limit;
      assign hit[length] = below[length] && !below[length - 1];
      assign index_candidate[length] = base + code_low;
    end
  endgenerate

  reg [8:0] index;
  reg       code_truncated;

  always @* begin
    index = 9'd0;
    code_truncated = 1'b0;
    for (i = 1; i < 16; i = i + 1) begin
      index = index | ({9{hit[i]}} & index_candidate[i]);
      code_truncated = code_truncated | (hit[i] && i > real_bits);
    end
  end

  // table entry of the symbol decoded last cycle, table and half chosen by a registered one-hot select
  wire [8:0] symbol = ({9{pending_select[0]}} & table0_data[8:0]) | ({9{pending_select[1]}} & table0_data[24:16]) |
                     ({9{pending_select[2]}} & table1_data[8:0]) | ({9{pending_select[3]}} & table1_data[24:16]);
  wire        symbol_match = pending && !pending_truncated && symbol[8];
  wire [3:0]  header = symbol[3:0];
  wire        long_header = header == 4'd15;

  // cycle operations
  wire space = {1'b0, token_space} >= {3'd0, item_valid} + {3'd0, pending} + {3'd0, mode != NORMAL} + 4'd1;
  wire go = run && !start && loading == 2'd0 && !halted && mode == NORMAL && two_bytes && space && !(pending && pending_truncated);
  wire load_now = run && !start && loading != 2'd0 && two_bytes;
  wire decode_now = go && !symbol_match;
  wire offset_now = run && !start && symbol_match && !long_header && two_bytes;
  wire offset_later = run && !start && mode == OFFSET && two_bytes;
  wire extra_now = run && !start && mode == EXTRA && !lag && three_bytes;
  wire bits_now = load_now || offset_now || offset_later;
  wire shift_now = bits_now || decode_now;

  // window with the next word placed behind the valid bits
  wire [47:0] keep = ~({48{1'b1}} >> valid);
  wire [47:0] placed = {word, 32'd0} >> valid;
  wire [47:0] expanded = ({window, 16'd0} & keep) | placed;

  // code step: the decode loop, shift by the one-hot code length
  reg [31:0] code_window;
  reg [5:0]  code_valid;
  reg [5:0]  code_real;
  reg [5:0]  valid_left;
  reg [5:0]  real_left;

  always @* begin
    code_window = 32'd0;
    code_valid = 6'd0;
    code_real = 6'd0;
    for (s = 1; s < 16; s = s + 1) begin
      valid_left = valid - s[5:0];
      real_left = real_bits > s[5:0] ? real_bits - s[5:0] : 6'd0;
      code_window = code_window | ({32{hit[s]}} & expanded[47 - s -: 32]);
      code_valid = code_valid | ({6{hit[s]}} & (valid_left + (valid_left < 6'd16 ? 6'd16 : 6'd0)));
      code_real = code_real | ({6{hit[s]}} & (real_left + ((valid_left < 6'd16 && real_bits == valid && word_real) ? 6'd16 : 6'd0)));
    end
  end

  // a load follows a code exactly when the code is longer than valid - 16, read off the compare thermometer
  wire [16:0] below_ext = {1'b1, below};
  wire [4:0]  valid_spare = valid[5] ? 5'd16 : valid[4:0] - 5'd16;
  wire        code_refill = !below_ext[valid_spare];

  // bit step: offset bits by a binary count straight from the table, or a load with no shift
  wire [3:0]  offset_bits = mode == OFFSET ? match_bits : symbol[7:4];
  wire [3:0]  bit_count = load_now ? 4'd0 : offset_bits;
  wire [47:0] bit_shifted = expanded << bit_count;
  wire [31:0] bit_window = bit_shifted[47:16];
  wire [5:0]  bit_left = valid - {2'd0, bit_count};
  wire        bit_refill = load_now || {1'b0, bit_count} > valid_spare;
  wire [5:0]  bit_valid = bit_left + (bit_refill ? 6'd16 : 6'd0);
  wire [5:0]  bit_real_left = real_bits > {2'd0, bit_count} ? real_bits - {2'd0, bit_count} : 6'd0;
  wire [5:0]  bit_real = bit_real_left + ((bit_refill && real_bits == valid && word_real) ? 6'd16 : 6'd0);

  wire       refill = bits_now ? bit_refill : code_refill;
  wire       pop_word = shift_now && refill;
  wire       long_length = queue[7:0] == 8'hff;
  wire [1:0] remove = lag ? 2'd2 : !extra_now ? 2'd0 : long_length ? 2'd3 : 2'd1;

  // byte queue
  wire [31:0] arrival;
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : arrive_lane
      assign arrival[8 * lane +: 8] = inflight_real > lane ? ring_data[8 * lane +: 8] : 8'd0;
    end
  endgenerate

  wire [3:0] arrival_real = inflight_real == 3'd4 ? 4'b1111 : inflight_real == 3'd3 ? 4'b0111 :
                            inflight_real == 3'd2 ? 4'b0011 : inflight_real == 3'd1 ? 4'b0001 : 4'b0000;

  reg [63:0] queue_next;
  reg [7:0]  real_next;
  reg [3:0]  level_left;

  always @* begin
    level_left = queue_level - {2'd0, remove};
    queue_next = queue >> (8 * remove);
    real_next = queue_real >> remove;
    for (i = 0; i < 8; i = i + 1)
      for (j = 0; j < 4; j = j + 1)
        if (inflight && level_left + j[3:0] == i[3:0]) begin
          queue_next[8 * i +: 8] = arrival[8 * j +: 8];
          real_next[i] = arrival_real[j];
        end
  end

  always @(posedge clk) begin
    if (reset || start || !run) begin
      queue_level <= 4'd0;
      queue_real <= 8'd0;
      lag <= 1'b0;
    end
    else begin
      queue_level <= level_left + (inflight ? 4'd4 : 4'd0);
      queue_real <= real_next;
      lag <= pop_word;
    end
  end

  always @(posedge clk)
    queue <= queue_next;

  // window registers
  always @(posedge clk) begin
    if (reset || start) begin
      window <= 32'd0;
      valid <= 6'd0;
      real_bits <= 6'd0;
    end
    else if (bits_now) begin
      window <= bit_window;
      valid <= bit_valid;
      real_bits <= bit_real;
    end
    else if (decode_now) begin
      window <= code_window;
      valid <= code_valid;
      real_bits <= code_real;
    end
  end

  always @(posedge clk) begin
    if (reset || start)
      loading <= 2'd2;
    else if (load_now)
      loading <= loading - 2'd1;
  end

  // refill requests, zeros once the frame has ended; the frame record is a cycle old, which only delays a request
  reg       record_complete;
  reg [8:0] record_last;
  reg [1:0] record_bytes;
  reg [8:0] record_written;

  always @(posedge clk) begin
    record_complete <= frame_complete;
    record_last <= frame_last;
    record_bytes <= frame_bytes;
    record_written <= write_pointer;
  end

  wire [8:0] to_last = record_last - read_pointer;
  wire       beyond = record_complete && to_last == 9'h1ff;
  wire       word_ready = record_complete ? !to_last[8] : record_written != read_pointer;
  wire       fill_want = run && !start && !inflight && available <= 4'd4;

  assign fill_request = fill_want && word_ready && !beyond;
  assign fill_address = read_pointer[7:0];

  always @(posedge clk) begin
    if (reset || start || !run)
      inflight <= 1'b0;
    else
      inflight <= (fill_request && fill_grant) || (fill_want && beyond);
  end

  always @(posedge clk) begin
    if (fill_want && beyond)
      inflight_real <= 3'd0;
    else if (record_complete && to_last == 9'd0)
      inflight_real <= {1'b0, record_bytes} + 3'd1;
    else
      inflight_real <= 3'd4;
  end

  always @(posedge clk) begin
    if (reset)
      read_pointer <= 9'd0;
    else if (start)
      read_pointer <= start_pointer;
    else if (fill_request && fill_grant)
      read_pointer <= read_pointer + 9'd1;
  end

  // table lookup
  assign lookup_enable = go;
  assign lookup_address = index[8:1];

  always @(posedge clk) begin
    if (reset || start || !run)
      pending <= 1'b0;
    else
      pending <= decode_now;
  end

  always @(posedge clk) begin
    pending_truncated <= code_truncated;
    pending_select <= {table_active && index[0], table_active && !index[0], !table_active && index[0], !table_active && !index[0]};
  end

  // match state
  wire       offset_truncated = {2'd0, offset_bits} > real_bits;
  wire [7:0]  length_byte = queue[7:0];
  wire [15:0] length_word = queue[23:8];
  wire       extra_truncated = long_length ? !queue_real[2] : !queue_real[0];
  wire       extra_invalid = long_length && length_word < 16'd15;
  wire [16:0] extra_length = long_length ? {1'b0, length_word} + 17'd3 : {9'd0, length_byte} + 17'd18;

  always @(posedge clk) begin
    if (reset || start || !run)
      mode <= NORMAL;
    else if (symbol_match && !offset_now)
      mode <= long_header ? EXTRA : OFFSET;
    else if (extra_now)
      mode <= (extra_truncated || extra_invalid) ? NORMAL : OFFSET;
    else if (offset_later)
      mode <= NORMAL;
  end

  always @(posedge clk) begin
    if (symbol_match) begin
      match_bits <= symbol[7:4];
      match_length <= {13'd0, header} + 17'd3;
    end
    else if (extra_now)
      match_length <= extra_length;
  end

  // decoded items
  wire literal_now = pending && !pending_truncated && !symbol[8];
  wire error_now = (pending && pending_truncated) || ((offset_now || offset_later) && offset_truncated) ||
                   (extra_now && (extra_truncated || extra_invalid));

  always @(posedge clk) begin
    if (reset || start)
      halted <= 1'b0;
    else if (run && error_now)
      halted <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset || start || !run)
      item_valid <= 1'b0;
    else
      item_valid <= literal_now || offset_now || offset_later || error_now;
  end

  always @(posedge clk) begin
    item_match <= offset_now || offset_later;
    item_error <= error_now;
    item_status <= (extra_now && !extra_truncated) ? STATUS_LENGTH : STATUS_TRUNCATED;
    item_literal <= symbol[7:0];
    item_length <= offset_now ? {13'd0, header} + 17'd3 : match_length;
    item_distance <= (16'd1 << offset_bits) | ({1'b0, window[31:17]} >> (4'd15 - offset_bits));
  end

endmodule
