// One invariant of the design, checked on every clock edge out of reset in the project's own runs.
module invariant #(
  parameter string NAME = "invariant"
) (
  input  logic clk,
  input  logic rst_n,
  input  logic holds
);

  // FIRST RESET
  // The synchronized reset is high or unknown from the start until the first reset reaches it, over registers
  // that hold no value yet, so nothing is judged before a reset has been seen.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen) begin
      assert (holds)
        else $error("%s does not hold in %m", NAME);
    end
  end

endmodule
