module xhd_merge_lane (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         engine_out_valid,
  input  wire [127:0] engine_out_data,
  input  wire [4:0]   engine_out_count,
  input  wire [3:0]   engine_out_tag,
  input  wire         engine_out_last,
  input  wire [2:0]   engine_out_status,
  output reg          engine_out_ready,

  output wire         pair_ready,
  output wire [255:0] pair_data,
  output wire [5:0]   pair_count,
  output wire [3:0]   pair_tag,
  output wire         pair_last,
  output wire [2:0]   pair_status,
  output reg  [18:0]  pair_number,
  input  wire         pop,
  output reg          job_done
);

  reg         first_valid;
  reg  [127:0] first_data;
  reg  [4:0]   first_count;
  reg  [3:0]   first_tag;
  reg          first_last;
  reg  [2:0]   first_status;
  reg          second_valid;
  reg          popped;
  reg          popped_last;
  reg  [127:0] second_data;
  reg  [4:0]   second_count;
  reg          second_last;
  reg  [2:0]   second_status;

  // A beat lands straight in the line it is bound for. The first line takes
  // it when empty, the second only behind a first line that is not a job's
  // last, so a pair never needs its halves swapped.
  wire land_first = engine_out_ready & !first_valid;
  wire land_second = engine_out_ready & first_valid;
  wire first_clock;
  wire second_clock;

  xhd_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (land_first | reset),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  xhd_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (land_second | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always @(posedge first_clock) begin
    first_data <= engine_out_data;
    first_count <= engine_out_count;
    first_tag <= engine_out_tag;
    first_last <= engine_out_last;
    first_status <= engine_out_status;
  end

  always @(posedge second_clock) begin
    second_data <= engine_out_data;
    second_count <= engine_out_count;
    second_last <= engine_out_last;
    second_status <= engine_out_status;
  end

  // The pair count follows a pop by one cycle, which is soon enough because
  // the lane needs at least two cycles to refill after a pop.

  // Ready is offered for one cycle at a time and only when the next beat has
  // a line whatever it holds. The following cycle is skipped because that
  // beat's last flag is not known in time.
  wire line_open = !first_valid | (!first_last & !second_valid);

  always @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      engine_out_ready <= 1'b0;
      job_done <= 1'b0;
      popped <= 1'b0;
      popped_last <= 1'b0;
      pair_number <= 19'd0;
    end
    else begin
      first_valid <= !pop & (first_valid | (land_first & engine_out_valid));
      second_valid <= !pop & (second_valid | (land_second & engine_out_valid));
      engine_out_ready <= !engine_out_ready & (pop | line_open);
      job_done <= engine_out_ready & engine_out_valid & engine_out_last;
      popped <= pop;
      popped_last <= pair_last;
      if (popped)
        pair_number <= popped_last ? 19'd0 : pair_number + 19'd1;
    end
  end

  // a pair is one line that ends a job, or two lines
  assign pair_ready = first_valid & (first_last | second_valid);
  assign pair_data = {second_data, first_data};
  assign pair_count = first_last ? {1'b0, first_count} : 6'd16 + {1'b0, second_count};
  assign pair_tag = first_tag;
  assign pair_last = first_last | second_last;
  assign pair_status = first_last ? first_status : second_status;

endmodule
