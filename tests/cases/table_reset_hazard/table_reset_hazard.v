// Table SRAM whose write enable comes from a register cleared asynchronously by the synchronized reset.
module table_reset_hazard (clk, rst_n, test_mode, scan_en, write_request, read_request);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input write_request;
  input read_request;

  wire low;
  wire high;
  wire first_stage;
  wire second_stage;
  wire rst_function_n;
  wire write_enable;
  wire read_next;
  wire read_enable;
  wire memory_enable;

  // TIES
  sg13g2_tielo u_tie_low (.L_LO(low));
  sg13g2_tiehi u_tie_high (.L_HI(high));

  // RESET SYNCHRONIZER
  sg13g2_dfrbpq_1 \u_reset_function/stages[0]  (.D(high), .CLK(clk), .RESET_B(rst_n), .Q(first_stage));
  sg13g2_dfrbpq_1 \u_reset_function/stages[1]  (.D(first_stage), .CLK(clk), .RESET_B(rst_n), .Q(second_stage));
  sg13g2_mux2_1 \u_reset_function/test_mux  (.A0(second_stage), .A1(rst_n), .S(test_mode), .X(rst_function_n));

  // ENABLES
  // The write enable clears asynchronously, the hazard that the check must report. The read enable takes its reset
  // on the clock and must not be reported.
  sg13g2_dfrbpq_1 \u_table/write_enable  (.D(write_request), .CLK(clk), .RESET_B(rst_function_n), .Q(write_enable));
  sg13g2_and2_1 \u_table/read_gate  (.A(read_request), .B(rst_function_n), .X(read_next));
  sg13g2_dfrbpq_1 \u_table/read_enable  (.D(read_next), .CLK(clk), .RESET_B(high), .Q(read_enable));
  sg13g2_or2_1 \u_table/memory_gate  (.A(write_enable), .B(read_enable), .X(memory_enable));

  // TABLE SRAM
  RM_IHPSG13_2P_256x16_c2_bm_bist \u_table/u_macro  (
    .A_CLK(clk), .A_DLY(high), .A_MEN(memory_enable), .A_WEN(write_enable), .A_REN(read_enable),
    .A_ADDR({8{low}}), .A_DIN({16{low}}), .A_BM({16{high}}),
    .A_BIST_CLK(clk), .A_BIST_EN(low), .A_BIST_MEN(low), .A_BIST_WEN(low), .A_BIST_REN(low),
    .A_BIST_ADDR({8{low}}), .A_BIST_DIN({16{low}}), .A_BIST_BM({16{low}}),
    .B_CLK(clk), .B_DLY(high), .B_MEN(low), .B_WEN(low), .B_REN(low),
    .B_ADDR({8{low}}), .B_DIN({16{low}}), .B_BM({16{low}}),
    .B_BIST_CLK(clk), .B_BIST_EN(low), .B_BIST_MEN(low), .B_BIST_WEN(low), .B_BIST_REN(low),
    .B_BIST_ADDR({8{low}}), .B_BIST_DIN({16{low}}), .B_BIST_BM({16{low}})
  );
endmodule
