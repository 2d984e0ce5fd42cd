  always @* assert (!gold_land_valid || gold_land_count <= 5'd8);
  always @* assert (gold.head_chunk <= 5'd8);
  always @* assert (gold.read_count <= 5'd8);
  always @* assert (gold.mux_count <= 5'd8);
  always @* assert (gold.align_count <= 5'd8);
