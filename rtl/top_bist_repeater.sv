// One register stage of the BIST bus on its way to a sector and of the fail bits back.
module top_bist_repeater
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // FROM THE CONTROLLER
  input  logic mode_in,
  input  logic enable_in,
  input  logic write_in,
  input  logic read_in,
  input  logic port_in,
  input  logic [ENTRY_BITS-1:0] addr_in,
  input  logic data_in,
  output logic [3:0] fail_out,

  // TO THE SECTOR
  output logic bist_mode,
  output logic bist_enable,
  output logic bist_write,
  output logic bist_read,
  output logic bist_port,
  output logic [ENTRY_BITS-1:0] bist_addr,
  output logic bist_data,
  input  logic [3:0] bist_fail
);

  logic stage_clk;

  // MODE STAGE
  // Without a reset and on the free clock, so the mode reaches the sector through a reset of rst_n.
  always_ff @(posedge clk) begin
    bist_mode <= mode_in;
  end

  // The stage runs while either side of it is in MBIST, so the falling mode and enable pass through.
  tpg_clock_gate u_gate (
    .clk(clk),
    .enable(mode_in || bist_mode || enable_in || bist_enable),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_port <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      fail_out <= '0;
    end else begin
      bist_enable <= enable_in;
      bist_write <= write_in;
      bist_read <= read_in;
      bist_port <= port_in;
      bist_addr <= addr_in;
      bist_data <= data_in;
      fail_out <= bist_fail;
    end
  end

endmodule
