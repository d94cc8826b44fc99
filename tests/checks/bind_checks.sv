// Checkers bound into the design for the project's own testbench runs.

// SRAM WRAPPERS
bind tpg_sram_2p_256x16 sram_enable_rule u_enable_rule (
  .clk(clk),
  .rst_n(rst_n),
  .bist_enable(bist_enable),
  .access(a_read | a_write | b_read | bist_a_write | bist_a_read | bist_b_write | bist_b_read)
);

bind tpg_sram_2p_256x32 sram_enable_rule u_enable_rule (
  .clk(clk),
  .rst_n(rst_n),
  .bist_enable(bist_enable),
  .access(a_read | a_write | b_read | bist_a_write | bist_a_read | bist_b_write | bist_b_read)
);

bind tpg_sram_1p_256x48 sram_enable_rule u_enable_rule (
  .clk(clk),
  .rst_n(rst_n),
  .bist_enable(bist_enable),
  .access(read | write | bist_write | bist_read)
);

bind tpg_sram_1p_256x64 sram_enable_rule u_enable_rule (
  .clk(clk),
  .rst_n(rst_n),
  .bist_enable(bist_enable),
  .access(read | write | bist_write | bist_read)
);

// RESULT AND CONFIGURATION FIFOS
// The sender holds one credit per entry, so a push into a full FIFO means a lost credit.
bind top_credit_fifo invariant #(.NAME("no push into a full FIFO")) u_no_overflow (
  .clk(clk),
  .rst_n(rst_n),
  .holds(!(push && count == 3'(DEPTH)))
);

bind top_credit_fifo invariant #(.NAME("no pop from an empty FIFO")) u_no_underflow (
  .clk(clk),
  .rst_n(rst_n),
  .holds(!(pop && count == 3'd0))
);

// PRIMITIVE BUFFER
bind top_prim_buffer invariant #(.NAME("no write into a full buffer")) u_no_overflow (
  .clk(clk),
  .rst_n(rst_n),
  .holds(!(write && stored == COUNT_BITS'(ENTRIES)))
);

bind top_prim_buffer invariant #(.NAME("no primitive into a full output register")) u_no_output_overflow (
  .clk(clk),
  .rst_n(rst_n),
  .holds(!(incoming && out_valid[1] && !drain))
);

bind top_prim_buffer invariant #(.NAME("no bin popped without room")) u_room_kept (
  .clk(clk),
  .rst_n(rst_n),
  .holds(!(bin_pop && room_count == '0))
);
