// Scan shift of a stitched netlist at 25 MHz with a random pattern on every chain input.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = 64;
  localparam real PERIOD_NS = 40.0;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;

  scan_shift_dut dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // SHIFT
  // Every falling edge prints scan_out as it stands and then the scan_in bits driven for the next rising edge.
  int cycles = 700;
  int seed = 1;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = {$urandom, $urandom};
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_in);
    end
    $finish;
  end

endmodule
