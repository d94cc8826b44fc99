// Two-flop synchronizer for the release of an active-low reset.
module tpg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic hold = 1'b0,                 // synchronous hold in reset
  output logic rst_sync_n
);

  logic [1:0] stages;

  // The hold clears the stages on the clock, so the asynchronous path stays free of logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else if (hold) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan takes the reset straight from the pin.
  assign rst_sync_n = test_mode ? rst_n : stages[1];

endmodule
