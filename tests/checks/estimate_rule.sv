// The local time estimate follows sector register 2 by the rule of Interface, Frontier and merge.
module estimate_rule
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LINKS-1:0] time_valid,
  input  logic [LINKS-1:0][TIME_BITS-1:0] word_time,
  input  logic [15:0] estimate_step,
  input  logic step_written,
  input  logic [TIME_BITS-1:0] estimate
);

  localparam logic [15:0] STEP_AT_RESET = 16'h488B;   // 800/11

  logic [TIME_BITS-1:0] expected;
  int fraction;
  logic loaded;                         // a time word has set the estimate since reset
  logic running;                        // out of reset at the edge before
  logic [15:0] step_before;
  logic written_before;
  logic [TIME_BITS-1:0] now;
  int link;
  int sum;
  int whole;

  // FIRST RESET
  // The synchronized reset is high or unknown from the start until the first reset reaches it, over registers
  // that hold no value yet, so nothing is judged before a reset has been seen.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // RULE
  // The estimate is judged only once a time word has set it, because its value before that is not specified.
  // After a difference the expected value takes the design's own, so that each departure is reported once.
  always @(posedge clk) begin
    if (rst_n !== 1'b1 || !reset_seen) begin
      loaded <= 1'b0;
      running <= 1'b0;
    end else begin
      now = expected;
      if (!running) begin
        assert (estimate_step === STEP_AT_RESET)
          else $error("register 2 is %04h after a reset, not %04h, in %m", estimate_step, STEP_AT_RESET);
      end else begin
        assert (estimate_step === step_before || written_before === 1'b1)
          else $error("register 2 changed from %04h to %04h without a write in %m", step_before, estimate_step);
      end
      if (loaded && estimate !== expected) begin
        $error("estimate %0d differs from %0d, the rule's value for register 2 %04h, in %m", estimate, expected,
               estimate_step);
        now = estimate;
      end

      // lowest link with a time word, else one step
      link = -1;
      for (int n = LINKS - 1; n >= 0; n--) begin
        if (time_valid[n] === 1'b1) begin
          link = n;
        end
      end
      if (link >= 0) begin
        expected <= word_time[link];
        fraction <= 0;
        loaded <= 1'b1;
      end else begin
        sum = fraction + int'(estimate_step[7:4]);
        whole = int'(estimate_step[15:8]);
        if (sum >= int'(estimate_step[3:0])) begin
          whole = whole + 1;
          sum = sum - int'(estimate_step[3:0]);
        end
        expected <= now + TIME_BITS'(whole);
        fraction <= step_written === 1'b1 ? 0 : sum % 16;
      end
      running <= 1'b1;
    end
    step_before <= estimate_step;
    written_before <= step_written;
  end

endmodule
