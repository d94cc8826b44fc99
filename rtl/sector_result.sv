// Result register of the closed bins and the result port.
module sector_result
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // CLOSING BIN
  input  logic close,
  input  logic [CANDIDATES-1:0][VOTE_BITS-1:0] close_votes,
  input  logic [MULT_BITS-1:0] close_mult,
  input  logic [LATE_BITS-1:0] close_late,
  input  logic [LINKS-1:0] close_flags,
  input  logic started,

  // PORT
  output logic res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic res_credit,
  output logic res_live,

  // CREDIT TOWARD THE MERGE
  output logic credit_return
);

  // RESULT REGISTER
  logic result_clock;
  logic [BIN_NUMBER_BITS-1:0] bin_number;

  tpg_clock_gate u_gate (
    .clk(clk),
    .enable(close),
    .test_enable(test_enable),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
      bin_number <= '0;
    end else begin
      res_data <= {bin_number, close_late, close_flags, close_mult, close_votes};
      bin_number <= bin_number + 1'b1;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_live <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      res_valid <= close;
      res_live <= started;
      credit_return <= res_credit;
    end
  end

endmodule
