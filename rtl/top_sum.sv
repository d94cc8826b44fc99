// Sum of the four sectors' votes per candidate and of their multiplicities.
module top_sum
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic advance,

  // ALIGNED BIN
  input  logic in_valid,
  input  logic [BIN_NUMBER_BITS-1:0] in_bin,
  input  logic [SECTORS-1:0][MULT_BITS-1:0] sector_mult,
  input  logic [SECTORS-1:0][VOTE_BITS*CANDIDATES-1:0] sector_votes,

  // SUMMED BIN
  output logic valid,
  output logic [BIN_NUMBER_BITS-1:0] bin,
  output logic [TOP_MULT_BITS-1:0] mult,
  output logic [CANDIDATES-1:0][SUM_BITS-1:0] votes
);

  localparam int PAIR_BITS = VOTE_BITS + 1;
  localparam int PAIR_MULT_BITS = MULT_BITS + 1;

  logic pair_valid;
  logic [BIN_NUMBER_BITS-1:0] pair_bin;
  logic [1:0][PAIR_MULT_BITS-1:0] pair_mult;
  logic [1:0][CANDIDATES-1:0][PAIR_BITS-1:0] pair_votes;
  logic pair_clk;
  logic sum_clk;

  // STAGE 1, SECTOR PAIRS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (advance) begin
      pair_valid <= in_valid;
    end
  end

  tpg_clock_gate u_pair_gate (
    .clk(clk),
    .enable(advance && in_valid),
    .test_enable(test_enable),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_bin <= '0;
      pair_mult <= '0;
      pair_votes <= '0;
    end else begin
      pair_bin <= in_bin;
      for (int p = 0; p < 2; p++) begin
        pair_mult[p] <= PAIR_MULT_BITS'(sector_mult[2*p]) + PAIR_MULT_BITS'(sector_mult[2*p+1]);
        for (int c = 0; c < CANDIDATES; c++) begin
          pair_votes[p][c] <= PAIR_BITS'(sector_votes[2*p][VOTE_BITS*c +: VOTE_BITS])
                              + PAIR_BITS'(sector_votes[2*p+1][VOTE_BITS*c +: VOTE_BITS]);
        end
      end
    end
  end

  // STAGE 2, ALL SECTORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (advance) begin
      valid <= pair_valid;
    end
  end

  tpg_clock_gate u_sum_gate (
    .clk(clk),
    .enable(advance && pair_valid),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
      mult <= '0;
      votes <= '0;
    end else begin
      bin <= pair_bin;
      mult <= TOP_MULT_BITS'(pair_mult[0]) + TOP_MULT_BITS'(pair_mult[1]);
      for (int c = 0; c < CANDIDATES; c++) begin
        votes[c] <= SUM_BITS'(pair_votes[0][c]) + SUM_BITS'(pair_votes[1][c]);
      end
    end
  end

endmodule
