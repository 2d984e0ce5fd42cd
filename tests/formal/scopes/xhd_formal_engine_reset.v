module xhd_formal_engine_reset (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hresetn,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  input  wire         fabric_hold,
  output wire         core_reset,

  input  wire         cmd_request,
  output wire         cmd_ready,
  input  wire [3:0]   cmd_tag,
  input  wire [23:0]  cmd_size,
  input  wire [8:0]   cmd_frames,

  input  wire         in_request,
  output wire         in_ready,
  input  wire [63:0]  in_data,
  input  wire [3:0]   in_count,
  input  wire         in_last,

  output wire         out_valid,
  input  wire         out_ready,
  output wire [127:0] out_data,
  output wire [4:0]   out_count,
  output wire [3:0]   out_tag,
  output wire         out_last,
  output wire [2:0]   out_status
);

  wire engine_reset_n;
  reg  core_reset_before;

  xhd_core_reset u_core_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .fabric_hold    (fabric_hold),
    .engine_reset_n (engine_reset_n),
    .core_reset     (core_reset),
    .queue_reset    (),
    .port_reset     ()
  );

  // The top's command and input registers beside the engine are reset by core_reset,
  // so no command or transfer is offered in the cycle after core_reset is seen.
  always @(posedge clk)
    core_reset_before <= core_reset;

  xhd_engine u_engine (
    .clk        (clk),
    .rst_n      (engine_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cmd_valid  (cmd_request && !core_reset_before),
    .cmd_ready  (cmd_ready),
    .cmd_tag    (cmd_tag),
    .cmd_size   (cmd_size),
    .cmd_frames (cmd_frames),
    .in_valid   (in_request && !core_reset_before),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_count   (in_count),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_count  (out_count),
    .out_tag    (out_tag),
    .out_last   (out_last),
    .out_status (out_status)
  );

endmodule
