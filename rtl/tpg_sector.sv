// Sector partition: four hit links merged, binned and voted into results.
module tpg_sector
  import tpg_pkg::*;
(
  // LINKS 0 AND 1 (with 2 and 3 below, by pin order)
  input  logic [LINKS-1:0] link_valid,
  input  logic [LINKS*WORD_BITS-1:0] link_data,
  output logic [LINKS-1:0] link_ready,

  // RESULTS
  output logic res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic res_credit,
  output logic res_live,

  // CONFIGURATION FOR THE TOP
  output logic cfg_valid,
  output logic [CFG_BITS-1:0] cfg_data,
  input  logic cfg_credit,

  // BIST BUS
  input  logic bist_mode,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic bist_port,
  input  logic [ENTRY_BITS-1:0] bist_addr,
  input  logic bist_data,
  output logic [3:0] bist_fail,

  // CLOCK AND RESET
  input  logic clk,
  input  logic rst_n,

  // TEST
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SECTOR_CHAINS-1:0] scan_in,
  output logic [SECTOR_CHAINS-1:0] scan_out
);

  // RESETS
  // The read data registers and the BIST logic have a reset of their own and keep working in MBIST while
  // the functional logic is held in reset.
  logic rst_memory_n;
  logic rst_function_n;
  logic bist_hold;

  tpg_reset_sync u_reset_memory (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(1'b0),
    .rst_sync_n(rst_memory_n)
  );

  tpg_reset_sync u_reset_function (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(bist_hold),
    .rst_sync_n(rst_function_n)
  );

  // SCAN
  // Chains are stitched in layout.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // LINKS
  logic running;
  logic [LINKS-1:0] link_enable;
  logic [7:0] watchdog_limit;
  logic [15:0] estimate_step;
  logic step_written;
  logic [LINKS-1:0] head_valid;
  logic [LINKS-1:0][CHANNEL_BITS-1:0] head_channel;
  logic [LINKS-1:0][TIME_BITS-1:0] head_time;
  logic [LINKS-1:0] second_valid;
  logic [LINKS-1:0][CHANNEL_BITS-1:0] second_channel;
  logic [LINKS-1:0][TIME_BITS-1:0] second_time;
  logic [LINKS-1:0] latest_valid;
  logic [LINKS-1:0][TIME_BITS-1:0] first_time;
  logic [LINKS-1:0][TIME_BITS-1:0] next_time;
  logic [LINKS-1:0] dropped;
  logic [LINKS-1:0] pop_one;
  logic [LINKS-1:0] pop_two;
  logic [LINKS-1:0] time_valid;
  logic [LINKS-1:0][TIME_BITS-1:0] word_time;
  logic [LINKS-1:0] start_marker;
  logic [LINKS-1:0] config_valid;
  logic [LINKS-1:0][WORD_BITS-1:0] config_word;
  logic [LINKS-1:0] packet_abort;
  logic [LINKS-1:0] config_busy;
  logic [LINKS-1:0] config_busy_next;

  for (genvar n = 0; n < LINKS; n++) begin : g_link
    sector_link_in u_link (
      .clk(clk),
      .rst_n(rst_function_n),
      .test_enable(scan_en),
      .link_valid(link_valid[n]),
      .link_data(link_data[WORD_BITS*n +: WORD_BITS]),
      .link_ready(link_ready[n]),
      .started(running),
      .enabled(link_enable[n]),
      .watchdog_limit(watchdog_limit),
      .head_valid(head_valid[n]),
      .head_channel(head_channel[n]),
      .head_time(head_time[n]),
      .second_valid(second_valid[n]),
      .second_channel(second_channel[n]),
      .second_time(second_time[n]),
      .latest_valid(latest_valid[n]),
      .first_time(first_time[n]),
      .next_time(next_time[n]),
      .dropped(dropped[n]),
      .pop_one(pop_one[n]),
      .pop_two(pop_two[n]),
      .time_valid(time_valid[n]),
      .word_time(word_time[n]),
      .start_marker(start_marker[n]),
      .config_valid(config_valid[n]),
      .config_word(config_word[n]),
      .packet_abort(packet_abort[n]),
      .config_busy(config_busy[n]),
      .config_busy_next(config_busy_next[n])
    );
  end

  // CONFIGURATION
  logic table_write_valid;
  logic table_write_mask;
  logic [CHANNEL_BITS-1:0] table_write_channel;
  logic [31:0] table_write_data;

  sector_config u_config (
    .clk(clk),
    .rst_n(rst_function_n),
    .test_enable(scan_en),
    .config_valid(config_valid),
    .config_word(config_word),
    .packet_abort(packet_abort),
    .config_busy(config_busy),
    .config_busy_next(config_busy_next),
    .link_enable(link_enable),
    .watchdog_limit(watchdog_limit),
    .estimate_step(estimate_step),
    .step_written(step_written),
    .table_write_valid(table_write_valid),
    .table_write_mask(table_write_mask),
    .table_write_channel(table_write_channel),
    .table_write_data(table_write_data),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_credit(cfg_credit)
  );

  // MERGE
  logic credit_return;
  logic [1:0] lane_valid;
  logic [1:0][CHANNEL_BITS-1:0] lane_channel;
  logic [1:0][TIME_BITS-1:0] lane_time;
  logic close;
  logic [LINKS-1:0] close_flags;
  logic [TIME_BITS-1:0] oldest_start;
  logic [2:0] oldest_index;
  logic started;

  sector_merge u_merge (
    .clk(clk),
    .rst_n(rst_function_n),
    .test_enable(scan_en),
    .head_valid(head_valid),
    .head_channel(head_channel),
    .head_time(head_time),
    .second_valid(second_valid),
    .second_channel(second_channel),
    .second_time(second_time),
    .latest_valid(latest_valid),
    .first_time(first_time),
    .next_time(next_time),
    .dropped(dropped),
    .pop_one(pop_one),
    .pop_two(pop_two),
    .time_valid(time_valid),
    .word_time(word_time),
    .start_marker(start_marker),
    .estimate_step(estimate_step),
    .step_written(step_written),
    .table_write_valid(table_write_valid),
    .credit_return(credit_return),
    .lane_valid(lane_valid),
    .lane_channel(lane_channel),
    .lane_time(lane_time),
    .close(close),
    .close_flags(close_flags),
    .oldest_start(oldest_start),
    .oldest_index(oldest_index),
    .started(started),
    .running(running)
  );

  // TABLES
  localparam int BIN_DISTANCE_BITS = $clog2(OPEN_BINS * BIN_WIDTH) + 1;

  logic macro_enable;
  logic macro_a_write;
  logic macro_a_read;
  logic macro_b_write;
  logic macro_b_read;
  logic [ENTRY_BITS-1:0] macro_addr;
  logic macro_data;
  logic [1:0] hit_valid;
  logic [1:0] hit_offset_parity;
  logic [1:0] hit_mask_parity;
  logic [1:0][TIME_BITS-1:0] hit_distance;
  logic [1:0][OPEN_BINS-1:1][BIN_DISTANCE_BITS-1:0] hit_bin_distance;
  logic [OPEN_BINS-1:0][2:0] hit_bin_index;
  logic token;
  logic [LINKS-1:0] token_flags;
  logic [1:0][15:0] offset_a;
  logic [1:0][15:0] offset_b;
  logic [1:0][31:0] mask_a;
  logic [1:0][31:0] mask_b;

  sector_tables #(
    .BIN_DISTANCE_BITS(BIN_DISTANCE_BITS)
  ) u_tables (
    .clk(clk),
    .rst_n(rst_function_n),
    .memory_rst_n(rst_memory_n),
    .test_enable(scan_en),
    .lane_valid(lane_valid),
    .lane_channel(lane_channel),
    .lane_time(lane_time),
    .close(close),
    .close_flags(close_flags),
    .oldest_start(oldest_start),
    .oldest_index(oldest_index),
    .write_valid(table_write_valid),
    .write_mask(table_write_mask),
    .write_channel(table_write_channel),
    .write_data(table_write_data),
    .bist_enable(macro_enable),
    .bist_a_write(macro_a_write),
    .bist_a_read(macro_a_read),
    .bist_b_write(macro_b_write),
    .bist_b_read(macro_b_read),
    .bist_addr(macro_addr),
    .bist_data(macro_data),
    .hit_valid(hit_valid),
    .hit_offset_parity(hit_offset_parity),
    .hit_mask_parity(hit_mask_parity),
    .hit_distance(hit_distance),
    .hit_bin_distance(hit_bin_distance),
    .hit_bin_index(hit_bin_index),
    .token(token),
    .token_flags(token_flags),
    .offset_a(offset_a),
    .offset_b(offset_b),
    .mask_a(mask_a),
    .mask_b(mask_b)
  );

  // TAGGERS
  logic [1:0] in_bin;
  logic [1:0] late;
  logic [1:0][2:0] tag;
  logic [1:0][CANDIDATES-1:0] votes;

  sector_tagger #(
    .BIN_DISTANCE_BITS(BIN_DISTANCE_BITS)
  ) u_tagger0 (
    .clk(clk),
    .rst_n(rst_function_n),
    .valid(hit_valid[0]),
    .offset_parity(hit_offset_parity[0]),
    .mask_parity(hit_mask_parity[0]),
    .hit_distance(hit_distance[0]),
    .bin_distance(hit_bin_distance[0]),
    .bin_index(hit_bin_index),
    .offset(offset_a),
    .mask(mask_a),
    .in_bin(in_bin[0]),
    .late(late[0]),
    .tag(tag[0]),
    .votes(votes[0])
  );

  sector_tagger #(
    .BIN_DISTANCE_BITS(BIN_DISTANCE_BITS)
  ) u_tagger1 (
    .clk(clk),
    .rst_n(rst_function_n),
    .valid(hit_valid[1]),
    .offset_parity(hit_offset_parity[1]),
    .mask_parity(hit_mask_parity[1]),
    .hit_distance(hit_distance[1]),
    .bin_distance(hit_bin_distance[1]),
    .bin_index(hit_bin_index),
    .offset(offset_b),
    .mask(mask_b),
    .in_bin(in_bin[1]),
    .late(late[1]),
    .tag(tag[1]),
    .votes(votes[1])
  );

  // VOTE RING
  logic ring_close;
  logic [CANDIDATES-1:0][VOTE_BITS-1:0] close_votes;
  logic [MULT_BITS-1:0] close_mult;
  logic [LATE_BITS-1:0] close_late;
  logic [LINKS-1:0] result_flags;

  sector_vote_ring u_vote_ring (
    .clk(clk),
    .rst_n(rst_function_n),
    .test_enable(scan_en),
    .in_bin(in_bin),
    .late(late),
    .tag(tag),
    .votes(votes),
    .token(token),
    .token_flags(token_flags),
    .close(ring_close),
    .close_votes(close_votes),
    .close_mult(close_mult),
    .close_late(close_late),
    .close_flags(result_flags)
  );

  // RESULT
  sector_result u_result (
    .clk(clk),
    .rst_n(rst_function_n),
    .test_enable(scan_en),
    .close(ring_close),
    .close_votes(close_votes),
    .close_mult(close_mult),
    .close_late(close_late),
    .close_flags(result_flags),
    .started(started),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .res_live(res_live),
    .credit_return(credit_return)
  );

  // BIST
  sector_bist u_bist (
    .clk(clk),
    .rst_n(rst_memory_n),
    .test_enable(scan_en),
    .bist_mode(bist_mode),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_port(bist_port),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail),
    .mode(bist_hold),
    .macro_enable(macro_enable),
    .macro_a_write(macro_a_write),
    .macro_a_read(macro_a_read),
    .macro_b_write(macro_b_write),
    .macro_b_read(macro_b_read),
    .macro_addr(macro_addr),
    .macro_data(macro_data),
    .offset_a(offset_a),
    .offset_b(offset_b),
    .mask_a(mask_a),
    .mask_b(mask_b)
  );

endmodule
