module xhd_core_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire hresetn,
  input  wire test_mode,
  input  wire fabric_hold,
  output wire engine_reset_n,
  output reg  core_reset,
  output wire queue_reset,
  output wire port_reset
);

  reg  [3:0] settle;
  wire       fabric_seen;

  // either reset clears the core
  xhd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n & hresetn),
    .test_mode (test_mode),
    .reset_n   (engine_reset_n)
  );

  xhd_sync u_fabric_sync (
    .clk      (clk),
    .data_in  (fabric_hold),
    .data_out (fabric_seen)
  );

  // The core stays in reset until the hclk side has held its own side of the
  // queues in reset for 16 cycles. The wait outlasts a stale acknowledge left
  // over from a reset that ended just before, so both sides always reset.
  always @(posedge clk) begin
    if (!engine_reset_n) begin
      core_reset <= 1'b1;
      settle <= 4'd0;
    end
    else begin
      if (!fabric_seen)
        settle <= 4'd0;
      else if (settle != 4'd15)
        settle <= settle + 4'd1;

      if (fabric_seen && settle == 4'd15)
        core_reset <= 1'b0;
    end
  end

  // queue pointers reset only while the hclk side is held as well
  assign queue_reset = core_reset & fabric_seen;

  // port handshakes drop on the first edge of a reset
  assign port_reset = core_reset | !engine_reset_n;

endmodule
