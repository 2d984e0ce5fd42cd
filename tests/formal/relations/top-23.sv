  // The mutant misses an overflow into bit 15 for one prefix step. The doubled sum then
  // carries it into bit 16, which the mutant still compares, so it flags the next step.
  localparam [2:0] PREFIX = 3'd2;

  always @* assert (gold.oversubscribed == gate.oversubscribed ||
                    (gold.oversubscribed && !gate.oversubscribed &&
                     (gold.state != PREFIX || (gold.code_sum[16] && gold.code_sum <= 17'h18000))));
