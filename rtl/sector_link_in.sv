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
  output logic [TIME_BITS-1:0] first_time,  // head time, else latest time
  output logic [TIME_BITS-1:0] next_time,   // second entry's time, else latest time
  output logic dropped,
  input  logic pop_one,
  input  logic pop_two,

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
  logic port_may_hold;                      // a word may sit here next cycle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_word <= '0;
    end else if (link_ready) begin
      port_word <= link_data;
    end
  end

  // WORD DECODE
  // The type of a word is decoded as it enters, so the port's flags come straight from registers. A word that is
  // held is a configuration word.
  logic is_hit;
  logic is_marker;
  logic is_config;
  logic is_start;
  logic keep_hit;
  logic [TIME_BITS-1:0] port_time;
  logic [1:0] link_type;
  logic link_word;

  assign link_type = link_data[31:30];
  assign link_word = link_ready && link_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      ready_before <= 1'b0;
      is_hit <= 1'b0;
      is_marker <= 1'b0;
      is_config <= 1'b0;
      is_start <= 1'b0;
    end else begin
      port_valid <= link_ready ? link_valid : port_hold;
      ready_before <= link_ready;
      is_hit <= link_word && link_type == TYPE_HIT;
      is_marker <= link_word && link_type == TYPE_MARKER;
      is_config <= link_ready ? link_valid && link_type[1] : port_hold;
      is_start <= link_word && link_type == TYPE_MARKER && link_data[29];
    end
  end

  assign port_time = port_word[TIME_BITS-1:0];
  assign keep_hit = is_hit && started && enabled;

  // A configuration word waits here while this link's completed write is pending.
  assign port_consumed = !is_config || !config_busy;
  assign port_hold = port_valid && !port_consumed;
  assign port_may_hold = link_ready || port_hold;

  assign time_valid = (keep_hit || is_marker) && enabled;
  assign word_time = port_time;
  assign start_marker = is_start;

  assign config_valid = is_config;
  assign config_word = port_word;
  assign packet_abort = is_hit || is_marker;

  // HIT FIFO
  // Entry 0 is always the head, and the merge compares straight from its flops. The valid flags are registers
  // of their own because they steer the merge's first multiplexers.
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entries;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entries_next;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [ENTRY_WIDTH-1:0] new_entry;
  logic fifo_clock;
  logic fifo_enable;
  logic pop_none;

  assign new_entry = {port_word[29:21], port_time};
  assign pop_none = !pop_one && !pop_two;

  // Fill level after each number of pops, formed before the pops are known.
  logic [2:0][2:0] count_after;
  logic [2:0] pops_taken;

  assign pops_taken = {pop_two, pop_one, pop_none};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      count_after[k] = count + {2'b00, keep_hit} - 3'(k);
    end
  end

  always_comb begin
    count_next = '0;
    for (int k = 0; k < 3; k++) begin
      if (pops_taken[k]) begin
        count_next = count_next | count_after[k];
      end
    end
  end

  assign fifo_enable = keep_hit || pop_one || pop_two;

  // Each entry takes its own value, the next or the one after, or the new hit. The place of the new hit for
  // each number of pops is known early, and the late pops steer only the last level of selects.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic new_if_none;
      logic new_if_one;
      logic new_if_two;
      logic take_new;
      new_if_none = keep_hit && count == 3'(i);
      new_if_one = keep_hit && count == 3'(i + 1);
      new_if_two = keep_hit && count == 3'(i + 2);
      take_new = (pop_none && new_if_none) || (pop_one && new_if_one) || (pop_two && new_if_two);
      entries_next[i] = '0;
      if (take_new) begin
        entries_next[i] = new_entry;
      end else if (pop_two) begin
        entries_next[i] = i + 2 < DEPTH ? entries[(i + 2) % DEPTH] : entries[i];
      end else if (pop_one) begin
        entries_next[i] = i + 1 < DEPTH ? entries[(i + 1) % DEPTH] : entries[i];
      end else begin
        entries_next[i] = entries[i];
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

  logic [2:0] head_after;
  logic [2:0] second_after;
  logic [2:0] room_after;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      head_after[k] = count_after[k] != 3'd0;
      second_after[k] = count_after[k] > 3'd1;
      room_after[k] = count_after[k] + {2'b00, port_may_hold} <= 3'(DEPTH - 1);
    end
  end

  logic head_valid_next;
  logic second_valid_next;

  assign head_valid_next = |(pops_taken & head_after);
  assign second_valid_next = |(pops_taken & second_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
    end
  end

  assign head_channel = entries[0][ENTRY_WIDTH-1:TIME_BITS];
  assign head_time = entries[0][TIME_BITS-1:0];
  assign second_channel = entries[1][ENTRY_WIDTH-1:TIME_BITS];
  assign second_time = entries[1][TIME_BITS-1:0];

  // LATEST TIME
  // A hit or marker waiting in the port register already bounds the link, one cycle before it updates the
  // latest time, which keeps a lagging link from holding back the second lane.
  logic [TIME_BITS-1:0] latest_stored;
  logic [TIME_BITS-1:0] latest_stored_next;
  logic seen;

  logic latest_clock;
  logic latest_enable;

  assign latest_enable = keep_hit || is_marker;
  assign latest_stored_next = latest_enable ? port_time : latest_stored;

  tpg_clock_gate u_latest_gate (
    .clk(clk),
    .enable(latest_enable),
    .test_enable(test_enable),
    .gated_clk(latest_clock)
  );

  always_ff @(posedge latest_clock or negedge rst_n) begin
    if (!rst_n) begin
      latest_stored <= '0;
      seen <= 1'b0;
    end else begin
      latest_stored <= port_time;
      seen <= 1'b1;
    end
  end

  assign latest_valid = enabled && (is_hit || is_marker || (!dropped && seen));

  // BOUNDS
  // The time of each stream element is registered from the next head or second entry, else from the next latest
  // stored time, and a registered flag picks the port word's time instead. Only the flag depends on the port's
  // inputs, which keeps the select of the time bits off the input path.
  logic [TIME_BITS-1:0] first_stored;
  logic [TIME_BITS-1:0] next_stored;
  logic first_from_port;
  logic next_from_port;
  logic link_timed;

  assign link_timed = link_word && !link_data[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stored <= '0;
      next_stored <= '0;
      first_from_port <= 1'b0;
      next_from_port <= 1'b0;
    end else begin
      first_stored <= head_valid_next ? entries_next[0][TIME_BITS-1:0] : latest_stored_next;
      next_stored <= second_valid_next ? entries_next[1][TIME_BITS-1:0] : latest_stored_next;
      first_from_port <= link_timed && !head_valid_next;
      next_from_port <= link_timed && !second_valid_next;
    end
  end

  assign first_time = first_from_port ? port_time : first_stored;
  assign next_time = next_from_port ? port_time : next_stored;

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
  logic ready_next;

  assign ready_next = !config_busy_next && |(pops_taken & room_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= ready_next;
    end
  end

endmodule
