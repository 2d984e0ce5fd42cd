  // the copy unit lands at most COPY_BYTES at a time (proof copy-count)
  always @* assume (!land_valid || land_count <= 5'd8);
