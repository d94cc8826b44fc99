// Ring centre table: centre x, centre y and radius of every candidate, by page.
module top_ring_table
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic sram_rst_n,                  // read data register, kept out of the MBIST hold
  input  logic test_enable,

  // BIN READ
  input  logic read,
  input  logic [PAGE_BITS-1:0] page,
  input  logic [$clog2(CANDIDATES)-1:0] candidate,
  output logic [CFG_PAYLOAD_BITS-1:0] entry,

  // CONFIGURATION WRITE
  input  logic write,
  input  logic [ENTRY_BITS-1:0] write_addr,
  input  logic [CFG_PAYLOAD_BITS-1:0] write_data,

  // BIST
  input  logic bist_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [ENTRY_BITS-1:0] bist_addr,
  input  logic [CFG_PAYLOAD_BITS-1:0] bist_din
);

  logic [ENTRY_BITS-1:0] addr;

  // PORT
  // A configuration write owns the port, and the pipeline holds the bin's read until the next cycle.
  assign addr = write ? write_addr : ENTRY_BITS'({page, candidate});

  tpg_sram_1p_256x48 u_sram (
    .clk(clk),
    .rst_n(sram_rst_n),
    .test_enable(test_enable),
    .read(read && !write),
    .write(write),
    .addr(addr),
    .din(write_data),
    .dout_q(entry),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

endmodule
