// Testbench of the partition tpg_sector, checked against the reference model's results.

// Case folder, seen from the folder that the run starts in. A copy of the tree run from another root defines its own.
`ifndef TPG_SECTOR_CASES
`define TPG_SECTOR_CASES "tests/sector_cases"
`endif

module sector_tb;
  import tpg_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENTRIES = 16384;           // per link
  localparam int RESULT_ENTRIES = 8192;
  localparam int WRITE_ENTRIES = 1024;
  localparam int SETTINGS = 8;
  localparam int STALL_LIMIT = 4000;        // cycles without any progress
  localparam int CYCLE_LIMIT = 400000;
  localparam int DRAIN_CYCLES = 400;        // after the last expected entry, nothing more may come
  localparam int QUEUE = 64;
  localparam int LIVE_DELAY = 3;            // start marker transfer to res_live

  // entry kinds
  localparam logic [3:0] KIND_WORD = 4'd0;
  localparam logic [3:0] KIND_IDLE = 4'd1;
  localparam logic [3:0] KIND_COUNTED = 4'd2;
  localparam logic [3:0] KIND_HOLD = 4'd3;
  localparam logic [3:0] KIND_BARRIER = 4'd4;
  localparam logic [3:0] KIND_EVENT = 4'd5;
  localparam logic [3:0] KIND_END = 4'd6;

  localparam int EVENT_RESET = 1;
  localparam int EVENT_BIST = 2;
  localparam int EVENT_BIST_FILL = 3;

  // expected entry kinds
  localparam logic [3:0] REQUIRED = 4'd0;
  localparam logic [3:0] OPTIONAL = 4'd1;
  localparam logic [3:0] CUT = 4'd2;
  localparam logic [3:0] NONE = 4'hF;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [LINKS-1:0] link_valid = '0;
  logic [LINKS*WORD_BITS-1:0] link_data = '0;
  logic [LINKS-1:0] link_ready;
  logic res_valid;
  logic [RESULT_BITS-1:0] res_data;
  logic res_credit = 1'b0;
  logic res_live;
  logic cfg_valid;
  logic [CFG_BITS-1:0] cfg_data;
  logic cfg_credit = 1'b0;
  logic bist_mode = 1'b0;
  logic bist_enable = 1'b0;
  logic bist_write = 1'b0;
  logic bist_read = 1'b0;
  logic bist_port = 1'b0;
  logic [ENTRY_BITS-1:0] bist_addr = '0;
  logic bist_data = 1'b0;
  logic [3:0] bist_fail;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SECTOR_CHAINS-1:0] scan_in = '0;
  logic [SECTOR_CHAINS-1:0] scan_out;

  tpg_sector dut (.*);

  // CLOCK
  real period_ns = 7.2727;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CASE FILES
  string test = "traffic";
  logic [47:0] streams [LINKS*ENTRIES];
  logic [227:0] results [RESULT_ENTRIES];
  logic [67:0] writes [WRITE_ENTRIES];
  logic [31:0] settings [SETTINGS];
  int result_count;
  int write_count;

  initial begin
    void'($value$plusargs("test=%s", test));
    for (int i = 0; i < LINKS * ENTRIES; i++) streams[i] = {KIND_END, 44'd0};
    for (int i = 0; i < RESULT_ENTRIES; i++) results[i] = {NONE, 224'd0};
    for (int i = 0; i < WRITE_ENTRIES; i++) writes[i] = {NONE, 64'd0};
    for (int i = 0; i < SETTINGS; i++) settings[i] = '0;
    for (int n = 0; n < LINKS; n++)
      $readmemh($sformatf("%s/%s/link_%0d.hex", `TPG_SECTOR_CASES, test, n), streams, n * ENTRIES,
                n * ENTRIES + ENTRIES - 1);
    $readmemh($sformatf("%s/%s/results.hex", `TPG_SECTOR_CASES, test), results);
    $readmemh($sformatf("%s/%s/writes.hex", `TPG_SECTOR_CASES, test), writes);
    $readmemh($sformatf("%s/%s/settings.hex", `TPG_SECTOR_CASES, test), settings);
    result_count = 0;
    while (result_count < RESULT_ENTRIES && results[result_count][227:224] != NONE) result_count++;
    write_count = 0;
    while (write_count < WRITE_ENTRIES && writes[write_count][67:64] != NONE) write_count++;
    if (streams[0][47:44] == KIND_END) begin
      $display("BENCH FAIL no case named %s", test);
      $finish;
    end
  end

  // FAILURES
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= 5) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string describe(input logic [RESULT_BITS-1:0] value);
    string text;
    text = $sformatf("bin %0d late %0d flags %b multiplicity %0d votes", value[223:212], value[211:206],
                     value[205:202], value[201:192]);
    for (int c = 0; c < CANDIDATES; c++) text = {text, $sformatf(" %0d", value[6*c +: 6])};
    return text;
  endfunction

  function automatic string differing_fields(input logic [RESULT_BITS-1:0] value,
                                             input logic [RESULT_BITS-1:0] expected);
    string text;
    text = "";
    if (value[223:212] !== expected[223:212]) text = {text, " the bin number,"};
    if (value[211:206] !== expected[211:206]) text = {text, " the late count,"};
    if (value[205:202] !== expected[205:202]) text = {text, " the link flags,"};
    if (value[201:192] !== expected[201:192]) text = {text, " the multiplicity,"};
    if (value[191:0] !== expected[191:0]) text = {text, " the votes,"};
    return text.substr(0, text.len() - 2);
  endfunction

  // EVENTS
  int event_requests = 0;
  int events_done = 0;
  int event_code = 0;
  logic [3:0] expected_fail [16];
  longint cycle = 0;

  initial for (int i = 0; i < 16; i++) expected_fail[i] = '0;

  // One access on the BIST bus. A read told to miss expects a fail on every macro three cycles after the pins take it.
  task automatic bist_access(input logic write, input logic port, input int address, input logic data,
                             input logic miss);
    @(posedge clk);
    bist_write <= write;
    bist_read <= !write;
    bist_port <= port;
    bist_addr <= ENTRY_BITS'(address);
    bist_data <= data;
    if (!write && miss) expected_fail[(cycle + 4) % 16] = 4'b1111;
  endtask

  task automatic bist_idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      bist_write <= 1'b0;
      bist_read <= 1'b0;
    end
  endtask

  function automatic logic pattern(input int address);
    return (address % 3 == 0) || (address % 7 == 2);
  endfunction

  task automatic bist_test();
    repeat (40) @(posedge clk);
    bist_mode <= 1'b1;
    bist_idle(10);
    bist_enable <= 1'b1;
    bist_idle(3);

    // backgrounds through both ports
    for (int a = 0; a < 256; a++) bist_access(1'b1, 1'b0, a, 1'b0, 1'b0);
    for (int a = 0; a < 256; a++) if (pattern(a)) bist_access(1'b1, 1'b1, a, 1'b1, 1'b0);
    for (int a = 0; a < 256; a++) bist_access(1'b0, 1'b0, a, pattern(a), 1'b0);
    for (int a = 255; a >= 0; a--) bist_access(1'b0, 1'b1, a, pattern(a), 1'b0);
    for (int a = 0; a < 256; a += 5) bist_access(1'b1, 1'b0, a, !pattern(a), 1'b0);
    for (int a = 0; a < 256; a++) bist_access(1'b0, 1'b1, a, (a % 5 == 0) ? !pattern(a) : pattern(a), 1'b0);

    // misses, alone and back to back
    for (int a = 0; a < 256; a += 17) begin
      bist_access(1'b0, a % 2 == 1, a, (a % 5 == 0) ? pattern(a) : !pattern(a), 1'b1);
      bist_idle(a % 4);
    end
    for (int a = 100; a < 106; a++) bist_access(1'b0, a % 2 == 0, a, (a % 5 == 0) ? pattern(a) : !pattern(a), 1'b1);

    // zero everywhere, read back through the other port
    for (int a = 0; a < 256; a++) bist_access(1'b1, a % 2 == 1, a, 1'b0, 1'b0);
    for (int a = 0; a < 256; a++) bist_access(1'b0, a % 2 == 0, a, 1'b0, 1'b0);
    for (int a = 0; a < 256; a += 9) bist_access(1'b0, a % 2 == 1, a, 1'b1, 1'b1);
    bist_idle(6);
    bist_enable <= 1'b0;
    bist_idle(3);
    bist_mode <= 1'b0;
    bist_idle(2);
  endtask

  // Every address written with bist_data high through port A, which reaches all four macros, and read back
  // through port B. Every offset entry then has bit 15 set.
  task automatic bist_fill();
    repeat (40) @(posedge clk);
    bist_mode <= 1'b1;
    bist_idle(10);
    bist_enable <= 1'b1;
    bist_idle(3);
    for (int a = 0; a < 256; a++) bist_access(1'b1, 1'b0, a, 1'b1, 1'b0);
    for (int a = 0; a < 256; a++) bist_access(1'b0, 1'b1, a, 1'b1, 1'b0);
    bist_idle(6);
    bist_enable <= 1'b0;
    bist_idle(3);
    bist_mode <= 1'b0;
    bist_idle(2);
  endtask

  task automatic reset_pulse();
    repeat (3) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #(period_ns / 2.0);
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  // The reset falls only after every synchronizer has released, so that each synchronized reset falls too: a
  // two-state simulation would otherwise see no edge to reset the registers behind clock gates. From a random start
  // the functional synchronizer is held by the registered bist_mode, so eight edges leave margin.
  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #(period_ns / 2.0);
    rst_n = 1'b1;
    forever begin
      wait (event_requests > events_done);
      if (event_code == EVENT_RESET) reset_pulse();
      else if (event_code == EVENT_BIST) bist_test();
      else if (event_code == EVENT_BIST_FILL) bist_fill();
      events_done++;
    end
  end

  // LINK DRIVERS
  int pointer [LINKS];
  int remaining [LINKS];
  logic busy [LINKS];                       // inside an idle, counted or hold entry
  logic waiting [LINKS];
  logic released [LINKS];
  logic done [LINKS];
  logic timed [LINKS];
  logic [WORD_BITS-1:0] hold_word [LINKS];
  logic event_busy = 1'b0;

  initial for (int n = 0; n < LINKS; n++) begin
    pointer[n] = n * ENTRIES;
    remaining[n] = 0;
    busy[n] = 1'b0;
    waiting[n] = 1'b0;
    released[n] = 1'b0;
    done[n] = 1'b0;
    timed[n] = 1'b0;
    hold_word[n] = '0;
  end

  // CYCLE MODEL
  // Runs with settings line 5 set carry no configuration word after their first event, which is a reset, and no
  // link of theirs stays silent long enough for the watchdog. From that reset on, link_ready and the cycle of every
  // result are predicted from the transfers at the ports, by the rules of the interface specification.
  localparam int RELEASE_EDGES = 3;         // rst_n release to the first edge that updates the logic
  int result_delay = 6;                     // close to res_valid; +result_delay=7 must fail
  int close_bound = 12;                     // closing word to the ring's close; +close_bound=11 must fail
  localparam int WORD_HISTORY = 512;        // cycles of accepted time words kept per link

  initial begin
    void'($value$plusargs("result_delay=%d", result_delay));
    void'($value$plusargs("close_bound=%d", close_bound));
  end

  typedef struct packed {
    logic valid;
    logic hit;                              // a FIFO entry, else the link's latest time
    logic [TIME_BITS-1:0] at;
    logic [1:0] link;
    logic second;
  } element_t;

  logic timing_armed = 1'b0;
  logic timing_checked = 1'b0;
  int release_edges = 0;
  logic model_started;
  logic model_loading;
  logic [TIME_BITS-1:0] model_oldest;
  int model_credits;
  logic model_credit_back;
  logic [LINKS-1:0] model_ready;
  logic [LINKS-1:0] port_hit;
  logic [LINKS-1:0] port_marker;
  logic [LINKS-1:0] port_start;
  logic [TIME_BITS-1:0] port_time [LINKS];
  logic [TIME_BITS-1:0] model_latest [LINKS];
  logic [LINKS-1:0] model_seen;
  logic [TIME_BITS-1:0] fifo [LINKS][4];
  int fifo_count [LINKS];
  longint result_cycles [$];
  int timing_checks = 0;

  typedef struct packed {
    longint at_cycle;
    logic [TIME_BITS-1:0] at;
  } accepted_t;

  accepted_t accepted [LINKS][$];
  longint closing_words [$];                // acceptance of each close's last closing word, -1 when unknown
  longint last_contention = 0;
  int free_closes = 0;
  int close_worst = -1;
  int close_spread [int];

  function automatic logic earlier(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] distance;
    distance = b - a;
    return distance != '0 && !distance[TIME_BITS-1];
  endfunction

  // Order of the merge: time, then a hit before a latest time, then link order, then head before second.
  function automatic logic sorts_before(input element_t x, input element_t y);
    if (!x.valid) return 1'b0;
    if (!y.valid) return 1'b1;
    if (x.at != y.at) return earlier(x.at, y.at);
    if (x.hit != y.hit) return x.hit;
    if (x.link != y.link) return x.link < y.link;
    return !x.second;
  endfunction

  task automatic model_reset();
    model_started = 1'b0;
    model_loading = 1'b0;
    model_oldest = '0;
    model_credits = RESULT_CREDITS;
    model_credit_back = 1'b0;
    model_ready = '0;
    port_hit = '0;
    port_marker = '0;
    port_start = '0;
    model_seen = '0;
    for (int n = 0; n < LINKS; n++) begin
      port_time[n] = '0;
      model_latest[n] = '0;
      fifo_count[n] = 0;
    end
    result_cycles.delete();
    closing_words.delete();
    for (int n = 0; n < LINKS; n++) accepted[n].delete();
    last_contention = cycle;
  endtask

  always @(posedge clk) begin
    element_t first [LINKS];
    element_t second [LINKS];
    element_t lane1;
    int winner;
    int pops [LINKS];
    logic lane0_issue;
    logic lane1_issue;
    logic any_bound;
    logic passed;
    logic close;
    logic start_now;
    logic [TIME_BITS-1:0] start_time;
    logic [TIME_BITS-1:0] close_point;
    logic [TIME_BITS-1:0] ring_end;
    logic expected_valid;

    if (settings[5] != 0 && event_requests > 0) timing_armed = 1'b1;
    if (!rst_n) begin
      model_reset();
      timing_checked = timing_armed;
      release_edges = 0;
    end else if (timing_checked) begin
      if (bist_mode) fail("the cycle model covers no BIST");
      if (release_edges < RELEASE_EDGES) release_edges++;

      // CHECKS
      timing_checks++;
      for (int n = 0; n < LINKS; n++)
        if (link_ready[n] !== model_ready[n])
          fail($sformatf("link_ready[%0d] is %b, the cycle model gives %b", n, link_ready[n], model_ready[n]));
      expected_valid = result_cycles.size() > 0 && result_cycles[0] == cycle;
      if (expected_valid) void'(result_cycles.pop_front());
      if (res_valid !== expected_valid)
        fail($sformatf("res_valid is %b, the cycle model gives %b", res_valid, expected_valid));

      // CLOSE LATENCY
      // The ring closes a bin in the cycle before its res_valid. The bound applies when every link transferred
      // a hit or a marker and a result credit was held in every cycle from the last closing word to that close.
      if (expected_valid) begin
        longint word_cycle;
        longint latency;
        word_cycle = closing_words.pop_front();
        latency = cycle - 1 - word_cycle;
        if (word_cycle >= 0 && last_contention < word_cycle && res_valid === 1'b1) begin
          free_closes++;
          if (close_spread.exists(int'(latency))) close_spread[int'(latency)]++;
          else close_spread[int'(latency)] = 1;
          if (int'(latency) > close_worst) close_worst = int'(latency);
          if (latency > close_bound)
            fail($sformatf("bin closed %0d cycles after its last closing word in cycle %0d, without contention, bound %0d",
                           latency, word_cycle, close_bound));
        end
      end

      if (release_edges >= RELEASE_EDGES) begin
        // ELEMENTS
        for (int n = 0; n < LINKS; n++) begin
          logic bound_valid;
          logic [TIME_BITS-1:0] bound;
          bound_valid = port_hit[n] || port_marker[n] || model_seen[n];
          bound = port_hit[n] || port_marker[n] ? port_time[n] : model_latest[n];
          first[n] = fifo_count[n] > 0 ? {1'b1, 1'b1, fifo[n][0], 2'(n), 1'b0}
                                       : {bound_valid, 1'b0, bound, 2'(n), 1'b0};
          second[n] = fifo_count[n] > 1 ? {1'b1, 1'b1, fifo[n][1], 2'(n), 1'b1}
                                        : {fifo_count[n] == 1 && bound_valid, 1'b0, bound, 2'(n), 1'b1};
          pops[n] = 0;
        end

        // ISSUE
        close_point = model_oldest + TIME_BITS'(BIN_WIDTH + CLOSE_MARGIN);
        ring_end = model_oldest + TIME_BITS'(OPEN_BINS * BIN_WIDTH);
        winner = 0;
        for (int n = 1; n < LINKS; n++) if (sorts_before(first[n], first[winner])) winner = n;
        lane1 = second[winner];
        for (int n = 0; n < LINKS; n++) if (n != winner && sorts_before(first[n], lane1)) lane1 = first[n];
        lane0_issue = model_started && !model_loading && first[winner].valid && first[winner].hit
          && earlier(first[winner].at, ring_end);
        lane1_issue = lane0_issue && lane1.valid && lane1.hit && earlier(lane1.at, ring_end);
        if (lane0_issue) pops[winner]++;
        if (lane1_issue) pops[lane1.link]++;

        // CLOSE
        any_bound = 1'b0;
        passed = 1'b1;
        for (int n = 0; n < LINKS; n++) if (first[n].valid) begin
          any_bound = 1'b1;
          if (earlier(first[n].at, close_point)) passed = 1'b0;
        end
        if (model_started && !any_bound) fail("the cycle model has no bound from any link");
        close = model_started && !model_loading && model_credits > 0 && passed && any_bound;
        if (close) begin
          longint word_cycle;
          word_cycle = -1;
          for (int n = 0; n < LINKS; n++) begin
            int i;
            i = 0;
            while (i < accepted[n].size() && earlier(accepted[n][i].at, close_point)) i++;
            if (i < accepted[n].size() && accepted[n][i].at_cycle > word_cycle) word_cycle = accepted[n][i].at_cycle;
          end
          result_cycles.push_back(cycle + result_delay);
          closing_words.push_back(word_cycle);
        end
        if (model_credits == 0) last_contention = cycle;
        model_credits = model_credits - int'(close) + int'(model_credit_back);
        model_credit_back = res_credit;

        // RING
        start_now = !model_started && port_start != '0;
        start_time = '0;
        for (int n = LINKS - 1; n >= 0; n--) if (port_start[n]) start_time = port_time[n];
        if (start_now) begin
          model_started = 1'b1;
          model_loading = 1'b1;
          model_oldest = start_time;
        end else if (model_loading) begin
          model_loading = 1'b0;
        end else if (close) begin
          model_oldest = model_oldest + TIME_BITS'(BIN_WIDTH);
        end

        // FIFOS AND READY
        for (int n = 0; n < LINKS; n++) begin
          for (int i = 0; i < 4; i++) fifo[n][i] = i + pops[n] < 4 ? fifo[n][i + pops[n]] : '0;
          fifo_count[n] -= pops[n];
          if (port_hit[n] && (model_started || start_now)) begin
            if (fifo_count[n] == 4) fail($sformatf("link %0d took a hit with its FIFO full", n));
            else fifo[n][fifo_count[n]] = port_time[n];
            fifo_count[n]++;
          end
          if (port_hit[n] && (model_started || start_now) || port_marker[n]) begin
            model_latest[n] = port_time[n];
            model_seen[n] = 1'b1;
          end
          model_ready[n] = fifo_count[n] + int'(model_ready[n]) <= 3;
        end
      end

      // PORT REGISTERS
      for (int n = 0; n < LINKS; n++) begin
        logic [WORD_BITS-1:0] word;
        logic transfer;
        word = link_data[WORD_BITS*n +: WORD_BITS];
        transfer = link_valid[n] && link_ready[n];
        if (transfer && word[31]) fail($sformatf("link %0d sent a configuration word under the cycle model", n));
        port_hit[n] = transfer && word[31:30] == TYPE_HIT;
        port_marker[n] = transfer && word[31:30] == TYPE_MARKER;
        port_start[n] = port_marker[n] && word[29];
        port_time[n] = word[TIME_BITS-1:0];
        if (port_marker[n] || port_hit[n] && model_started) accepted[n].push_back({cycle, port_time[n]});
        else last_contention = cycle;
        while (accepted[n].size() > 0 && accepted[n][0].at_cycle < cycle - WORD_HISTORY) void'(accepted[n].pop_front());
      end
    end
  end

  // RESULT AND WRITE CHECKS
  int result_index = 0;
  int write_index = 0;
  int results_seen = 0;
  int writes_seen = 0;
  int result_outstanding = 0;
  int write_outstanding = 0;
  int result_peak = 0;
  int write_peak = 0;
  longint result_due [$];
  longint write_due [$];
  logic start_seen = 1'b0;
  int live_age = 0;
  int bist_age = 0;
  int stall = 0;
  int drain = 0;
  logic rst_seen = 1'b1;
  logic power_up = 1'b1;
  logic [RESULT_BITS-1:0] held_result;
  logic [CFG_BITS-1:0] held_write;
  int hits_taken = 0;
  longint window_start = -1;
  longint window_end = -1;

  // Entries up to the next cut may be lost to a reset or BIST, unless required.
  task automatic cut_expected();
    while (result_index < result_count && results[result_index][227:224] != CUT) begin
      if (results[result_index][227:224] == REQUIRED)
        fail($sformatf("result %0d missing before the cut: %s", result_index, describe(results[result_index][223:0])));
      result_index++;
    end
    if (result_index < result_count) result_index++;
    while (write_index < write_count && writes[write_index][67:64] != CUT) begin
      if (writes[write_index][67:64] == REQUIRED)
        fail($sformatf("write %0d missing before the cut: %h", write_index, writes[write_index][61:0]));
      write_index++;
    end
    if (write_index < write_count) write_index++;
  endtask

  task automatic check_result(input logic [RESULT_BITS-1:0] value);
    if (result_index >= result_count || results[result_index][227:224] == CUT) begin
      fail($sformatf("unexpected result: %s", describe(value)));
      return;
    end
    if (value !== results[result_index][223:0])
      fail($sformatf("result %0d differs in%s\n  expected %s\n  received %s", result_index,
                     differing_fields(value, results[result_index][223:0]), describe(results[result_index][223:0]),
                     describe(value)));
    result_index++;
  endtask

  task automatic check_write(input logic [CFG_BITS-1:0] value);
    if (write_index >= write_count || writes[write_index][67:64] == CUT) begin
      fail($sformatf("unexpected write %h", value));
      return;
    end
    if (value !== writes[write_index][61:0])
      fail($sformatf("write %0d expected %h received %h", write_index, writes[write_index][61:0], value));
    write_index++;
  endtask

  function automatic longint due(input longint last, input int delay, input int jitter);
    longint next;
    next = cycle + 1 + delay + (jitter > 0 ? $urandom_range(jitter) : 0);
    return next > last ? next : last + 1;
  endfunction

  always @(posedge clk) begin
    logic [LINKS-1:0] valid_next;
    logic [LINKS*WORD_BITS-1:0] data_next;
    logic progress;
    logic all_waiting;
    logic all_events;
    logic [WORD_BITS-1:0] word;
    logic [47:0] entry;
    logic in_reset;

    // Nothing is driven or judged before the first reset, since a random start leaves every output unknown.
    if (power_up) begin
      if (!rst_n) begin
        power_up = 1'b0;
      end
    end else begin
      cycle <= cycle + 1;
      progress = 1'b0;
      in_reset = !rst_n || bist_mode;

      // BIST FAIL
      if (bist_fail !== expected_fail[cycle % 16])
        fail($sformatf("bist_fail %b, expected %b", bist_fail, expected_fail[cycle % 16]));
      expected_fail[cycle % 16] = '0;

      // RESET AND LIVE
      if (!rst_n && !rst_seen) cut_expected();
      rst_seen = !rst_n;
      bist_age = bist_mode ? bist_age + 1 : 0;
      if (bist_age == 8) cut_expected();
      if (!rst_n || bist_age >= 8) begin
        if (link_ready !== '0 || res_valid !== 1'b0 || cfg_valid !== 1'b0 || res_live !== 1'b0)
          fail($sformatf("held in reset, but link_ready %b res_valid %b cfg_valid %b res_live %b", link_ready,
                         res_valid, cfg_valid, res_live));
        if (res_data !== '0 || cfg_data !== '0)
          fail($sformatf("held in reset, but res_data %h cfg_data %h", res_data, cfg_data));
      end
      if (in_reset) begin
        start_seen = 1'b0;
        live_age = 0;
        result_outstanding = 0;
        write_outstanding = 0;
        result_due.delete();
        write_due.delete();
      end else begin
        live_age = start_seen ? live_age + 1 : 0;
        if (res_live !== (start_seen && live_age >= LIVE_DELAY))
          fail($sformatf("res_live %b, %0d cycles after %s", res_live, live_age,
                         start_seen ? "the first start marker" : "reset, with no start marker yet"));

        // Both data outputs keep their last transfer, or zeros since reset, in every cycle without one.
        if (res_valid !== 1'b1 && res_data !== held_result)
          fail($sformatf("res_data changed without res_valid: %s", describe(res_data)));
        if (cfg_valid !== 1'b1 && cfg_data !== held_write)
          fail($sformatf("cfg_data changed without cfg_valid: %h", cfg_data));
      end
      held_result = res_data;
      held_write = cfg_data;

      // CREDITS
      if (res_credit === 1'b1) result_outstanding--;
      if (cfg_credit === 1'b1) write_outstanding--;
      if (res_valid === 1'b1) begin
        check_result(res_data);
        results_seen++;
        result_outstanding++;
        if (result_outstanding > RESULT_CREDITS) fail($sformatf("%0d results outstanding", result_outstanding));
        if (result_outstanding > result_peak) result_peak = result_outstanding;
        result_due.push_back(due(result_due.size() > 0 ? result_due[$] : 0, settings[0], settings[1]));
        progress = 1'b1;
      end
      if (cfg_valid === 1'b1) begin
        check_write(cfg_data);
        writes_seen++;
        write_outstanding++;
        if (write_outstanding > CFG_CREDITS) fail($sformatf("%0d writes outstanding", write_outstanding));
        if (write_outstanding > write_peak) write_peak = write_outstanding;
        write_due.push_back(due(write_due.size() > 0 ? write_due[$] : 0, settings[2], settings[3]));
        progress = 1'b1;
      end
      res_credit <= 1'b0;
      if (result_due.size() > 0 && result_due[0] <= cycle && !in_reset) begin
        res_credit <= 1'b1;
        void'(result_due.pop_front());
      end
      cfg_credit <= 1'b0;
      if (write_due.size() > 0 && write_due[0] <= cycle && !in_reset) begin
        cfg_credit <= 1'b1;
        void'(write_due.pop_front());
      end

      // BARRIERS AND EVENTS
      all_waiting = 1'b1;
      all_events = 1'b1;
      for (int n = 0; n < LINKS; n++) begin
        all_waiting &= waiting[n] && streams[pointer[n]][47:44] == KIND_BARRIER;
        all_events &= waiting[n] && streams[pointer[n]][47:44] == KIND_EVENT;
      end
      if (all_waiting) for (int n = 0; n < LINKS; n++) begin
        waiting[n] = 1'b0;
        released[n] = 1'b1;
      end
      if (all_events && !event_busy) begin
        event_busy = 1'b1;
        event_code = int'(streams[pointer[0]][43:32]);
        event_requests++;
      end
      // A reset releases the links while rst_n is low, so that the first cycle with link_ready high after it
      // carries each link's next word instead of the marker that the link held.
      if (event_busy && (events_done == event_requests || event_code == EVENT_RESET && rst_n === 1'b0)) begin
        if (events_done == event_requests) event_busy = 1'b0;
        for (int n = 0; n < LINKS; n++) if (waiting[n]) begin
          waiting[n] = 1'b0;
          released[n] = 1'b1;
        end
      end

      // LINKS
      valid_next = link_valid;
      data_next = link_data;
      for (int n = 0; n < LINKS; n++) begin
        logic transfer;
        logic decided;
        transfer = link_valid[n] && link_ready[n];
        if (transfer) begin
          word = link_data[WORD_BITS*n +: WORD_BITS];
          if (word[31:30] == TYPE_MARKER && word[29]) start_seen = 1'b1;
          if (word[31:30] == TYPE_HIT) hits_taken++;
          progress = 1'b1;
        end
        if (link_valid[n] && !transfer && !(rst_n === 1'b0 && released[n])) continue;
        valid_next[n] = 1'b0;
        decided = 1'b0;
        for (int step = 0; step < 8 && !decided; step++) begin
          entry = streams[pointer[n]];
          word = entry[31:0];
          case (entry[47:44])
            KIND_WORD: begin
              valid_next[n] = 1'b1;
              data_next[WORD_BITS*n +: WORD_BITS] = word;
              if (word[31:30] == TYPE_HIT || word[31:30] == TYPE_MARKER) begin
                hold_word[n] = {TYPE_MARKER, 9'd0, word[TIME_BITS-1:0]};
                timed[n] = 1'b1;
              end
              pointer[n]++;
              decided = 1'b1;
            end
            KIND_IDLE: begin
              if (!busy[n]) begin
                busy[n] = 1'b1;
                remaining[n] = int'(entry[43:32]);
              end
              if (remaining[n] > 0) begin
                remaining[n]--;
                decided = 1'b1;
              end else begin
                busy[n] = 1'b0;
                pointer[n]++;
              end
            end
            KIND_COUNTED: begin
              if (!busy[n]) begin
                busy[n] = 1'b1;
                remaining[n] = int'(entry[43:32]);
              end else if (link_ready[n]) begin
                remaining[n]--;
              end
              if (remaining[n] > 0) begin
                decided = 1'b1;
              end else begin
                busy[n] = 1'b0;
                pointer[n]++;
              end
            end
            KIND_HOLD: begin
              if (!busy[n]) begin
                busy[n] = 1'b1;
                remaining[n] = int'(entry[43:32]);
              end
              if (remaining[n] > 0) begin
                remaining[n]--;
                valid_next[n] = timed[n];
                data_next[WORD_BITS*n +: WORD_BITS] = hold_word[n];
                decided = 1'b1;
              end else begin
                busy[n] = 1'b0;
                pointer[n]++;
              end
            end
            KIND_BARRIER, KIND_EVENT: begin
              if (released[n]) begin
                released[n] = 1'b0;
                pointer[n]++;
              end else begin
                waiting[n] = 1'b1;
                valid_next[n] = timed[n];
                data_next[WORD_BITS*n +: WORD_BITS] = hold_word[n];
                decided = 1'b1;
              end
            end
            default: begin
              done[n] = 1'b1;
              valid_next[n] = timed[n] && entry[43:32] == '0;
              data_next[WORD_BITS*n +: WORD_BITS] = hold_word[n];
              decided = 1'b1;
            end
          endcase
        end
      end
      link_valid <= valid_next;
      link_data <= data_next;

      // THROUGHPUT WINDOW
      if (settings[7] != 0) begin
        if (window_start < 0 && hits_taken >= settings[6]) window_start = cycle;
        if (window_end < 0 && hits_taken >= settings[7]) window_end = cycle;
      end

      // END OF RUN
      stall = progress || event_busy ? 0 : stall + 1;
      if (stall > STALL_LIMIT || cycle > CYCLE_LIMIT) begin
        $display("ERROR %0t: %s, result %0d of %0d, write %0d of %0d, links at entries %0d %0d %0d %0d", $time,
                 stall > STALL_LIMIT ? "no progress" : "cycle limit", result_index, result_count, write_index,
                 write_count, pointer[0], pointer[1] - ENTRIES, pointer[2] - 2 * ENTRIES, pointer[3] - 3 * ENTRIES);
        $display("BENCH FAIL");
        $finish;
      end
      if (done[0] && done[1] && done[2] && done[3] && result_index == result_count && write_index == write_count)
        drain++;
      if (drain > DRAIN_CYCLES) begin
        if (settings[4] != 0 && (result_peak < RESULT_CREDITS || write_peak < CFG_CREDITS))
          fail($sformatf("credits never ran out: %0d results and %0d writes outstanding at most", result_peak,
                         write_peak));
        $display("%0d results and %0d writes checked in %0d cycles, at most %0d and %0d outstanding", results_seen,
                 writes_seen, cycle, result_peak, write_peak);
        if (settings[5] != 0) begin
          if (timing_checks < 1000) fail($sformatf("only %0d cycles checked against the cycle model", timing_checks));
          $display("%0d cycles checked against the cycle model", timing_checks);
          if (free_closes == 0) fail("no close without contention to hold to the close bound");
          else begin
            string spread;
            spread = "";
            foreach (close_spread[latency]) spread = {spread, $sformatf(" %0d:%0d", latency, close_spread[latency])};
            $display("%0d closes without contention, worst %0d of %0d cycles, spread%s", free_closes, close_worst,
                     close_bound, spread);
          end
        end
        if (settings[7] != 0) begin
          real rate;
          rate = window_end > window_start ? real'(settings[7] - settings[6]) / real'(window_end - window_start) : 0.0;
          if (rate < 1.99) fail($sformatf("%0.3f hits a cycle in the throughput window, two sustained", rate));
          $display("FIGURE hits_per_cycle %0.3f", rate);
        end
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
