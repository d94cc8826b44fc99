// Choice of the candidate with the most votes, the lowest index on a tie.
module top_select
  import tpg_pkg::*;
#(
  parameter int PAIRS = 1 << ($clog2(CANDIDATES) - 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic advance,

  // BETTER CANDIDATE OF EACH PAIR
  input  logic in_valid,
  input  logic [BIN_NUMBER_BITS-1:0] in_bin,
  input  logic [TOP_MULT_BITS-1:0] in_mult,
  input  logic [PAIRS-1:0][SUM_BITS-1:0] pair_vote,
  input  logic [PAIRS-1:0] pair_odd,

  // BEST CANDIDATE
  output logic valid,
  output logic [BIN_NUMBER_BITS-1:0] bin,
  output logic [TOP_MULT_BITS-1:0] mult,
  output logic [$clog2(CANDIDATES)-1:0] candidate,
  output logic [SUM_BITS-1:0] vote
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int GROUP_PAIRS = PAIRS / GROUPS;
  localparam int PAIR_INDEX_BITS = $clog2(GROUP_PAIRS);
  localparam int MEMBER_BITS = PAIR_INDEX_BITS + 1;

  logic group_valid;
  logic [BIN_NUMBER_BITS-1:0] group_bin;
  logic [TOP_MULT_BITS-1:0] group_mult;
  logic [GROUPS-1:0][SUM_BITS-1:0] group_vote;
  logic [GROUPS-1:0][MEMBER_BITS-1:0] group_member;
  logic [GROUPS-1:0][SUM_BITS-1:0] best_vote;
  logic [GROUPS-1:0][MEMBER_BITS-1:0] best_member;
  logic [SUM_BITS-1:0] final_vote;
  logic [GROUP_BITS-1:0] final_group;
  logic group_clk;
  logic final_clk;

  // GROUP TREES
  // Each level keeps the left entry unless the right one has strictly more votes, so the lower index wins a tie.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_PAIRS-1:0][SUM_BITS-1:0] level_vote [PAIR_INDEX_BITS+1];
    logic [GROUP_PAIRS-1:0][MEMBER_BITS-1:0] level_member [PAIR_INDEX_BITS+1];

    always_comb begin
      level_vote[0] = '0;
      level_member[0] = '0;
      for (int i = 0; i < GROUP_PAIRS; i++) begin
        level_vote[0][i] = pair_vote[GROUP_PAIRS*g + i];
        level_member[0][i] = {PAIR_INDEX_BITS'(i), pair_odd[GROUP_PAIRS*g + i]};
      end
      for (int l = 1; l <= PAIR_INDEX_BITS; l++) begin
        level_vote[l] = '0;
        level_member[l] = '0;
        for (int i = 0; i < (GROUP_PAIRS >> l); i++) begin
          if (level_vote[l-1][2*i+1] > level_vote[l-1][2*i]) begin
            level_vote[l][i] = level_vote[l-1][2*i+1];
            level_member[l][i] = level_member[l-1][2*i+1];
          end else begin
            level_vote[l][i] = level_vote[l-1][2*i];
            level_member[l][i] = level_member[l-1][2*i];
          end
        end
      end
    end

    assign best_vote[g] = level_vote[PAIR_INDEX_BITS][0];
    assign best_member[g] = level_member[PAIR_INDEX_BITS][0];
  end

  // STAGE 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (advance) begin
      group_valid <= in_valid;
    end
  end

  tpg_clock_gate u_group_gate (
    .clk(clk),
    .enable(advance && in_valid),
    .test_enable(test_enable),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_bin <= '0;
      group_mult <= '0;
      group_vote <= '0;
      group_member <= '0;
    end else begin
      group_bin <= in_bin;
      group_mult <= in_mult;
      group_vote <= best_vote;
      group_member <= best_member;
    end
  end

  // FINAL TREE
  always_comb begin
    logic [SUM_BITS-1:0] low_vote;
    logic [SUM_BITS-1:0] high_vote;
    logic low_group;
    logic high_group;

    low_vote = group_vote[0];
    low_group = 1'b0;
    if (group_vote[1] > group_vote[0]) begin
      low_vote = group_vote[1];
      low_group = 1'b1;
    end

    high_vote = group_vote[2];
    high_group = 1'b0;
    if (group_vote[3] > group_vote[2]) begin
      high_vote = group_vote[3];
      high_group = 1'b1;
    end

    final_vote = low_vote;
    final_group = {1'b0, low_group};
    if (high_vote > low_vote) begin
      final_vote = high_vote;
      final_group = {1'b1, high_group};
    end
  end

  // STAGE 2
  // The valid bit and the candidate address the ring centre table, so they take the reset on the clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (advance) begin
      valid <= group_valid;
    end
  end

  tpg_clock_gate u_final_gate (
    .clk(clk),
    .enable(advance && group_valid),
    .test_enable(test_enable),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
      mult <= '0;
      vote <= '0;
    end else begin
      bin <= group_bin;
      mult <= group_mult;
      vote <= final_vote;
    end
  end

  always_ff @(posedge final_clk) begin
    candidate <= {final_group, group_member[final_group]};
  end

endmodule
