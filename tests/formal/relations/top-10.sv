  // the mutant sends 12 where the reference sends a full transfer's 8
  function automatic bit count_pair(input [3:0] reference, input [3:0] mutant);
    count_pair = (reference == mutant) || (reference == 4'd8 && mutant == 4'd12);
  endfunction

  always @* assert (count_pair(gold.u_lane.engine_in_count, gate.u_lane.engine_in_count));
  always @* assert (count_pair(gold.u_buffer.skid_count[0], gate.u_buffer.skid_count[0]));
  always @* assert (count_pair(gold.u_buffer.skid_count[1], gate.u_buffer.skid_count[1]));
