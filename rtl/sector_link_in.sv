// One hit link of the sector: port register, hit FIFO, latest time and watchdog.
module sector_link_in
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // PORT
  input  logic link_valid,
  input  logic [WORD_BITS-1:0] link_data,
  output logic link_ready,

  // SECTOR STATE
  input  logic started,
  input  logic enabled,
  input  logic [7:0] watchdog_limit,

  // FIFO TOWARD THE MERGE
  output logic head_valid,
  output logic [CHANNEL_BITS-1:0] head_channel,
  output logic [TIME_BITS-1:0] head_time,
  output logic second_valid,
  output logic [CHANNEL_BITS-1:0] second_channel,
  output logic [TIME_BITS-1:0] second_time,
  output logic latest_valid,                // latest time bounds the frontier
  output logic [TIME_BITS-1:0] latest_time,
  output logic dropped,
  input  logic [1:0] pop_count,

  // TIME WORDS
  output logic time_valid,                  // hit or marker of an enabled link
  output logic [TIME_BITS-1:0] word_time,
  output logic start_marker,

  // CONFIGURATION WORDS
  output logic config_valid,
  output logic [WORD_BITS-1:0] config_word,
  output logic packet_abort,
  input  logic config_busy,
  input  logic config_busy_next
);

  localparam int ENTRY_WIDTH = CHANNEL_BITS + TIME_BITS;
  localparam int DEPTH = 4;

  // PORT REGISTER
  logic port_valid;
  logic [WORD_BITS-1:0] port_word;
  logic ready_before;                       // link_ready of the cycle that filled port_word
  logic port_hold;
  logic port_consumed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_word <= '0;
    end else if (link_ready) begin
      port_word <= link_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      port_valid <= link_ready ? link_valid : port_hold;
      ready_before <= link_ready;
    end
  end

  // WORD DECODE
  logic [1:0] word_type;
  logic is_hit;
  logic is_marker;
  logic is_config;
  logic keep_hit;
  logic [TIME_BITS-1:0] port_time;

  assign word_type = port_word[31:30];
  assign port_time = port_word[TIME_BITS-1:0];
  assign is_hit = port_valid && word_type == TYPE_HIT;
  assign is_marker = port_valid && word_type == TYPE_MARKER;
  assign is_config = port_valid && word_type[1];
  assign keep_hit = is_hit && started && enabled;

  // A configuration word waits here while this link's completed write is pending.
  assign port_consumed = !is_config || !config_busy;
  assign port_hold = port_valid && !port_consumed;

  assign time_valid = (keep_hit || is_marker) && enabled;
  assign word_time = port_time;
  assign start_marker = is_marker && port_word[29];

  assign config_valid = is_config;
  assign config_word = port_word;
  assign packet_abort = is_hit || is_marker;

  // HIT FIFO
  // Entry 0 is always the head, so the merge compares straight from flops.
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entries;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entries_next;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [ENTRY_WIDTH-1:0] new_entry;
  logic fifo_clock;
  logic fifo_enable;

  assign new_entry = {port_word[29:21], port_time};
  assign count_next = count - {1'b0, pop_count} + {2'b00, keep_hit};
  assign fifo_enable = keep_hit || pop_count != 2'd0;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop_count == 2'd2 && i + 2 < DEPTH) begin
        entries_next[i] = entries[i+2];
      end else if (pop_count == 2'd1 && i + 1 < DEPTH) begin
        entries_next[i] = entries[i+1];
      end else begin
        entries_next[i] = entries[i];
      end
      if (keep_hit && 3'(i) == count - {1'b0, pop_count}) begin
        entries_next[i] = new_entry;
      end
    end
  end

  tpg_clock_gate u_fifo_gate (
    .clk(clk),
    .enable(fifo_enable),
    .test_enable(test_enable),
    .gated_clk(fifo_clock)
  );

  always_ff @(posedge fifo_clock or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      entries <= entries_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  assign head_valid = count != 3'd0;
  assign second_valid = count > 3'd1;
  assign head_channel = entries[0][ENTRY_WIDTH-1:TIME_BITS];
  assign head_time = entries[0][TIME_BITS-1:0];
  assign second_channel = entries[1][ENTRY_WIDTH-1:TIME_BITS];
  assign second_time = entries[1][TIME_BITS-1:0];

  // LATEST TIME
  // A hit or marker waiting in the port register already bounds the link, one cycle before it updates the
  // latest time, which keeps a lagging link from holding back the second lane.
  logic [TIME_BITS-1:0] latest_stored;
  logic seen;
  logic port_has_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_stored <= '0;
      seen <= 1'b0;
    end else if (keep_hit || is_marker) begin
      latest_stored <= port_time;
      seen <= 1'b1;
    end
  end

  assign port_has_time = port_valid && !word_type[1];
  assign latest_time = port_has_time ? port_time : latest_stored;
  assign latest_valid = enabled && (port_has_time || (!dropped && seen));

  // WATCHDOG
  logic [7:0] idle_count;
  logic idle;
  logic counting;

  assign idle = ready_before && !port_valid;
  assign counting = enabled && !dropped && watchdog_limit != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      dropped <= 1'b0;
    end else begin
      if (port_valid || !enabled) begin
        idle_count <= '0;
      end else if (idle && counting) begin
        idle_count <= idle_count + 8'd1;
      end

      if (is_hit || is_marker || !enabled) begin
        dropped <= 1'b0;
      end else if (idle && counting && {1'b0, idle_count} + 9'd1 >= {1'b0, watchdog_limit}) begin
        dropped <= 1'b1;
      end
    end
  end

  // READY
  // The ready register looks one word ahead: a word that may arrive next cycle must find room in the FIFO
  // behind the port word, and a configuration word must not meet a pending write.
  logic port_may_hold;
  logic ready_next;

  assign port_may_hold = link_ready || port_hold;
  assign ready_next = !config_busy_next && (count_next + {2'b00, port_may_hold}) <= 3'(DEPTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= ready_next;
    end
  end

  // HAZARDS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(keep_hit && count - {1'b0, pop_count} >= 3'(DEPTH)));
      assert ({1'b0, pop_count} <= count);
      assert (!(link_ready && port_hold));
    end
  end

endmodule
