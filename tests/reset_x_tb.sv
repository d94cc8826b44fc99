// Four-state power-up of the top: no unknown control output after reset, idle and with traffic.
`timescale 1ns/1ps

module reset_x_tb;

  import tpg_pkg::*;

  localparam real PERIOD_NS = 7.2727;
  localparam int ALL_LINKS = SECTORS * LINKS;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 800;
  localparam int CHANNELS = 16;             // configured channels of each sector
  localparam logic [TIME_BITS-1:0] EARLY_TIME = 21'd500;
  localparam logic [TIME_BITS-1:0] START_TIME = 21'd2000;

  // DESIGN PINS
  logic clk;
  logic rst_n;
  logic [ALL_LINKS-1:0] hit_valid;
  logic [ALL_LINKS*WORD_BITS-1:0] hit_data;
  logic [ALL_LINKS-1:0] hit_ready;
  logic prim_ready;
  logic prim_valid;
  logic [PRIM_BITS-1:0] prim_data;
  logic mbist_mode;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;
  logic [MACRO_ID_BITS-1:0] mbist_fail_macro;
  logic [ENTRY_BITS-1:0] mbist_fail_addr;
  logic test_mode;
  logic scan_en;
  logic [ALL_CHAINS-1:0] scan_in;
  logic [ALL_CHAINS-1:0] scan_out;

  tpg_top dut (
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_ready(hit_ready),
    .clk(clk),
    .rst_n(rst_n),
    .prim_ready(prim_ready),
    .prim_valid(prim_valid),
    .prim_data(prim_data),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_macro(mbist_fail_macro),
    .mbist_fail_addr(mbist_fail_addr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  // LINK WORDS
  function automatic logic [31:0] marker(input logic start, input logic [TIME_BITS-1:0] stamp);
    return {TYPE_MARKER, start, 8'd0, stamp};
  endfunction

  function automatic logic [31:0] hit(input logic [CHANNEL_BITS-1:0] channel, input logic [TIME_BITS-1:0] stamp);
    return {TYPE_HIT, channel, stamp};
  endfunction

  function automatic logic [31:0] header(input logic [3:0] target, input logic [9:0] address);
    return {TYPE_HEADER, target, address, 16'd0};
  endfunction

  function automatic logic [31:0] data(input logic [15:0] payload);
    return {TYPE_DATA, 14'd0, payload};
  endfunction

  // CONFIGURATION QUEUES
  // Every sector loads the offset and mask of its first channels through its own links, and the sixteen links
  // share the 32 ring centre entries of page 0, so every table read in the run returns a written entry.
  logic [31:0] queue [ALL_LINKS][$];

  initial begin
    int link;
    logic [31:0] mask;
    for (int s = 0; s < SECTORS; s++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        link = LINKS * s + channel % LINKS;
        mask = 32'h1 << channel | 32'h8000_0000 >> (2 * channel);
        queue[link].push_back(header(TARGET_OFFSET, 10'(channel)));
        queue[link].push_back(data(16'(20 * channel)));
        queue[link].push_back(marker(1'b0, EARLY_TIME));
        queue[link].push_back(header(TARGET_MASK, 10'(channel)));
        queue[link].push_back(data(mask[15:0]));
        queue[link].push_back(data(mask[31:16]));
        queue[link].push_back(marker(1'b0, EARLY_TIME));
      end
    end
    for (int entry = 0; entry < CANDIDATES; entry++) begin
      link = entry % ALL_LINKS;
      queue[link].push_back(header(TARGET_RING_TABLE, 10'(entry)));
      queue[link].push_back(data(16'(100 + entry)));
      queue[link].push_back(data(16'(200 + entry)));
      queue[link].push_back(data(16'(300 + entry)));
      queue[link].push_back(marker(1'b0, EARLY_TIME));
    end
  end

  // INPUTS LEFT UNKNOWN
  // A run with +undriven=NAME keeps that input at X throughout, to see the check fail.
  string undriven = "";

  initial begin
    void'($value$plusargs("undriven=%s", undriven));
  end

  function automatic logic defined(input string name, input logic value);
    return undriven == name ? 1'bx : value;
  endfunction

  // PARTITION PORTS
  // The top's nets between the levels are read at the partitions' ports, whose names a netlist keeps.
  logic [SECTORS-1:0] res_valid;
  logic [SECTORS-1:0][RESULT_BITS-1:0] res_data;
  logic [SECTORS-1:0] res_live;
  logic [SECTORS-1:0] res_credit;
  logic [SECTORS-1:0] cfg_valid;
  logic [SECTORS-1:0][CFG_BITS-1:0] cfg_data;
  logic [SECTORS-1:0] cfg_credit;
  logic [ALL_LINKS-1:0] link_ready;
  logic [SECTORS-1:0][3:0] bist_fail;

  `define PARTITION_PORTS(s) \
    assign res_valid[s] = dut.u_sector``s.res_valid; \
    assign res_data[s] = dut.u_sector``s.res_data; \
    assign res_live[s] = dut.u_sector``s.res_live; \
    assign res_credit[s] = dut.u_sector``s.res_credit; \
    assign cfg_valid[s] = dut.u_sector``s.cfg_valid; \
    assign cfg_data[s] = dut.u_sector``s.cfg_data; \
    assign cfg_credit[s] = dut.u_sector``s.cfg_credit; \
    assign link_ready[LINKS*s +: LINKS] = dut.u_sector``s.link_ready; \
    assign bist_fail[s] = dut.u_sector``s.bist_fail;

  `PARTITION_PORTS(0)
  `PARTITION_PORTS(1)
  `PARTITION_PORTS(2)
  `PARTITION_PORTS(3)

  // CHECKS
  longint cycle = 0;
  longint released = -1;                    // cycle of the reset release
  logic in_reset = 1'b0;
  int errors = 0;
  int results = 0;
  int writes = 0;
  int primitives = 0;

  task automatic unknown(input string name, input logic [1023:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        if (errors < 20) begin
          $error("cycle %0d after release: %s bit %0d is %b", cycle - released, name, i, value[i]);
        end
        errors++;
        return;
      end
    end
  endtask

  always @(negedge clk) begin
    if (in_reset && (hit_ready !== '0 || prim_valid !== 1'b0 || res_valid !== '0 || cfg_valid !== '0)) begin
      $error("a ready or valid is not low in reset: hit_ready %h prim_valid %b res_valid %b cfg_valid %b",
             hit_ready, prim_valid, res_valid, cfg_valid);
      errors++;
    end
    if (released >= 0) begin
      unknown("hit_ready", hit_ready, ALL_LINKS);
      unknown("prim_valid", prim_valid, 1);
      unknown("mbist_done", mbist_done, 1);
      unknown("mbist_fail", mbist_fail, 1);
      unknown("mbist_fail_macro", mbist_fail_macro, MACRO_ID_BITS);
      unknown("mbist_fail_addr", mbist_fail_addr, ENTRY_BITS);
      unknown("scan_out", scan_out, ALL_CHAINS);
      unknown("res_valid", res_valid, SECTORS);
      unknown("res_live", res_live, SECTORS);
      unknown("res_credit", res_credit, SECTORS);
      unknown("cfg_valid", cfg_valid, SECTORS);
      unknown("cfg_credit", cfg_credit, SECTORS);
      unknown("link_ready", link_ready, ALL_LINKS);
      unknown("bist_fail", bist_fail, 4 * SECTORS);

      // Data only while its valid is high
      if (prim_valid === 1'b1) begin
        unknown("prim_data", prim_data, PRIM_BITS);
        primitives++;
      end
      for (int s = 0; s < SECTORS; s++) begin
        if (res_valid[s] === 1'b1) begin
          unknown($sformatf("res_data[%0d]", s), res_data[s], RESULT_BITS);
          results++;
        end
        if (cfg_valid[s] === 1'b1) begin
          unknown($sformatf("cfg_data[%0d]", s), cfg_data[s], CFG_BITS);
          writes++;
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TRAFFIC
  logic go = 1'b0;
  logic [TIME_BITS-1:0] now;
  longint go_cycle;
  logic [ALL_LINKS-1:0] started = '0;

  // Link time runs at 800/11 units a cycle, as the TDC clock does against the sector clock.
  assign now = go ? TIME_BITS'(START_TIME + ((cycle - go_cycle) * 800) / 11) : EARLY_TIME;

  function automatic logic [31:0] next_word(input int link);
    if (queue[link].size() > 0) begin
      return queue[link].pop_front();
    end
    if (!go) begin
      return marker(1'b0, EARLY_TIME);
    end
    if (!started[link]) begin
      started[link] = 1'b1;
      return marker(1'b1, START_TIME);
    end
    if ($urandom_range(3) == 0) begin
      int channel = $urandom_range(CHANNELS - 1);
      return hit(CHANNEL_BITS'(channel), now);
    end
    return marker(1'b0, now);
  endfunction

  logic traffic = 1'b0;

  // A word stays on the link until it is taken.
  always @(posedge clk) begin
    if (traffic) begin
      for (int link = 0; link < ALL_LINKS; link++) begin
        if (!hit_valid[link] || hit_ready[link]) begin
          hit_valid[link] <= defined("hit_valid", 1'b1);
          hit_data[WORD_BITS*link +: WORD_BITS] <= next_word(link);
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int queued;

    // Power-up with every input unknown
    rst_n = 1'bx;
    hit_valid = 'x;
    hit_data = 'x;
    prim_ready = 1'bx;
    mbist_mode = 1'bx;
    mbist_start = 1'bx;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    repeat (3) @(negedge clk);

    // A two-state simulator would pass every check below.
    if (!$isunknown({hit_ready, prim_valid})) begin
      $error("hit_ready and prim_valid are known before reset, so the run is not four-state");
      errors++;
    end

    // Reset with defined inputs
    rst_n = defined("rst_n", 1'b0);
    hit_valid = {ALL_LINKS{defined("hit_valid", 1'b0)}};
    hit_data = '0;
    prim_ready = defined("prim_ready", 1'b1);
    mbist_mode = defined("mbist_mode", 1'b0);
    mbist_start = defined("mbist_start", 1'b0);
    test_mode = defined("test_mode", 1'b0);
    scan_en = defined("scan_en", 1'b0);
    scan_in = '0;
    @(negedge clk);
    in_reset = 1'b1;
    repeat (RESET_CYCLES - 1) @(negedge clk);
    in_reset = 1'b0;
    rst_n = defined("rst_n", 1'b1);
    released = cycle;

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk);

    // Configuration, then start markers and traffic
    traffic = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 1000; wait_cycles++) begin
      @(negedge clk);
      queued = 0;
      for (int link = 0; link < ALL_LINKS; link++) begin
        queued += queue[link].size();
      end
      if (queued == 0) begin
        break;
      end
    end
    if (queued > 0) begin
      $error("%0d configuration words still queued after 1000 cycles", queued);
      errors++;
    end
    repeat (20) @(negedge clk);
    go_cycle = cycle;
    go = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);

    $display("RESET X: %0d cycles checked after release, %0d results, %0d writes for the top, %0d primitive cycles",
             cycle - released, results, writes, primitives);
    if (results == 0 || writes == 0 || primitives == 0) begin
      $error("traffic reached no result, top write or primitive");
      errors++;
    end
    if (errors > 0) begin
      $display("RESET X FAIL: %0d unknown values", errors);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
