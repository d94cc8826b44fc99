// Trigger primitive generator: four sector partitions and the primitive path.
module tpg_top
  import tpg_pkg::*;
(
  // HIT LINKS, index 4 * sector + link
  input  logic [SECTORS*LINKS-1:0] hit_valid,
  input  logic [SECTORS*LINKS*WORD_BITS-1:0] hit_data,
  output logic [SECTORS*LINKS-1:0] hit_ready,

  // CLOCK AND RESET
  input  logic clk,
  input  logic rst_n,

  // PRIMITIVES
  input  logic prim_ready,
  output logic prim_valid,
  output logic [PRIM_BITS-1:0] prim_data,

  // MBIST
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail,
  output logic [MACRO_ID_BITS-1:0] mbist_fail_macro,
  output logic [ENTRY_BITS-1:0] mbist_fail_addr,

  // TEST
  input  logic test_mode,
  input  logic scan_en,
  input  logic [ALL_CHAINS-1:0] scan_in,
  output logic [ALL_CHAINS-1:0] scan_out
);

endmodule
