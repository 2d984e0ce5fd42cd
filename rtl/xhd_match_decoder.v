module xhd_match_decoder (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        item_valid,
  input  wire        item_match,
  input  wire        item_error,
  input  wire [2:0]  item_status,
  input  wire [7:0]  item_literal,
  input  wire [16:0] item_length,
  input  wire [15:0] item_distance,
  output wire [2:0]  token_space,

  output reg         run,
  output reg         start,
  output wire [8:0]  start_pointer,
  input  wire [8:0]  read_pointer,

  input  wire        job_valid,
  input  wire [3:0]  job_tag,
  input  wire [23:0] job_size,
  output wire        job_retire,

  input  wire        head_present,
  input  wire [2:0]  head_sequence,
  input  wire [8:0]  head_start,
  input  wire [8:0]  head_last,
  input  wire        head_complete,
  input  wire        head_final,
  output wire        frame_pop,
  input  wire [8:0]  write_pointer,
  output reg  [8:0]  free_pointer,

  input  wire        table_ready,
  input  wire [2:0]  table_sequence,
  input  wire [2:0]  table_status,
  output wire        table_switch,

  output wire        token_valid,
  input  wire        token_ready,
  output wire        token_match,
  output wire [7:0]  token_literal,
  output wire [16:0] token_length,
  output wire [15:0] token_distance,
  output wire        token_end,
  output wire [2:0]  token_status,
  output wire [3:0]  token_tag
);

  localparam STATUS_OK = 3'd0;
  localparam STATUS_DISTANCE = 3'd3;
  localparam STATUS_OVERRUN = 3'd4;
  localparam STATUS_TRUNCATED = 3'd5;

  localparam IDLE = 3'd0;
  localparam TABLE = 3'd1;
  localparam RUN = 3'd2;
  localparam POP = 3'd3;
  localparam DISCARD = 3'd4;
  localparam FINISH = 3'd5;

  reg [2:0]  state;
  reg [2:0]  status;
  reg [23:0] remaining;
  reg [15:0] produced;
  reg [17:0] chunk;

  // token queue
  wire [49:0] slot [0:3];
  reg [1:0]  slot_head;
  reg [1:0]  slot_tail;
  reg [2:0]  slot_level;

  wire slot_push;
  wire slot_pop = token_valid && token_ready;
  wire [49:0] slot_entry;

  assign token_space = 3'd4 - slot_level;
  assign token_valid = slot_level != 3'd0;
  assign {token_match, token_end, token_status, token_tag, token_literal, token_length, token_distance} = slot[slot_head];

  always @(posedge clk) begin
    if (reset) begin
      slot_head <= 2'd0;
      slot_tail <= 2'd0;
      slot_level <= 3'd0;
    end
    else begin
      slot_head <= slot_head + {1'b0, slot_pop};
      slot_tail <= slot_tail + {1'b0, slot_push};
      slot_level <= slot_level + {2'd0, slot_push} - {2'd0, slot_pop};
    end
  end

  // each queue entry on its own gated clock
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : slot_store
      wire slot_clk;

      xhd_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((slot_push && slot_tail == entry) || reset),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      reg [49:0] stored;

      always @(posedge slot_clk)
        stored <= slot_entry;

      assign slot[entry] = stored;
    end
  endgenerate

  // item checks
  wire [16:0] bytes = item_match ? item_length : 17'd1;
  wire        take = state == RUN && !start && item_valid;
  wire        far = item_match && item_distance > produced;
  wire        overrun = {7'd0, bytes} > remaining;
  wire        last = {7'd0, bytes} == remaining;
  wire [17:0] chunk_sum = chunk + {1'b0, bytes};
  wire        chunk_full = chunk_sum[17:16] != 2'd0;
  wire        failed = item_error || far || overrun;
  wire        deliver = take && !failed;
  wire [17:0] produced_sum = {2'd0, produced} + {1'b0, bytes};

  wire        end_push = state == FINISH && slot_level != 3'd4;

  assign slot_push = deliver || end_push;
  assign slot_entry = end_push ? {1'b0, 1'b1, status, job_tag, 8'd0, 17'd0, 16'd0} :
                                 {item_match, 1'b0, 3'd0, job_tag, item_literal, item_length, item_distance};

  // frames and tables
  wire table_here = head_present && table_ready && table_sequence == head_sequence;
  wire pop_ready = head_present && head_complete;

  assign table_switch = state == TABLE && table_here && table_status == STATUS_OK;
  assign frame_pop = (state == POP || state == DISCARD) && pop_ready;
  assign start_pointer = head_start + 9'd64;
  assign job_retire = end_push;

  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      status <= STATUS_OK;
      run <= 1'b0;
      start <= 1'b0;
    end
    else begin
      start <= table_switch;
      case (state)
        IDLE:
          if (job_valid) begin
            state <= TABLE;
            status <= STATUS_OK;
          end
        TABLE:
          if (table_here) begin
            if (table_status == STATUS_OK) begin
              state <= RUN;
              run <= 1'b1;
            end
            else begin
              state <= DISCARD;
              status <= table_status;
            end
          end
        RUN:
          if (take) begin
            if (failed) begin
              state <= DISCARD;
              run <= 1'b0;
              status <= item_error ? item_status : far ? STATUS_DISTANCE : STATUS_OVERRUN;
            end
            else if (last) begin
              state <= DISCARD;
              run <= 1'b0;
            end
            else if (chunk_full) begin
              state <= POP;
              run <= 1'b0;
            end
          end
        POP:
          if (pop_ready) begin
            if (head_final) begin
              state <= FINISH;
              status <= STATUS_TRUNCATED;
            end
            else
              state <= TABLE;
          end
        DISCARD:
          if (pop_ready && head_final)
            state <= FINISH;
        FINISH:
          if (end_push)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // job and chunk counts
  always @(posedge clk) begin
    if (state == IDLE) begin
      remaining <= job_size;
      produced <= 16'd0;
    end
    else if (deliver) begin
      remaining <= remaining - {7'd0, bytes};
      produced <= produced_sum[17:16] != 2'd0 ? 16'hffff : produced_sum[15:0];
    end
  end

  always @(posedge clk) begin
    if (table_switch)
      chunk <= 18'd0;
    else if (deliver)
      chunk <= chunk_sum;
  end

  // ring space behind the decoder
  always @(posedge clk) begin
    if (reset)
      free_pointer <= 9'd0;
    else if (run && !start)
      free_pointer <= read_pointer;
    else if (frame_pop)
      free_pointer <= head_last + 9'd1;
    else if ((state == POP || state == DISCARD) && head_present)
      free_pointer <= write_pointer;
  end

endmodule
