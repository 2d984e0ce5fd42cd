module xhd_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  // burst, protection and the upper write data bits carry nothing here
  // verilator lint_off UNUSEDSIGNAL
  input  wire [2:0]   ahb_hburst,
  input  wire [3:0]   ahb_hprot,
  input  wire [31:0]  ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,
  output wire         irq,

  input  wire         in_valid,
  input  wire [255:0] in_data,
  input  wire [3:0]   in_tag,
  input  wire [5:0]   in_count,
  input  wire         in_last,
  output wire         in_ready,
  output wire [15:0]  in_room,

  output wire         out_valid,
  output wire [255:0] out_data,
  output wire [3:0]   out_tag,
  output wire [5:0]   out_count,
  output wire         out_last,
  output wire         out_error,
  input  wire         out_ready,

  input  wire         scan_en,
  input  wire         test_mode,
  // the top's own chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  wire [27:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [27:0]  scan_out
);

  wire         engine_reset_n;
  wire         core_reset;
  wire         queue_reset;
  wire         port_reset;
  wire         fabric_hold;
  wire         fabric_reset;

  wire         job_push;
  wire [36:0]  job_descriptor;
  wire         job_full;
  wire [4:0]   job_level;
  wire         job_valid;
  wire [36:0]  job_head;
  wire         job_pop;

  wire         done_push;
  wire [30:0]  done_record;
  wire         done_valid;
  wire [30:0]  done_head;
  wire [4:0]   done_level;
  wire         done_pop;

  wire [5:0]   engine_busy;
  wire [5:0]   job_done;
  wire [5:0]   assign_valid;
  wire [3:0]   assign_tag;
  wire [8:0]   assign_frames;

  wire [5:0]   engine_cmd_valid;
  wire [5:0]   engine_cmd_ready;
  wire [23:0]  engine_cmd_tag;
  wire [143:0] engine_cmd_size;
  wire [53:0]  engine_cmd_frames;
  wire [5:0]   engine_in_valid;
  wire [5:0]   engine_in_ready;
  wire [383:0] engine_in_data;
  wire [23:0]  engine_in_count;
  wire [5:0]   engine_in_last;
  wire [5:0]   engine_out_valid;
  wire [5:0]   engine_out_ready;
  wire [767:0] engine_out_data;
  wire [29:0]  engine_out_count;
  wire [23:0]  engine_out_tag;
  wire [5:0]   engine_out_last;
  wire [17:0]  engine_out_status;

  assign scan_out[27:24] = 4'd0;

  // resets
  xhd_core_reset u_core_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .fabric_hold    (fabric_hold),
    .engine_reset_n (engine_reset_n),
    .core_reset     (core_reset),
    .queue_reset    (queue_reset),
    .port_reset     (port_reset)
  );

  // registers
  xhd_ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata[24:0]),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .job_push       (job_push),
    .job_descriptor (job_descriptor),
    .job_full       (job_full),
    .job_level      (job_level),
    .done_valid     (done_valid),
    .done_record    (done_head),
    .done_level     (done_level),
    .done_pop       (done_pop),
    .core_reset     (core_reset),
    .engine_busy    (engine_busy),
    .fabric_hold    (fabric_hold),
    .fabric_reset   (fabric_reset)
  );

  // queues
  xhd_async_fifo #(
    .WIDTH (37)
  ) u_job_queue (
    .scan_en     (scan_en),
    .write_clk   (hclk),
    .write_reset (fabric_reset),
    .write_valid (job_push),
    .write_data  (job_descriptor),
    .write_full  (job_full),
    .write_level (job_level),
    .read_clk    (clk),
    .read_reset  (queue_reset),
    .read_pop    (job_pop),
    .read_valid  (job_valid),
    .read_data   (job_head),
    // verilator lint_off PINCONNECTEMPTY
    .read_level  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  xhd_async_fifo #(
    .WIDTH (31)
  ) u_done_queue (
    .scan_en     (scan_en),
    .write_clk   (clk),
    .write_reset (queue_reset),
    .write_valid (done_push),
    .write_data  (done_record),
    // at most 16 tags are in use, so this queue never fills
    // verilator lint_off PINCONNECTEMPTY
    .write_full  (),
    .write_level (),
    // verilator lint_on PINCONNECTEMPTY
    .read_clk    (hclk),
    .read_reset  (fabric_reset),
    .read_pop    (done_pop),
    .read_valid  (done_valid),
    .read_data   (done_head),
    .read_level  (done_level)
  );

  // dispatch
  xhd_dispatch u_dispatch (
    .clk               (clk),
    .reset             (core_reset),
    .job_valid         (job_valid),
    .job_descriptor    (job_head),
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

  // input stream
  xhd_input_router u_input_router (
    .clk             (clk),
    .reset           (core_reset),
    .port_reset      (port_reset),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_tag          (in_tag),
    .in_count        (in_count),
    .in_last         (in_last),
    .in_ready        (in_ready),
    .in_room         (in_room),
    .assign_valid    (assign_valid),
    .assign_tag      (assign_tag),
    .assign_frames   (assign_frames),
    .engine_in_valid (engine_in_valid),
    .engine_in_data  (engine_in_data),
    .engine_in_count (engine_in_count),
    .engine_in_last  (engine_in_last),
    .engine_in_ready (engine_in_ready)
  );

  // output stream
  xhd_merge u_merge (
    .clk               (clk),
    .reset             (core_reset),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .engine_out_valid  (engine_out_valid),
    .engine_out_data   (engine_out_data),
    .engine_out_count  (engine_out_count),
    .engine_out_tag    (engine_out_tag),
    .engine_out_last   (engine_out_last),
    .engine_out_status (engine_out_status),
    .engine_out_ready  (engine_out_ready),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_tag           (out_tag),
    .out_count         (out_count),
    .out_last          (out_last),
    .out_error         (out_error),
    .out_ready         (out_ready),
    .done_push         (done_push),
    .done_record       (done_record),
    .job_done          (job_done)
  );

  // engines
  xhd_engine u_engine0 (
    .clk        (clk),
    .rst_n      (engine_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .cmd_valid  (engine_cmd_valid[0]),
    .cmd_ready  (engine_cmd_ready[0]),
    .cmd_tag    (engine_cmd_tag[3:0]),
    .cmd_size   (engine_cmd_size[23:0]),
    .cmd_frames (engine_cmd_frames[8:0]),
    .in_valid   (engine_in_valid[0]),
    .in_ready   (engine_in_ready[0]),
    .in_data    (engine_in_data[63:0]),
    .in_count   (engine_in_count[3:0]),
    .in_last    (engine_in_last[0]),
    .out_valid  (engine_out_valid[0]),
    .out_ready  (engine_out_ready[0]),
    .out_data   (engine_out_data[127:0]),
    .out_count  (engine_out_count[4:0]),
    .out_tag    (engine_out_tag[3:0]),
    .out_last   (engine_out_last[0]),
    .out_status (engine_out_status[2:0])
  );

  xhd_engine u_engine1 (
    .clk        (clk),
    .rst_n      (engine_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .cmd_valid  (engine_cmd_valid[1]),
    .cmd_ready  (engine_cmd_ready[1]),
    .cmd_tag    (engine_cmd_tag[7:4]),
    .cmd_size   (engine_cmd_size[47:24]),
    .cmd_frames (engine_cmd_frames[17:9]),
    .in_valid   (engine_in_valid[1]),
    .in_ready   (engine_in_ready[1]),
    .in_data    (engine_in_data[127:64]),
    .in_count   (engine_in_count[7:4]),
    .in_last    (engine_in_last[1]),
    .out_valid  (engine_out_valid[1]),
    .out_ready  (engine_out_ready[1]),
    .out_data   (engine_out_data[255:128]),
    .out_count  (engine_out_count[9:5]),
    .out_tag    (engine_out_tag[7:4]),
    .out_last   (engine_out_last[1]),
    .out_status (engine_out_status[5:3])
  );

  xhd_engine u_engine2 (
    .clk        (clk),
    .rst_n      (engine_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .cmd_valid  (engine_cmd_valid[2]),
    .cmd_ready  (engine_cmd_ready[2]),
    .cmd_tag    (engine_cmd_tag[11:8]),
    .cmd_size   (engine_cmd_size[71:48]),
    .cmd_frames (engine_cmd_frames[26:18]),
    .in_valid   (engine_in_valid[2]),
    .in_ready   (engine_in_ready[2]),
    .in_data    (engine_in_data[191:128]),
    .in_count   (engine_in_count[11:8]),
    .in_last    (engine_in_last[2]),
    .out_valid  (engine_out_valid[2]),
    .out_ready  (engine_out_ready[2]),
    .out_data   (engine_out_data[383:256]),
    .out_count  (engine_out_count[14:10]),
    .out_tag    (engine_out_tag[11:8]),
    .out_last   (engine_out_last[2]),
    .out_status (engine_out_status[8:6])
  );

  xhd_engine u_engine3 (
    .clk        (clk),
    .rst_n      (engine_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .cmd_valid  (engine_cmd_valid[3]),
    .cmd_ready  (engine_cmd_ready[3]),
    .cmd_tag    (engine_cmd_tag[15:12]),
    .cmd_size   (engine_cmd_size[95:72]),
    .cmd_frames (engine_cmd_frames[35:27]),
    .in_valid   (engine_in_valid[3]),
    .in_ready   (engine_in_ready[3]),
    .in_data    (engine_in_data[255:192]),
    .in_count   (engine_in_count[15:12]),
    .in_last    (engine_in_last[3]),
    .out_valid  (engine_out_valid[3]),
    .out_ready  (engine_out_ready[3]),
    .out_data   (engine_out_data[511:384]),
    .out_count  (engine_out_count[19:15]),
    .out_tag    (engine_out_tag[15:12]),
    .out_last   (engine_out_last[3]),
    .out_status (engine_out_status[11:9])
  );

  xhd_engine u_engine4 (
    .clk        (clk),
    .rst_n      (engine_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .cmd_valid  (engine_cmd_valid[4]),
    .cmd_ready  (engine_cmd_ready[4]),
    .cmd_tag    (engine_cmd_tag[19:16]),
    .cmd_size   (engine_cmd_size[119:96]),
    .cmd_frames (engine_cmd_frames[44:36]),
    .in_valid   (engine_in_valid[4]),
    .in_ready   (engine_in_ready[4]),
    .in_data    (engine_in_data[319:256]),
    .in_count   (engine_in_count[19:16]),
    .in_last    (engine_in_last[4]),
    .out_valid  (engine_out_valid[4]),
    .out_ready  (engine_out_ready[4]),
    .out_data   (engine_out_data[639:512]),
    .out_count  (engine_out_count[24:20]),
    .out_tag    (engine_out_tag[19:16]),
    .out_last   (engine_out_last[4]),
    .out_status (engine_out_status[14:12])
  );

  xhd_engine u_engine5 (
    .clk        (clk),
    .rst_n      (engine_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .cmd_valid  (engine_cmd_valid[5]),
    .cmd_ready  (engine_cmd_ready[5]),
    .cmd_tag    (engine_cmd_tag[23:20]),
    .cmd_size   (engine_cmd_size[143:120]),
    .cmd_frames (engine_cmd_frames[53:45]),
    .in_valid   (engine_in_valid[5]),
    .in_ready   (engine_in_ready[5]),
    .in_data    (engine_in_data[383:320]),
    .in_count   (engine_in_count[23:20]),
    .in_last    (engine_in_last[5]),
    .out_valid  (engine_out_valid[5]),
    .out_ready  (engine_out_ready[5]),
    .out_data   (engine_out_data[767:640]),
    .out_count  (engine_out_count[29:25]),
    .out_tag    (engine_out_tag[23:20]),
    .out_last   (engine_out_last[5]),
    .out_status (engine_out_status[17:15])
  );

endmodule
