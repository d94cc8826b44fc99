// Alignment of the four sectors' results on their bin number.
module top_align
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // RESULT FIFO HEADS
  input  logic [SECTORS-1:0] live,
  input  logic [SECTORS-1:0] head_valid,
  input  logic [SECTORS-1:0][BIN_NUMBER_BITS-1:0] head_bin,
  output logic [SECTORS-1:0] pop,

  // FLOW CONTROL
  input  logic room,                        // the primitive buffer can take one more bin
  input  logic advance,                     // low while the ring table is written

  // MATCHED BIN
  output logic bin_pop,
  output logic [BIN_NUMBER_BITS-1:0] bin
);

  localparam int BIN_HALF = 1 << (BIN_NUMBER_BITS - 1);

  logic all_heads;
  logic [SECTORS-1:0][SECTORS-1:0] same;
  logic [SECTORS-1:0][SECTORS-1:0] older;
  logic matched;
  logic [SECTORS-1:0] first_live;
  logic [SECTORS-1:0] oldest;
  logic pending;
  logic pending_bin;
  logic [SECTORS-1:0] pending_pop;

  // BIN COMPARE
  assign all_heads = live != '0 && (head_valid | ~live) == '1;

  for (genvar s = 0; s < SECTORS; s++) begin : g_compare
    for (genvar t = 0; t < SECTORS; t++) begin : g_pair
      logic [BIN_NUMBER_BITS-1:0] distance;

      assign distance = head_bin[t] - head_bin[s];
      assign same[s][t] = !live[s] || !live[t] || head_bin[s] == head_bin[t];
      assign older[s][t] = distance != '0 && distance < BIN_NUMBER_BITS'(BIN_HALF);
    end
  end

  assign matched = all_heads && same == '1;

  always_comb begin
    first_live = '0;
    for (int s = SECTORS - 1; s >= 0; s--) begin
      if (live[s]) begin
        first_live = '0;
        first_live[s] = 1'b1;
      end
    end
  end

  // OLDEST HEAD
  // Heads more than half the bin range apart have no oldest one, so the first live sector's head goes instead.
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      oldest[s] = live[s];
      for (int t = 0; t < SECTORS; t++) begin
        if (live[t] && older[t][s]) begin
          oldest[s] = 1'b0;
        end
      end
    end
  end

  // DECISION
  // The decision is registered and carried out in a later cycle, so each cycle has one long wire between the
  // FIFOs and this unit. The heads cannot change while a decision waits, which gives one bin per two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_bin <= 1'b0;
      pending_pop <= '0;
    end else if (pending) begin
      pending <= !advance;
    end else if (all_heads && !matched) begin
      pending <= 1'b1;
      pending_bin <= 1'b0;
      pending_pop <= oldest != '0 ? oldest : first_live;
    end else if (matched && room) begin
      pending <= 1'b1;
      pending_bin <= 1'b1;
      pending_pop <= live;
    end
  end

  // POP
  // A table write holds the pipeline for a cycle, and the pop with it.
  assign bin_pop = pending && pending_bin && advance;
  assign pop = pending && advance ? pending_pop : '0;

  always_comb begin
    bin = '0;
    for (int s = SECTORS - 1; s >= 0; s--) begin
      if (pending_pop[s]) begin
        bin = head_bin[s];
      end
    end
  end

endmodule
