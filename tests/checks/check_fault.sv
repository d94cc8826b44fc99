// Faults forced into the design after the first reset, so that each bound checker can be seen to fail.
module check_fault (
  input  logic clk,
  input  logic rst_n
);

  string fault;
  int delay;
  logic [2:0] oldest;

  // The fault is forced in mid-traffic, a number of cycles after the first reset is released, and held only for
  // a few cycles.
  initial begin
    if (!$value$plusargs("check_fault=%s", fault)) begin
      fault = "";
    end
    if (!$value$plusargs("check_fault_cycle=%d", delay)) begin
      delay = 3000;
    end
    if (fault != "") begin
      @(negedge rst_n);
      @(posedge rst_n);
      repeat (delay) @(posedge clk);
      @(negedge clk);
      $display("FAULT %s forced", fault);
      case (fault)

        // LOST RESULT CREDIT
        "credits": begin
          force tpg_tb.dut.u_sector0.u_merge.credits = 3'd6;
          @(negedge clk);
          release tpg_tb.dut.u_sector0.u_merge.credits;
        end

        // BIST ENABLE DURING TABLE READS
        "bist_enable": begin
          force tpg_tb.dut.u_sector0.u_tables.g_bank[0].u_offset.bist_enable = 1'b1;
          repeat (4) @(negedge clk);
          release tpg_tb.dut.u_sector0.u_tables.g_bank[0].u_offset.bist_enable;
        end

        // OLDEST BIN FOUR BINS AWAY
        "oldest": begin
          oldest = tpg_tb.dut.u_sector0.u_vote_ring.oldest ^ 3'd4;
          force tpg_tb.dut.u_sector0.u_vote_ring.oldest = oldest;
          repeat (8) @(negedge clk);
          release tpg_tb.dut.u_sector0.u_vote_ring.oldest;
        end

        default: begin
          $error("unknown fault %s", fault);
        end
      endcase
    end
  end

endmodule

bind tpg_tb check_fault u_check_fault (
  .clk(clk),
  .rst_n(rst_n)
);
