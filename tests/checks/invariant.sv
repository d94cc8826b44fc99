// One invariant of the design, checked on every clock edge out of reset in the project's own runs.
module invariant #(
  parameter string NAME = "invariant"
) (
  input  logic clk,
  input  logic rst_n,
  input  logic holds
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (holds)
        else $error("%s does not hold in %m", NAME);
    end
  end

endmodule
