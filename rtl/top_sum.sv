// Sum of the four sectors' votes per candidate and of their multiplicities.
module top_sum
  import tpg_pkg::*;
#(
  parameter int PAIRS = 1 << ($clog2(CANDIDATES) - 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic advance,

  // MATCHED BIN, FROM THE RESULT FIFO HEADS
  input  logic bin_pop,
  input  logic [BIN_NUMBER_BITS-1:0] head_bin,
  input  logic [SECTORS-1:0][MULT_BITS-1:0] head_mult,
  input  logic [SECTORS-1:0][VOTE_BITS*CANDIDATES-1:0] head_votes,

  // SUMMED BIN, THE BETTER CANDIDATE OF EACH PAIR
  output logic valid,
  output logic [BIN_NUMBER_BITS-1:0] bin,
  output logic [TOP_MULT_BITS-1:0] mult,
  output logic [PAIRS-1:0][SUM_BITS-1:0] pair_vote,
  output logic [PAIRS-1:0] pair_odd
);

  localparam int PAIR_BITS = VOTE_BITS + 1;
  localparam int PAIR_MULT_BITS = MULT_BITS + 1;

  logic half_valid;
  logic [BIN_NUMBER_BITS-1:0] half_bin;
  logic [1:0][PAIR_MULT_BITS-1:0] half_mult;
  logic [1:0][CANDIDATES-1:0][PAIR_BITS-1:0] half_votes;
  logic [2*PAIRS-1:0][SUM_BITS-1:0] total;
  logic half_clk;
  logic total_clk;

  // STAGE 1, SECTOR PAIRS
  // A sector that is not live never wrote its FIFO, so its head holds the zeros of reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else if (advance) begin
      half_valid <= bin_pop;
    end
  end

  tpg_clock_gate u_half_gate (
    .clk(clk),
    .enable(bin_pop),
    .test_enable(test_enable),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_bin <= '0;
      half_mult <= '0;
      half_votes <= '0;
    end else begin
      half_bin <= head_bin;
      for (int p = 0; p < 2; p++) begin
        half_mult[p] <= PAIR_MULT_BITS'(head_mult[2*p]) + PAIR_MULT_BITS'(head_mult[2*p+1]);
        for (int c = 0; c < CANDIDATES; c++) begin
          half_votes[p][c] <= PAIR_BITS'(head_votes[2*p][VOTE_BITS*c +: VOTE_BITS])
                              + PAIR_BITS'(head_votes[2*p+1][VOTE_BITS*c +: VOTE_BITS]);
        end
      end
    end
  end

  // STAGE 2, ALL SECTORS AND THE FIRST CHOICE
  // Candidates beyond CANDIDATES count zero votes. The even one of a pair wins a tie.
  always_comb begin
    total = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      total[c] = SUM_BITS'(half_votes[0][c]) + SUM_BITS'(half_votes[1][c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (advance) begin
      valid <= half_valid;
    end
  end

  tpg_clock_gate u_total_gate (
    .clk(clk),
    .enable(advance && half_valid),
    .test_enable(test_enable),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
      mult <= '0;
      pair_vote <= '0;
      pair_odd <= '0;
    end else begin
      bin <= half_bin;
      mult <= TOP_MULT_BITS'(half_mult[0]) + TOP_MULT_BITS'(half_mult[1]);
      for (int p = 0; p < PAIRS; p++) begin
        pair_odd[p] <= total[2*p+1] > total[2*p];
        pair_vote[p] <= total[2*p+1] > total[2*p] ? total[2*p+1] : total[2*p];
      end
    end
  end

endmodule
