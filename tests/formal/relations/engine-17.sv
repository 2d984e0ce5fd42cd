  // The match decoder raises run only at or after a table switch, which loads the limits
  // (proof match-run).
  reg loaded = 1'b0;

  always @(posedge clk)
    loaded <= reset ? 1'b0 : (loaded || load);

  always @* assume (!run || loaded);

  // a load since the reset makes both copies' limits equal
  always @* assert (!loaded || gold.limits == gate.limits);
  always @* assert (!gold.pending || gold.pending_truncated == gate.pending_truncated);
  always @* assert (loaded || (gold.window == 32'd0 && gold.bases == 135'd0));
