module xhd_input_lane (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         assign_valid,
  input  wire [3:0]   assign_tag,
  input  wire [8:0]   assign_frames,
  output reg          job_valid,
  output reg  [3:0]   job_tag,
  output wire         beat_free,

  input  wire         take,
  input  wire [255:0] load_data,
  input  wire [5:0]   load_count,
  input  wire         load_last,

  output reg          engine_in_valid,
  output wire [63:0]  engine_in_data,
  output reg  [3:0]   engine_in_count,
  output reg          engine_in_last,
  input  wire         engine_in_ready
);

  reg  [8:0]   job_frames;
  reg          load;
  reg          queued_valid;
  reg  [3:0]   queued_tag;
  reg  [8:0]   queued_frames;

  // The router's choice is registered here and the beat follows one cycle
  // later from the router's head register, so the beat register's gate is
  // enabled from a flop beside it.
  always @(posedge clk) begin
    if (reset)
      load <= 1'b0;
    else
      load <= take;
  end

  // job order, the current job and one queued behind it
  wire frame_end = load & load_last;
  wire job_end = frame_end & (job_frames == 9'd1);
  wire head_open = !job_valid | job_end;

  always @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
      job_tag <= 4'd0;
      job_frames <= 9'd0;
      queued_valid <= 1'b0;
      queued_tag <= 4'd0;
      queued_frames <= 9'd0;
    end
    else begin
      if (head_open) begin
        job_valid <= queued_valid | assign_valid;
        job_tag <= queued_valid ? queued_tag : assign_tag;
        job_frames <= queued_valid ? queued_frames : assign_frames;
      end
      else if (frame_end) begin
        job_frames <= job_frames - 9'd1;
      end

      if (head_open ? queued_valid : assign_valid) begin
        queued_valid <= !head_open | assign_valid;
        queued_tag <= assign_tag;
        queued_frames <= assign_frames;
      end
    end
  end

  // Beat register, held as four words. The lowest word drives the engine's
  // in_data, and the words move down by one after each transfer.
  reg  [63:0] word0;
  reg  [63:0] word1;
  reg  [63:0] word2;
  reg  [63:0] word3;
  reg  [5:0]  beat_count;
  reg         beat_last;
  reg         beat_valid;
  reg  [1:0]  beat_index;
  reg         ready_seen;
  reg         sent_recently;
  reg         shift_pending;
  wire        beat_clock;

  // Transfers go out at most every third cycle. in_ready is seen one cycle
  // late, and it can only fall after a transfer, so a transfer sent two idle
  // cycles after a ready is always taken.
  wire [5:0] remaining = beat_count - {1'b0, beat_index, 3'b000};
  wire       final_transfer = (remaining <= 6'd8);
  wire       issue = beat_valid & ready_seen & !engine_in_valid & !sent_recently;

  xhd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load | shift_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always @(posedge beat_clock) begin
    word0 <= load ? load_data[63:0] : word1;
    word1 <= load ? load_data[127:64] : word2;
    word2 <= load ? load_data[191:128] : word3;
    word3 <= load_data[255:192];
  end

  always @(posedge clk) begin
    if (load) begin
      beat_count <= load_count;
      beat_last <= load_last;
    end
    if (issue) begin
      engine_in_count <= final_transfer ? remaining[3:0] : 4'd8;
      engine_in_last <= beat_last & final_transfer;
    end
  end

  assign engine_in_data = word0;

  assign beat_free = !beat_valid & !load;

  always @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
      sent_recently <= 1'b0;
      shift_pending <= 1'b0;
      engine_in_valid <= 1'b0;
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
    end
    else begin
      ready_seen <= engine_in_ready;
      sent_recently <= engine_in_valid;
      engine_in_valid <= issue;
      shift_pending <= issue & !final_transfer;
      if (load) begin
        beat_valid <= 1'b1;
        beat_index <= 2'd0;
      end
      else if (issue) begin
        beat_valid <= !final_transfer;
        beat_index <= beat_index + 2'd1;
      end
    end
  end

endmodule
