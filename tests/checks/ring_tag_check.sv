// Tags at the vote add stage lie inside the open bins, and the slot enables follow them.
module ring_tag_check
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] in_bin,
  input  logic [1:0] late,
  input  logic [1:0][2:0] tag,
  input  logic [2:0] oldest,
  input  logic [1:0][OPEN_BINS-1:0] vote_enable,
  input  logic [1:0][OPEN_BINS-1:0] late_enable,
  input  logic add_token,
  input  logic [OPEN_BINS-1:0] closing
);

  logic [1:0] add_in_bin;
  logic [1:0] add_late;
  logic [1:0][2:0] add_tag;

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
      add_in_bin <= '0;
      add_late <= '0;
      add_tag <= '0;
    end else begin
      add_in_bin <= in_bin;
      add_late <= late;
      add_tag <= tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && reset_seen) begin
      for (int lane = 0; lane < 2; lane++) begin
        assert (!((add_in_bin[lane] || add_late[lane]) && 3'(add_tag[lane] - oldest) >= 3'(OPEN_BINS)))
          else $error("lane %0d tag outside the open bins in %m", lane);
        assert (vote_enable[lane] == (add_in_bin[lane] ? OPEN_BINS'(1) << add_tag[lane][1:0] : '0))
          else $error("lane %0d vote enables do not follow its tag in %m", lane);
        assert (late_enable[lane] == (add_late[lane] ? OPEN_BINS'(1) << add_tag[lane][1:0] : '0))
          else $error("lane %0d late enables do not follow its tag in %m", lane);
      end
      assert (closing == (add_token ? OPEN_BINS'(1) << oldest[1:0] : '0))
        else $error("closing slot does not follow the token in %m");
    end
  end

endmodule
