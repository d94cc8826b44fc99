// Latency checkers bound into the design for the project's latency runs.

// PARTITION
// Hit acceptance at the links to the vote add of its bin.
bind tpg_sector latency_hit_to_bin u_latency_hit_to_bin (
  .clk(clk),
  .rst_n(rst_function_n),
  .link_valid(link_valid),
  .link_ready(link_ready),
  .link_data(link_data),
  .keep_hit({g_link[3].u_link.keep_hit, g_link[2].u_link.keep_hit, g_link[1].u_link.keep_hit,
             g_link[0].u_link.keep_hit}),
  .pop_one(pop_one),
  .pop_two(pop_two),
  .lane0_from(u_merge.lane0_from),
  .lane_valid(lane_valid),
  .lane_channel(lane_channel),
  .lane_time(lane_time),
  .table_write_valid(table_write_valid),
  .credits(u_merge.credits),
  .vote_enable(u_vote_ring.vote_enable),
  .late_enable(u_vote_ring.late_enable)
);

// TOP
// Close of a bin in the last live sector to the first presentation of its primitive.
bind tpg_top latency_close_to_primitive u_latency_close_to_primitive (
  .clk(clk),
  .rst_n(func_rst_n),
  .ring_close({u_sector3.ring_close, u_sector2.ring_close, u_sector1.ring_close, u_sector0.ring_close}),
  .res_valid(res_valid),
  .res_data(res_data),
  .res_live(res_live),
  .cfg_valid(cfg_valid),
  .config_valid(config_valid),
  .prim_ready(prim_ready),
  .prim_valid(prim_valid),
  .prim_data(prim_data)
);
