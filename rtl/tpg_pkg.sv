// Shared sizes and word formats of the trigger primitive generator.
package tpg_pkg;

  // SIZING
  localparam int CANDIDATES = 32;           // ring centre candidates per sector

  // LINK WORDS
  localparam int LINKS = 4;                 // links per sector
  localparam int SECTORS = 4;
  localparam int WORD_BITS = 32;
  localparam int TIME_BITS = 21;            // 100 ps units, wraps every 209.7 us
  localparam int CHANNEL_BITS = 9;
  localparam int ENTRY_BITS = 8;            // table address, channel bits 29:22

  localparam logic [1:0] TYPE_HIT = 2'd0;
  localparam logic [1:0] TYPE_MARKER = 2'd1;
  localparam logic [1:0] TYPE_HEADER = 2'd2;
  localparam logic [1:0] TYPE_DATA = 2'd3;

  // BINS
  localparam int BIN_WIDTH = 250;           // 25 ns in time units
  localparam int OPEN_BINS = 4;
  localparam int CLOSE_MARGIN = 500;        // largest time offset
  localparam int BIN_NUMBER_BITS = 12;
  localparam int VOTE_BITS = 6;
  localparam int MULT_BITS = 10;
  localparam int LATE_BITS = 6;

  // SECTOR RESULT
  localparam int RESULT_BITS = BIN_NUMBER_BITS + LATE_BITS + LINKS + MULT_BITS + VOTE_BITS * CANDIDATES;
  localparam int RESULT_CREDITS = 4;        // entries of each result FIFO at the top

  // CONFIGURATION
  localparam int TARGET_BITS = 4;
  localparam int CFG_ADDR_BITS = 10;
  localparam int CFG_PAYLOAD_BITS = 48;
  localparam int CFG_BITS = TARGET_BITS + CFG_ADDR_BITS + CFG_PAYLOAD_BITS;
  localparam int CFG_CREDITS = 4;           // entries of each configuration FIFO at the top

  localparam logic [3:0] TARGET_OFFSET = 4'd0;
  localparam logic [3:0] TARGET_MASK = 4'd1;
  localparam logic [3:0] TARGET_SECTOR_REG = 4'd2;
  localparam logic [3:0] TARGET_RING_TABLE = 4'd8;
  localparam logic [3:0] TARGET_TOP_REG = 4'd9;

  localparam logic [9:0] REG_LINK_ENABLE = 10'd0;
  localparam logic [9:0] REG_WATCHDOG_LIMIT = 10'd1;
  localparam logic [9:0] REG_ESTIMATE_STEP = 10'd2;
  localparam logic [15:0] STEP_RESET = 16'h488B;     // 72 + 8/11, one period at 137.5 MHz
  localparam logic [9:0] REG_PAGE = 10'd0;
  localparam logic [9:0] REG_THRESHOLD = 10'd1;
  localparam logic [9:0] REG_VOTE_THRESHOLD = 10'd2;

  // TOP
  localparam int SUM_BITS = 8;              // per candidate over four sectors
  localparam int TOP_MULT_BITS = 12;
  localparam int PRIM_BITS = 64;
  localparam int PAGE_BITS = 3;

  // TEST
  localparam int SECTOR_CHAINS = 8;
  localparam int TOP_CHAINS = 16;
  localparam int ALL_CHAINS = SECTORS * SECTOR_CHAINS + TOP_CHAINS;
  localparam int MACROS = 18;
  localparam int MACRO_ID_BITS = 5;

endpackage
