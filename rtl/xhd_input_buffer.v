module xhd_input_buffer (
  input  wire        clk,
  input  wire        reset,

  input  wire        in_valid,
  output reg         in_ready,
  input  wire [63:0] in_data,
  input  wire [3:0]  in_count,
  input  wire        in_last,

  input  wire        job_valid,
  input  wire [8:0]  job_frames,
  output wire        job_done,

  input  wire        port_job_valid,
  input  wire [8:0]  port_job_frames,
  output wire        port_job_done,

  input  wire [8:0]  free_pointer,
  output reg  [8:0]  write_pointer,

  input  wire        frame_pop,
  output wire        head_present,
  output wire [2:0]  head_sequence,
  output wire [8:0]  head_start,
  output wire [8:0]  head_last,
  output wire [1:0]  head_bytes,
  output wire        head_complete,
  output wire        head_final,

  input  wire [2:0]  build_sequence,
  output wire        build_present,
  output wire [8:0]  build_start,
  output wire [8:0]  build_last,
  output wire [1:0]  build_bytes,
  output wire        build_complete,

  input  wire        fill_request,
  input  wire [7:0]  fill_address,
  output wire        fill_grant,
  input  wire        build_request,
  input  wire [7:0]  build_address,
  output wire        build_grant,
  output wire [31:0] ring_data
);

  // input skid, two transfers
  reg        skid_head;
  reg        skid_tail;
  reg [1:0]  skid_level;

  wire skid_push = in_valid && in_ready;
  wire skid_pop;

  reg [63:0] skid_data [0:1];
  reg [3:0]  skid_count [0:1];
  reg        skid_last [0:1];

  // the tail entry is free whenever in_ready is high, so it is loaded without looking at in_valid
  always @(posedge clk) begin
    if (in_ready) begin
      skid_data[skid_tail] <= in_data;
      skid_count[skid_tail] <= in_count;
      skid_last[skid_tail] <= in_last;
    end
  end

  wire [1:0] skid_level_next = skid_level + {1'b0, skid_push} - {1'b0, skid_pop};

  always @(posedge clk) begin
    if (reset) begin
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      skid_level <= 2'd0;
      in_ready <= 1'b0;
    end
    else begin
      skid_head <= skid_head ^ skid_pop;
      skid_tail <= skid_tail ^ skid_push;
      skid_level <= skid_level_next;
      in_ready <= !skid_level_next[1];
    end
  end

  // frames taken at the pins; a frame end may be counted before its job is loaded
  reg [9:0] port_frames_taken;
  reg       port_frame_end;

  always @(posedge clk) begin
    if (reset)
      port_frame_end <= 1'b0;
    else
      port_frame_end <= skid_push && in_last;
  end

  assign port_job_done = port_job_valid && port_frames_taken >= {1'b0, port_job_frames};

  always @(posedge clk) begin
    if (reset)
      port_frames_taken <= 10'd0;
    else
      port_frames_taken <= port_frames_taken + {9'd0, port_frame_end} - (port_job_done ? {1'b0, port_job_frames} : 10'd0);
  end

  wire [63:0] transfer_data = skid_data[skid_head];
  wire [3:0]  transfer_count = skid_count[skid_head];
  wire        transfer_last = skid_last[skid_head];

  // frame records, four frames in the ring at most
  reg [8:0] record_start [0:3];
  reg [8:0] record_last [0:3];
  reg [1:0] record_bytes [0:3];
  reg       record_complete [0:3];
  reg       record_final [0:3];
  reg [2:0] record_head;
  reg [2:0] record_tail;

  wire [2:0] record_level = record_tail - record_head;
  wire       record_full = record_level[2];

  // writer
  reg       second_word;
  reg       in_frame;
  reg [8:0] frame_number;

  wire       ring_full = write_pointer - free_pointer == 9'h100;
  wire       word_last = second_word || transfer_count <= 4'd4;
  wire       frame_end = word_last && transfer_last;
  wire       final_frame = frame_number == job_frames - 9'd1;
  wire       write_request = skid_level != 2'd0 && job_valid && !ring_full && (in_frame || !record_full);
  wire       write_grant = write_request && !fill_request;

  assign skid_pop = write_grant && word_last;
  assign job_done = write_grant && frame_end && final_frame;

  always @(posedge clk) begin
    if (reset) begin
      second_word <= 1'b0;
      in_frame <= 1'b0;
      frame_number <= 9'd0;
      write_pointer <= 9'd0;
      record_tail <= 3'd0;
    end
    else if (write_grant) begin
      second_word <= !word_last;
      in_frame <= !frame_end;
      write_pointer <= write_pointer + 9'd1;
      if (!in_frame)
        record_tail <= record_tail + 3'd1;
      if (frame_end)
        frame_number <= final_frame ? 9'd0 : frame_number + 9'd1;
    end
  end

  wire [1:0] open_record = in_frame ? record_tail[1:0] - 2'd1 : record_tail[1:0];

  always @(posedge clk) begin
    if (write_grant) begin
      if (!in_frame)
        record_start[open_record] <= write_pointer;
      if (frame_end) begin
        record_last[open_record] <= write_pointer;
        record_bytes[open_record] <= transfer_count[1:0] - 2'd1;
        record_final[open_record] <= final_frame;
      end
    end
  end

  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 4; entry = entry + 1)
      if (reset)
        record_complete[entry] <= 1'b0;
      else if (write_grant && open_record == entry[1:0])
        record_complete[entry] <= frame_end;
  end

  always @(posedge clk) begin
    if (reset)
      record_head <= 3'd0;
    else if (frame_pop)
      record_head <= record_head + 3'd1;
  end

  assign head_present = record_level != 3'd0;
  assign head_sequence = record_head;
  assign head_start = record_start[record_head[1:0]];
  assign head_last = record_last[record_head[1:0]];
  assign head_bytes = record_bytes[record_head[1:0]];
  assign head_complete = record_complete[record_head[1:0]];
  assign head_final = record_final[record_head[1:0]];

  wire [2:0] build_offset = build_sequence - record_head;

  assign build_present = build_offset < record_level;
  assign build_start = record_start[build_sequence[1:0]];
  assign build_last = record_last[build_sequence[1:0]];
  assign build_bytes = record_bytes[build_sequence[1:0]];
  assign build_complete = record_complete[build_sequence[1:0]];

  // staging ring, one access a cycle: decoder refill, then writer, then table builder
  assign fill_grant = fill_request;
  assign build_grant = build_request && !fill_request && !write_request;

  wire        ring_enable = fill_request || write_request || build_request;
  wire [7:0]  ring_address = fill_request ? fill_address : write_request ? write_pointer[7:0] : build_address;
  wire [31:0] ring_write_data = second_word ? transfer_data[63:32] : transfer_data[31:0];

  xhd_sram_256x32 u_ring (
    .clk        (clk),
    .enable     (ring_enable),
    .write      (write_grant),
    .address    (ring_address),
    .write_data (ring_write_data),
    .read_data  (ring_data)
  );

endmodule
