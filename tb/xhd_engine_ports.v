`timescale 1ns/1ps

// The top's sign-off bench must not reach inside the design, so this check is compiled
// beside it by tests/bench/engine_ports.sh and bound into every xhd_engine.
module xhd_engine_port_check (
  input wire         clk,
  input wire         rst_n,
  input wire         test_mode,
  input wire         cmd_valid,
  input wire         cmd_ready,
  input wire [3:0]   cmd_tag,
  input wire [23:0]  cmd_size,
  input wire [8:0]   cmd_frames,
  input wire         in_valid,
  input wire         in_ready,
  input wire [3:0]   in_count,
  input wire         in_last,
  input wire         out_valid,
  input wire         out_ready,
  input wire [4:0]   out_count,
  input wire [3:0]   out_tag,
  input wire         out_last,
  input wire [2:0]   out_status
);

  // Jobs from their command to their last beat, oldest first. The engine lets a job go
  // once its end is queued for output, so the port can see three: one still sending and
  // the two that the engine holds.
  localparam integer SEEN = 3;

  int held = 0;
  reg [3:0] held_tag [0:SEEN-1];
  int held_frames [0:SEEN-1];
  int frames_taken [0:SEEN-1];
  int high_edges = 0;
  int job;
  longint edges = 0;

  task automatic fail(input string message);
    $display("%m at edge %0d: %s", edges, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  // the job whose frames arrive now: the oldest one still short of its frames
  function automatic int taking();
    for (int j = 0; j < held; j++)
      if (frames_taken[j] < held_frames[j])
        return j;
    return -1;
  endfunction

  always @(posedge clk) begin
    edges++;

    // reset: ready and valid low until the third edge with rst_n high has passed
    if (!test_mode && high_edges < 3 && (cmd_ready || in_ready || out_valid))
      fail($sformatf("in reset (%0d edges with rst_n high): cmd_ready %0d in_ready %0d out_valid %0d",
                     high_edges, cmd_ready, in_ready, out_valid));
    high_edges = rst_n ? (high_edges < 3 ? high_edges + 1 : 3) : 0;

    if (!rst_n) begin
      held = 0;
    end
    else begin
      // a further job is taken only once every job seen has had its final frame taken
      if (cmd_ready && taking() >= 0)
        fail($sformatf("cmd_ready while job %0d of %0d seen has taken %0d of its %0d frames", taking(),
                       held, frames_taken[taking()], held_frames[taking()]));

      // input transfers
      if (in_valid && in_ready) begin
        job = taking();
        if (in_count < 4'd1 || in_count > 4'd8)
          fail($sformatf("in_count %0d on an input transfer", in_count));
        if (in_count != 4'd8 && !in_last)
          fail($sformatf("in_count %0d on a transfer that is not a frame's last", in_count));
        if (job < 0)
          fail("input transfer with no job expecting frames");
        else if (in_last)
          frames_taken[job]++;
      end

      // output beats
      if (out_valid && held == 0)
        fail("out_valid with no job held");
      if (out_valid && out_ready && held > 0) begin
        if (out_tag != held_tag[0])
          fail($sformatf("out_tag %0d, the oldest job held has tag %0d", out_tag, held_tag[0]));
        if (!out_last && out_count != 5'd16)
          fail($sformatf("out_count %0d on a beat that is not the job's last", out_count));
        if (out_last && out_count > 5'd16)
          fail($sformatf("out_count %0d on a job's last beat", out_count));
        if (!out_last && out_status != 3'd0)
          fail($sformatf("out_status %0d on a beat that is not the job's last", out_status));
        if (out_last && frames_taken[0] < held_frames[0])
          fail($sformatf("last beat of tag %0d after %0d of its %0d frames", out_tag, frames_taken[0],
                         held_frames[0]));
        if (out_last) begin
          for (int j = 1; j < SEEN; j++) begin
            held_tag[j - 1] = held_tag[j];
            held_frames[j - 1] = held_frames[j];
            frames_taken[j - 1] = frames_taken[j];
          end
          held--;
        end
      end

      // commands
      if (cmd_valid && cmd_ready) begin
        if (cmd_size == 24'd0)
          fail("command with cmd_size 0");
        if (cmd_frames == 9'd0)
          fail("command with cmd_frames 0");
        if (held == SEEN)
          fail($sformatf("command taken while %0d jobs are seen", SEEN));
        else begin
          held_tag[held] = cmd_tag;
          held_frames[held] = cmd_frames;
          frames_taken[held] = 0;
          held++;
        end
      end
    end
  end

endmodule

bind xhd_engine xhd_engine_port_check u_port_check (.*);
