// Four open bins of vote counters, fed by both lanes and closed by the token.
module sector_vote_ring
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // TAGGED HITS
  input  logic [1:0] in_bin,
  input  logic [1:0] late,
  input  logic [1:0][2:0] tag,
  input  logic [1:0][CANDIDATES-1:0] votes,

  // CLOSE TOKEN AT THE READ DATA REGISTERS
  input  logic token,
  input  logic [LINKS-1:0] token_flags,

  // CLOSING BIN
  output logic close,
  output logic [CANDIDATES-1:0][VOTE_BITS-1:0] close_votes,
  output logic [MULT_BITS-1:0] close_mult,
  output logic [LATE_BITS-1:0] close_late,
  output logic [LINKS-1:0] close_flags
);

  // TOKEN, STAGE 6
  logic tag_token;
  logic [LINKS-1:0] tag_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_token <= 1'b0;
      tag_flags <= '0;
    end else begin
      tag_token <= token;
      tag_flags <= token_flags;
    end
  end

  // TRANSPORT, STAGE 7
  // The slot that each lane adds to is decoded here, a stage early, because it steers every counter of the slot.
  logic [1:0][OPEN_BINS-1:0] vote_enable;
  logic [1:0][OPEN_BINS-1:0] late_enable;
  logic [1:0][CANDIDATES-1:0] add_votes;
  logic add_token;
  logic [LINKS-1:0] add_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_enable <= '0;
      late_enable <= '0;
      add_votes <= '0;
      add_token <= 1'b0;
      add_flags <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int s = 0; s < OPEN_BINS; s++) begin
          vote_enable[lane][s] <= in_bin[lane] && tag[lane][1:0] == 2'(s);
          late_enable[lane][s] <= late[lane] && tag[lane][1:0] == 2'(s);
        end
      end
      add_votes <= votes;
      add_token <= tag_token;
      add_flags <= tag_flags;
    end
  end

  // CLOSING SLOT
  // The closing slot is decoded a stage early, because it steers every bit of the result and the clears.
  logic [2:0] oldest;
  logic [2:0] oldest_next;
  logic [OPEN_BINS-1:0] closing;

  assign oldest_next = oldest + 3'(add_token);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= '0;
      closing <= '0;
    end else begin
      oldest <= oldest_next;
      for (int s = 0; s < OPEN_BINS; s++) begin
        closing[s] <= tag_token && oldest_next[1:0] == 2'(s);
      end
    end
  end

  // SLOT SELECT
  logic [OPEN_BINS-1:0] slot_enable;

  always_comb begin
    for (int s = 0; s < OPEN_BINS; s++) begin
      slot_enable[s] = vote_enable[0][s] || vote_enable[1][s] || late_enable[0][s] || late_enable[1][s]
        || closing[s];
    end
  end

  // VOTE ADD
  // Each counter takes 0, 1 or 2 in one cycle and saturates. The closing slot restarts from zero, and its
  // sum including this cycle's hits goes to the result.
  logic [OPEN_BINS-1:0][CANDIDATES-1:0][VOTE_BITS-1:0] vote_count;
  logic [OPEN_BINS-1:0][MULT_BITS-1:0] mult_count;
  logic [OPEN_BINS-1:0][LATE_BITS-1:0] late_count;
  logic [OPEN_BINS-1:0][CANDIDATES-1:0][VOTE_BITS-1:0] vote_sum;
  logic [OPEN_BINS-1:0][MULT_BITS-1:0] mult_sum;
  logic [OPEN_BINS-1:0][LATE_BITS-1:0] late_sum;

  always_comb begin
    for (int s = 0; s < OPEN_BINS; s++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        logic [VOTE_BITS:0] total;
        total = {1'b0, vote_count[s][c]}
          + (VOTE_BITS + 1)'(vote_enable[0][s] && add_votes[0][c])
          + (VOTE_BITS + 1)'(vote_enable[1][s] && add_votes[1][c]);
        vote_sum[s][c] = total[VOTE_BITS] ? '1 : total[VOTE_BITS-1:0];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < OPEN_BINS; s++) begin
      logic [MULT_BITS:0] mult_total;
      logic [LATE_BITS:0] late_total;
      mult_total = {1'b0, mult_count[s]} + (MULT_BITS + 1)'(vote_enable[0][s]) + (MULT_BITS + 1)'(vote_enable[1][s]);
      late_total = {1'b0, late_count[s]} + (LATE_BITS + 1)'(late_enable[0][s]) + (LATE_BITS + 1)'(late_enable[1][s]);
      mult_sum[s] = mult_total[MULT_BITS] ? '1 : mult_total[MULT_BITS-1:0];
      late_sum[s] = late_total[LATE_BITS] ? '1 : late_total[LATE_BITS-1:0];
    end
  end

  // BIN COUNTERS
  // The multiplicity and late counters of a slot load on any hit into it or its close. Its vote counters sit
  // behind one gate for each pair of candidates, which opens only on a vote for one of the pair or the close, so
  // that most counters stay still through a hit.
  for (genvar s = 0; s < OPEN_BINS; s++) begin : g_slot
    logic slot_clock;
    logic [MULT_BITS-1:0] slot_mult;
    logic [LATE_BITS-1:0] slot_late;

    tpg_clock_gate u_gate (
      .clk(clk),
      .enable(slot_enable[s]),
      .test_enable(test_enable),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot_mult <= '0;
        slot_late <= '0;
      end else if (closing[s]) begin
        slot_mult <= '0;
        slot_late <= '0;
      end else begin
        slot_mult <= mult_sum[s];
        slot_late <= late_sum[s];
      end
    end

    assign mult_count[s] = slot_mult;
    assign late_count[s] = slot_late;

    for (genvar p = 0; p < CANDIDATES / 2; p++) begin : g_pair
      logic pair_enable;
      logic pair_clock;
      logic [1:0][VOTE_BITS-1:0] pair_votes;

      assign pair_enable = closing[s]
        || (vote_enable[0][s] && (add_votes[0][2*p] || add_votes[0][2*p+1]))
        || (vote_enable[1][s] && (add_votes[1][2*p] || add_votes[1][2*p+1]));

      tpg_clock_gate u_gate (
        .clk(clk),
        .enable(pair_enable),
        .test_enable(test_enable),
        .gated_clk(pair_clock)
      );

      always_ff @(posedge pair_clock or negedge rst_n) begin
        if (!rst_n) begin
          pair_votes <= '0;
        end else if (closing[s]) begin
          pair_votes <= '0;
        end else begin
          pair_votes <= {vote_sum[s][2*p+1], vote_sum[s][2*p]};
        end
      end

      assign vote_count[s][2*p] = pair_votes[0];
      assign vote_count[s][2*p+1] = pair_votes[1];
    end
  end

  // CLOSING BIN
  always_comb begin
    close_votes = '0;
    close_mult = '0;
    close_late = '0;
    for (int s = 0; s < OPEN_BINS; s++) begin
      if (closing[s]) begin
        close_votes = close_votes | vote_sum[s];
        close_mult = close_mult | mult_sum[s];
        close_late = close_late | late_sum[s];
      end
    end
  end

  assign close = add_token;
  assign close_flags = add_flags;

endmodule
