// Trigger primitive generator: four sector partitions and the primitive path.
module tpg_top
  import tpg_pkg::*;
(
  // HIT LINKS, index 4 * sector + link
  input  logic [SECTORS*LINKS-1:0] hit_valid,
  input  logic [SECTORS*LINKS*WORD_BITS-1:0] hit_data,
  output logic [SECTORS*LINKS-1:0] hit_ready,

  // CLOCK AND RESET
  input  logic clk,
  input  logic rst_n,

  // PRIMITIVES
  input  logic prim_ready,
  output logic prim_valid,
  output logic [PRIM_BITS-1:0] prim_data,

  // MBIST
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail,
  output logic [MACRO_ID_BITS-1:0] mbist_fail_macro,
  output logic [ENTRY_BITS-1:0] mbist_fail_addr,

  // TEST
  input  logic test_mode,
  input  logic scan_en,
  input  logic [ALL_CHAINS-1:0] scan_in,
  output logic [ALL_CHAINS-1:0] scan_out
);

  localparam int VOTES_BITS = VOTE_BITS * CANDIDATES;
  localparam int RESULT_ENTRY_BITS = BIN_NUMBER_BITS + MULT_BITS + VOTES_BITS;
  localparam int CANDIDATE_BITS = $clog2(CANDIDATES);
  localparam int PAIRS = 1 << (CANDIDATE_BITS - 1);

  // RESETS
  logic bist_rst_n;
  logic func_rst_n;
  logic mode;

  // SECTOR PORTS
  logic [SECTORS-1:0] res_valid;
  logic [SECTORS-1:0][RESULT_BITS-1:0] res_data;
  logic [SECTORS-1:0] res_credit;
  logic [SECTORS-1:0] res_live;
  logic [SECTORS-1:0] cfg_valid;
  logic [SECTORS-1:0][CFG_BITS-1:0] cfg_data;
  logic [SECTORS-1:0] cfg_credit;
  logic [SECTORS-1:0] sector_bist_mode;
  logic [SECTORS-1:0] sector_bist_enable;
  logic [SECTORS-1:0] sector_bist_write;
  logic [SECTORS-1:0] sector_bist_read;
  logic [SECTORS-1:0] sector_bist_port;
  logic [SECTORS-1:0][ENTRY_BITS-1:0] sector_bist_addr;
  logic [SECTORS-1:0] sector_bist_data;
  logic [SECTORS-1:0][3:0] sector_bist_fail;

  // RESULT AND CONFIGURATION FIFOS
  logic [SECTORS-1:0][RESULT_ENTRY_BITS-1:0] result_entry;
  logic [SECTORS-1:0] result_valid;
  logic [SECTORS-1:0][RESULT_ENTRY_BITS-1:0] result_head;
  logic [SECTORS-1:0] result_pop;
  logic [SECTORS-1:0] config_valid;
  logic [SECTORS-1:0][CFG_BITS-1:0] config_head;
  logic [SECTORS-1:0] config_pop;

  // PRIMITIVE PIPELINE
  logic advance;
  logic room;
  logic bin_pop;
  logic [BIN_NUMBER_BITS-1:0] matched_bin;
  logic [SECTORS-1:0][BIN_NUMBER_BITS-1:0] head_bin;
  logic [SECTORS-1:0][MULT_BITS-1:0] head_mult;
  logic [SECTORS-1:0][VOTES_BITS-1:0] head_votes;
  logic summed_valid;
  logic [BIN_NUMBER_BITS-1:0] summed_bin;
  logic [TOP_MULT_BITS-1:0] summed_mult;
  logic [PAIRS-1:0][SUM_BITS-1:0] pair_vote;
  logic [PAIRS-1:0] pair_odd;
  logic best_valid;
  logic [BIN_NUMBER_BITS-1:0] best_bin;
  logic [TOP_MULT_BITS-1:0] best_mult;
  logic [CANDIDATE_BITS-1:0] best_candidate;
  logic [SUM_BITS-1:0] best_vote;
  logic issue;
  logic [CFG_PAYLOAD_BITS-1:0] table_entry;
  logic packed_valid;
  logic [PRIM_BITS-1:0] packed_data;
  logic discard;

  // CONFIGURATION
  logic table_write;
  logic [ENTRY_BITS-1:0] table_addr;
  logic [CFG_PAYLOAD_BITS-1:0] table_data;
  logic [PAGE_BITS-1:0] page;
  logic [TOP_MULT_BITS-1:0] threshold;
  logic [SUM_BITS-1:0] vote_threshold;

  // MBIST
  logic bist_enable;
  logic bist_write;
  logic bist_read;
  logic bist_port;
  logic [ENTRY_BITS-1:0] bist_addr;
  logic bist_data;
  logic [SECTORS-1:0][3:0] repeater_fail;
  logic top_bist_enable;
  logic top_bist_write;
  logic top_bist_read;
  logic [ENTRY_BITS-1:0] top_bist_addr;
  logic top_bist_data;
  logic [PRIM_BITS-1:0] buffer_data;

  // RESET SYNCHRONIZERS
  // MBIST and the SRAM read registers run on the plain reset. The functional reset is held while mbist_mode is
  // high, by clearing the synchronizer on the clock.
  tpg_reset_sync u_bist_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(1'b0),
    .rst_sync_n(bist_rst_n)
  );

  tpg_reset_sync u_func_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(mode),
    .rst_sync_n(func_rst_n)
  );

  // SECTOR 0
  tpg_sector u_sector0 (
    .link_valid(hit_valid[0 +: LINKS]),
    .link_data(hit_data[0 +: LINKS*WORD_BITS]),
    .link_ready(hit_ready[0 +: LINKS]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .res_credit(res_credit[0]),
    .res_live(res_live[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_data(cfg_data[0]),
    .cfg_credit(cfg_credit[0]),
    .bist_mode(sector_bist_mode[0]),
    .bist_enable(sector_bist_enable[0]),
    .bist_write(sector_bist_write[0]),
    .bist_read(sector_bist_read[0]),
    .bist_port(sector_bist_port[0]),
    .bist_addr(sector_bist_addr[0]),
    .bist_data(sector_bist_data[0]),
    .bist_fail(sector_bist_fail[0]),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0 +: SECTOR_CHAINS]),
    .scan_out(scan_out[0 +: SECTOR_CHAINS])
  );

  top_credit_fifo #(
    .WIDTH(RESULT_ENTRY_BITS)
  ) u_result_fifo0 (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .push(res_valid[0]),
    .push_data(result_entry[0]),
    .credit(res_credit[0]),
    .pop(result_pop[0]),
    .head_valid(result_valid[0]),
    .head_data(result_head[0])
  );

  top_credit_fifo #(
    .WIDTH(CFG_BITS),
    .CLOCKED_RESET(1'b1)
  ) u_config_fifo0 (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .push(cfg_valid[0]),
    .push_data(cfg_data[0]),
    .credit(cfg_credit[0]),
    .pop(config_pop[0]),
    .head_valid(config_valid[0]),
    .head_data(config_head[0])
  );

  top_bist_repeater u_repeater0 (
    .clk(clk),
    .rst_n(bist_rst_n),
    .test_enable(scan_en),
    .mode_in(mode),
    .enable_in(bist_enable),
    .write_in(bist_write),
    .read_in(bist_read),
    .port_in(bist_port),
    .addr_in(bist_addr),
    .data_in(bist_data),
    .fail_out(repeater_fail[0]),
    .bist_mode(sector_bist_mode[0]),
    .bist_enable(sector_bist_enable[0]),
    .bist_write(sector_bist_write[0]),
    .bist_read(sector_bist_read[0]),
    .bist_port(sector_bist_port[0]),
    .bist_addr(sector_bist_addr[0]),
    .bist_data(sector_bist_data[0]),
    .bist_fail(sector_bist_fail[0])
  );

  // SECTOR 1
  tpg_sector u_sector1 (
    .link_valid(hit_valid[LINKS +: LINKS]),
    .link_data(hit_data[LINKS*WORD_BITS +: LINKS*WORD_BITS]),
    .link_ready(hit_ready[LINKS +: LINKS]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .res_credit(res_credit[1]),
    .res_live(res_live[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_data(cfg_data[1]),
    .cfg_credit(cfg_credit[1]),
    .bist_mode(sector_bist_mode[1]),
    .bist_enable(sector_bist_enable[1]),
    .bist_write(sector_bist_write[1]),
    .bist_read(sector_bist_read[1]),
    .bist_port(sector_bist_port[1]),
    .bist_addr(sector_bist_addr[1]),
    .bist_data(sector_bist_data[1]),
    .bist_fail(sector_bist_fail[1]),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[SECTOR_CHAINS +: SECTOR_CHAINS]),
    .scan_out(scan_out[SECTOR_CHAINS +: SECTOR_CHAINS])
  );

  top_credit_fifo #(
    .WIDTH(RESULT_ENTRY_BITS)
  ) u_result_fifo1 (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .push(res_valid[1]),
    .push_data(result_entry[1]),
    .credit(res_credit[1]),
    .pop(result_pop[1]),
    .head_valid(result_valid[1]),
    .head_data(result_head[1])
  );

  top_credit_fifo #(
    .WIDTH(CFG_BITS),
    .CLOCKED_RESET(1'b1)
  ) u_config_fifo1 (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .push(cfg_valid[1]),
    .push_data(cfg_data[1]),
    .credit(cfg_credit[1]),
    .pop(config_pop[1]),
    .head_valid(config_valid[1]),
    .head_data(config_head[1])
  );

  top_bist_repeater u_repeater1 (
    .clk(clk),
    .rst_n(bist_rst_n),
    .test_enable(scan_en),
    .mode_in(mode),
    .enable_in(bist_enable),
    .write_in(bist_write),
    .read_in(bist_read),
    .port_in(bist_port),
    .addr_in(bist_addr),
    .data_in(bist_data),
    .fail_out(repeater_fail[1]),
    .bist_mode(sector_bist_mode[1]),
    .bist_enable(sector_bist_enable[1]),
    .bist_write(sector_bist_write[1]),
    .bist_read(sector_bist_read[1]),
    .bist_port(sector_bist_port[1]),
    .bist_addr(sector_bist_addr[1]),
    .bist_data(sector_bist_data[1]),
    .bist_fail(sector_bist_fail[1])
  );

  // SECTOR 2
  tpg_sector u_sector2 (
    .link_valid(hit_valid[2*LINKS +: LINKS]),
    .link_data(hit_data[2*LINKS*WORD_BITS +: LINKS*WORD_BITS]),
    .link_ready(hit_ready[2*LINKS +: LINKS]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .res_credit(res_credit[2]),
    .res_live(res_live[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_data(cfg_data[2]),
    .cfg_credit(cfg_credit[2]),
    .bist_mode(sector_bist_mode[2]),
    .bist_enable(sector_bist_enable[2]),
    .bist_write(sector_bist_write[2]),
    .bist_read(sector_bist_read[2]),
    .bist_port(sector_bist_port[2]),
    .bist_addr(sector_bist_addr[2]),
    .bist_data(sector_bist_data[2]),
    .bist_fail(sector_bist_fail[2]),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2*SECTOR_CHAINS +: SECTOR_CHAINS]),
    .scan_out(scan_out[2*SECTOR_CHAINS +: SECTOR_CHAINS])
  );

  top_credit_fifo #(
    .WIDTH(RESULT_ENTRY_BITS)
  ) u_result_fifo2 (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .push(res_valid[2]),
    .push_data(result_entry[2]),
    .credit(res_credit[2]),
    .pop(result_pop[2]),
    .head_valid(result_valid[2]),
    .head_data(result_head[2])
  );

  top_credit_fifo #(
    .WIDTH(CFG_BITS),
    .CLOCKED_RESET(1'b1)
  ) u_config_fifo2 (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .push(cfg_valid[2]),
    .push_data(cfg_data[2]),
    .credit(cfg_credit[2]),
    .pop(config_pop[2]),
    .head_valid(config_valid[2]),
    .head_data(config_head[2])
  );

  top_bist_repeater u_repeater2 (
    .clk(clk),
    .rst_n(bist_rst_n),
    .test_enable(scan_en),
    .mode_in(mode),
    .enable_in(bist_enable),
    .write_in(bist_write),
    .read_in(bist_read),
    .port_in(bist_port),
    .addr_in(bist_addr),
    .data_in(bist_data),
    .fail_out(repeater_fail[2]),
    .bist_mode(sector_bist_mode[2]),
    .bist_enable(sector_bist_enable[2]),
    .bist_write(sector_bist_write[2]),
    .bist_read(sector_bist_read[2]),
    .bist_port(sector_bist_port[2]),
    .bist_addr(sector_bist_addr[2]),
    .bist_data(sector_bist_data[2]),
    .bist_fail(sector_bist_fail[2])
  );

  // SECTOR 3
  tpg_sector u_sector3 (
    .link_valid(hit_valid[3*LINKS +: LINKS]),
    .link_data(hit_data[3*LINKS*WORD_BITS +: LINKS*WORD_BITS]),
    .link_ready(hit_ready[3*LINKS +: LINKS]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .res_credit(res_credit[3]),
    .res_live(res_live[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_data(cfg_data[3]),
    .cfg_credit(cfg_credit[3]),
    .bist_mode(sector_bist_mode[3]),
    .bist_enable(sector_bist_enable[3]),
    .bist_write(sector_bist_write[3]),
    .bist_read(sector_bist_read[3]),
    .bist_port(sector_bist_port[3]),
    .bist_addr(sector_bist_addr[3]),
    .bist_data(sector_bist_data[3]),
    .bist_fail(sector_bist_fail[3]),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3*SECTOR_CHAINS +: SECTOR_CHAINS]),
    .scan_out(scan_out[3*SECTOR_CHAINS +: SECTOR_CHAINS])
  );

  top_credit_fifo #(
    .WIDTH(RESULT_ENTRY_BITS)
  ) u_result_fifo3 (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .push(res_valid[3]),
    .push_data(result_entry[3]),
    .credit(res_credit[3]),
    .pop(result_pop[3]),
    .head_valid(result_valid[3]),
    .head_data(result_head[3])
  );

  top_credit_fifo #(
    .WIDTH(CFG_BITS),
    .CLOCKED_RESET(1'b1)
  ) u_config_fifo3 (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .push(cfg_valid[3]),
    .push_data(cfg_data[3]),
    .credit(cfg_credit[3]),
    .pop(config_pop[3]),
    .head_valid(config_valid[3]),
    .head_data(config_head[3])
  );

  top_bist_repeater u_repeater3 (
    .clk(clk),
    .rst_n(bist_rst_n),
    .test_enable(scan_en),
    .mode_in(mode),
    .enable_in(bist_enable),
    .write_in(bist_write),
    .read_in(bist_read),
    .port_in(bist_port),
    .addr_in(bist_addr),
    .data_in(bist_data),
    .fail_out(repeater_fail[3]),
    .bist_mode(sector_bist_mode[3]),
    .bist_enable(sector_bist_enable[3]),
    .bist_write(sector_bist_write[3]),
    .bist_read(sector_bist_read[3]),
    .bist_port(sector_bist_port[3]),
    .bist_addr(sector_bist_addr[3]),
    .bist_data(sector_bist_data[3]),
    .bist_fail(sector_bist_fail[3])
  );

  // RESULT FIELDS
  // The late count and link flags stay in the sector's result and are not stored at the top.
  for (genvar s = 0; s < SECTORS; s++) begin : g_fields
    assign result_entry[s] = {res_data[s][RESULT_BITS-1 -: BIN_NUMBER_BITS], res_data[s][VOTES_BITS +: MULT_BITS],
                              res_data[s][VOTES_BITS-1:0]};
    assign head_bin[s] = result_head[s][RESULT_ENTRY_BITS-1 -: BIN_NUMBER_BITS];
    assign head_mult[s] = result_head[s][VOTES_BITS +: MULT_BITS];
    assign head_votes[s] = result_head[s][VOTES_BITS-1:0];
  end

  // ALIGNMENT
  top_align u_align (
    .clk(clk),
    .rst_n(func_rst_n),
    .live(res_live),
    .head_valid(result_valid),
    .head_bin(head_bin),
    .pop(result_pop),
    .room(room),
    .advance(advance),
    .bin_pop(bin_pop),
    .bin(matched_bin)
  );

  // SUMS
  top_sum #(
    .PAIRS(PAIRS)
  ) u_sum (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .advance(advance),
    .bin_pop(bin_pop),
    .head_bin(matched_bin),
    .head_mult(head_mult),
    .head_votes(head_votes),
    .valid(summed_valid),
    .bin(summed_bin),
    .mult(summed_mult),
    .pair_vote(pair_vote),
    .pair_odd(pair_odd)
  );

  // SELECT
  top_select #(
    .PAIRS(PAIRS)
  ) u_select (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .advance(advance),
    .in_valid(summed_valid),
    .in_bin(summed_bin),
    .in_mult(summed_mult),
    .pair_vote(pair_vote),
    .pair_odd(pair_odd),
    .valid(best_valid),
    .bin(best_bin),
    .mult(best_mult),
    .candidate(best_candidate),
    .vote(best_vote)
  );

  // RING CENTRE TABLE
  // A table write stops the stages from alignment to select for one cycle, so the bin's read follows it.
  assign advance = !table_write;
  assign issue = best_valid && advance;

  top_ring_table u_ring_table (
    .clk(clk),
    .sram_rst_n(bist_rst_n),
    .test_enable(scan_en),
    .read(issue),
    .page(page),
    .candidate(best_candidate),
    .entry(table_entry),
    .write(table_write),
    .write_addr(table_addr),
    .write_data(table_data),
    .bist_enable(top_bist_enable),
    .bist_write(top_bist_write),
    .bist_read(top_bist_read),
    .bist_addr(top_bist_addr),
    .bist_din({CFG_PAYLOAD_BITS{top_bist_data}})
  );

  // PRIMITIVE
  top_primitive u_primitive (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .issue(issue),
    .bin(best_bin),
    .mult(best_mult),
    .vote(best_vote),
    .threshold(threshold),
    .vote_threshold(vote_threshold),
    .centre_x(table_entry[15:4]),
    .centre_y(table_entry[31:20]),
    .radius(table_entry[47:36]),
    .valid(packed_valid),
    .data(packed_data),
    .discard(discard)
  );

  // PRIMITIVE BUFFER
  top_prim_buffer u_prim_buffer (
    .clk(clk),
    .rst_n(func_rst_n),
    .sram_rst_n(bist_rst_n),
    .test_enable(scan_en),
    .in_valid(packed_valid),
    .in_data(packed_data),
    .bin_pop(bin_pop),
    .discard(discard),
    .room(room),
    .prim_ready(prim_ready),
    .prim_valid(prim_valid),
    .prim_data(prim_data),
    .bist_enable(top_bist_enable),
    .bist_write(top_bist_write),
    .bist_read(top_bist_read),
    .bist_addr(top_bist_addr),
    .bist_din({PRIM_BITS{top_bist_data}}),
    .read_data(buffer_data)
  );

  // CONFIGURATION
  top_config u_config (
    .clk(clk),
    .rst_n(func_rst_n),
    .test_enable(scan_en),
    .head_valid(config_valid),
    .head_data(config_head),
    .pop(config_pop),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_data(table_data),
    .page(page),
    .threshold(threshold),
    .vote_threshold(vote_threshold)
  );

  // MBIST
  top_mbist u_mbist (
    .clk(clk),
    .rst_n(bist_rst_n),
    .test_enable(scan_en),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_macro(mbist_fail_macro),
    .mbist_fail_addr(mbist_fail_addr),
    .mode(mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_port(bist_port),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .sector_fail(repeater_fail),
    .top_enable(top_bist_enable),
    .top_write(top_bist_write),
    .top_read(top_bist_read),
    .top_addr(top_bist_addr),
    .top_data(top_bist_data),
    .table_data(table_entry),
    .buffer_data(buffer_data)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched in layout, so their outputs are tied off here.
  assign scan_out[ALL_CHAINS-1:SECTORS*SECTOR_CHAINS] = '0;

endmodule
