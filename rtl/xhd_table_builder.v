module xhd_table_builder (
  input  wire         clk,
  input  wire         reset,

  output wire [2:0]   record_sequence,
  input  wire         build_present,
  input  wire [8:0]   build_start,
  input  wire [8:0]   build_last,
  input  wire [1:0]   build_bytes,
  input  wire         build_complete,
  input  wire [8:0]   write_pointer,

  output wire         build_request,
  output wire [7:0]   build_address,
  input  wire         build_grant,
  input  wire [31:0]  ring_data,

  output reg          table_ready,
  output reg  [2:0]   table_sequence,
  output reg  [2:0]   table_status,
  input  wire         table_switch,
  input  wire         frame_drop,
  input  wire [2:0]   drop_sequence,

  output wire [134:0] ready_limits,
  output wire [134:0] ready_bases,

  output reg          active,
  input  wire         lookup_enable,
  input  wire [7:0]   lookup_address,
  output wire [31:0]  table0_data,
  output wire [31:0]  table1_data
);

  localparam STATUS_OK = 3'd0;
  localparam STATUS_TABLE = 3'd1;
  localparam STATUS_TRUNCATED = 3'd5;

  localparam IDLE = 3'd0;
  localparam COUNT = 3'd1;
  localparam PREFIX = 3'd2;
  localparam PLACE = 3'd3;
  localparam FIX_READ = 3'd4;
  localparam FIX_WAIT = 3'd5;
  localparam FIX_WRITE = 3'd6;
  localparam DRAIN = 3'd7;

  integer k;

  reg [2:0] state;
  reg [2:0] build_sequence;
  reg [3:0] step;

  // per-length counts, then next table index of each length
  reg [9:0] count [1:15];
  reg [8:0] pending [1:15];
  reg [15:1] started;

  // ring reads, from a registered copy of the frame record
  reg [6:0] fetch;
  reg [8:0] fetch_pointer;
  reg       inflight;
  reg [8:0] record_last;
  reg [1:0] record_bytes;
  reg       record_complete;
  reg [8:0] record_written;

  always @(posedge clk) begin
    record_last <= build_last;
    record_bytes <= build_bytes;
    record_complete <= build_complete && state != IDLE;
    record_written <= write_pointer;
  end

  wire [8:0] to_last = record_last - fetch_pointer;
  wire [8:0] to_write = record_written - fetch_pointer;
  wire       before_last = to_last != 9'd0 && (!to_last[8] || to_last == 9'h100);
  wire       before_write = to_write != 9'd0 && (!to_write[8] || to_write == 9'h100);
  wire       at_last = to_last == 9'd0;
  wire       word_written = record_complete ? before_last || (at_last && record_bytes == 2'd3) : before_write;
  wire       word_missing = record_complete && !word_written;

  // two-word queue for the placement pass
  reg [31:0] queue_data [0:1];
  reg [5:0]  queue_word [0:1];
  reg [7:0]  queue_mask [0:1];
  reg        queue_head;
  reg [1:0]  queue_level;
  reg [5:0]  arrive_word;

  wire [31:0] head_data = queue_data[queue_head];
  wire [5:0]  head_word = queue_word[queue_head];
  wire [7:0]  head_mask = queue_mask[queue_head];

  // lowest remaining symbol of the head word
  reg [2:0] pick;
  always @* begin
    pick = 3'd0;
    for (k = 7; k >= 0; k = k - 1)
      if (head_mask[k])
        pick = k[2:0];
  end

  wire [7:0] pick_bit = 8'd1 << pick;
  wire [7:0] mask_rest = head_mask & ~pick_bit;
  wire       head_busy = queue_level != 2'd0;
  wire       pick_now = state == PLACE && head_busy && head_mask != 8'd0;
  wire       queue_pop = state == PLACE && head_busy && mask_rest == 8'd0;

  // the picked symbol is placed in the next cycle
  reg       pick_valid;
  reg [3:0] symbol_length;
  reg [8:0] symbol;

  always @(posedge clk) begin
    if (reset || state != PLACE)
      pick_valid <= 1'b0;
    else
      pick_valid <= pick_now;
  end

  always @(posedge clk) begin
    symbol_length <= head_data[4 * pick +: 4];
    symbol <= {head_word, pick};
  end

  wire place_symbol = state == PLACE && pick_valid;
  // per-length registers of the symbol placed and of the length stepped through
  reg [8:0] symbol_index;
  reg [8:0] symbol_pending;
  reg       symbol_started;
  reg [9:0] step_count;
  reg [8:0] step_pending;
  reg       step_started;

  always @* begin
    symbol_index = 9'd0;
    symbol_pending = 9'd0;
    symbol_started = 1'b0;
    step_count = 10'd0;
    step_pending = 9'd0;
    step_started = 1'b0;
    for (k = 1; k < 16; k = k + 1) begin
      if (symbol_length == k[3:0]) begin
        symbol_index = count[k][8:0];
        symbol_pending = pending[k];
        symbol_started = started[k];
      end
      if (step == k[3:0]) begin
        step_count = count[k];
        step_pending = pending[k];
        step_started = started[k];
      end
    end
  end
  wire       arrive = inflight;

  wire       count_request = state == COUNT && fetch != 7'd64 && word_written;
  wire       place_request = state == PLACE && fetch != 7'd64 && queue_level + {1'b0, inflight} < 2'd2;

  assign build_request = count_request || place_request;
  assign build_address = fetch_pointer[7:0];

  // prefix sums
  reg [16:0] code_sum;
  reg [9:0]  index_sum;
  reg        oversubscribed;

  wire [3:0]  step_length = step;
  wire [16:0] next_code = code_sum + {7'd0, step_count};
  wire [16:0] code_space = 17'd1 << step_length;
  wire        step_over = next_code > code_space;
  wire [8:0]  step_base = index_sum[8:0] - code_sum[8:0];

  // fix-up of words shared by two lengths
  wire [9:0] fix_end = step_count;
  wire       fix_needed = step_started && fix_end[0];
  wire       fix_alone = fix_end == index_sum;

  // symbol table writes, registered on their way to the idle table
  wire [15:0] idle_high = active ? table0_data[31:16] : table1_data[31:16];

  reg         access_enable;
  reg         access_write;
  reg  [7:0]  access_address;
  reg  [31:0] access_data;
  reg         table_enable;
  reg         table_write;
  reg  [7:0]  table_address;
  reg  [31:0] table_data;

  always @* begin
    access_enable = 1'b0;
    access_write = 1'b0;
    access_address = symbol_index[8:1];
    access_data = {7'd0, symbol, 7'd0, symbol_pending};
    if (place_symbol && symbol_index[0]) begin
      access_enable = 1'b1;
      access_write = 1'b1;
      if (!symbol_started)
        access_data[15:0] = 16'd0;
    end
    if (state == FIX_READ) begin
      access_address = fix_end[8:1];
      access_data = {16'd0, 7'd0, step_pending};
      access_enable = fix_needed;
      access_write = fix_alone;
    end
    if (state == FIX_WRITE) begin
      access_address = fix_end[8:1];
      access_data = {idle_high, 7'd0, step_pending};
      access_enable = 1'b1;
      access_write = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end
    else begin
      table_enable <= access_enable;
      table_write <= access_write;
    end
  end

  always @(posedge clk) begin
    table_address <= access_address;
    table_data <= access_data;
  end

  xhd_sram_256x32 u_table0 (
    .clk        (clk),
    .enable     (active ? table_enable : lookup_enable),
    .write      (active && table_write),
    .address    (active ? table_address : lookup_address),
    .write_data (table_data),
    .read_data  (table0_data)
  );

  xhd_sram_256x32 u_table1 (
    .clk        (clk),
    .enable     (active ? lookup_enable : table_enable),
    .write      (!active && table_write),
    .address    (active ? lookup_address : table_address),
    .write_data (table_data),
    .read_data  (table1_data)
  );

  // build sequence
  wire drop_table = frame_drop && (state != IDLE || table_ready) && table_sequence == drop_sequence;
  wire drop_next = frame_drop && !drop_table && build_sequence == drop_sequence && state == IDLE;
  wire begin_build = state == IDLE && !table_ready && build_present && !drop_next;
  wire count_done = state == COUNT && fetch == 7'd64 && !inflight;
  wire place_done = state == PLACE && fetch == 7'd64 && !inflight && queue_level == 2'd0;
  wire fix_last = step == 4'd15;

  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      build_sequence <= 3'd0;
      table_ready <= 1'b0;
      table_sequence <= 3'd0;
      table_status <= STATUS_OK;
      active <= 1'b0;
    end
    else begin
      if (table_switch) begin
        active <= !active;
        table_ready <= 1'b0;
      end
      if (drop_table) begin
        state <= IDLE;
        table_ready <= 1'b0;
      end
      else begin
        if (drop_next)
          build_sequence <= build_sequence + 3'd1;
        case (state)
          IDLE:
            if (begin_build) begin
              state <= COUNT;
              table_sequence <= build_sequence;
              build_sequence <= build_sequence + 3'd1;
            end
          COUNT:
            if (word_missing && fetch != 7'd64) begin
              state <= IDLE;
              table_ready <= 1'b1;
              table_status <= STATUS_TRUNCATED;
            end
            else if (count_done)
              state <= PREFIX;
          PREFIX:
            if (step == 4'd15) begin
              if (oversubscribed || step_over || next_code != 17'h08000) begin
                state <= IDLE;
                table_ready <= 1'b1;
                table_status <= STATUS_TABLE;
              end
              else
                state <= PLACE;
            end
          PLACE:
            if (place_done)
              state <= FIX_READ;
          FIX_READ:
            if (fix_needed && !fix_alone)
              state <= FIX_WAIT;
            else if (fix_last)
              state <= DRAIN;
          FIX_WAIT:
            state <= FIX_WRITE;
          FIX_WRITE:
            state <= fix_last ? DRAIN : FIX_READ;
          DRAIN: begin
            state <= IDLE;
            table_ready <= 1'b1;
            table_status <= STATUS_OK;
          end
          default:
            state <= IDLE;
        endcase
      end
    end
  end

  // fetch pointer and read in flight
  always @(posedge clk) begin
    if (reset) begin
      fetch <= 7'd0;
      inflight <= 1'b0;
    end
    else begin
      inflight <= build_request && build_grant && !drop_table;
      if (begin_build || count_done)
        fetch <= 7'd0;
      else if (build_request && build_grant)
        fetch <= fetch + 7'd1;
      if (begin_build)
        fetch_pointer <= build_start;
      else if (count_done)
        fetch_pointer <= fetch_pointer - 9'd64;
      else if (build_request && build_grant)
        fetch_pointer <= fetch_pointer + 9'd1;
      if (build_request && build_grant)
        arrive_word <= fetch[5:0];
    end
  end

  // prefix step counter, also walks the lengths in the fix-up
  always @(posedge clk) begin
    if (reset)
      step <= 4'd1;
    else if (count_done || place_done)
      step <= 4'd1;
    else if (state == PREFIX || (state == FIX_READ && !(fix_needed && !fix_alone)) || state == FIX_WRITE)
      step <= step + 4'd1;
  end

  always @(posedge clk) begin
    if (count_done) begin
      code_sum <= 17'd0;
      index_sum <= 10'd0;
      oversubscribed <= 1'b0;
    end
    else if (state == PREFIX) begin
      code_sum <= {next_code[15:0], 1'b0};
      index_sum <= index_sum + step_count;
      oversubscribed <= oversubscribed || step_over;
    end
  end

  // counts: cleared at the start, summed over the length table, then turned into next indices
  function [3:0] length_hits;
    input [31:0] word;
    input [3:0]  length;
    integer n;
    begin
      length_hits = 4'd0;
      for (n = 0; n < 8; n = n + 1)
        length_hits = length_hits + {3'd0, word[4 * n +: 4] == length};
    end
  endfunction

  always @(posedge clk) begin
    for (k = 1; k < 16; k = k + 1) begin
      if (begin_build)
        count[k] <= 10'd0;
      else if (state == COUNT && arrive)
        count[k] <= count[k] + {6'd0, length_hits(ring_data, k[3:0])};
      else if (state == PREFIX && step == k[3:0])
        count[k] <= index_sum;
      else if (place_symbol && symbol_length == k[3:0])
        count[k] <= {1'b0, symbol_index} + 10'd1;
    end
  end

  always @(posedge clk) begin
    if (begin_build)
      started <= 15'd0;
    else if (place_symbol)
      started[symbol_length] <= 1'b1;
  end

  always @(posedge clk) begin
    if (place_symbol && !symbol_index[0])
      pending[symbol_length] <= symbol;
  end

  assign record_sequence = state == IDLE ? build_sequence : table_sequence;

  // placement queue
  function [7:0] used;
    input [31:0] word;
    integer n;
    begin
      for (n = 0; n < 8; n = n + 1)
        used[n] = word[4 * n +: 4] != 4'd0;
    end
  endfunction

  wire queue_push = state == PLACE && arrive;
  wire queue_tail = queue_head ^ queue_level[0];

  always @(posedge clk) begin
    if (reset || count_done || state != PLACE) begin
      queue_head <= 1'b0;
      queue_level <= 2'd0;
    end
    else begin
      queue_head <= queue_head ^ queue_pop;
      queue_level <= queue_level + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always @(posedge clk) begin
    if (pick_now)
      queue_mask[queue_head] <= mask_rest;
    if (queue_push) begin
      queue_data[queue_tail] <= ring_data;
      queue_word[queue_tail] <= arrive_word;
      queue_mask[queue_tail] <= used(ring_data);
    end
  end

  // decoder limits and index bases of the ready table
  genvar length;
  generate
    for (length = 1; length < 16; length = length + 1) begin : limit_store
      localparam integer LOW = (length - 1) * (length + 2) / 2;
      reg [length:0] limit;
      reg [8:0]      base;
      always @(posedge clk)
        if (state == PREFIX && step == length) begin
          limit <= next_code[length:0];
          base <= step_base;
        end
      assign ready_limits[LOW +: length + 1] = limit;
      assign ready_bases[9 * (length - 1) +: 9] = base;
    end
  endgenerate

endmodule
