// Offset and vote mask banks of the sector with the address and lane registers around them.
module sector_tables
  import tpg_pkg::*;
#(
  parameter int BIN_DISTANCE_BITS = $clog2(OPEN_BINS * BIN_WIDTH) + 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic memory_rst_n,
  input  logic test_enable,

  // ISSUE FROM THE MERGE
  input  logic [1:0] lane_valid,
  input  logic [1:0][CHANNEL_BITS-1:0] lane_channel,
  input  logic [1:0][TIME_BITS-1:0] lane_time,
  input  logic close,
  input  logic [LINKS-1:0] close_flags,
  input  logic [TIME_BITS-1:0] oldest_start,
  input  logic [2:0] oldest_index,

  // TABLE WRITE
  input  logic write_valid,
  input  logic write_mask,                  // 0 offset table, 1 mask table
  input  logic [CHANNEL_BITS-1:0] write_channel,
  input  logic [31:0] write_data,

  // BIST PINS OF THE MACROS
  input  logic bist_enable,
  input  logic bist_a_write,
  input  logic bist_a_read,
  input  logic bist_b_write,
  input  logic bist_b_read,
  input  logic [ENTRY_BITS-1:0] bist_addr,
  input  logic bist_data,

  // LANES AT THE READ DATA REGISTERS
  output logic [1:0] hit_valid,
  output logic [1:0] hit_offset_parity,
  output logic [1:0] hit_mask_parity,       // a copy of its own for the mask banks, which lie apart
  output logic [1:0][TIME_BITS-1:0] hit_distance,   // time less the oldest bin's start
  output logic [1:0][OPEN_BINS-1:1][BIN_DISTANCE_BITS-1:0] hit_bin_distance,
  output logic [OPEN_BINS-1:0][2:0] hit_bin_index,
  output logic token,
  output logic [LINKS-1:0] token_flags,

  // READ DATA, INDEXED BY PARITY
  output logic [1:0][15:0] offset_a,
  output logic [1:0][15:0] offset_b,
  output logic [1:0][31:0] mask_a,
  output logic [1:0][31:0] mask_b
);

  // ADDRESS REGISTERS
  // A table write takes port A in a cycle without hits and shares the lane 0 address register.
  logic [ENTRY_BITS-1:0] offset_a_addr;
  logic [ENTRY_BITS-1:0] offset_b_addr;
  logic [ENTRY_BITS-1:0] mask_a_addr;
  logic [ENTRY_BITS-1:0] mask_b_addr;
  logic [1:0] offset_a_read;
  logic [1:0] offset_b_read;
  logic [1:0] mask_a_read;
  logic [1:0] mask_b_read;
  logic [1:0] offset_write;
  logic [1:0] mask_write;
  logic [15:0] offset_din;
  logic [31:0] mask_din;
  logic [ENTRY_BITS-1:0] port_a_entry;
  logic [1:0] lane0_bank;
  logic [1:0] lane1_bank;
  logic [1:0] write_bank;

  assign port_a_entry = write_valid ? write_channel[CHANNEL_BITS-1:1] : lane_channel[0][CHANNEL_BITS-1:1];
  assign lane0_bank = {lane_channel[0][0], !lane_channel[0][0]};
  assign lane1_bank = {lane_channel[1][0], !lane_channel[1][0]};
  assign write_bank = {write_channel[0], !write_channel[0]};

  // The registers at the macro pins take the reset on the clock, because an asynchronous clear would change the
  // pins inside the macros' sampling window whenever rst_n falls, and a write could then go astray. Only the
  // enables are cleared, and the addresses and data follow them.
  always_ff @(posedge clk) begin
    offset_a_addr <= port_a_entry;
    mask_a_addr <= port_a_entry;
    offset_b_addr <= lane_channel[1][CHANNEL_BITS-1:1];
    mask_b_addr <= lane_channel[1][CHANNEL_BITS-1:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_a_read <= '0;
      offset_b_read <= '0;
      mask_a_read <= '0;
      mask_b_read <= '0;
      offset_write <= '0;
      mask_write <= '0;
    end else begin
      offset_a_read <= lane0_bank & {2{lane_valid[0]}};
      mask_a_read <= lane0_bank & {2{lane_valid[0]}};
      offset_b_read <= lane1_bank & {2{lane_valid[1]}};
      mask_b_read <= lane1_bank & {2{lane_valid[1]}};
      offset_write <= write_bank & {2{write_valid && !write_mask}};
      mask_write <= write_bank & {2{write_valid && write_mask}};
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      offset_din <= write_data[15:0];
      mask_din <= write_data;
    end
  end

  // LANE REGISTERS, STAGES 4 AND 5
  // The lanes pass the address register and the macro's input register and meet their read data at the
  // wrapper registers. The time relative to the oldest bin is formed on the way, and from it the distance
  // to the start of each later bin and the ring index of each bin, so the tagger only compares.
  logic [1:0] issue_valid;
  logic [1:0] issue_parity;
  logic [1:0][TIME_BITS-1:0] issue_time;
  logic [TIME_BITS-1:0] issue_start;
  logic [2:0] issue_index;
  logic issue_token;
  logic [LINKS-1:0] issue_flags;
  logic [1:0] access_valid;
  logic [1:0] access_parity;
  logic [1:0][TIME_BITS-1:0] access_distance;
  logic [2:0] access_index;
  logic access_token;
  logic [LINKS-1:0] access_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_parity <= '0;
      issue_time <= '0;
      issue_start <= '0;
      issue_index <= '0;
      issue_token <= 1'b0;
      issue_flags <= '0;
      access_valid <= '0;
      access_parity <= '0;
      access_distance <= '0;
      access_index <= '0;
      access_token <= 1'b0;
      access_flags <= '0;
      hit_valid <= '0;
      hit_offset_parity <= '0;
      hit_mask_parity <= '0;
      hit_distance <= '0;
      hit_bin_distance <= '0;
      hit_bin_index <= '0;
      token <= 1'b0;
      token_flags <= '0;
    end else begin
      issue_valid <= lane_valid;
      issue_parity <= {lane_channel[1][0], lane_channel[0][0]};
      issue_time <= lane_time;
      issue_start <= oldest_start;
      issue_index <= oldest_index;
      issue_token <= close;
      issue_flags <= close_flags;
      access_valid <= issue_valid;
      access_parity <= issue_parity;
      access_distance[0] <= issue_time[0] - issue_start;
      access_distance[1] <= issue_time[1] - issue_start;
      access_index <= issue_index;
      access_token <= issue_token;
      access_flags <= issue_flags;
      hit_valid <= access_valid;
      hit_offset_parity <= access_parity;
      hit_mask_parity <= access_parity;
      hit_distance <= access_distance;
      for (int lane = 0; lane < 2; lane++) begin
        for (int bin = 1; bin < OPEN_BINS; bin++) begin
          hit_bin_distance[lane][bin] <= access_distance[lane][BIN_DISTANCE_BITS-1:0]
            - BIN_DISTANCE_BITS'(bin * BIN_WIDTH);
        end
      end
      for (int bin = 0; bin < OPEN_BINS; bin++) begin
        hit_bin_index[bin] <= access_index + 3'(bin);
      end
      token <= access_token;
      token_flags <= access_flags;
    end
  end

  // BANKS
  // Index 0 is the even bank, 1 the odd bank. BIST writes the background bit in every column.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tpg_sram_2p_256x16 u_offset (
      .clk(clk),
      .rst_n(memory_rst_n),
      .test_enable(test_enable),
      .a_read(offset_a_read[bank]),
      .a_write(offset_write[bank]),
      .a_addr(offset_a_addr),
      .a_din(offset_din),
      .a_dout_q(offset_a[bank]),
      .b_read(offset_b_read[bank]),
      .b_addr(offset_b_addr),
      .b_dout_q(offset_b[bank]),
      .bist_enable(bist_enable),
      .bist_a_write(bist_a_write),
      .bist_a_read(bist_a_read),
      .bist_b_write(bist_b_write),
      .bist_b_read(bist_b_read),
      .bist_addr(bist_addr),
      .bist_din({16{bist_data}})
    );

    tpg_sram_2p_256x32 u_mask (
      .clk(clk),
      .rst_n(memory_rst_n),
      .test_enable(test_enable),
      .a_read(mask_a_read[bank]),
      .a_write(mask_write[bank]),
      .a_addr(mask_a_addr),
      .a_din(mask_din),
      .a_dout_q(mask_a[bank]),
      .b_read(mask_b_read[bank]),
      .b_addr(mask_b_addr),
      .b_dout_q(mask_b[bank]),
      .bist_enable(bist_enable),
      .bist_a_write(bist_a_write),
      .bist_a_read(bist_a_read),
      .bist_b_write(bist_b_write),
      .bist_b_read(bist_b_read),
      .bist_addr(bist_addr),
      .bist_din({32{bist_data}})
    );
  end

endmodule
