module xhd_input_router (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_reset,
  input  wire         scan_en,

  input  wire         in_valid,
  input  wire [255:0] in_data,
  input  wire [3:0]   in_tag,
  input  wire [5:0]   in_count,
  input  wire         in_last,
  output reg          in_ready,
  output reg  [15:0]  in_room,

  input  wire [5:0]   assign_valid,
  input  wire [3:0]   assign_tag,
  input  wire [8:0]   assign_frames,

  output wire [5:0]   engine_in_valid,
  output wire [383:0] engine_in_data,
  output wire [23:0]  engine_in_count,
  output wire [5:0]   engine_in_last,
  input  wire [5:0]   engine_in_ready
);

  // Input buffer, two entries taken straight from the pins. A beat is
  // written into a free entry. The older entry moves first when a lane
  // takes its tag; otherwise the younger one moves past it if its tag
  // differs, so a beat whose tag has no lane yet holds back only the beats
  // of its own tag.
  reg  [1:0]   slot_valid;
  reg          older_slot;
  wire         write_slot = slot_valid[0];
  wire [533:0] slot_word;
  wire         accept = in_valid & in_ready;

  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : skid
      localparam [0:0] INDEX = i;
      wire             slot_clock;
      reg  [266:0]     word;

      xhd_clock_gate u_gate (
        .clk         (clk),
        .enable      ((accept & (write_slot == INDEX)) | reset),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock)
        word <= {in_last, in_count, in_tag, in_data};

      assign slot_word[267*i +: 267] = word;
    end
  endgenerate

  wire [3:0]   slot0_tag = slot_word[259:256];
  wire [3:0]   slot1_tag = slot_word[267+259:267+256];

  // the older entry (the only one when one is valid) and the younger
  wire         head_slot = (slot_valid == 2'b11) ? older_slot : !slot_valid[0];
  wire         head_valid = slot_valid != 2'b00;
  wire         tail_valid = slot_valid == 2'b11;
  wire [3:0]   head_tag = head_slot ? slot1_tag : slot0_tag;
  wire [3:0]   tail_tag = head_slot ? slot0_tag : slot1_tag;

  // lanes
  wire [5:0]  lane_job_valid;
  wire [23:0] lane_job_tag;
  wire [5:0]  lane_free;
  reg  [5:0]  head_match;
  reg  [5:0]  tail_match;

  always @* begin : route
    integer e;
    for (e = 0; e < 6; e = e + 1) begin
      head_match[e] = head_valid & lane_job_valid[e] & lane_free[e] & (lane_job_tag[4*e +: 4] == head_tag);
      tail_match[e] = tail_valid & lane_job_valid[e] & lane_free[e] & (lane_job_tag[4*e +: 4] == tail_tag);
    end
  end

  // A younger beat of the head's tag matches exactly when the head does, so it never
  // moves first. The head register takes the younger entry whenever the head stays.
  wire        head_moves = head_match != 6'd0;
  wire        tail_moves = !head_moves & (tail_match != 6'd0);
  wire [5:0]  move = head_moves ? head_match : tail_match;
  wire        move_slot = head_slot ^ tail_moves;
  wire        word_slot = head_slot ^ !head_moves;

  // head register, read by the lanes in the cycle after a move
  wire [266:0] head = word_slot ? slot_word[533:267] : slot_word[266:0];
  wire         head_clock;
  reg  [266:0] head_word;

  xhd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always @(posedge head_clock)
    head_word <= head;

  generate
    for (i = 0; i < 6; i = i + 1) begin : lane
      xhd_input_lane u_lane (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .assign_valid    (assign_valid[i]),
        .assign_tag      (assign_tag),
        .assign_frames   (assign_frames),
        .job_valid       (lane_job_valid[i]),
        .job_tag         (lane_job_tag[4*i +: 4]),
        .beat_free       (lane_free[i]),
        .take            (move[i]),
        .load_data       (head_word[255:0]),
        .load_count      (head_word[265:260]),
        .load_last       (head_word[266]),
        .engine_in_valid (engine_in_valid[i]),
        .engine_in_data  (engine_in_data[64*i +: 64]),
        .engine_in_count (engine_in_count[4*i +: 4]),
        .engine_in_last  (engine_in_last[i]),
        .engine_in_ready (engine_in_ready[i])
      );
    end
  endgenerate

  // entries, order and in_ready
  wire       moved = head_moves | tail_moves;
  wire [1:0] slot_fill = (accept ? (write_slot ? 2'b10 : 2'b01) : 2'b00);
  wire [1:0] slot_drain = (moved ? (move_slot ? 2'b10 : 2'b01) : 2'b00);
  wire [1:0] slot_valid_next = (slot_valid | slot_fill) & ~slot_drain;

  always @(posedge clk) begin
    if (reset) begin
      slot_valid <= 2'b00;
      older_slot <= 1'b0;
    end
    else begin
      slot_valid <= slot_valid_next;
      if (accept)
        older_slot <= !write_slot;
    end
  end

  // Room for a tag: its job is the one its lane takes now, the lane's beat
  // register is free and no beat of the tag waits in the skid.
  reg [15:0] room;

  always @* begin : room_map
    integer e;
    integer t;
    for (t = 0; t < 16; t = t + 1) begin
      room[t] = 1'b0;
      for (e = 0; e < 6; e = e + 1)
        if (lane_job_valid[e] && lane_free[e] && lane_job_tag[4*e +: 4] == t[3:0])
          room[t] = 1'b1;
      if ((slot_valid[0] && slot0_tag == t[3:0]) || (slot_valid[1] && slot1_tag == t[3:0]))
        room[t] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (port_reset) begin
      in_ready <= 1'b0;
      in_room <= 16'd0;
    end
    else begin
      in_ready <= (slot_valid_next != 2'b11);
      in_room <= room;
    end
  end

endmodule
