  // Bank 11 (channel 2, bank 3) in the mutant loads its address and reads whenever a
  // chunk needs a next line, wherever that line is. An extra read is never selected by
  // the bank mux, and an access always loads the address that it uses.
  wire [3:0] enable_reference = gold.g_channel[2].u_channel.bank_enable;
  wire [3:0] enable_mutant = gate.g_channel[2].u_channel.bank_enable;
  wire [3:0] write_reference = gold.g_channel[2].u_channel.bank_write;

  reg read_before = 1'b0;

  always @(posedge clk)
    read_before <= enable_reference[3] && !write_reference[3];

  always @* assert (enable_reference[2:0] == enable_mutant[2:0]);
  always @* assert (!enable_reference[3] || enable_mutant[3]);
  always @* assert (enable_reference[3] == enable_mutant[3] || !write_reference[3]);
  always @* assert (!enable_reference[3] || gold.g_channel[2].u_channel.g_bank[3].address ==
                                           gate.g_channel[2].u_channel.g_bank[3].address);

  // a valid chunk selects bank 11's read data only in the cycle after a read of the reference
  always @* assert (!(gold.mux_valid && (gold.mux_line_select[11] || gold.mux_next_select[11])) || read_before);
  always @* assert (!(gold.read_valid && (gold.read_line_select[11] || gold.read_next_select[11])) ||
                    (enable_reference[3] && !write_reference[3]));

  // a literal lands one byte
  always @* assert (!(gold.read_valid && gold.read_literal) || gold.read_count == 5'd1);
  always @* assert (!(gold.mux_valid && gold.mux_literal) || gold.mux_count == 5'd1);
  always @* assert (!(gold.align_valid && gold.align_literal) || gold.align_count == 5'd1);

  // The window and the staging register also load during a reset, where bank 11's data
  // may differ. Neither is used before a fetch loads it again.
  wire fetch_at_read = gold.read_valid && gold.read_fetch;
  wire fetch_at_mux = gold.mux_valid && gold.mux_fetch;
  wire fetch_at_align = gold.align_valid && gold.align_fetch;
  wire repeat_at_read = gold.read_valid && !gold.read_fetch && !gold.read_literal;
  wire repeat_at_mux = gold.mux_valid && !gold.mux_fetch && !gold.mux_literal;
  wire repeat_at_align = gold.align_valid && !gold.align_fetch && !gold.align_literal;
  wire pattern_started = gold.head_valid && gold.head_match && gold.head_pattern && gold.head_started;

  always @* assert (gold.window == gate.window || !fetch_at_align);
  always @* assert (gold.staging == gate.staging ||
                    (!repeat_at_align &&
                     (!repeat_at_mux || fetch_at_align) &&
                     (!repeat_at_read || fetch_at_mux || fetch_at_align) &&
                     (!pattern_started || fetch_at_read || fetch_at_mux || fetch_at_align)));
