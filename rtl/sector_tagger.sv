// Time correction and bin tag of the hits of one lane.
module sector_tagger
  import tpg_pkg::*;
#(
  parameter int BIN_DISTANCE_BITS = $clog2(OPEN_BINS * BIN_WIDTH) + 1
) (
  input  logic clk,
  input  logic rst_n,

  // LANE AT THE READ DATA REGISTERS
  input  logic valid,
  input  logic offset_parity,
  input  logic mask_parity,
  input  logic [TIME_BITS-1:0] hit_distance,       // time less the oldest bin's start
  input  logic [OPEN_BINS-1:1][BIN_DISTANCE_BITS-1:0] bin_distance,   // less the start of each later bin
  input  logic [OPEN_BINS-1:0][2:0] bin_index,
  input  logic [1:0][15:0] offset,              // bit 15 disables the channel (release 2.2)
  input  logic [1:0][31:0] mask,

  // TAGGED HIT, FORMED BEHIND THE STAGE'S REGISTERS
  output logic in_bin,
  output logic late,
  output logic [2:0] tag,                   // ring index with wrap bit
  output logic [CANDIDATES-1:0] votes
);

  // BIN COMPARES
  // Each bank's offset has its own compare, and the parity selects only the results. The compares are kept in
  // instances of their own so that synthesis cannot share them behind a select of the offsets.
  logic [1:0] bank_before_ring;
  logic [1:0][OPEN_BINS-1:1] bank_reached;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sector_bin_compare #(
      .BIN_DISTANCE_BITS(BIN_DISTANCE_BITS)
    ) u_compare (
      .hit_distance(hit_distance),
      .bin_distance(bin_distance),
      .offset(offset[bank]),
      .before_ring(bank_before_ring[bank]),
      .reached(bank_reached[bank])
    );
  end

  // COMPARE REGISTERS
  // The stage ends at the compares, next to the offset banks. The parity picks a bank's results and the tag is
  // formed behind these registers, in the transport stage, where the wire to the counters leaves time for it.
  logic tag_valid;
  logic tag_parity;
  logic [1:0] tag_before_ring;
  logic [1:0][OPEN_BINS-1:1] tag_reached;
  logic [OPEN_BINS-1:0][2:0] tag_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_parity <= 1'b0;
      tag_before_ring <= '0;
      tag_reached <= '0;
      tag_index <= '0;
      votes <= '0;
    end else begin
      tag_valid <= valid && !offset[offset_parity][15];   // bit 15 of the entry disables the channel
      tag_parity <= offset_parity;
      tag_before_ring <= bank_before_ring;
      tag_reached <= bank_reached;
      tag_index <= bin_index;
      votes <= mask[mask_parity][CANDIDATES-1:0];
    end
  end

  // PARITY SELECT
  logic before_ring;
  logic [OPEN_BINS-1:1] reached;

  assign before_ring = tag_before_ring[tag_parity];
  assign reached = tag_reached[tag_parity];

  // BIN TAG
  // A late hit is tagged with the oldest bin, whose late count it goes to.
  always_comb begin
    tag = tag_index[0];
    for (int bin = 1; bin < OPEN_BINS; bin++) begin
      if (reached[bin] && !before_ring) begin
        tag = tag_index[bin];
      end
    end
  end

  assign in_bin = tag_valid && !before_ring;
  assign late = tag_valid && before_ring;

endmodule
