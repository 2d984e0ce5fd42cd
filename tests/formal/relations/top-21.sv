  // The mutant's engine leaves reset one cycle before the reference's, straight after
  // both were held in reset, and only while the top's core reset holds the ports quiet.
  // Its units then take one idle step ahead, which raises cmd_ready and in_ready a cycle
  // early and loads the command and input registers that these enable one cycle early.
  wire gold_run = gold.u_engine.u_reset_sync.reset_n;
  wire gate_run = gate.u_engine.u_reset_sync.reset_n;
  wire quiet = gold.core_reset && gold.core_reset_before;
  wire ready_differs = gold.u_engine.u_job_queue.cmd_ready != gate.u_engine.u_job_queue.cmd_ready ||
                       gold.u_engine.u_input_buffer.in_ready != gate.u_engine.u_input_buffer.in_ready;

  reg both_held = 1'b0;
  reg gate_ahead = 1'b0;
  reg ready_ahead = 1'b0;

  always @(posedge clk) begin
    both_held <= !gold_run && !gate_run;
    gate_ahead <= gate_run && !gold_run;
    ready_ahead <= ready_differs;
  end

  always @* assert (!gold.u_engine.u_reset_sync.stage1 || gate.u_engine.u_reset_sync.stage1);
  always @* assert (gold.u_engine.u_reset_sync.stage2 == gate.u_engine.u_reset_sync.stage2 ||
                    (gate.u_engine.u_reset_sync.stage2 && gold.u_engine.u_reset_sync.stage1 && both_held && quiet));
  always @* assert (!ready_differs || (gate_ahead && quiet));
  wire capture_same = gold.u_engine.u_job_queue.capture_tag == gate.u_engine.u_job_queue.capture_tag &&
                      gold.u_engine.u_job_queue.capture_size == gate.u_engine.u_job_queue.capture_size &&
                      gold.u_engine.u_job_queue.capture_frames == gate.u_engine.u_job_queue.capture_frames;
  wire skid_head_same = gold.u_engine.u_input_buffer.skid_data[0] == gate.u_engine.u_input_buffer.skid_data[0] &&
                        gold.u_engine.u_input_buffer.skid_count[0] == gate.u_engine.u_input_buffer.skid_count[0] &&
                        gold.u_engine.u_input_buffer.skid_last[0] == gate.u_engine.u_input_buffer.skid_last[0];
  wire skid_tail_same = gold.u_engine.u_input_buffer.skid_data[1] == gate.u_engine.u_input_buffer.skid_data[1] &&
                        gold.u_engine.u_input_buffer.skid_count[1] == gate.u_engine.u_input_buffer.skid_count[1] &&
                        gold.u_engine.u_input_buffer.skid_last[1] == gate.u_engine.u_input_buffer.skid_last[1];

  always @* assert (capture_same || (ready_ahead && quiet && gold.u_engine.u_job_queue.cmd_ready &&
                                     gate.u_engine.u_job_queue.cmd_ready));
  always @* assert (skid_tail_same);
  always @* assert (skid_head_same || (ready_ahead && quiet && gold.u_engine.u_input_buffer.in_ready &&
                                       gate.u_engine.u_input_buffer.in_ready &&
                                       !gold.u_engine.u_input_buffer.skid_tail));

  // A bank's address register also loads while its reset is asserted, so the reference
  // loads it once more than the mutant. The address reaches the macro only with its enable,
  // and every access loads it again.
  genvar channel;
  genvar bank;

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel_check
      for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_check
        always @* assert (gold.u_engine.u_copy_unit.g_channel[channel].u_channel.g_bank[bank].address ==
                          gate.u_engine.u_copy_unit.g_channel[channel].u_channel.g_bank[bank].address ||
                          !gold.u_engine.u_copy_unit.g_channel[channel].u_channel.bank_enable[bank]);
      end
    end
  endgenerate
