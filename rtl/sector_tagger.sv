// Time correction and bin tag of the hits of one lane.
module sector_tagger
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // LANE AT THE READ DATA REGISTERS
  input  logic valid,
  input  logic parity,
  input  logic [TIME_BITS-1:0] hit_distance,       // time less the oldest bin's start
  input  logic [2:0] oldest_index,
  input  logic [1:0][15:0] offset,
  input  logic [1:0][31:0] mask,

  // TAGGED HIT
  output logic in_bin,
  output logic late,
  output logic [2:0] tag,                   // ring index with wrap bit
  output logic [CANDIDATES-1:0] votes
);

  // PARITY SELECT
  logic [15:0] channel_offset;
  logic [CANDIDATES-1:0] channel_mask;

  assign channel_offset = offset[parity];
  assign channel_mask = mask[parity][CANDIDATES-1:0];

  // DISTANCE FROM THE OLDEST BIN
  logic [TIME_BITS-1:0] distance;
  logic before_ring;
  logic [1:0] bin;

  assign distance = hit_distance - TIME_BITS'(channel_offset);
  assign before_ring = distance[TIME_BITS-1];

  always_comb begin
    if (distance[9:0] >= 10'(3 * BIN_WIDTH)) begin
      bin = 2'd3;
    end else if (distance[9:0] >= 10'(2 * BIN_WIDTH)) begin
      bin = 2'd2;
    end else if (distance[9:0] >= 10'(BIN_WIDTH)) begin
      bin = 2'd1;
    end else begin
      bin = 2'd0;
    end
  end

  // TAG REGISTER
  // A late hit is tagged with the oldest bin, whose late count it goes to.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_bin <= 1'b0;
      late <= 1'b0;
      tag <= '0;
      votes <= '0;
    end else begin
      in_bin <= valid && !before_ring;
      late <= valid && before_ring;
      tag <= before_ring ? oldest_index : oldest_index + {1'b0, bin};
      votes <= channel_mask;
    end
  end

  // HAZARDS
  // The merge issues only hits before the end of the newest open bin.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(valid && !before_ring && distance >= TIME_BITS'(OPEN_BINS * BIN_WIDTH)));
    end
  end

endmodule
