module xhd_job_queue (
  input  wire        clk,
  input  wire        reset,

  input  wire        cmd_valid,
  output reg         cmd_ready,
  input  wire [3:0]  cmd_tag,
  input  wire [23:0] cmd_size,
  input  wire [8:0]  cmd_frames,

  output wire        head_valid,
  output wire [3:0]  head_tag,
  output wire [23:0] head_size,
  input  wire        head_retire,

  output wire        writer_valid,
  output wire [8:0]  writer_frames,
  input  wire        writer_done,

  output wire        port_valid,
  output wire [8:0]  port_frames,
  input  wire        port_done
);

  // command register at the pins
  reg        capture_valid;
  reg [3:0]  capture_tag;
  reg [23:0] capture_size;
  reg [8:0]  capture_frames;

  wire accept = cmd_valid && cmd_ready;

  always @(posedge clk) begin
    if (reset)
      capture_valid <= 1'b0;
    else
      capture_valid <= accept;
  end

  // cmd_ready is 1 only while the command register is free, so it loads without looking at
  // cmd_valid and the port reaches two flops
  always @(posedge clk) begin
    if (cmd_ready) begin
      capture_tag <= cmd_tag;
      capture_size <= cmd_size;
      capture_frames <= cmd_frames;
    end
  end

  // two job slots, slot 0 is the job being decoded
  reg        slot0_valid;
  reg        slot1_valid;
  reg [3:0]  slot0_tag;
  reg [3:0]  slot1_tag;
  reg [23:0] slot0_size;
  reg [23:0] slot1_size;
  reg [8:0]  slot0_frames;
  reg [8:0]  slot1_frames;

  // jobs at the head whose frames have all arrived
  reg [1:0]  received;

  wire shift = head_retire;
  wire load0 = capture_valid && (shift ? !slot1_valid : !slot0_valid);
  wire load1 = capture_valid && !load0;

  always @(posedge clk) begin
    if (reset) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end
    else begin
      slot0_valid <= shift ? (slot1_valid || load0) : (slot0_valid || load0);
      slot1_valid <= shift ? load1 : (slot1_valid || load1);
    end
  end

  always @(posedge clk) begin
    if (load0) begin
      slot0_tag <= capture_tag;
      slot0_size <= capture_size;
      slot0_frames <= capture_frames;
    end
    else if (shift) begin
      slot0_tag <= slot1_tag;
      slot0_size <= slot1_size;
      slot0_frames <= slot1_frames;
    end
  end

  always @(posedge clk) begin
    if (load1) begin
      slot1_tag <= capture_tag;
      slot1_size <= capture_size;
      slot1_frames <= capture_frames;
    end
  end

  always @(posedge clk) begin
    if (reset)
      received <= 2'd0;
    else
      received <= received + {1'b0, writer_done} - {1'b0, shift};
  end

  assign head_valid = slot0_valid;
  assign head_tag = slot0_tag;
  assign head_size = slot0_size;

  assign writer_valid = (received == 2'd0) ? slot0_valid : (received == 2'd1) && slot1_valid;
  assign writer_frames = (received == 2'd0) ? slot0_frames : slot1_frames;

  // jobs at the head whose final frame has been taken at the pins
  reg [1:0]  taken;

  always @(posedge clk) begin
    if (reset)
      taken <= 2'd0;
    else
      taken <= taken + {1'b0, port_done} - {1'b0, shift};
  end

  assign port_valid = (taken == 2'd0) ? slot0_valid : (taken == 2'd1) && slot1_valid;
  assign port_frames = (taken == 2'd0) ? slot0_frames : slot1_frames;

  // a second job is taken once the first one's final frame has been taken
  wire room = !slot0_valid || (!slot1_valid && taken != 2'd0);

  always @(posedge clk) begin
    if (reset)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= room && !accept && !capture_valid && !shift;
  end

endmodule
