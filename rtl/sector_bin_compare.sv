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

  // Synthesis builds a compare as a chain where its estimate shows time to spare, and the estimate does not see
  // the wires of this stage. Each compare is therefore written in groups of four bits that are joined from the top.
  function automatic logic below(input logic [15:0] a, input logic [15:0] b);
    logic result;
    result = 1'b0;
    for (int group = 0; group < 4; group++) begin
      if (a[4*group +: 4] != b[4*group +: 4]) begin
        result = a[4*group +: 4] < b[4*group +: 4];
      end
    end
    return result;
  endfunction

  // OLDEST BIN
  // The offset has 16 bits, so the difference is negative when the time is, or when its bits 19:16 are zero
  // and its low half lies below the offset.
  assign before_ring = hit_distance[TIME_BITS-1]
    ^ (hit_distance[TIME_BITS-2:16] == '0 && below(hit_distance[15:0], offset));

  // LATER BINS
  // Inside the ring the corrected distance less the start of a later bin lies within 1000 of zero, so its sign
  // needs only the low bits, which do not depend on the high bits of the offset.
  localparam int LOW_BITS = BIN_DISTANCE_BITS - 1;

  always_comb begin
    for (int bin = 1; bin < OPEN_BINS; bin++) begin
      logic sign;
      sign = bin_distance[bin][LOW_BITS] ^ offset[LOW_BITS]
        ^ below(16'(bin_distance[bin][LOW_BITS-1:0]), 16'(offset[LOW_BITS-1:0]));
      reached[bin] = !sign;
    end
  end

endmodule
