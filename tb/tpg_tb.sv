// Self-checking top-level testbench of the trigger primitive generator.

// Case folder, seen from the folder that the run starts in. A copy of the tree run from another root defines its own.
`ifndef TPG_CASES
`define TPG_CASES "tests/cases"
`endif

module tpg_tb;
  import tpg_pkg::*;

  localparam int LINK_COUNT = SECTORS * LINKS;

  // TRIGGER IDS
  localparam logic [11:0] TRIGGER_EVENT = 12'd1;
  localparam logic [11:0] TRIGGER_WINDOW_START = 12'd2;
  localparam logic [11:0] TRIGGER_WINDOW_END = 12'd3;

  localparam longint MBIST_CYCLES = 5143;   // start edge to mbist_done of a full test
  localparam longint TIME_RANGE = longint'(1) << TIME_BITS;
  localparam longint LEAD_LIMIT = TIME_RANGE / 2;
  localparam longint BINS_HELD = 256 + 2 + RESULT_CREDITS;   // closed and not taken, at threshold 0

  // RUN SELECTION
  string test;
  int seed;
  real period_ns;
  int ready_percent;                    // chance of prim_ready in a cycle
  longint max_cycles;
  int drain_cycles;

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
  longint hits;
  longint words;
  logic window_open;
  longint window_hits;
  longint window_cycles;
  logic mbist_hold;                     // logic must be held in reset by MBIST
  logic in_reset;
  logic reset_done;                     // the first reset has acted
  longint mbist_fall;                   // last cycle with mbist_mode high
  int barrier_cycles;
  logic [PRIM_BITS-1:0] last_prim_data;
  logic start_last;
  logic done_last;
  longint mbist_started;
  string flips;                         // checks whose expectation is inverted, to see them fail
  logic flip_exact;
  logic [31:0] stall_lengths [2];       // from the case: the run and the run beyond the limit
  int stall_cycles;
  logic lead_tracking;
  logic start_seen;
  logic [LINK_COUNT-1:0] link_timed;
  longint time_reference;
  longint start_time;
  longint link_time [LINK_COUNT];       // latest time, unwrapped
  logic taken_any;
  longint taken_bin;                    // last primitive taken, unwrapped
  longint lead_now;
  longint largest_lead;
  longint largest_lead_cycle;
  int largest_lead_link;
  int taking_streak [LINK_COUNT];       // cycles in a row with a word taken
  int stopped_streak [LINK_COUNT];      // cycles in a row with hit_ready low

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
    .flip_exact(flip_exact),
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
  // A local xorshift keeps the pattern the same whatever seeds the simulator's own generator.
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
  // A barrier opens once every link has waited at it with hit_ready high for four cycles, so that packets still
  // being written cannot hold back one link while the others go on.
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
    if (|accepted || (prim_valid && prim_ready) || mbist_mode || ready_hold) begin
      last_progress <= cycle;
    end
    words <= words + $countones(accepted);
    hits <= hits + count_hits();
    if (window_open) begin
      window_hits <= window_hits + count_hits();
      window_cycles <= window_cycles + 1;
    end
    for (int n = 0; n < LINK_COUNT; n++) begin
      if (trigger[12*n +: 12] == TRIGGER_WINDOW_START) begin
        window_open <= 1'b1;
      end
      if (trigger[12*n +: 12] == TRIGGER_WINDOW_END) begin
        window_open <= 1'b0;
      end
    end
  end

  function automatic int count_hits();
    int count;

    count = 0;
    for (int n = 0; n < LINK_COUNT; n++) begin
      if (accepted[n] && hit_data[WORD_BITS*n + 30 +: 2] == TYPE_HIT) begin
        count++;
      end
    end
    return count;
  endfunction

  // PORT CHECKS
  // No port may accept or offer a transfer while the logic behind it is in reset.
  assign in_reset = !rst_n || mbist_mode || !reset_done;

  always @(posedge clk) begin
    if (reset_done && !rst_n && (hit_ready != '0 || prim_valid)) begin
      error($sformatf("reset is low but hit_ready is %04h and prim_valid %b", hit_ready, prim_valid));
    end
    if (mbist_hold && (hit_ready != '0 || prim_valid)) begin
      error($sformatf("MBIST holds the logic in reset but hit_ready is %04h and prim_valid %b", hit_ready,
                      prim_valid));
    end
    if (reset_done && rst_n && $isunknown({hit_ready, prim_valid, mbist_done, mbist_fail})) begin
      error("a control output is unknown");
    end
    if (reset_done && rst_n && prim_valid && $isunknown(prim_data)) begin
      error("prim_data is unknown while prim_valid is high");
    end
    if (reset_done && rst_n && mbist_fail === 1'b1) begin
      error($sformatf("mbist_fail is high, macro %0d address %0d", mbist_fail_macro, mbist_fail_addr));
    end
    if (reset_done && rst_n && mbist_done === 1'b1 && cycle - mbist_fall > 8) begin
      error("mbist_done is high outside MBIST");
    end
  end

  always @(posedge clk) begin
    if (mbist_mode) begin
      mbist_fall <= cycle;
    end
  end

  // OUTPUTS BETWEEN TRANSFERS
  // prim_data changes only to show a primitive, or to zero when a reset acts. The MBIST result fields are zero
  // while mbist_fail is low.
  always @(posedge clk) begin
    logic data_held;
    logic fields_clear;

    data_held = prim_valid || prim_data == last_prim_data || (prim_data == '0 && (!rst_n || mbist_mode));
    data_held &= !((reset_done && !rst_n) || mbist_hold) || prim_data == '0;
    if (reset_done && data_held == flipped("prim_hold")) begin
      error($sformatf("prim_data is %016h with prim_valid %b, after %016h", prim_data, prim_valid,
                      last_prim_data));
    end
    fields_clear = mbist_fail || (mbist_fail_macro == '0 && mbist_fail_addr == '0);
    if (reset_done && rst_n && fields_clear == flipped("mbist_result")) begin
      error($sformatf("mbist_fail is %b with macro %0d and address %0d", mbist_fail, mbist_fail_macro,
                      mbist_fail_addr));
    end
    last_prim_data <= prim_data;
  end

  // MBIST DURATION
  // A full test ends a fixed number of cycles after the start edge; a stopped one never raises mbist_done.
  always @(posedge clk) begin
    start_last <= mbist_start;
    done_last <= mbist_done;
    if (mbist_mode && mbist_start && !start_last) begin
      mbist_started <= cycle;
    end
    if (reset_done && mbist_done && !done_last
        && (cycle - mbist_started == MBIST_CYCLES) == flipped("mbist_time")) begin
      error($sformatf("mbist_done rose %0d cycles after the start, not %0d", cycle - mbist_started, MBIST_CYCLES));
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

  function automatic logic flipped(input string name);
    for (int i = 0; i + name.len() <= flips.len(); i++) begin
      if (flips.substr(i, i + name.len() - 1) == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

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

  // READY AFTER A RELEASE
  // Each link must show hit_ready once within the bound; a link may take a word and drop it again before another
  // one rises.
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

  // RELEASE IN TEST MODE
  // test_mode may change only while rst_n is low. The links wait at their next phase with valid low, so no word
  // is taken while the logic is out of reset.
  task automatic test_mode_release();
    @(negedge clk);
    test_mode = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready(4, "the release in test mode");
    repeat (8) begin
      @(posedge clk);
      if (prim_valid) begin
        error("prim_valid is high after a release in test mode with no traffic");
      end
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // RESET IN MID-TRAFFIC
  // The reset changes on the falling edge, as an asynchronous reset would, and phase 1 is presented while it is
  // still low, so the first ready cycle after it carries a word. Between the two, the logic is released and reset
  // again with test_mode high.
  task automatic run_reset();
    wait_trigger(TRIGGER_EVENT);
    abort <= 1'b1;
    cut <= 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    abort <= 1'b0;
    cut <= 1'b0;
    repeat (4) @(posedge clk);
    test_mode_release();
    released_phase <= link_phase[0];
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready(16, "the reset");
  endtask

  // MBIST STEPS
  // The logic must be in reset four cycles after mbist_mode rises.
  task automatic mbist_enter();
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
    repeat (4) @(posedge clk);
  endtask

  task automatic mbist_pulse_start();
    mbist_start <= 1'b1;
    @(posedge clk);
    mbist_start <= 1'b0;
    repeat (4) @(posedge clk);
    if (mbist_done) begin
      error("mbist_done is high four cycles after a start");
    end
  endtask

  // A test runs for at most the given cycles; it passes when mbist_done rises with mbist_fail low.
  task automatic mbist_test(input int cycles, input logic to_end);
    longint started;

    started = cycle;
    mbist_pulse_start();
    while (!mbist_done && cycle - started < cycles) begin
      @(posedge clk);
    end
    if (to_end) begin
      $display("MBIST: done after %0d cycles, fail %b, macro %0d, address %0d", cycle - started, mbist_fail,
               mbist_fail_macro, mbist_fail_addr);
      if (!mbist_done) begin
        error($sformatf("mbist_done did not rise within %0d cycles", cycles));
      end
      repeat (16) begin
        @(posedge clk);
        if (!mbist_done) begin
          error("mbist_done fell while mbist_mode was high");
        end
      end
    end else if (mbist_done) begin
      error($sformatf("mbist_done rose within %0d cycles of a start", cycles));
    end
  endtask

  // Logic leaves reset within six cycles and link_ready follows one cycle later.
  task automatic mbist_exit();
    mbist_mode <= 1'b0;
    mbist_hold <= 1'b0;
    ready_hold <= 1'b0;
    released_phase <= link_phase[0];
    wait_ready(8, "MBIST");
    repeat (8) @(posedge clk);
    if (mbist_done) begin
      error("mbist_done stayed high after mbist_mode fell");
    end
  endtask

  // MBIST IN MID-TRAFFIC
  // The second entry stops a test by mbist_mode, runs a full one after it, and stops a restarted one. The third
  // stops a test before it has touched a macro.
  task automatic run_mbist();
    wait_trigger(TRIGGER_EVENT);
    mbist_enter();
    mbist_test(20000, 1'b1);
    mbist_exit();

    wait_trigger(TRIGGER_EVENT);
    mbist_enter();
    mbist_test(600, 1'b0);
    mbist_mode <= 1'b0;
    mbist_hold <= 1'b0;
    repeat (12) @(posedge clk);
    mbist_mode <= 1'b1;
    repeat (4) @(posedge clk);
    mbist_hold <= 1'b1;
    repeat (4) @(posedge clk);
    mbist_test(20000, 1'b1);
    mbist_test(302, 1'b0);
    mbist_exit();

    // The mode is first seen low 11 cycles after the start pulse, the last cycle that stops the test before its
    // first access, so the BIST enables rise and fall again and the tables must be intact.
    wait_trigger(TRIGGER_EVENT);
    mbist_enter();
    mbist_pulse_start();
    repeat (flipped("mbist_stop") ? 7 : 6) @(posedge clk);
    mbist_exit();
  endtask

  // MBIST ENTRY ALONE
  // mbist_mode holds the logic in reset without a test, so the tables keep their contents.
  task automatic run_mbist_entry();
    wait_trigger(TRIGGER_EVENT);
    mbist_enter();
    repeat (16) @(posedge clk);
    mbist_exit();
  endtask

  // COMPLETED MBIST
  // A full test leaves every table at zero, so the links load them again after it.
  task automatic run_mbist_full();
    wait_trigger(TRIGGER_EVENT);
    mbist_enter();
    mbist_test(20000, 1'b1);
    mbist_exit();
  endtask

  // LONG BACK-PRESSURE
  task automatic run_backpressure();
    longint held;
    longint last_hit;

    wait_trigger(TRIGGER_EVENT);
    ready_hold <= 1'b1;
    held = cycle;
    last_hit = cycle;
    while (cycle - held < 1200) begin
      @(posedge clk);
      if (count_hits() != 0) begin
        last_hit = cycle;
      end
    end
    $display("back-pressure: prim_ready low for %0d cycles, last hit taken %0d cycles into it, hit_ready %04h",
             cycle - held, last_hit - held, hit_ready);
    if (hit_ready != '0 || cycle - last_hit < 64) begin
      error("the links were still taking hits at the end of the long back-pressure");
    end
    ready_hold <= 1'b0;
  endtask

  // LEAD OVER THE OLDEST OPEN BIN
  // The oldest open bin lies no later than the first bin whose close point the slowest link has not reached, and
  // no more than 262 bins past the last primitive taken, because with every bin making a primitive the buffer and
  // output register hold at most 258 bins and each result FIFO four. The lead counted from that bin is never above
  // the chip's own.
  function automatic longint unwrap(input longint near, input logic [TIME_BITS-1:0] value);
    longint step;

    step = (longint'(value) - near) & (TIME_RANGE - 1);
    if (step >= TIME_RANGE / 2) begin
      step -= TIME_RANGE;
    end
    return near + step;
  endfunction

  always @(posedge clk) begin
    longint newest;
    longint slowest;
    longint oldest;
    int newest_link;

    for (int n = 0; n < LINK_COUNT; n++) begin
      taking_streak[n] <= accepted[n] ? taking_streak[n] + 1 : 0;
      stopped_streak[n] <= hit_ready[n] ? 0 : stopped_streak[n] + 1;
    end

    if (lead_tracking) begin
      for (int n = 0; n < LINK_COUNT; n++) begin
        logic [WORD_BITS-1:0] word;

        word = hit_data[WORD_BITS*n +: WORD_BITS];
        if (accepted[n] && (word[31:30] == TYPE_HIT || word[31:30] == TYPE_MARKER)) begin
          if (link_timed == '0) begin
            time_reference = longint'(word[TIME_BITS-1:0]);
          end
          link_time[n] = unwrap(link_timed[n] ? link_time[n] : time_reference, word[TIME_BITS-1:0]);
          link_timed[n] = 1'b1;
          if (word[31:30] == TYPE_MARKER && word[29] && !start_seen) begin
            start_time = link_time[n];
            start_seen = 1'b1;
          end
        end
      end
      if (prim_valid && prim_ready) begin
        taken_bin = taken_any ? taken_bin + ((longint'(prim_data[63:52]) - taken_bin) & 4095)
                              : longint'(prim_data[63:52]);
        taken_any = 1'b1;
      end

      if (start_seen && &link_timed) begin
        newest = link_time[0];
        newest_link = 0;
        slowest = link_time[0];
        for (int n = 1; n < LINK_COUNT; n++) begin
          if (link_time[n] > newest) begin
            newest = link_time[n];
            newest_link = n;
          end
          if (link_time[n] < slowest) begin
            slowest = link_time[n];
          end
        end
        oldest = slowest - CLOSE_MARGIN - start_time < 0 ? 0 : (slowest - CLOSE_MARGIN - start_time) / BIN_WIDTH;
        if (oldest > (taken_any ? taken_bin : -1) + 1 + BINS_HELD) begin
          oldest = (taken_any ? taken_bin : -1) + 1 + BINS_HELD;
        end
        lead_now = newest - start_time - BIN_WIDTH * oldest;
        if (lead_now > largest_lead) begin
          largest_lead = lead_now;
          largest_lead_cycle = cycle;
          largest_lead_link = newest_link;
        end
      end
    end
  end

  function automatic real lead_share(input longint lead);
    return 100.0 * real'(lead) / real'(LEAD_LIMIT);
  endfunction

  // STALL AT THE LEAD LIMIT
  // prim_ready is held low for the first length of the case's stall.hex, the second with +stall=beyond, or
  // +stall_cycles=N. In the second half of the stall every sector must have a link that takes a word in every
  // cycle and one whose hit_ready stays low.
  task automatic run_stall();
    string which;
    longint held;
    longint last_bin;
    longint start_lead;
    logic [LINK_COUNT-1:0] taking;
    logic [LINK_COUNT-1:0] stopped;

    stall_lengths[0] = '0;
    stall_lengths[1] = '0;
    $readmemh($sformatf("%s/%s/stall.hex", `TPG_CASES, test), stall_lengths);
    if (!$value$plusargs("stall=%s", which)) begin
      which = "limit";
    end
    stall_cycles = which == "beyond" ? int'(stall_lengths[1]) : int'(stall_lengths[0]);
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    if (stall_cycles <= 0) begin
      error($sformatf("no stall length for %s", test));
    end
    lead_tracking <= 1'b1;

    wait_trigger(TRIGGER_EVENT);
    ready_hold <= 1'b1;
    held = cycle;
    last_bin = taken_any ? taken_bin : -1;
    start_lead = lead_now;
    while (cycle - held < stall_cycles) begin
      @(posedge clk);
    end
    for (int n = 0; n < LINK_COUNT; n++) begin
      taking[n] = taking_streak[n] >= stall_cycles / 2;
      stopped[n] = stopped_streak[n] >= stall_cycles / 2;
    end
    $display("stall: prim_ready low for %0d cycles from cycle %0d, after the primitive of bin %0d", cycle - held,
             held, last_bin);
    $display("stall: lead %0d units at its start, %0d units (%0.2f%% of 2^20) at its end", start_lead, lead_now,
             lead_share(lead_now));
    $display("stall: links taking a word in every cycle of its second half %04h, links stopped through it %04h",
             taking, stopped);
    for (int s = 0; s < SECTORS; s++) begin
      if (taking[LINKS*s +: LINKS] == '0 || stopped[LINKS*s +: LINKS] == '0) begin
        error($sformatf("sector %0d had no link taking markers beside links stopped by full FIFOs", s));
      end
    end
    ready_hold <= 1'b0;
  endtask

  // END OF RUN
  task automatic finish_run();
    int total;

    total = errors + monitor_errors;
    for (int n = 0; n < LINK_COUNT; n++) begin
      total += link_errors[n];
    end
    $display("%0d words and %0d hits taken, %0d primitives, %0d latency checks", words, hits, received,
             latency_checks);
    if (latency_checks > 0) begin
      $display("worst latency %0d cycles from a hit, %0d from the last closing word", worst_hit_latency,
               worst_close_latency);
    end
    if (lead_tracking) begin
      $display("stall: largest lead %0d units (%0.2f%% of 2^20) on link %0d in cycle %0d", largest_lead,
               lead_share(largest_lead), largest_lead_link, largest_lead_cycle);
      $display("FIGURE stall_lead %0d", largest_lead);
    end
    if (test == "workload") begin
      $display("FIGURE hits_per_cycle %0.3f", window_cycles > 0 ? real'(window_hits) / real'(window_cycles) : 0.0);
    end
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
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // prim_ready stays high where throughput or latency is measured
    if (!$value$plusargs("ready_percent=%d", ready_percent)) begin
      case (test)
        "backpressure": ready_percent = 55;
        "reset", "mbist", "channel_disable": ready_percent = 75;
        "burst_gap": ready_percent = 80;
        "config", "vote_threshold": ready_percent = 85;
        "silent": ready_percent = 90;
        default: ready_percent = 100;
      endcase
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 200000;
    end
    if (!$value$plusargs("drain_cycles=%d", drain_cycles)) begin
      drain_cycles = 20000;
    end
    if (!$value$plusargs("flip=%s", flips)) begin
      flips = "";
    end
    flip_exact = flipped("close_exact");
    $display("test %s, seed %0d, period %0.4f ns, prim_ready %0d%%", test, seed, period_ns, ready_percent);

    rst_n = 1'b1;
    reset_done = 1'b0;
    abort = 1'b0;
    cut = 1'b0;
    released_phase = -1;
    ready_hold = 1'b0;
    random_state = 32'h9e3779b9 ^ seed;
    prim_ready = 1'b0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;
    mbist_hold = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    cycle = 0;
    mbist_fall = 0;
    last_prim_data = '0;
    start_last = 1'b0;
    done_last = 1'b0;
    mbist_started = 0;
    barrier_cycles = 0;
    last_progress = 0;
    stall_cycles = 0;
    lead_tracking = 1'b0;
    start_seen = 1'b0;
    link_timed = '0;
    time_reference = 0;
    start_time = 0;
    taken_any = 1'b0;
    taken_bin = 0;
    lead_now = 0;
    largest_lead = 0;
    largest_lead_cycle = 0;
    largest_lead_link = 0;
    for (int n = 0; n < LINK_COUNT; n++) begin
      link_time[n] = 0;
      taking_streak[n] = 0;
      stopped_streak[n] = 0;
    end
    hits = 0;
    words = 0;
    window_open = 1'b0;
    window_hits = 0;
    window_cycles = 0;

    // The reset starts high and falls only after every synchronizer has released, so that each synchronized reset
    // falls too: a two-state simulation would otherwise see no edge to reset the registers behind clock gates. From
    // a random start a partition's functional synchronizer is held by MBIST mode through three registers, so it can
    // release as late as the fifth edge; eight edges leave margin.
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    reset_done <= 1'b1;
    released_phase <= 0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    case (test)
      "reset", "model_trace": run_reset();
      "mbist": run_mbist();
      "backpressure": run_backpressure();
      "stall_limit": run_stall();
      "vote_threshold": begin
        run_reset();
        run_reset();
        run_mbist_entry();
        run_mbist_entry();
      end
      "channel_disable": begin
        run_reset();
        run_mbist_entry();
        run_mbist_full();
      end
      default: begin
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
    finish_run();
  end

endmodule
