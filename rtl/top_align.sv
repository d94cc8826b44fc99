// Alignment of the four sectors' results on their bin number.
module top_align
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // RESULT FIFO HEADS
  input  logic [SECTORS-1:0] live,
  input  logic [SECTORS-1:0] head_valid,
  input  logic [SECTORS-1:0][BIN_NUMBER_BITS-1:0] head_bin,
  input  logic [SECTORS-1:0][MULT_BITS-1:0] head_mult,
  input  logic [SECTORS-1:0][VOTE_BITS*CANDIDATES-1:0] head_votes,
  output logic [SECTORS-1:0] pop,

  // FLOW CONTROL
  input  logic room,                        // the primitive buffer can take one more bin
  input  logic advance,                     // low while the ring table is written
  output logic bin_pop,                     // a matched bin enters the pipeline

  // ALIGNED BIN
  output logic valid,
  output logic [BIN_NUMBER_BITS-1:0] bin,
  output logic [SECTORS-1:0][MULT_BITS-1:0] sector_mult,
  output logic [SECTORS-1:0][VOTE_BITS*CANDIDATES-1:0] sector_votes
);

  localparam int BIN_HALF = 1 << (BIN_NUMBER_BITS - 1);

  logic started;
  logic [SECTORS-1:0] members;
  logic [SECTORS-1:0] considered;
  logic all_heads;
  logic [BIN_NUMBER_BITS-1:0] reference_bin;
  logic [SECTORS-1:0] first_member;
  logic [SECTORS-1:0] same_bin;
  logic matched;
  logic [SECTORS-1:0][SECTORS-1:0] older;
  logic [SECTORS-1:0] oldest;
  logic [SECTORS-1:0] drop;
  logic [SECTORS-1:0] slice_clk;
  logic bin_clk;

  // MEMBERSHIP
  // The set of live sectors is frozen at the first pop after reset. A sector that starts later counts its bins
  // from another start marker and would never match, so it waits for the next reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      members <= '0;
    end else if (!started) begin
      started <= |pop;
      members <= live;
    end
  end

  assign considered = started ? members : live;
  assign all_heads = (|considered) && ((head_valid | ~considered) == '1);

  // BIN COMPARE
  always_comb begin
    first_member = '0;
    reference_bin = '0;
    for (int s = SECTORS - 1; s >= 0; s--) begin
      if (considered[s]) begin
        first_member = '0;
        first_member[s] = 1'b1;
        reference_bin = head_bin[s];
      end
    end
  end

  for (genvar s = 0; s < SECTORS; s++) begin : g_compare
    assign same_bin[s] = !considered[s] || head_bin[s] == reference_bin;

    for (genvar t = 0; t < SECTORS; t++) begin : g_older
      logic [BIN_NUMBER_BITS-1:0] distance;
      assign distance = head_bin[t] - head_bin[s];
      assign older[s][t] = distance != '0 && distance < BIN_NUMBER_BITS'(BIN_HALF);
    end
  end

  assign matched = all_heads && same_bin == '1;

  // OLDEST HEAD
  // Heads more than half the bin range apart have no oldest one, so the first member's head goes instead.
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      oldest[s] = considered[s];
      for (int t = 0; t < SECTORS; t++) begin
        if (considered[t] && older[t][s]) begin
          oldest[s] = 1'b0;
        end
      end
    end
  end

  assign drop = oldest != '0 ? oldest : first_member;

  // POP
  assign bin_pop = matched && room && advance;

  always_comb begin
    pop = '0;
    if (bin_pop) begin
      pop = considered;
    end else if (all_heads && !matched) begin
      pop = drop;
    end
  end

  // ALIGNED REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (advance) begin
      valid <= bin_pop;
    end
  end

  tpg_clock_gate u_bin_gate (
    .clk(clk),
    .enable(bin_pop),
    .test_enable(test_enable),
    .gated_clk(bin_clk)
  );

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
    end else begin
      bin <= reference_bin;
    end
  end

  // A slice that is not considered is never loaded and keeps the zeros of reset.
  for (genvar s = 0; s < SECTORS; s++) begin : g_slice
    tpg_clock_gate u_gate (
      .clk(clk),
      .enable(bin_pop && considered[s]),
      .test_enable(test_enable),
      .gated_clk(slice_clk[s])
    );

    logic [MULT_BITS-1:0] mult;
    logic [VOTE_BITS*CANDIDATES-1:0] votes;

    always_ff @(posedge slice_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        mult <= '0;
        votes <= '0;
      end else begin
        mult <= head_mult[s];
        votes <= head_votes[s];
      end
    end

    assign sector_mult[s] = mult;
    assign sector_votes[s] = votes;
  end

endmodule
