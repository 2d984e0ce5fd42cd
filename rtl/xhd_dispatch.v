module xhd_dispatch (
  input  wire         clk,
  input  wire         reset,

  input  wire         job_valid,
  input  wire [36:0]  job_descriptor,
  output wire         job_pop,

  input  wire [5:0]   engine_cmd_ready,
  output reg  [5:0]   engine_cmd_valid,
  output wire [23:0]  engine_cmd_tag,
  output wire [143:0] engine_cmd_size,
  output wire [53:0]  engine_cmd_frames,

  output reg  [5:0]   assign_valid,
  output reg  [3:0]   assign_tag,
  output reg  [8:0]   assign_frames,

  input  wire [5:0]   job_done,
  output reg  [5:0]   engine_busy
);

  // cycles after an accepted command before cmd_ready is trusted again
  localparam [1:0] READY_WAIT = 2'd3;

  reg  [5:0]  ready_seen;
  reg  [5:0]  valid_before;
  reg  [11:0] wait_count;
  reg  [11:0] held;
  reg  [5:0]  eligible;
  reg  [5:0]  idle;
  reg  [11:0] held_next;
  integer     e;

  always @* begin
    for (e = 0; e < 6; e = e + 1) begin
      eligible[e] = ready_seen[e] & !engine_cmd_valid[e] & (wait_count[2*e +: 2] == 2'd0) & (held[2*e +: 2] != 2'd2);
      idle[e] = eligible[e] & (held[2*e +: 2] == 2'd0);
    end
  end

  // oldest job to an idle engine first, lowest index first
  wire [5:0] candidates = (idle != 6'd0) ? idle : eligible;
  wire [5:0] choice = candidates & (~candidates + 6'd1);
  wire [5:0] issue = (job_valid & !reset) ? choice : 6'd0;

  assign job_pop = (issue != 6'd0);

  // cmd_ready reaches a flop here one cycle late, so a command is seen taken
  // one cycle after the fact and stays up one cycle more. The engine drops
  // cmd_ready after taking a command, so that cycle takes nothing.
  wire [5:0] accepted = valid_before & ready_seen;

  always @* begin
    for (e = 0; e < 6; e = e + 1)
      held_next[2*e +: 2] = held[2*e +: 2] + {1'b0, issue[e]} - {1'b0, job_done[e]};
  end

  always @(posedge clk) begin
    if (reset) begin
      ready_seen <= 6'd0;
      valid_before <= 6'd0;
      wait_count <= 12'd0;
      held <= 12'd0;
      engine_busy <= 6'd0;
      engine_cmd_valid <= 6'd0;
      assign_valid <= 6'd0;
    end
    else begin
      ready_seen <= engine_cmd_ready;
      valid_before <= engine_cmd_valid;
      for (e = 0; e < 6; e = e + 1) begin
        if (accepted[e])
          wait_count[2*e +: 2] <= READY_WAIT;
        else if (wait_count[2*e +: 2] != 2'd0)
          wait_count[2*e +: 2] <= wait_count[2*e +: 2] - 2'd1;
        engine_busy[e] <= (held_next[2*e +: 2] != 2'd0);
      end
      held <= held_next;
      engine_cmd_valid <= issue | (engine_cmd_valid & ~accepted);
      assign_valid <= issue;
    end
  end

  always @(posedge clk) begin
    assign_tag <= job_descriptor[36:33];
    assign_frames <= job_descriptor[32:24];
  end

  // Command words. The issue decision reaches registers beside all six engines'
  // pins, so they are loaded through an enable and not a clock gate, whose clock
  // pin would lead the registers by its local tree.
  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : command
      reg  [36:0] word;

      always @(posedge clk)
        if (issue[i] | reset)
          word <= job_descriptor;

      assign engine_cmd_tag[4*i +: 4] = word[36:33];
      assign engine_cmd_frames[9*i +: 9] = word[32:24];
      assign engine_cmd_size[24*i +: 24] = word[23:0];
    end
  endgenerate

endmodule
