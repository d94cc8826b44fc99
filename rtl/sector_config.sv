// Configuration packets of the four links: sector registers, table writes and writes for the top.
module sector_config
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // WORDS FROM THE LINKS
  input  logic [LINKS-1:0] config_valid,
  input  logic [LINKS-1:0][WORD_BITS-1:0] config_word,
  input  logic [LINKS-1:0] packet_abort,
  output logic [LINKS-1:0] config_busy,
  output logic [LINKS-1:0] config_busy_next,

  // SECTOR REGISTERS
  output logic [LINKS-1:0] link_enable,
  output logic [7:0] watchdog_limit,
  output logic [15:0] estimate_step,
  output logic step_written,

  // TABLE WRITE
  output logic table_write_valid,
  output logic table_write_mask,
  output logic [CHANNEL_BITS-1:0] table_write_channel,
  output logic [31:0] table_write_data,

  // PORT TOWARD THE TOP
  output logic cfg_valid,
  output logic [CFG_BITS-1:0] cfg_data,
  input  logic cfg_credit
);

  // PACKET DECODE
  logic [LINKS-1:0] take_word;
  logic [LINKS-1:0] is_header;
  logic [LINKS-1:0] is_data;
  logic [LINKS-1:0][TARGET_BITS-1:0] header_target;
  logic [LINKS-1:0][1:0] header_length;

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      take_word[n] = config_valid[n] && !config_busy[n];
      is_header[n] = take_word[n] && config_word[n][31:30] == TYPE_HEADER;
      is_data[n] = take_word[n] && config_word[n][31:30] == TYPE_DATA;
      header_target[n] = config_word[n][29:26];
      case (header_target[n])
        TARGET_OFFSET: header_length[n] = 2'd1;
        TARGET_MASK: header_length[n] = 2'd2;
        TARGET_SECTOR_REG: header_length[n] = 2'd1;
        TARGET_RING_TABLE: header_length[n] = 2'd3;
        TARGET_TOP_REG: header_length[n] = 2'd1;
        default: header_length[n] = 2'd0;
      endcase
    end
  end

  // PACKET ASSEMBLY
  logic [LINKS-1:0] packet_open;
  logic [LINKS-1:0][1:0] words_left;
  logic [LINKS-1:0][TARGET_BITS-1:0] target;
  logic [LINKS-1:0][CFG_ADDR_BITS-1:0] address;
  logic [LINKS-1:0][CFG_PAYLOAD_BITS-1:0] payload;
  logic [LINKS-1:0] last_word;
  logic [LINKS-1:0] to_table;
  logic [LINKS-1:0] to_top;
  logic [LINKS-1:0] to_register;

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      last_word[n] = is_data[n] && packet_open[n] && words_left[n] == 2'd1;
      to_table[n] = target[n] == TARGET_OFFSET || target[n] == TARGET_MASK;
      to_top[n] = target[n] == TARGET_RING_TABLE || target[n] == TARGET_TOP_REG;
      to_register[n] = target[n] == TARGET_SECTOR_REG;
    end
  end

  for (genvar n = 0; n < LINKS; n++) begin : g_link
    logic packet_clock;

    tpg_clock_gate u_gate (
      .clk(clk),
      .enable(take_word[n]),
      .test_enable(test_enable),
      .gated_clk(packet_clock)
    );

    logic [TARGET_BITS-1:0] held_target;
    logic [CFG_ADDR_BITS-1:0] held_address;
    logic [CFG_PAYLOAD_BITS-1:0] held_payload;
    logic [1:0] held_index;

    // The held packet is read only once its last word has come, so it needs no reset.
    always_ff @(posedge packet_clock) begin
      if (is_header[n]) begin
        held_target <= header_target[n];
        held_address <= config_word[n][25:16];
        held_payload <= '0;
        held_index <= '0;
      end else if (is_data[n]) begin
        case (held_index)
          2'd0: held_payload[15:0] <= config_word[n][15:0];
          2'd1: held_payload[31:16] <= config_word[n][15:0];
          default: held_payload[47:32] <= config_word[n][15:0];
        endcase
        held_index <= held_index + 2'd1;
      end
    end

    assign target[n] = held_target;
    assign address[n] = held_address;
    assign payload[n] = held_payload;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        packet_open[n] <= 1'b0;
        words_left[n] <= '0;
      end else if (is_header[n]) begin
        packet_open[n] <= header_length[n] != 2'd0;
        words_left[n] <= header_length[n];
      end else if (packet_abort[n] || last_word[n]) begin
        packet_open[n] <= 1'b0;
      end else if (is_data[n]) begin
        words_left[n] <= words_left[n] - 2'd1;
      end
    end
  end

  // PENDING WRITES
  logic [LINKS-1:0] table_pending;
  logic [LINKS-1:0] top_pending;
  logic [LINKS-1:0] table_grant;
  logic [LINKS-1:0] top_grant;
  logic [LINKS-1:0] table_pending_next;
  logic [LINKS-1:0] top_pending_next;
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic send;
  logic credit_return;

  // COMPLETION ORDER
  // A link holds one pending write at most. older[n][m] is set while link m's write completed before link n's,
  // or in the same cycle from a lower link, and each kind of write is served oldest first.
  logic [LINKS-1:0] complete;
  logic [LINKS-1:0] pending;
  logic [LINKS-1:0][LINKS-1:0] older;
  logic [LINKS-1:0][LINKS-1:0] older_next;

  assign complete = last_word & (to_table | to_top);
  assign pending = table_pending | top_pending;

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      for (int m = 0; m < LINKS; m++) begin
        if (m == n) begin
          older_next[n][m] = 1'b0;
        end else if (complete[n]) begin
          older_next[n][m] = pending[m] || (complete[m] && m < n);
        end else begin
          older_next[n][m] = older[n][m] && !complete[m];
        end
      end
    end
  end

  for (genvar n = 0; n < LINKS; n++) begin : g_order
    for (genvar m = 0; m < LINKS; m++) begin : g_than
      if (m == n) begin : g_self
        assign older[n][m] = 1'b0;
      end else begin : g_other
        logic earlier;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            earlier <= 1'b0;
          end else begin
            earlier <= older_next[n][m];
          end
        end

        assign older[n][m] = earlier;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      table_grant[n] = table_pending[n] && (table_pending & older[n]) == '0;
      top_grant[n] = top_pending[n] && credits != 3'd0 && (top_pending & older[n]) == '0;
    end
  end

  assign table_pending_next = (table_pending & ~table_grant) | (last_word & to_table);
  assign top_pending_next = (top_pending & ~top_grant) | (last_word & to_top);
  assign send = |top_grant;
  assign credits_next = credits - 3'(send) + 3'(credit_return);

  // Pending table writes take the reset on the clock, as the registers at the SRAM pins do, so that a fall of rst_n
  // never changes a write on its way to the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= '0;
    end else begin
      table_pending <= table_pending_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_pending <= '0;
    end else begin
      top_pending <= top_pending_next;
    end
  end

  // LINK COPIES
  // The shared flags only arbitrate. Each link reads its own registered copy of its flag, and of whether the
  // flag outlasts this cycle's grants, so the grants are not on the paths into the links' ports.
  logic [LINKS-1:0] link_busy;
  logic [LINKS-1:0] link_waiting;           // pending and not granted in this cycle
  logic [LINKS-1:0] waiting_next;

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      waiting_next[n] = (table_pending_next[n] && (table_pending_next & older_next[n]) != '0)
        || (top_pending_next[n] && (credits_next == 3'd0 || (top_pending_next & older_next[n]) != '0));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_busy <= '0;
      link_waiting <= '0;
    end else begin
      link_busy <= table_pending_next | top_pending_next;
      link_waiting <= waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write_valid <= 1'b0;
    end else begin
      table_write_valid <= |table_pending_next;
    end
  end

  assign config_busy = link_busy;
  assign config_busy_next = link_waiting | (last_word & (to_table | to_top));

  // TABLE WRITE
  // The merge gives a pending write the next cycle at once.
  always_comb begin
    table_write_mask = 1'b0;
    table_write_channel = '0;
    table_write_data = '0;
    for (int n = 0; n < LINKS; n++) begin
      if (table_grant[n]) begin
        table_write_mask = target[n] == TARGET_MASK;
        table_write_channel = address[n][CHANNEL_BITS-1:0];
        table_write_data = payload[n][31:0];
      end
    end
  end

  // SECTOR REGISTERS
  // Writes in one cycle from several links take effect in link order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= '1;
      watchdog_limit <= 8'd16;
      estimate_step <= STEP_RESET;
    end else begin
      for (int n = 0; n < LINKS; n++) begin
        if (last_word[n] && to_register[n]) begin
          if (address[n] == REG_LINK_ENABLE) begin
            link_enable <= config_word[n][LINKS-1:0];
          end else if (address[n] == REG_WATCHDOG_LIMIT) begin
            watchdog_limit <= config_word[n][7:0];
          end else if (address[n] == REG_ESTIMATE_STEP) begin
            estimate_step <= config_word[n][15:0];
          end
        end
      end
    end
  end

  always_comb begin
    step_written = 1'b0;
    for (int n = 0; n < LINKS; n++) begin
      if (last_word[n] && to_register[n] && address[n] == REG_ESTIMATE_STEP) begin
        step_written = 1'b1;
      end
    end
  end

  // PORT TOWARD THE TOP
  logic cfg_clock;
  logic [CFG_BITS-1:0] send_data;

  always_comb begin
    send_data = '0;
    for (int n = 0; n < LINKS; n++) begin
      if (top_grant[n]) begin
        send_data = {target[n], address[n], payload[n]};
      end
    end
  end

  tpg_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(send),
    .test_enable(test_enable),
    .gated_clk(cfg_clock)
  );

  always_ff @(posedge cfg_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_data <= '0;
    end else begin
      cfg_data <= send_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      credit_return <= 1'b0;
      credits <= 3'(CFG_CREDITS);
    end else begin
      cfg_valid <= send;
      credit_return <= cfg_credit;
      credits <= credits_next;
    end
  end

endmodule
