// Four-entry FIFO that returns one credit to its sender for every pop.
module top_credit_fifo #(
  parameter int WIDTH = 8,
  parameter bit CLOCKED_RESET = 1'b0        // reset taken on the clock, entries without reset
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // WRITE SIDE
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic credit,

  // READ SIDE
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = 4;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  // POINTERS
  logic [1:0] write_pointer_next;
  logic [1:0] read_pointer_next;
  logic [2:0] count_next;

  assign write_pointer_next = write_pointer + 2'(push);
  assign read_pointer_next = read_pointer + 2'(pop);
  assign count_next = count + 3'(push) - 3'(pop);

  if (CLOCKED_RESET) begin : g_clocked
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        credit <= 1'b0;
      end else begin
        write_pointer <= write_pointer_next;
        read_pointer <= read_pointer_next;
        count <= count_next;
        credit <= pop;
      end
    end
  end else begin : g_asynchronous
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        credit <= 1'b0;
      end else begin
        write_pointer <= write_pointer_next;
        read_pointer <= read_pointer_next;
        count <= count_next;
        credit <= pop;
      end
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    tpg_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    if (CLOCKED_RESET) begin : g_clocked
      always_ff @(posedge entry_clk[i]) begin
        value <= push_data;
      end
    end else begin : g_asynchronous
      always_ff @(posedge entry_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= push_data;
        end
      end
    end

    assign entries[i] = value;
  end

  // HEAD
  assign head_valid = count != 3'd0;
  assign head_data = entries[read_pointer];

endmodule
