module xhd_engine #(
  parameter COPY_BYTES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire [3:0]   cmd_tag,
  input  wire [23:0]  cmd_size,
  input  wire [8:0]   cmd_frames,

  input  wire         in_valid,
  output wire         in_ready,
  input  wire [63:0]  in_data,
  input  wire [3:0]   in_count,
  input  wire         in_last,

  output reg          out_valid,
  input  wire         out_ready,
  output reg  [127:0] out_data,
  output reg  [4:0]   out_count,
  output reg  [3:0]   out_tag,
  output reg          out_last,
  output reg  [2:0]   out_status
);

  // chains are stitched by the flow
  assign scan_out = 4'd0;

  wire reset_n;
  wire reset = !reset_n;

  xhd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // jobs
  wire        job_valid;
  wire [3:0]  job_tag;
  wire [23:0] job_size;
  wire        job_retire;
  wire        writer_valid;
  wire [8:0]  writer_frames;
  wire        writer_done;
  wire        port_valid;
  wire [8:0]  port_frames;
  wire        port_done;

  xhd_job_queue u_job_queue (
    .clk           (clk),
    .reset         (reset),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_tag       (cmd_tag),
    .cmd_size      (cmd_size),
    .cmd_frames    (cmd_frames),
    .head_valid    (job_valid),
    .head_tag      (job_tag),
    .head_size     (job_size),
    .head_retire   (job_retire),
    .writer_valid  (writer_valid),
    .writer_frames (writer_frames),
    .writer_done   (writer_done),
    .port_valid    (port_valid),
    .port_frames   (port_frames),
    .port_done     (port_done)
  );

  // staging ring
  wire [8:0]  free_pointer;
  wire [8:0]  write_pointer;
  wire        frame_pop;
  wire        head_present;
  wire [2:0]  head_sequence;
  wire [8:0]  head_start;
  wire [8:0]  head_last;
  wire [1:0]  head_bytes;
  wire        head_complete;
  wire        head_final;
  wire [2:0]  record_sequence;
  wire        build_present;
  wire [8:0]  build_start;
  wire [8:0]  build_last;
  wire [1:0]  build_bytes;
  wire        build_complete;
  wire        fill_request;
  wire [7:0]  fill_address;
  wire        fill_grant;
  wire        build_request;
  wire [7:0]  build_address;
  wire        build_grant;
  wire [31:0] ring_data;

  xhd_input_buffer u_input_buffer (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_count       (in_count),
    .in_last        (in_last),
    .job_valid      (writer_valid),
    .job_frames     (writer_frames),
    .job_done       (writer_done),
    .port_job_valid  (port_valid),
    .port_job_frames (port_frames),
    .port_job_done   (port_done),
    .free_pointer   (free_pointer),
    .write_pointer  (write_pointer),
    .frame_pop      (frame_pop),
    .head_present   (head_present),
    .head_sequence  (head_sequence),
    .head_start     (head_start),
    .head_last      (head_last),
    .head_bytes     (head_bytes),
    .head_complete  (head_complete),
    .head_final     (head_final),
    .build_sequence (record_sequence),
    .build_present  (build_present),
    .build_start    (build_start),
    .build_last     (build_last),
    .build_bytes    (build_bytes),
    .build_complete (build_complete),
    .fill_request   (fill_request),
    .fill_address   (fill_address),
    .fill_grant     (fill_grant),
    .build_request  (build_request),
    .build_address  (build_address),
    .build_grant    (build_grant),
    .ring_data      (ring_data)
  );

  // symbol tables
  wire         table_ready;
  wire [2:0]   table_sequence;
  wire [2:0]   table_status;
  wire         table_switch;
  wire [134:0] ready_limits;
  wire [134:0] ready_bases;
  wire         table_active;
  wire         lookup_enable;
  wire [7:0]   lookup_address;
  wire [31:0]  table0_data;
  wire [31:0]  table1_data;

  xhd_table_builder u_table_builder (
    .clk             (clk),
    .reset           (reset),
    .record_sequence (record_sequence),
    .build_present   (build_present),
    .build_start     (build_start),
    .build_last      (build_last),
    .build_bytes     (build_bytes),
    .build_complete  (build_complete),
    .write_pointer   (write_pointer),
    .build_request   (build_request),
    .build_address   (build_address),
    .build_grant     (build_grant),
    .ring_data       (ring_data),
    .table_ready     (table_ready),
    .table_sequence  (table_sequence),
    .table_status    (table_status),
    .table_switch    (table_switch),
    .frame_drop      (frame_pop),
    .drop_sequence   (head_sequence),
    .ready_limits    (ready_limits),
    .ready_bases     (ready_bases),
    .active          (table_active),
    .lookup_enable   (lookup_enable),
    .lookup_address  (lookup_address),
    .table0_data     (table0_data),
    .table1_data     (table1_data)
  );

  // bit reader and canonical decoder
  wire        run;
  wire        start;
  wire [8:0]  start_pointer;
  wire [8:0]  read_pointer;
  wire [2:0]  token_space;
  wire        item_valid;
  wire        item_match;
  wire        item_error;
  wire [2:0]  item_status;
  wire [7:0]  item_literal;
  wire [16:0] item_length;
  wire [15:0] item_distance;

  xhd_huffman_decoder u_huffman_decoder (
    .clk            (clk),
    .reset          (reset),
    .run            (run),
    .start          (start),
    .start_pointer  (start_pointer),
    .load           (table_switch),
    .ready_limits   (ready_limits),
    .ready_bases    (ready_bases),
    .frame_complete (head_complete),
    .frame_last     (head_last),
    .frame_bytes    (head_bytes),
    .write_pointer  (write_pointer),
    .read_pointer   (read_pointer),
    .fill_request   (fill_request),
    .fill_address   (fill_address),
    .fill_grant     (fill_grant),
    .ring_data      (ring_data),
    .table_active   (table_active),
    .lookup_enable  (lookup_enable),
    .lookup_address (lookup_address),
    .table0_data    (table0_data),
    .table1_data    (table1_data),
    .token_space    (token_space),
    .item_valid     (item_valid),
    .item_match     (item_match),
    .item_error     (item_error),
    .item_status    (item_status),
    .item_literal   (item_literal),
    .item_length    (item_length),
    .item_distance  (item_distance)
  );

  // match checks, job sequence and tokens
  wire        token_valid;
  wire        token_ready;
  wire        token_match;
  wire [7:0]  token_literal;
  wire [16:0] token_length;
  wire [15:0] token_distance;
  wire        token_end;
  wire [2:0]  token_status;
  wire [3:0]  token_tag;

  xhd_match_decoder u_match_decoder (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .item_valid     (item_valid),
    .item_match     (item_match),
    .item_error     (item_error),
    .item_status    (item_status),
    .item_literal   (item_literal),
    .item_length    (item_length),
    .item_distance  (item_distance),
    .token_space    (token_space),
    .run            (run),
    .start          (start),
    .start_pointer  (start_pointer),
    .read_pointer   (read_pointer),
    .job_valid      (job_valid),
    .job_tag        (job_tag),
    .job_size       (job_size),
    .job_retire     (job_retire),
    .head_present   (head_present),
    .head_sequence  (head_sequence),
    .head_start     (head_start),
    .head_last      (head_last),
    .head_complete  (head_complete),
    .head_final     (head_final),
    .frame_pop      (frame_pop),
    .write_pointer  (write_pointer),
    .free_pointer   (free_pointer),
    .table_ready    (table_ready),
    .table_sequence (table_sequence),
    .table_status   (table_status),
    .table_switch   (table_switch),
    .token_valid    (token_valid),
    .token_ready    (token_ready),
    .token_match    (token_match),
    .token_literal  (token_literal),
    .token_length   (token_length),
    .token_distance (token_distance),
    .token_end      (token_end),
    .token_status   (token_status),
    .token_tag      (token_tag)
  );

  // copy unit and line assembly
  wire         land_valid;
  wire [4:0]   land_count;
  wire [8*COPY_BYTES-1:0] land_data;
  wire [3:0]   land_tag;
  wire [5:0]   buffered_bytes;
  wire         end_request;
  wire [2:0]   end_status;
  wire [3:0]   end_tag;
  wire         end_done;
  wire         line_release;
  wire         write_valid;
  wire [11:0]  write_line;
  wire [127:0] write_data;
  wire [255:0] slot_data;

  xhd_copy_unit #(
    .COPY_BYTES (COPY_BYTES)
  ) u_copy_unit (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .token_valid    (token_valid),
    .token_ready    (token_ready),
    .token_match    (token_match),
    .token_literal  (token_literal),
    .token_length   (token_length),
    .token_distance (token_distance),
    .token_end      (token_end),
    .token_status   (token_status),
    .token_tag      (token_tag),
    .land_valid     (land_valid),
    .land_count     (land_count),
    .land_data      (land_data),
    .job_tag        (land_tag),
    .buffered_bytes (buffered_bytes),
    .end_request    (end_request),
    .end_status     (end_status),
    .end_tag        (end_tag),
    .end_done       (end_done),
    .line_release   (line_release),
    .write_valid    (write_valid),
    .write_line     (write_line),
    .write_data     (write_data),
    .slot_data      (slot_data)
  );

  wire         line_valid;
  wire         line_ready;
  wire [127:0] line_data;
  wire [4:0]   line_count;
  wire [3:0]   line_tag;
  wire         line_last;
  wire [2:0]   line_status;

  xhd_line_assembly #(
    .COPY_BYTES (COPY_BYTES)
  ) u_line_assembly (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .land_valid     (land_valid),
    .land_count     (land_count),
    .land_data      (land_data),
    .job_tag        (land_tag),
    .buffered_bytes (buffered_bytes),
    .end_request    (end_request),
    .end_status     (end_status),
    .end_tag        (end_tag),
    .end_done       (end_done),
    .line_release   (line_release),
    .write_valid    (write_valid),
    .write_line     (write_line),
    .write_data     (write_data),
    .slot_data      (slot_data),
    .out_valid      (line_valid),
    .out_ready      (line_ready),
    .out_data       (line_data),
    .out_count      (line_count),
    .out_tag        (line_tag),
    .out_last       (line_last),
    .out_status     (line_status)
  );

  // output port register with a spare beat, so out_ready only reaches flops at the pins
  reg         spare_valid;
  reg [127:0] spare_data;
  reg [4:0]   spare_count;
  reg [3:0]   spare_tag;
  reg         spare_last;
  reg [2:0]   spare_status;

  wire port_free = !out_valid || out_ready;
  wire line_take = line_valid && line_ready;

  assign line_ready = !spare_valid;

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      if (port_free)
        out_valid <= spare_valid || line_take;
      if (port_free)
        spare_valid <= 1'b0;
      else if (line_take)
        spare_valid <= 1'b1;
    end
  end

  wire port_clk;
  wire spare_clk;

  xhd_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_free || reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  xhd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      ((line_take && !port_free) || reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge port_clk) begin
    out_data <= spare_valid ? spare_data : line_data;
    out_count <= spare_valid ? spare_count : line_count;
    out_tag <= spare_valid ? spare_tag : line_tag;
    out_last <= spare_valid ? spare_last : line_last;
    out_status <= spare_valid ? spare_status : line_status;
  end

  always @(posedge spare_clk) begin
    spare_data <= line_data;
    spare_count <= line_count;
    spare_tag <= line_tag;
    spare_last <= line_last;
    spare_status <= line_status;
  end

endmodule
