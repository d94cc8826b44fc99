// Single-port 256x64 SRAM with registered read data.
module tpg_sram_1p_256x64 (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // FUNCTIONAL PORT
  input  logic read,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [63:0] din,
  output logic [63:0] dout_q,

  // BIST
  input  logic bist_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [7:0] bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] dout;
  logic loaded;
  logic read_clk;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read | write),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_write | bist_read),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({64{1'b1}})
  );

  // READ DATA REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= bist_enable ? bist_read : read;
    end
  end

  tpg_clock_gate u_gate (
    .clk(clk),
    .enable(loaded),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  // The flops take the macro pins directly, with no logic between.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= dout;
    end
  end

endmodule
