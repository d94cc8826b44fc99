// BIST bus of the sector: pin registers, macro BIST pins and read compare.
module sector_bist
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // PORT
  input  logic bist_mode,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic bist_port,
  input  logic [ENTRY_BITS-1:0] bist_addr,
  input  logic bist_data,
  output logic [3:0] bist_fail,

  // FUNCTIONAL RESET HOLD
  output logic mode,

  // MACRO BIST PINS
  output logic macro_enable,
  output logic macro_a_write,
  output logic macro_a_read,
  output logic macro_b_write,
  output logic macro_b_read,
  output logic [ENTRY_BITS-1:0] macro_addr,
  output logic macro_data,

  // READ DATA REGISTERS, INDEXED BY PARITY
  input  logic [1:0][15:0] offset_a,
  input  logic [1:0][15:0] offset_b,
  input  logic [1:0][31:0] mask_a,
  input  logic [1:0][31:0] mask_b
);

  // MODE REGISTER
  // No reset, so that a reset of rst_n with bist_mode high never lets the functional logic run.
  always_ff @(posedge clk) begin
    mode <= bist_mode;
  end

  // CLOCK GATE
  // The bus keeps its clock after the mode falls until every register is idle. A stale BIST enable would
  // otherwise stay on the macros.
  logic bist_clock;
  logic active;
  logic write_q;
  logic read_q;
  logic port_q;
  logic [1:0] read_delay;
  logic [1:0] port_delay;
  logic [1:0] data_delay;

  assign active = mode || macro_enable || write_q || read_q || read_delay != 2'b00 || bist_fail != 4'b0000;

  tpg_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .test_enable(test_enable),
    .gated_clk(bist_clock)
  );

  // PIN REGISTERS
  always_ff @(posedge bist_clock or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      port_q <= 1'b0;
      macro_addr <= '0;
      macro_data <= 1'b0;
    end else begin
      macro_enable <= bist_enable;
      write_q <= bist_write;
      read_q <= bist_read;
      port_q <= bist_port;
      macro_addr <= bist_addr;
      macro_data <= bist_data;
    end
  end

  assign macro_a_write = write_q && !port_q;
  assign macro_a_read = read_q && !port_q;
  assign macro_b_write = write_q && port_q;
  assign macro_b_read = read_q && port_q;

  // COMPARE
  // Read data reaches the wrapper registers two cycles after the pin registers.
  logic [3:0] mismatch;
  logic expected;
  logic from_b;

  assign expected = data_delay[1];
  assign from_b = port_delay[1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      mismatch[bank] = from_b ? offset_b[bank] != {16{expected}} : offset_a[bank] != {16{expected}};
      mismatch[2 + bank] = from_b ? mask_b[bank] != {32{expected}} : mask_a[bank] != {32{expected}};
    end
  end

  always_ff @(posedge bist_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      port_delay <= '0;
      data_delay <= '0;
      bist_fail <= '0;
    end else begin
      read_delay <= {read_delay[0], read_q};
      port_delay <= {port_delay[0], port_q};
      data_delay <= {data_delay[0], macro_data};
      bist_fail <= mismatch & {4{read_delay[1]}};
    end
  end

endmodule
