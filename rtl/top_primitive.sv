// Primitive word from the best candidate and its ring centre table entry.
module top_primitive
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // BEST CANDIDATE, IN THE CYCLE OF ITS TABLE READ
  input  logic issue,
  input  logic [BIN_NUMBER_BITS-1:0] bin,
  input  logic [TOP_MULT_BITS-1:0] mult,
  input  logic [SUM_BITS-1:0] vote,
  input  logic [TOP_MULT_BITS-1:0] threshold,
  input  logic [SUM_BITS-1:0] vote_threshold,

  // TABLE ENTRY, TWO CYCLES LATER
  input  logic [11:0] centre_x,
  input  logic [11:0] centre_y,
  input  logic [11:0] radius,

  // PRIMITIVE
  output logic valid,
  output logic [PRIM_BITS-1:0] data,
  output logic discard                      // a bin below either threshold leaves
);

  localparam int MULT_FIELD_BITS = 8;

  logic read_valid;
  logic [BIN_NUMBER_BITS-1:0] read_bin;
  logic [TOP_MULT_BITS-1:0] read_mult;
  logic [SUM_BITS-1:0] read_vote;
  logic entry_valid;
  logic entry_pass;
  logic [BIN_NUMBER_BITS-1:0] entry_bin;
  logic [MULT_FIELD_BITS-1:0] entry_mult;
  logic [SUM_BITS-1:0] entry_vote;
  logic [MULT_FIELD_BITS-1:0] saturated_mult;
  logic read_clk;
  logic entry_clk;
  logic pack_clk;

  // TABLE READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      entry_valid <= 1'b0;
      valid <= 1'b0;
    end else begin
      read_valid <= issue;
      entry_valid <= read_valid;
      valid <= entry_valid && entry_pass;
    end
  end

  tpg_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      read_mult <= '0;
      read_vote <= '0;
    end else begin
      read_bin <= bin;
      read_mult <= mult;
      read_vote <= vote;
    end
  end

  // THRESHOLD AND SATURATION
  assign saturated_mult = read_mult > TOP_MULT_BITS'({MULT_FIELD_BITS{1'b1}}) ? '1 : read_mult[MULT_FIELD_BITS-1:0];

  tpg_clock_gate u_entry_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pass <= 1'b0;
      entry_bin <= '0;
      entry_mult <= '0;
      entry_vote <= '0;
    end else begin
      entry_pass <= read_mult >= threshold && read_vote >= vote_threshold;
      entry_bin <= read_bin;
      entry_mult <= saturated_mult;
      entry_vote <= read_vote;
    end
  end

  assign discard = entry_valid && !entry_pass;

  // PACKING
  tpg_clock_gate u_pack_gate (
    .clk(clk),
    .enable(entry_valid && entry_pass),
    .test_enable(test_enable),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else begin
      data <= {entry_bin, entry_mult, entry_vote, centre_x, centre_y, radius};
    end
  end

endmodule
