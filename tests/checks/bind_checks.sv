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

// PARTITION RESULTS
bind tpg_top sector_result_check u_result_check (
  .clk(clk),
  .res_valid(res_valid),
  .res_data(res_data),
  .res_live(res_live)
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

// CONFIGURATION
bind sector_config invariant #(.NAME("configuration credits within four")) u_invariant_0 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(credits <= 3'(CFG_CREDITS))
);

bind sector_config invariant #(.NAME("no last word into a busy link")) u_invariant_1 (
  .clk(clk),
  .rst_n(rst_n),
  .holds((last_word & config_busy) == '0)
);

bind sector_config invariant #(.NAME("registered busy flags equal the pending writes")) u_invariant_2 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(link_busy == (table_pending | top_pending))
);

bind sector_config invariant #(.NAME("registered waiting flags equal the ungranted writes")) u_invariant_3 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(link_waiting == ((table_pending & ~table_grant) | (top_pending & ~top_grant)))
);

bind sector_config invariant #(.NAME("table write slot follows the pending writes")) u_invariant_4 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(table_write_valid == |table_pending)
);


// LINK INPUTS
bind sector_link_in invariant #(.NAME("no hit into a full FIFO")) u_invariant_0 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(!(keep_hit && count - {1'b0, pop_two, pop_one} >= 3'(DEPTH)))
);

bind sector_link_in invariant #(.NAME("no pop beyond the FIFO count")) u_invariant_1 (
  .clk(clk),
  .rst_n(rst_n),
  .holds({1'b0, pop_two, pop_one} <= count)
);

bind sector_link_in invariant #(.NAME("no ready while the port register holds")) u_invariant_2 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(!(link_ready && port_hold))
);

bind sector_link_in invariant #(.NAME("first bound equals head or latest time")) u_invariant_3 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(first_time == (head_valid ? head_time : is_hit || is_marker ? port_time : latest_stored))
);

bind sector_link_in invariant #(.NAME("second bound equals second entry or latest time")) u_invariant_4 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(next_time == (second_valid ? second_time : is_hit || is_marker ? port_time : latest_stored))
);

bind sector_link_in invariant #(.NAME("registered hit type equals the port word")) u_invariant_5 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(is_hit == (port_valid && port_word[31:30] == TYPE_HIT))
);

bind sector_link_in invariant #(.NAME("registered marker type equals the port word")) u_invariant_6 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(is_marker == (port_valid && port_word[31:30] == TYPE_MARKER))
);

bind sector_link_in invariant #(.NAME("registered configuration type equals the port word")) u_invariant_7 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(is_config == (port_valid && port_word[31]))
);


// MERGE
bind sector_merge invariant #(.NAME("one winner at most")) u_invariant_0 (
  .clk(clk),
  .rst_n(rst_n),
  .holds((winner & (winner - 1'b1)) == '0)
);

bind sector_merge invariant #(.NAME("one lane 1 choice at most")) u_invariant_1 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(((take_second | take_head) & ((take_second | take_head) - 1'b1)) == '0)
);

bind sector_merge invariant #(.NAME("result credits within four")) u_invariant_2 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(credits <= 3'(RESULT_CREDITS))
);

bind sector_merge invariant #(.NAME("no link pops one and two hits")) u_invariant_3 (
  .clk(clk),
  .rst_n(rst_n),
  .holds((pop_one & pop_two) == '0)
);

bind sector_merge invariant #(.NAME("second entry only behind the winner")) u_invariant_4 (
  .clk(clk),
  .rst_n(rst_n),
  .holds((take_second & ~winner) == '0)
);

// The expected estimate is worked out from register 2 alone, beside the merge's own arithmetic.
bind sector_merge estimate_rule u_estimate_rule (
  .clk(clk),
  .rst_n(rst_n),
  .time_valid(time_valid),
  .word_time(word_time),
  .estimate_step(estimate_step),
  .step_written(step_written),
  .estimate(estimate)
);


// TABLES
bind sector_tables invariant #(.NAME("no hit read in a table write cycle")) u_invariant_0 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(!(write_valid && lane_valid != 2'b00))
);


// TAGGERS
// The merge issues only hits before the end of the newest open bin.
bind sector_tagger invariant #(.NAME("no hit beyond the newest open bin")) u_invariant_0 (
  .clk(clk),
  .rst_n(rst_n),
  .holds(!(valid && !bank_before_ring[offset_parity] && hit_distance - TIME_BITS'(offset[offset_parity]) >= TIME_BITS'(OPEN_BINS * BIN_WIDTH)))
);


// VOTE RING
// A tag outside the four open bins would mean the token and the hits left their order.
bind sector_vote_ring ring_tag_check u_tag_check (
  .clk(clk),
  .rst_n(rst_n),
  .in_bin(in_bin),
  .late(late),
  .tag(tag),
  .oldest(oldest),
  .vote_enable(vote_enable),
  .late_enable(late_enable),
  .add_token(add_token),
  .closing(closing)
);
