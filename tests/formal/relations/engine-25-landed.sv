  // the landed bytes, the first land_count of a valid chunk, are compared here
  genvar byte_lane;

  generate
    for (byte_lane = 0; byte_lane < 8; byte_lane = byte_lane + 1) begin : g_landed
      always @* assert (!(gold_land_valid && byte_lane < gold_land_count) ||
                        gold_land_data[8*byte_lane +: 8] == gate_land_data[8*byte_lane +: 8]);
    end
  endgenerate
