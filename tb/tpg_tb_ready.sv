// Chip testbench of the runs that judge hit_ready through MBIST holds and configuration floods.

// Case folder, seen from the folder that the run starts in. A copy of the tree run from another root defines its own.
`ifndef TPG_CASES
`define TPG_CASES "tests/cases"
`endif

module tpg_tb_ready;
  import tpg_pkg::*;

  localparam int LINK_COUNT = SECTORS * LINKS;
  localparam logic [11:0] TRIGGER_EVENT = 12'd1;

  // Under a flood a sector sends a top write for every credit, which the round robin of the top returns at least
  // once in four cycles. A link's write leaves behind at most the three older writes of its sector, so within four
  // credits or 16 cycles, and the bound leaves eight more for the credit's way back.
  localparam int FLOOD_READY_LOW = 24;

  // RUN SELECTION
  string test;
  int seed;
  real period_ns;
  int ready_percent;
  longint max_cycles;
  int drain_cycles;
  int ready_low_bound;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic [LINK_COUNT-1:0] hit_valid;
  logic [LINK_COUNT*WORD_BITS-1:0] hit_data;
  logic [LINK_COUNT-1:0] hit_ready;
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

  // BENCH STATE
  logic abort;
  logic cut;
  int released_phase;
  logic ready_hold;
  logic [31:0] random_state;
  logic [LINK_COUNT-1:0] accepted;
  logic [LINK_COUNT*12-1:0] probe;
  logic [LINK_COUNT*12-1:0] trigger;
  logic [LINK_COUNT-1:0] at_barrier;
  int link_phase [LINK_COUNT];
  logic [LINK_COUNT-1:0] finished;
  int link_errors [LINK_COUNT];
  logic drained;
  int received;
  int monitor_errors;
  int latency_checks;
  int worst_hit_latency;
  int worst_close_latency;
  int errors;
  longint cycle;
  longint last_progress;
  longint words;
  longint held_words;                   // offered while MBIST holds the logic in reset
  logic in_reset;
  logic reset_done;
  logic mbist_hold;                     // the logic must be held in reset by MBIST
  int holds;
  int barrier_cycles;
  int ready_low [LINK_COUNT];           // cycles in a row with hit_ready low out of reset
  int longest_ready_low;
  int longest_link;
  longint longest_end;

  // DUT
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

  // LINK DRIVERS
  for (genvar i = 0; i < LINK_COUNT; i++) begin : g_link
    tpg_tb_link #(
      .INDEX(i)
    ) u_link (
      .clk(clk),
      .abort(abort),
      .released_phase(released_phase),
      .valid(hit_valid[i]),
      .data(hit_data[WORD_BITS*i +: WORD_BITS]),
      .ready(hit_ready[i]),
      .accepted(accepted[i]),
      .probe(probe[12*i +: 12]),
      .trigger(trigger[12*i +: 12]),
      .at_barrier(at_barrier[i]),
      .phase(link_phase[i]),
      .finished(finished[i]),
      .stream_errors(link_errors[i])
    );
  end

  // PRIMITIVE MONITOR
  tpg_tb_monitor #(
    .LINKS(LINK_COUNT)
  ) u_monitor (
    .clk(clk),
    .cut(cut),
    .in_reset(in_reset),
    .flip_exact(1'b0),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .accepted(accepted),
    .probe(probe),
    .drained(drained),
    .received(received),
    .errors(monitor_errors),
    .latency_checks(latency_checks),
    .worst_hit_latency(worst_hit_latency),
    .worst_close_latency(worst_close_latency)
  );

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.2727;
    end
    clk = 1'b0;
    forever begin
      #(period_ns * 1ns / 2.0);
      clk = ~clk;
    end
  end

  // PRIMITIVE READY
  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] mixed;

    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

  always @(posedge clk) begin
    random_state <= next_random(random_state);
    prim_ready <= reset_done && !ready_hold && (random_state % 100 < ready_percent);
  end

  // BARRIERS
  always @(posedge clk) begin
    if (&at_barrier && &hit_ready) begin
      barrier_cycles <= barrier_cycles + 1;
    end else begin
      barrier_cycles <= 0;
    end
    if (barrier_cycles >= 4 && released_phase < link_phase[0]) begin
      released_phase <= link_phase[0];
      barrier_cycles <= 0;
    end
  end

  // COUNTERS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (|accepted || (prim_valid && prim_ready) || mbist_mode || !rst_n) begin
      last_progress <= cycle;
    end
    words <= words + $countones(accepted);
    if (mbist_hold) begin
      held_words <= held_words + $countones(hit_valid);
    end
  end

  // PORT CHECKS
  assign in_reset = !rst_n || mbist_mode || !reset_done;

  always @(posedge clk) begin
    if (reset_done && !rst_n && (hit_ready != '0 || prim_valid)) begin
      error($sformatf("reset is low but hit_ready is %04h and prim_valid %b", hit_ready, prim_valid));
    end
    if (mbist_hold && (hit_ready != '0 || prim_valid)) begin
      error($sformatf("mbist_mode holds the logic in reset but hit_ready is %04h and prim_valid %b, rst_n %b",
                      hit_ready, prim_valid, rst_n));
    end
    if (reset_done && rst_n && $isunknown({hit_ready, prim_valid, mbist_done, mbist_fail})) begin
      error("a control output is unknown");
    end
    if (reset_done && rst_n && (mbist_done === 1'b1 || mbist_fail === 1'b1)) begin
      error($sformatf("mbist_done is %b and mbist_fail %b with no test started", mbist_done, mbist_fail));
    end
  end

  // READY LOW OUT OF RESET
  always @(posedge clk) begin
    for (int n = 0; n < LINK_COUNT; n++) begin
      if (in_reset || hit_ready[n]) begin
        ready_low[n] <= 0;
      end else begin
        ready_low[n] <= ready_low[n] + 1;
        if (ready_low[n] + 1 > longest_ready_low) begin
          longest_ready_low <= ready_low[n] + 1;
          longest_link <= n;
          longest_end <= cycle;
        end
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle >= max_cycles) begin
      error($sformatf("watchdog: the run has taken %0d cycles", cycle));
      finish_run();
    end
    if (cycle - last_progress > 5000) begin
      error("watchdog: no word accepted and no primitive taken for 5000 cycles");
      finish_run();
    end
  end

  task automatic error(input string message);
    if (errors < 8) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  task automatic wait_trigger(input logic [11:0] id);
    logic seen;

    seen = 1'b0;
    while (!seen) begin
      @(posedge clk);
      for (int n = 0; n < LINK_COUNT; n++) begin
        if (trigger[12*n +: 12] == id) begin
          seen = 1'b1;
        end
      end
      if (&finished) begin
        error($sformatf("every link ended before trigger %0d", id));
        finish_run();
      end
    end
  endtask

  task automatic wait_ready(input int bound, input string what);
    logic [LINK_COUNT-1:0] seen;
    longint released;

    seen = '0;
    released = cycle;
    while (seen != '1) begin
      @(posedge clk);
      seen |= hit_ready;
      if (cycle - released > bound) begin
        error($sformatf("hit_ready of links %04h did not rise within %0d cycles after %s", ~seen, bound, what));
        break;
      end
    end
    $display("%s: every hit_ready rose within %0d cycles", what, cycle - released);
  endtask

  // RESET PULSE
  // rst_n changes on the falling edge, as an asynchronous reset would, while the clock runs.
  task automatic pulse_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    holds++;
    repeat (40) @(posedge clk);
  endtask

  // MBIST MODE FROM POWER-UP
  // mbist_mode is high before the clock starts. The links are released when rst_n first falls, so a word is
  // offered on every link in every cycle of the hold, and rst_n is pulsed three times under it.
  task automatic power_up_held();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    reset_done <= 1'b1;
    mbist_hold <= 1'b1;
    released_phase <= 0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    holds++;
    repeat (40) @(posedge clk);
    pulse_reset(1);
    pulse_reset(3);
    mbist_mode <= 1'b0;
    mbist_hold <= 1'b0;
    wait_ready(8, "the fall of mbist_mode after the power-up hold");
  endtask

  // MBIST MODE IN MID-TRAFFIC
  // The logic is in reset four cycles after mbist_mode rises, and one more pulse of rst_n comes under the hold.
  // The next phase is offered from the fall of mbist_mode, so its first word is taken in the first ready cycle.
  task automatic mid_traffic_held();
    wait_trigger(TRIGGER_EVENT);
    mbist_mode <= 1'b1;
    abort <= 1'b1;
    ready_hold <= 1'b1;
    @(posedge clk);
    abort <= 1'b0;
    repeat (3) @(posedge clk);
    mbist_hold <= 1'b1;
    cut <= 1'b1;
    @(posedge clk);
    cut <= 1'b0;
    repeat (8) @(posedge clk);
    pulse_reset(2);
    mbist_mode <= 1'b0;
    mbist_hold <= 1'b0;
    ready_hold <= 1'b0;
    released_phase <= link_phase[0];
    wait_ready(8, "the fall of mbist_mode in mid-traffic");
  endtask

  // PLAIN RESET
  task automatic power_up();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    reset_done <= 1'b1;
    released_phase <= 0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // END OF RUN
  task automatic finish_run();
    int total;

    total = errors + monitor_errors;
    for (int n = 0; n < LINK_COUNT; n++) begin
      total += link_errors[n];
    end
    $display("%0d words taken, %0d primitives, %0d releases of rst_n under mbist_mode, %0d words offered then",
             words, received, holds, held_words);
    $display("longest hit_ready low out of reset: %0d cycles on link %0d, ending in cycle %0d", longest_ready_low,
             longest_link, longest_end);
    $display("FIGURE ready_low %0d", longest_ready_low);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish(0);
  endtask

  // SEQUENCE
  initial begin
    longint ended;

    if (!$value$plusargs("test=%s", test)) begin
      test = "mbist_held";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready_percent=%d", ready_percent)) begin
      ready_percent = test == "mbist_held" ? 80 : 100;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 100000;
    end
    if (!$value$plusargs("drain_cycles=%d", drain_cycles)) begin
      drain_cycles = 20000;
    end
    if (!$value$plusargs("ready_low_bound=%d", ready_low_bound)) begin
      ready_low_bound = FLOOD_READY_LOW;
    end
    $display("test %s, seed %0d, period %0.4f ns, prim_ready %0d%%", test, seed, period_ns, ready_percent);

    rst_n = 1'b1;
    mbist_mode = test == "mbist_held";
    reset_done = 1'b0;
    mbist_hold = 1'b0;
    abort = 1'b0;
    cut = 1'b0;
    released_phase = -1;
    ready_hold = 1'b0;
    random_state = 32'h9e3779b9 ^ seed;
    prim_ready = 1'b0;
    mbist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    cycle = 0;
    last_progress = 0;
    words = 0;
    held_words = 0;
    holds = 0;
    barrier_cycles = 0;
    longest_ready_low = 0;
    longest_link = 0;
    longest_end = 0;
    for (int n = 0; n < LINK_COUNT; n++) begin
      ready_low[n] = 0;
    end

    case (test)
      "mbist_held": begin
        power_up_held();
        mid_traffic_held();
      end
      "write_flood": power_up();
      default: begin
        error($sformatf("no run named %s in this testbench", test));
        finish_run();
      end
    endcase

    // drain
    while (!(&finished)) begin
      @(posedge clk);
    end
    ended = cycle;
    while (!drained) begin
      @(posedge clk);
      if (cycle - ended > drain_cycles) begin
        error($sformatf("%0d cycles after the streams ended a primitive is still missing", drain_cycles));
        break;
      end
    end
    repeat (400) @(posedge clk);
    if (test == "write_flood" && longest_ready_low > ready_low_bound) begin
      error($sformatf("hit_ready of link %0d stayed low for %0d cycles up to cycle %0d, bound %0d", longest_link,
                      longest_ready_low, longest_end, ready_low_bound));
    end
    finish_run();
  end

endmodule
