// Two-port 256x16 SRAM with registered read data on both ports.
module tpg_sram_2p_256x16 (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // FUNCTIONAL PORT A
  input  logic a_read,
  input  logic a_write,
  input  logic [7:0] a_addr,
  input  logic [15:0] a_din,
  output logic [15:0] a_dout_q,

  // FUNCTIONAL PORT B
  input  logic b_read,
  input  logic [7:0] b_addr,
  output logic [15:0] b_dout_q,

  // BIST
  input  logic bist_enable,
  input  logic bist_a_write,
  input  logic bist_a_read,
  input  logic bist_b_write,
  input  logic bist_b_read,
  input  logic [7:0] bist_addr,
  input  logic [15:0] bist_din
);

  logic [15:0] a_dout;
  logic [15:0] b_dout;
  logic a_loaded;
  logic b_loaded;
  logic a_clk;
  logic b_clk;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_read | a_write),
    .A_WEN(a_write),
    .A_REN(a_read),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_a_write | bist_a_read),
    .A_BIST_WEN(bist_a_write),
    .A_BIST_REN(bist_a_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({16{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_read),
    .B_WEN(1'b0),
    .B_REN(b_read),
    .B_ADDR(b_addr),
    .B_DIN({16{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({16{1'b0}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_enable),
    .B_BIST_MEN(bist_b_write | bist_b_read),
    .B_BIST_WEN(bist_b_write),
    .B_BIST_REN(bist_b_read),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(bist_din),
    .B_BIST_BM({16{1'b1}})
  );

  // READ DATA REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_loaded <= 1'b0;
      b_loaded <= 1'b0;
    end else begin
      a_loaded <= bist_enable ? bist_a_read : a_read;
      b_loaded <= bist_enable ? bist_b_read : b_read;
    end
  end

  tpg_clock_gate u_gate_a (
    .clk(clk),
    .enable(a_loaded),
    .test_enable(test_enable),
    .gated_clk(a_clk)
  );

  tpg_clock_gate u_gate_b (
    .clk(clk),
    .enable(b_loaded),
    .test_enable(test_enable),
    .gated_clk(b_clk)
  );

  // The flops take the macro pins directly, with no logic between.
  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout_q <= '0;
    end else begin
      a_dout_q <= a_dout;
    end
  end

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_dout_q <= '0;
    end else begin
      b_dout_q <= b_dout;
    end
  end

endmodule
