// Bin of a hit's corrected time, found by comparing one bank's offset with the lane's distances.
module sector_bin_compare
  import tpg_pkg::*;
#(
  parameter int BIN_DISTANCE_BITS = $clog2(OPEN_BINS * BIN_WIDTH) + 1
) (
  input  logic [TIME_BITS-1:0] hit_distance,       // time less the oldest bin's start
  input  logic [OPEN_BINS-1:1][BIN_DISTANCE_BITS-1:0] bin_distance,   // less the start of each later bin
  input  logic [15:0] offset,
  output logic before_ring,
  output logic [OPEN_BINS-1:1] reached      // corrected time at or past the start of each later bin
);

  // OLDEST BIN
  logic [TIME_BITS-1:0] distance;

  assign distance = hit_distance - TIME_BITS'(offset);
  assign before_ring = distance[TIME_BITS-1];

  // LATER BINS
  // Inside the ring the corrected distance less the start of a later bin lies within 1000 of zero, so its sign
  // needs only the low bits, which do not depend on the high bits of the offset.
  always_comb begin
    for (int bin = 1; bin < OPEN_BINS; bin++) begin
      logic [BIN_DISTANCE_BITS-1:0] remainder;
      remainder = bin_distance[bin] - offset[BIN_DISTANCE_BITS-1:0];
      reached[bin] = !remainder[BIN_DISTANCE_BITS-1];
    end
  end

endmodule
