// Sector partition: four hit links merged, binned and voted into results.
module tpg_sector
  import tpg_pkg::*;
(
  // LINKS 0 AND 1 (with 2 and 3 below, by pin order)
  input  logic [LINKS-1:0] link_valid,
  input  logic [LINKS*WORD_BITS-1:0] link_data,
  output logic [LINKS-1:0] link_ready,

  // RESULTS
  output logic res_valid,
  output logic [RESULT_BITS-1:0] res_data,
  input  logic res_credit,
  output logic res_live,

  // CONFIGURATION FOR THE TOP
  output logic cfg_valid,
  output logic [CFG_BITS-1:0] cfg_data,
  input  logic cfg_credit,

  // BIST BUS
  input  logic bist_mode,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic bist_port,
  input  logic [ENTRY_BITS-1:0] bist_addr,
  input  logic bist_data,
  output logic [3:0] bist_fail,

  // CLOCK AND RESET
  input  logic clk,
  input  logic rst_n,

  // TEST
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SECTOR_CHAINS-1:0] scan_in,
  output logic [SECTOR_CHAINS-1:0] scan_out
);

endmodule
