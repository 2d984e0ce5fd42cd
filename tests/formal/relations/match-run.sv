  reg switched = 1'b0;

  always @(posedge clk)
    switched <= reset ? 1'b0 : (switched || gold_table_switch);

  always @* assert (!gold_run || switched);
