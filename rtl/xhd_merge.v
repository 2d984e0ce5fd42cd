module xhd_merge (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_reset,
  input  wire         scan_en,

  input  wire [5:0]   engine_out_valid,
  input  wire [767:0] engine_out_data,
  input  wire [29:0]  engine_out_count,
  input  wire [23:0]  engine_out_tag,
  input  wire [5:0]   engine_out_last,
  input  wire [17:0]  engine_out_status,
  output wire [5:0]   engine_out_ready,

  output reg          out_valid,
  output reg  [255:0] out_data,
  output reg  [3:0]   out_tag,
  output reg  [5:0]   out_count,
  output reg          out_last,
  output reg          out_error,
  input  wire         out_ready,

  output reg          done_push,
  output reg  [30:0]  done_record,
  output wire [5:0]   job_done
);

  wire [5:0]    pair_ready;
  wire [1535:0] pair_data;
  wire [35:0]   pair_count;
  wire [23:0]   pair_tag;
  wire [5:0]    pair_last;
  wire [17:0]   pair_status;
  wire [113:0]  pair_number;
  wire [5:0]    pop;

  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : lane
      xhd_merge_lane u_lane (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .engine_out_valid  (engine_out_valid[i]),
        .engine_out_data   (engine_out_data[128*i +: 128]),
        .engine_out_count  (engine_out_count[5*i +: 5]),
        .engine_out_tag    (engine_out_tag[4*i +: 4]),
        .engine_out_last   (engine_out_last[i]),
        .engine_out_status (engine_out_status[3*i +: 3]),
        .engine_out_ready  (engine_out_ready[i]),
        .pair_ready        (pair_ready[i]),
        .pair_data         (pair_data[256*i +: 256]),
        .pair_count        (pair_count[6*i +: 6]),
        .pair_tag          (pair_tag[4*i +: 4]),
        .pair_last         (pair_last[i]),
        .pair_status       (pair_status[3*i +: 3]),
        .pair_number       (pair_number[19*i +: 19]),
        .pop               (pop[i]),
        .job_done          (job_done[i])
      );
    end
  endgenerate

  // round robin, starting after the engine served last
  reg  [5:0] last_grant;
  wire [5:0] after_last = ~(last_grant | (last_grant - 6'd1));
  wire [5:0] later = pair_ready & after_last;
  wire [5:0] request = (later != 6'd0) ? later : pair_ready;
  wire [5:0] grant = request & (~request + 6'd1);
  wire       load = !out_valid | out_ready;

  assign pop = load ? grant : 6'd0;

  // selected pair
  reg [255:0] select_data;
  reg [5:0]   select_count;
  reg [3:0]   select_tag;
  reg         select_last;
  reg [2:0]   select_status;
  reg [18:0]  select_number;

  always @* begin : select
    integer e;
    select_data = 256'd0;
    select_count = 6'd0;
    select_tag = 4'd0;
    select_last = 1'b0;
    select_status = 3'd0;
    select_number = 19'd0;
    for (e = 0; e < 6; e = e + 1) begin
      select_data = select_data | (pair_data[256*e +: 256] & {256{grant[e]}});
      select_count = select_count | (pair_count[6*e +: 6] & {6{grant[e]}});
      select_tag = select_tag | (pair_tag[4*e +: 4] & {4{grant[e]}});
      select_last = select_last | (pair_last[e] & grant[e]);
      select_status = select_status | (pair_status[3*e +: 3] & {3{grant[e]}});
      select_number = select_number | (pair_number[19*e +: 19] & {19{grant[e]}});
    end
  end

  // output beat, with the pairs sent before it kept beside it
  reg  [2:0]  out_status;
  reg  [18:0] out_number;
  wire        out_clock;

  xhd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always @(posedge out_clock) begin
    out_data <= select_data;
    out_tag <= select_tag;
    out_count <= select_count;
    out_last <= select_last;
    out_error <= select_last & (select_status != 3'd0);
    out_status <= select_status;
    out_number <= select_number;
  end

  always @(posedge clk) begin
    if (port_reset)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= (pair_ready != 6'd0);
  end

  always @(posedge clk) begin
    if (reset)
      last_grant <= 6'b100000;
    else if (load && pair_ready != 6'd0)
      last_grant <= grant;
  end

  // completion record once the last beat has left
  always @(posedge clk) begin
    if (reset)
      done_push <= 1'b0;
    else
      done_push <= out_valid & out_ready & out_last;
    done_record <= {out_status, out_tag, {out_number, 5'd0} + {18'd0, out_count}};
  end

endmodule
