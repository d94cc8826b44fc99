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
  input  logic [1:0][15:0] offset,
  input  logic [1:0][31:0] mask,

  // TAGGED HIT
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

  // PARITY SELECT
  logic before_ring;
  logic [OPEN_BINS-1:1] reached;
  logic [CANDIDATES-1:0] channel_mask;

  assign before_ring = bank_before_ring[offset_parity];
  assign reached = bank_reached[offset_parity];
  assign channel_mask = mask[mask_parity][CANDIDATES-1:0];

  // BIN TAG
  // A late hit is tagged with the oldest bin, whose late count it goes to.
  logic [2:0] bin_tag;

  always_comb begin
    bin_tag = bin_index[0];
    for (int bin = 1; bin < OPEN_BINS; bin++) begin
      if (reached[bin] && !before_ring) begin
        bin_tag = bin_index[bin];
      end
    end
  end

  // TAG REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_bin <= 1'b0;
      late <= 1'b0;
      tag <= '0;
      votes <= '0;
    end else begin
      in_bin <= valid && !before_ring;
      late <= valid && before_ring;
      tag <= bin_tag;
      votes <= channel_mask;
    end
  end

  // HAZARDS
  // The merge issues only hits before the end of the newest open bin.
  logic [TIME_BITS-1:0] corrected;

  assign corrected = hit_distance - TIME_BITS'(offset[offset_parity]);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(valid && !before_ring && corrected >= TIME_BITS'(OPEN_BINS * BIN_WIDTH)));
    end
  end

endmodule
