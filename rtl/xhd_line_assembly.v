module xhd_line_assembly #(
  parameter COPY_BYTES = 8
) (
  input  wire                    clk,
  input  wire                    reset,
  input  wire                    scan_en,

  input  wire                    land_valid,
  input  wire [4:0]              land_count,
  input  wire [8*COPY_BYTES-1:0] land_data,
  input  wire [3:0]              job_tag,
  input  wire [5:0]              buffered_bytes,
  input  wire                    end_request,
  input  wire [2:0]              end_status,
  input  wire [3:0]              end_tag,
  output wire                    end_done,

  output wire                    line_release,
  output wire                    write_valid,
  output wire [11:0]             write_line,
  output wire [127:0]            write_data,
  output wire [255:0]            slot_data,

  output reg                     out_valid,
  input  wire                    out_ready,
  output reg  [127:0]            out_data,
  output reg  [4:0]              out_count,
  output reg  [3:0]              out_tag,
  output reg                     out_last,
  output reg  [2:0]              out_status
);

  localparam LANE_BITS = 8 * COPY_BYTES;

  integer lane;

  reg [15:0] landed_position;
  reg [11:0] oldest_line;

  // place the chunk at its lanes
  wire [3:0]   phase = landed_position[3:0];
  wire [127:0] land_wide = {{(128 - LANE_BITS){1'b0}}, land_data};

  reg [127:0] lane_data;
  reg [15:0] lane_write;
  reg [15:0] lane_upper;
  reg [3:0]  lane_index;

  always @* begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      lane_index = lane[3:0] - phase;
      lane_data[8*lane +: 8] = land_wide[8*lane_index +: 8];
      lane_write[lane] = land_valid && ({1'b0, lane_index} < land_count);
      lane_upper[lane] = (lane[3:0] >= phase) ? landed_position[4] : !landed_position[4];
    end
  end

  // two-line buffer, one gate a byte
  wire [127:0] slot0;
  wire [127:0] slot1;

  genvar k;

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_lane
      wire       lower_clk;
      wire       upper_clk;
      reg  [7:0] lower_byte;
      reg  [7:0] upper_byte;

      xhd_clock_gate u_lower_gate (
        .clk         (clk),
        .enable      ((lane_write[k] && !lane_upper[k]) || reset),
        .test_enable (scan_en),
        .gated_clk   (lower_clk)
      );

      xhd_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      ((lane_write[k] && lane_upper[k]) || reset),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
      );

      always @(posedge lower_clk)
        lower_byte <= lane_data[8*k +: 8];

      always @(posedge upper_clk)
        upper_byte <= lane_data[8*k +: 8];

      assign slot0[8*k +: 8] = lower_byte;
      assign slot1[8*k +: 8] = upper_byte;
    end
  endgenerate

  assign slot_data = {slot1, slot0};

  // the oldest line is released once complete and followed by a byte
  reg        sending;
  reg [11:0] sending_line;
  reg        spare_valid;

  wire [4:0] landing = land_valid ? land_count : 5'd0;
  wire [5:0] filled = landed_position[5:0] - {oldest_line[1:0], 4'b0000};
  wire [5:0] filled_after = filled + {1'b0, landing};
  wire       complete = filled_after >= 6'd16;
  wire       beyond = buffered_bytes > 6'd16;

  // output queue of two beats
  wire       out_pop = out_valid && out_ready;
  wire       push_last = end_request && !sending && (filled <= 6'd16) && (!spare_valid || out_pop);
  wire       push = sending || push_last;
  wire [1:0] queued = {1'b0, out_valid} + {1'b0, spare_valid};
  wire [1:0] queued_after = queued - {1'b0, out_pop} + {1'b0, push};

  // a released line is written and sent from its slot in the next cycle
  assign line_release = complete && beyond && (queued_after <= 2'd1);

  wire        line_select = sending ? sending_line[0] : oldest_line[0];
  wire [127:0] line_data = line_select ? slot1 : slot0;

  assign write_valid = sending;
  assign write_line = sending_line;
  assign write_data = line_data;
  assign end_done = push_last;

  always @(posedge clk) begin
    if (reset || push_last) begin
      landed_position <= 16'd0;
      oldest_line <= 12'd0;
      sending <= 1'b0;
    end
    else begin
      landed_position <= landed_position + {11'd0, landing};
      sending <= line_release;
      if (line_release)
        oldest_line <= oldest_line + 12'd1;
    end
  end

  always @(posedge clk)
    if (line_release)
      sending_line <= oldest_line;

  // beat
  wire [4:0] beat_count = push_last ? filled[4:0] : 5'd16;
  wire [3:0] beat_tag = push_last ? end_tag : job_tag;
  wire [2:0] beat_status = push_last ? end_status : 3'd0;

  wire head_from_spare = out_pop && spare_valid;
  wire head_load = head_from_spare || (push && (!out_valid || out_pop));
  wire spare_load = push && out_valid && (!out_pop || spare_valid);

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      out_valid <= queued_after != 2'd0;
      spare_valid <= queued_after == 2'd2;
    end
  end

  reg [127:0] spare_data;
  reg [4:0]   spare_count;
  reg [3:0]   spare_tag;
  reg         spare_last;
  reg [2:0]   spare_status;

  wire head_clk;
  wire spare_clk;

  xhd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  xhd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load || reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge head_clk) begin
    if (head_from_spare) begin
      out_data <= spare_data;
      out_count <= spare_count;
      out_tag <= spare_tag;
      out_last <= spare_last;
      out_status <= spare_status;
    end
    else begin
      out_data <= line_data;
      out_count <= beat_count;
      out_tag <= beat_tag;
      out_last <= push_last;
      out_status <= beat_status;
    end
  end

  always @(posedge spare_clk) begin
    spare_data <= line_data;
    spare_count <= beat_count;
    spare_tag <= beat_tag;
    spare_last <= push_last;
    spare_status <= beat_status;
  end

endmodule
