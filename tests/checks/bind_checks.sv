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
