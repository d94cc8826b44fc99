// BIST enable rule at one SRAM wrapper, checked in the project's own runs.
module sram_enable_rule (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_enable,
  input  logic access
);

  logic [1:0] enable_history;
  logic [1:0] access_history;
  logic enable_changed;
  logic enable_changed_recently;

  assign enable_changed = bist_enable != enable_history[0];
  assign enable_changed_recently = enable_history[1] != enable_history[0];

  // FIRST RESET
  // The synchronized reset is high or unknown from the start until the first reset reaches it, over registers
  // that hold no value yet, so nothing is judged before a reset has been seen.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_history <= 2'b00;
      access_history <= 2'b00;
    end else begin
      enable_history <= {enable_history[0], bist_enable};
      access_history <= {access_history[0], access};
    end
  end

  // BIST_EN may change only with two idle cycles on each side.
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen) begin
      assert (!(enable_changed && (access || access_history != 2'b00)))
        else $error("SRAM access next to a BIST enable change in %m");
      assert (!(enable_changed_recently && access))
        else $error("SRAM access in the cycle after a BIST enable change in %m");
    end
  end

endmodule
