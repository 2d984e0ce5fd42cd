module xhd_formal_dispatch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hresetn,
  input  wire         test_mode,
  input  wire         fabric_hold,
  output wire         core_reset,

  input  wire         job_valid,
  input  wire [36:0]  job_descriptor,
  output wire         job_pop,
  input  wire [5:0]   other_cmd_ready,
  output wire [5:0]   engine_cmd_valid,
  output wire [23:0]  engine_cmd_tag,
  output wire [143:0] engine_cmd_size,
  output wire [53:0]  engine_cmd_frames,
  output wire [5:0]   assign_valid,
  output wire [3:0]   assign_tag,
  output wire [8:0]   assign_frames,
  input  wire [5:0]   job_done,
  output wire [5:0]   engine_busy,

  output wire         head_valid,
  output wire [3:0]   head_tag,
  output wire [23:0]  head_size,
  input  wire         head_retire,
  output wire         writer_valid,
  output wire [8:0]   writer_frames,
  input  wire         writer_done,
  output wire         port_valid,
  output wire [8:0]   port_frames,
  input  wire         port_done
);

  wire       engine_reset_n;
  wire       engine_ready_n;
  wire [5:0] engine_cmd_ready;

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

  xhd_dispatch u_dispatch (
    .clk               (clk),
    .reset             (core_reset),
    .job_valid         (job_valid),
    .job_descriptor    (job_descriptor),
    .job_pop           (job_pop),
    .engine_cmd_ready  (engine_cmd_ready),
    .engine_cmd_valid  (engine_cmd_valid),
    .engine_cmd_tag    (engine_cmd_tag),
    .engine_cmd_size   (engine_cmd_size),
    .engine_cmd_frames (engine_cmd_frames),
    .assign_valid      (assign_valid),
    .assign_tag        (assign_tag),
    .assign_frames     (assign_frames),
    .job_done          (job_done),
    .engine_busy       (engine_busy)
  );

  // engine 1's reset synchronizer and job queue
  xhd_reset_sync u_engine_reset (
    .clk       (clk),
    .rst_n     (engine_reset_n),
    .test_mode (test_mode),
    .reset_n   (engine_ready_n)
  );

  wire cmd_ready;

  xhd_job_queue u_job_queue (
    .clk           (clk),
    .reset         (!engine_ready_n),
    .cmd_valid     (engine_cmd_valid[1]),
    .cmd_ready     (cmd_ready),
    .cmd_tag       (engine_cmd_tag[7:4]),
    .cmd_size      (engine_cmd_size[47:24]),
    .cmd_frames    (engine_cmd_frames[17:9]),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .head_size     (head_size),
    .head_retire   (head_retire),
    .writer_valid  (writer_valid),
    .writer_frames (writer_frames),
    .writer_done   (writer_done),
    .port_valid    (port_valid),
    .port_frames   (port_frames),
    .port_done     (port_done)
  );

  assign engine_cmd_ready = {other_cmd_ready[5:2], cmd_ready, other_cmd_ready[0]};

endmodule
