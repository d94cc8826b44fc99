// MBIST run on the top with one stuck bit held in one SRAM array.
`timescale 1ns/1ps

module mbist_fault_tb;

  import tpg_pkg::*;

  localparam real PERIOD_NS = 7.2727;
  localparam int RESET_CYCLES = 16;         // a netlist starts from unknown state

  // DESIGN PINS
  logic clk;
  logic rst_n;
  logic mbist_mode;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;
  logic [MACRO_ID_BITS-1:0] mbist_fail_macro;
  logic [ENTRY_BITS-1:0] mbist_fail_addr;
  logic [SECTORS*LINKS-1:0] hit_ready;
  logic prim_valid;
  logic [PRIM_BITS-1:0] prim_data;
  logic [ALL_CHAINS-1:0] scan_out;

  tpg_top dut (
    .hit_valid('0),
    .hit_data('0),
    .hit_ready(hit_ready),
    .clk(clk),
    .rst_n(rst_n),
    .prim_ready(1'b1),
    .prim_valid(prim_valid),
    .prim_data(prim_data),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_macro(mbist_fail_macro),
    .mbist_fail_addr(mbist_fail_addr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // FAULT
  int macro = -1;                           // -1 for a clean run
  int address = 0;
  int column = 0;
  logic value = 1'b0;
  int limit = 10000;

  initial begin
    int stuck;
    void'($value$plusargs("macro=%d", macro));
    void'($value$plusargs("address=%d", address));
    void'($value$plusargs("bit=%d", column));
    void'($value$plusargs("limit=%d", limit));
    if ($value$plusargs("stuck=%d", stuck)) begin
      value = stuck[0];
    end
  end

  // A force cannot hold one bit of an array word, so the bit is written back into the array on every falling
  // edge. The models write on the rising edge and read on the next one, so every read sees the stuck value.
  // The case items come from the run's own folder, because the arrays' names differ between the RTL and a netlist.
  logic read_back;

  always @(negedge clk) begin
    case (macro)
      `include "mbist_fault_sites.svh"
      default: read_back = value;
    endcase
    if (macro >= 0 && read_back !== value) begin
      $error("stuck bit not held: macro %0d address %0d bit %0d reads %b", macro, address, column, read_back);
    end
  end

  // TEST
  longint started;

  initial begin
    rst_n = 1'b0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    mbist_mode = 1'b1;
    repeat (8) @(negedge clk);
    mbist_start = 1'b1;
    started = cycle;

    // The cycle counts rising edges from the first one that samples mbist_start high.
    while (mbist_fail !== 1'b1 && mbist_done !== 1'b1 && cycle - started < limit) begin
      @(negedge clk);
      if ($isunknown({mbist_done, mbist_fail})) begin
        $error("mbist_done or mbist_fail unknown at cycle %0d", cycle - started);
      end
    end

    $display("MBIST RESULT macro %0d address %0d bit %0d stuck %0d: done %b fail %b id %0d address %0d cycles %0d",
             macro, address, column, value, mbist_done, mbist_fail, mbist_fail_macro, mbist_fail_addr, cycle - started);
    if (mbist_fail !== 1'b1 && mbist_done !== 1'b1) begin
      $error("no result within %0d cycles", limit);
    end

    // The test must end with mbist_done after a fail too.
    repeat (40) @(negedge clk);
    if (mbist_done !== 1'b1) begin
      $error("mbist_done low 40 cycles after the result");
    end
    $finish;
  end

endmodule
