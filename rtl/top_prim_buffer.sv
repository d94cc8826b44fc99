// Primitive buffer: a 256-entry SRAM FIFO read ahead into a two-entry output register.
module top_prim_buffer
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sram_rst_n,                  // read data register, kept out of the MBIST hold
  input  logic test_enable,

  // NEW PRIMITIVES
  input  logic in_valid,
  input  logic [PRIM_BITS-1:0] in_data,

  // ROOM FOR BINS IN FLIGHT
  input  logic bin_pop,
  input  logic discard,
  output logic room,

  // OUTPUT PORT
  input  logic prim_ready,
  output logic prim_valid,
  output logic [PRIM_BITS-1:0] prim_data,

  // BIST
  input  logic bist_enable,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [ENTRY_BITS-1:0] bist_addr,
  input  logic [PRIM_BITS-1:0] bist_din,
  output logic [PRIM_BITS-1:0] read_data
);

  localparam int ENTRIES = 1 << ENTRY_BITS;
  localparam int COUNT_BITS = ENTRY_BITS + 1;

  // The second output entry cannot take a new primitive while older ones wait in the SRAM, so the room
  // counts the SRAM and one output entry. With 258 a run of writes could meet a full SRAM.
  localparam int CAPACITY = ENTRIES + 1;

  logic [ENTRY_BITS-1:0] write_pointer;
  logic [ENTRY_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] stored;
  logic read_1;                             // read issued in the previous cycle
  logic read_2;                             // read data in the SRAM's register
  logic [1:0] out_valid;
  logic [1:0][PRIM_BITS-1:0] out_data;
  logic [1:0] out_clk;
  logic [COUNT_BITS-1:0] room_count;
  logic taken;
  logic bypass;
  logic write;
  logic read;
  logic incoming;
  logic [PRIM_BITS-1:0] incoming_data;
  logic drain;
  logic head_moves;
  logic [1:0] load;

  // PORT ARBITRATION
  // A write has priority over a read, and only an empty SRAM with no read in flight is bypassed.
  assign bypass = in_valid && stored == '0 && !read_1 && !read_2 && !out_valid[1];
  assign write = in_valid && !bypass;
  assign read = !write && stored != '0 && 3'(out_valid[0]) + 3'(out_valid[1]) + 3'(read_1) + 3'(read_2) < 3'd2;

  tpg_sram_1p_256x64 u_sram (
    .clk(clk),
    .rst_n(sram_rst_n),
    .test_enable(test_enable),
    .read(read),
    .write(write),
    .addr(write ? write_pointer : read_pointer),
    .din(in_data),
    .dout_q(read_data),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      stored <= stored + COUNT_BITS'(write) - COUNT_BITS'(read);
      read_1 <= read;
      read_2 <= read_1;
    end
  end

  // POINTERS
  // Each pointer moves at most once a bin, so each sits behind a gate of its own.
  logic write_clk;
  logic read_clk;

  tpg_clock_gate u_write_gate (
    .clk(clk),
    .enable(write),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  tpg_clock_gate u_read_gate (
    .clk(clk),
    .enable(read),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // OUTPUT REGISTER
  assign incoming = bypass || read_2;
  assign incoming_data = read_2 ? read_data : in_data;
  assign drain = out_valid[0] && prim_ready;
  assign head_moves = !out_valid[0] || drain;

  assign load[0] = head_moves && (out_valid[1] || incoming);
  assign load[1] = incoming && (out_valid[1] ? drain : !head_moves);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid[0] <= head_moves ? out_valid[1] || incoming : 1'b1;
      out_valid[1] <= out_valid[1] ? !drain || incoming : !head_moves && incoming;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_out
    tpg_clock_gate u_gate (
      .clk(clk),
      .enable(load[i]),
      .test_enable(test_enable),
      .gated_clk(out_clk[i])
    );
  end

  always_ff @(posedge out_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      out_data[0] <= '0;
    end else begin
      out_data[0] <= out_valid[1] ? out_data[1] : incoming_data;
    end
  end

  always_ff @(posedge out_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      out_data[1] <= '0;
    end else begin
      out_data[1] <= incoming_data;
    end
  end

  assign prim_valid = out_valid[0];
  assign prim_data = out_data[0];

  // ROOM
  // A primitive taken at the port frees its place one cycle late, which only delays the next pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_count <= COUNT_BITS'(CAPACITY);
      taken <= 1'b0;
    end else begin
      room_count <= room_count - COUNT_BITS'(bin_pop) + COUNT_BITS'(taken) + COUNT_BITS'(discard);
      taken <= drain;
    end
  end

  assign room = room_count != '0;

endmodule
