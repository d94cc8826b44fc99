// Configuration writes for the top, taken from the four sectors in round robin.
module top_config
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // CONFIGURATION FIFO HEADS
  input  logic [SECTORS-1:0] head_valid,
  input  logic [SECTORS-1:0][CFG_BITS-1:0] head_data,
  output logic [SECTORS-1:0] pop,

  // RING CENTRE TABLE
  output logic table_write,
  output logic [ENTRY_BITS-1:0] table_addr,
  output logic [CFG_PAYLOAD_BITS-1:0] table_data,

  // TOP REGISTERS
  output logic [PAGE_BITS-1:0] page,
  output logic [TOP_MULT_BITS-1:0] threshold,
  output logic [SUM_BITS-1:0] vote_threshold
);

  localparam int SECTOR_BITS = $clog2(SECTORS);

  logic [SECTOR_BITS-1:0] last;
  logic [SECTOR_BITS-1:0] chosen;
  logic request_valid;
  logic [CFG_BITS-1:0] request;
  logic [TARGET_BITS-1:0] target;
  logic [CFG_ADDR_BITS-1:0] address;
  logic page_write;
  logic threshold_write;
  logic vote_threshold_write;
  logic request_clk;
  logic page_clk;
  logic threshold_clk;
  logic vote_threshold_clk;

  // ROUND ROBIN
  always_comb begin
    logic found;

    found = 1'b0;
    chosen = last;
    pop = '0;
    for (int k = 1; k <= SECTORS; k++) begin
      logic [SECTOR_BITS-1:0] s;

      s = last + SECTOR_BITS'(k);
      if (!found && head_valid[s]) begin
        found = 1'b1;
        chosen = s;
        pop[s] = 1'b1;
      end
    end
  end

  // The choice, the request and the page register drive the ring centre table's pins, so they take the reset on the
  // clock. An asynchronous clear would change the pins inside the macro's sampling window when rst_n falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= SECTOR_BITS'(SECTORS - 1);
    end else begin
      last <= chosen;
    end
  end

  // REQUEST REGISTER
  // The chosen head is registered before it is decoded, so the long wires from the FIFOs end in a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pop != '0;
    end
  end

  tpg_clock_gate u_request_gate (
    .clk(clk),
    .enable(pop != '0),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= head_data[chosen];
  end

  // DECODE
  assign target = request[CFG_BITS-1 -: TARGET_BITS];
  assign address = request[CFG_PAYLOAD_BITS +: CFG_ADDR_BITS];
  assign table_write = request_valid && target == TARGET_RING_TABLE;
  assign table_addr = address[ENTRY_BITS-1:0];
  assign table_data = request[CFG_PAYLOAD_BITS-1:0];
  assign page_write = request_valid && target == TARGET_TOP_REG && address == REG_PAGE;
  assign threshold_write = request_valid && target == TARGET_TOP_REG && address == REG_THRESHOLD;
  assign vote_threshold_write = request_valid && target == TARGET_TOP_REG && address == REG_VOTE_THRESHOLD;

  // TOP REGISTERS
  tpg_clock_gate u_page_gate (
    .clk(clk),
    .enable(page_write || !rst_n),
    .test_enable(test_enable),
    .gated_clk(page_clk)
  );

  always_ff @(posedge page_clk) begin
    if (!rst_n) begin
      page <= '0;
    end else begin
      page <= table_data[PAGE_BITS-1:0];
    end
  end

  tpg_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(threshold_write),
    .test_enable(test_enable),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= TOP_MULT_BITS'(1);
    end else begin
      threshold <= table_data[TOP_MULT_BITS-1:0];
    end
  end

  tpg_clock_gate u_vote_threshold_gate (
    .clk(clk),
    .enable(vote_threshold_write),
    .test_enable(test_enable),
    .gated_clk(vote_threshold_clk)
  );

  always_ff @(posedge vote_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_threshold <= '0;
    end else begin
      vote_threshold <= table_data[SUM_BITS-1:0];
    end
  end

endmodule
