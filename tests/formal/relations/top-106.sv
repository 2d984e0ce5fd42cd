  // The mutant raises cmd_ready for one cycle after each command, while dispatch still
  // holds engine 1's command valid low and waits before it trusts cmd_ready again.
  wire ready_differs = gold.u_job_queue.cmd_ready != gate.u_job_queue.cmd_ready;
  wire seen_differs = gold.u_dispatch.ready_seen[1] != gate.u_dispatch.ready_seen[1];

  always @* assert (!ready_differs || (gate.u_job_queue.cmd_ready && !gold.u_dispatch.engine_cmd_valid[1] &&
                                       gold.u_dispatch.wait_count[3:2] == 2'd3));
  always @* assert (!seen_differs || (gate.u_dispatch.ready_seen[1] && !gold.u_dispatch.valid_before[1] &&
                                      gold.u_dispatch.wait_count[3:2] == 2'd2));
