// Merge of the four link FIFOs into two hits a cycle, with the frontier and the ring of open bins.
module sector_merge
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // LINK FIFOS
  input  logic [LINKS-1:0] head_valid,
  input  logic [LINKS-1:0][CHANNEL_BITS-1:0] head_channel,
  input  logic [LINKS-1:0][TIME_BITS-1:0] head_time,
  input  logic [LINKS-1:0] second_valid,
  input  logic [LINKS-1:0][CHANNEL_BITS-1:0] second_channel,
  input  logic [LINKS-1:0][TIME_BITS-1:0] second_time,
  input  logic [LINKS-1:0] latest_valid,
  input  logic [LINKS-1:0][TIME_BITS-1:0] first_time,    // head time, else latest time
  input  logic [LINKS-1:0][TIME_BITS-1:0] next_time,     // second entry's time, else latest time
  input  logic [LINKS-1:0] dropped,
  output logic [LINKS-1:0] pop_one,
  output logic [LINKS-1:0] pop_two,

  // TIME WORDS
  input  logic [LINKS-1:0] time_valid,
  input  logic [LINKS-1:0][TIME_BITS-1:0] word_time,
  input  logic [LINKS-1:0] start_marker,

  // ESTIMATE STEP
  input  logic [15:0] estimate_step,        // integer 15:8, numerator 7:4, denominator 3:0
  input  logic step_written,

  // TABLE WRITE SLOT
  input  logic table_write_valid,

  // RESULT CREDITS
  input  logic credit_return,

  // ISSUE, TOWARD THE ADDRESS REGISTERS
  output logic [1:0] lane_valid,
  output logic [1:0][CHANNEL_BITS-1:0] lane_channel,
  output logic [1:0][TIME_BITS-1:0] lane_time,
  output logic close,
  output logic [LINKS-1:0] close_flags,
  output logic [TIME_BITS-1:0] oldest_start,
  output logic [2:0] oldest_index,          // bin number modulo 8
  output logic started,
  output logic running                      // started, or starting in this cycle
);

  localparam logic [TIME_BITS-1:0] BIN_STEP = TIME_BITS'(BIN_WIDTH);
  localparam logic [TIME_BITS-1:0] CLOSE_DISTANCE = TIME_BITS'(BIN_WIDTH + CLOSE_MARGIN);
  localparam logic [TIME_BITS-1:0] RING_SPAN = TIME_BITS'(BIN_WIDTH * OPEN_BINS);

  // Modular order: a before b, or equal when equal_first is set.
  function automatic logic time_before(
    input logic [TIME_BITS-1:0] a,
    input logic [TIME_BITS-1:0] b,
    input logic equal_first
  );
    logic [TIME_BITS-1:0] difference;
    difference = b + ~a + TIME_BITS'(equal_first);
    return !difference[TIME_BITS-1];
  endfunction

  // RING STATE
  logic [TIME_BITS-1:0] close_point;        // oldest start + 750
  logic [TIME_BITS-1:0] ring_end;           // oldest start + 1000
  logic [2:0] credits;
  logic ring_loading;

  // STREAM ELEMENTS
  // Each link offers its head and second entry. A latest time stands in for a missing entry, and a hit
  // sorts before a latest time at equal time, because the link can only add hits at or after it.
  logic [LINKS-1:0] first_valid;
  logic [LINKS-1:0] first_hit;
  logic [LINKS-1:0] next_valid;
  logic [LINKS-1:0] next_hit;

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      first_valid[n] = head_valid[n] || latest_valid[n];
      first_hit[n] = head_valid[n];
      next_valid[n] = second_valid[n] || (head_valid[n] && latest_valid[n]);
      next_hit[n] = second_valid[n];
    end
  end

  // PAIRWISE ORDER
  // first_before[n][m]: the first element of link n sorts before that of link m.
  // next_before[n][m]: the second element of link n sorts before the first of link m.
  logic [LINKS-1:0][LINKS-1:0] first_before;
  logic [LINKS-1:0][LINKS-1:0] next_before;

  always_comb begin
    first_before = '0;
    next_before = '0;
    for (int n = 0; n < LINKS; n++) begin
      for (int m = 0; m < LINKS; m++) begin
        if (m > n) begin
          first_before[n][m] = first_valid[n]
            && (!first_valid[m] || time_before(first_time[n], first_time[m], first_hit[n] || !first_hit[m]));
        end else if (m < n) begin
          first_before[n][m] = !first_before[m][n];
        end

        if (m > n) begin
          next_before[n][m] = next_valid[n]
            && (!first_valid[m] || time_before(next_time[n], first_time[m], next_hit[n] || !first_hit[m]));
        end else if (m < n) begin
          next_before[n][m] = next_valid[n]
            && (!first_valid[m] || time_before(next_time[n], first_time[m], next_hit[n] && !first_hit[m]));
        end
      end
    end
  end

  // WINDOW OF THE OPEN BINS
  logic [LINKS-1:0] head_in_ring;
  logic [LINKS-1:0] second_in_ring;

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      head_in_ring[n] = time_before(head_time[n], ring_end, 1'b0);
      second_in_ring[n] = time_before(second_time[n], ring_end, 1'b0);
    end
  end

  // FIRST ELEMENT
  logic [LINKS-1:0] winner;

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      winner[n] = first_valid[n];
      for (int m = 0; m < LINKS; m++) begin
        if (m != n) begin
          winner[n] = winner[n] && first_before[n][m];
        end
      end
    end
  end

  // SECOND ELEMENT
  // After the winner's head, the next element is the winner's own second element or the earliest first
  // element of the other links.
  logic [LINKS-1:0] take_second;
  logic [LINKS-1:0] take_head;

  always_comb begin
    take_second = '0;
    take_head = '0;
    for (int w = 0; w < LINKS; w++) begin
      logic own;
      own = next_valid[w];
      for (int m = 0; m < LINKS; m++) begin
        if (m != w) begin
          own = own && next_before[w][m];
        end
      end
      take_second[w] = winner[w] && own;

      for (int m = 0; m < LINKS; m++) begin
        if (m != w) begin
          logic other;
          other = first_valid[m] && !next_before[w][m];
          for (int k = 0; k < LINKS; k++) begin
            if (k != w && k != m) begin
              other = other && first_before[m][k];
            end
          end
          take_head[m] = take_head[m] || (winner[w] && other);
        end
      end
    end
  end

  // ISSUE RULES
  // The winner and the lane 1 choice are each one-hot, so a link's pops are formed from its own terms, and only
  // the issue on lane 0 is gathered over the links.
  logic issue_enable;
  logic [LINKS-1:0] head_issues;            // head is a hit inside the ring
  logic [LINKS-1:0] second_issues;
  logic [LINKS-1:0] lane0_from;
  logic [LINKS-1:0] lane1_head_from;
  logic lane0_issue;
  logic lane1_issue;

  assign issue_enable = started && !ring_loading && !table_write_valid;
  assign head_issues = first_hit & head_in_ring;
  assign second_issues = next_hit & second_in_ring;
  assign lane0_from = winner & head_issues & {LINKS{issue_enable}};
  assign lane0_issue = |lane0_from;

  assign pop_two = take_second & second_issues & lane0_from;
  assign lane1_head_from = take_head & head_issues & {LINKS{lane0_issue}};
  assign pop_one = (lane0_from & ~pop_two) | lane1_head_from;
  assign lane1_issue = |(pop_two | lane1_head_from);

  // LANE DATA
  always_comb begin
    lane_channel = '0;
    lane_time = '0;
    for (int n = 0; n < LINKS; n++) begin
      if (winner[n]) begin
        lane_channel[0] = lane_channel[0] | head_channel[n];
        lane_time[0] = lane_time[0] | head_time[n];
      end
      if (take_second[n]) begin
        lane_channel[1] = lane_channel[1] | second_channel[n];
        lane_time[1] = lane_time[1] | second_time[n];
      end
      if (take_head[n]) begin
        lane_channel[1] = lane_channel[1] | head_channel[n];
        lane_time[1] = lane_time[1] | head_time[n];
      end
    end
  end

  assign lane_valid = {lane1_issue, lane0_issue};

  // LOCAL TIME ESTIMATE
  // The step is one clock period in time units, an integer part and a fraction of up to 15ths.
  logic [TIME_BITS-1:0] estimate;
  logic [3:0] estimate_fraction;
  logic [4:0] fraction_sum;
  logic carry;
  logic [TIME_BITS-1:0] step_units;
  logic [4:0] fraction_next;
  logic any_time;
  logic [TIME_BITS-1:0] newest_time;

  assign fraction_sum = {1'b0, estimate_fraction} + {1'b0, estimate_step[7:4]};
  assign carry = fraction_sum >= {1'b0, estimate_step[3:0]};
  assign step_units = TIME_BITS'(estimate_step[15:8]) + TIME_BITS'(carry);
  assign fraction_next = carry ? fraction_sum - {1'b0, estimate_step[3:0]} : fraction_sum;
  assign any_time = |time_valid;

  always_comb begin
    newest_time = '0;
    for (int n = LINKS - 1; n >= 0; n--) begin
      if (time_valid[n]) begin
        newest_time = word_time[n];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
      estimate_fraction <= '0;
    end else if (any_time) begin
      estimate <= newest_time;
      estimate_fraction <= '0;
    end else begin
      estimate <= estimate + step_units;
      estimate_fraction <= step_written ? 4'd0 : fraction_next[3:0];
    end
  end

  // CLOSE
  // The oldest bin closes once every bound lies at least 750 past its start, that is 500 past its end.
  logic [LINKS-1:0] bound_passed;
  logic frontier_passed;

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      bound_passed[n] = !first_valid[n] || !time_before(first_time[n], close_point, 1'b0);
    end
  end

  assign frontier_passed = |first_valid ? &bound_passed : !time_before(estimate, close_point, 1'b0);
  assign close = started && !ring_loading && credits != 3'd0 && frontier_passed;
  assign close_flags = dropped;

  // START MARKER
  logic start_now;
  logic [TIME_BITS-1:0] start_time;

  assign start_now = !started && |start_marker;
  assign running = started || start_now;

  always_comb begin
    start_time = '0;
    for (int n = LINKS - 1; n >= 0; n--) begin
      if (start_marker[n]) begin
        start_time = word_time[n];
      end
    end
  end

  // RING REGISTERS
  // The start time is stored first and the two limits follow a cycle later, which keeps the adders off the
  // path from the port registers. Nothing issues or closes in that cycle. The ring moves only on a start, its
  // second cycle or a close, so it sits behind a gate.
  logic ring_clock;
  logic ring_enable;

  assign ring_enable = start_now || ring_loading || close;

  tpg_clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_enable),
    .test_enable(test_enable),
    .gated_clk(ring_clock)
  );

  always_ff @(posedge ring_clock or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      ring_loading <= 1'b0;
      oldest_start <= '0;
      close_point <= '0;
      ring_end <= '0;
      oldest_index <= '0;
    end else if (start_now) begin
      started <= 1'b1;
      ring_loading <= 1'b1;
      oldest_start <= start_time;
      oldest_index <= '0;
    end else if (ring_loading) begin
      ring_loading <= 1'b0;
      close_point <= oldest_start + CLOSE_DISTANCE;
      ring_end <= oldest_start + RING_SPAN;
    end else begin
      oldest_start <= oldest_start + BIN_STEP;
      close_point <= close_point + BIN_STEP;
      ring_end <= ring_end + BIN_STEP;
      oldest_index <= oldest_index + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(RESULT_CREDITS);
    end else begin
      credits <= credits - 3'(close) + 3'(credit_return);
    end
  end

endmodule
