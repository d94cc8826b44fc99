diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -38,8 +38,8 @@
 sectors or four lists) and ``ring`` (256 entries, each a 48-bit word or a tuple of centre x, centre y and radius).
 It stands for SRAM contents loaded before the streams, by packets or by the bench.
 ``link_words.bank_contents`` splits a channel table into its even and odd banks. ``registers`` may give ``page``,
-``threshold`` and ``link_enable`` (one value or four), and otherwise the reset values apply. Configuration packets
-in the streams then change all of these in order.
+``threshold``, ``vote_threshold`` and ``link_enable`` (one value or four), and otherwise the reset values apply.
+Configuration packets in the streams then change all of these in order.
 
 =================  ===============================================================================
 object             fields
@@ -50,8 +50,9 @@
                    ``entry`` (ring table word), ``word`` (the 64-bit primitive)
 ``SectorOutput``   ``results``, ``top_writes``, ``live``, ``start_time``, ``frontier``, ``counts``,
                    final ``offsets``, ``masks``, ``link_enable`` and ``watchdog_limit``
-``TopOutput``      ``primitives``, ``quiet_bins`` (below the threshold), ``dropped`` (sector and bin
+``TopOutput``      ``primitives``, ``quiet_bins`` (below either threshold), ``dropped`` (sector and bin
                    of every head dropped by the alignment), final ``ring_table``, ``page``, ``threshold``
+                   and ``vote_threshold``
 ``TopWrite``       ``target``, ``address``, ``payload``, ``sequence``, ``cfg_data`` (62 bits)
 =================  ===============================================================================
 
diff -ruN a/model/link_words.py b/model/link_words.py
--- a/model/link_words.py
+++ b/model/link_words.py
@@ -38,6 +38,7 @@
 REGISTER_WATCHDOG_LIMIT = 1
 REGISTER_PAGE = 0
 REGISTER_THRESHOLD = 1
+REGISTER_VOTE_THRESHOLD = 2
 
 
 def time_before(a, b):
diff -ruN a/model/test_tpg_model.py b/model/test_tpg_model.py
--- a/model/test_tpg_model.py
+++ b/model/test_tpg_model.py
@@ -4,7 +4,7 @@
 )
 from sector import SectorResult, simulate_sector
 from top import Primitive, simulate_top
-from tpg_model import expected_hits_accepted, expected_primitive_words, simulate_chip
+from tpg_model import expected_hits_accepted, expected_primitive_words, run_chip, simulate_chip
 
 
 def stream(*items):
@@ -243,6 +243,56 @@
     assert [p.bin for p in simulate_top(sector_results, threshold=0).primitives] == [0, 1, 2]
 
 
+def test_vote_threshold():
+    first = [SectorResult(0, multiplicity=3, votes=votes(c5=2, c9=1)),
+             SectorResult(1, multiplicity=1, votes=votes(c2=1)),
+             SectorResult(2, multiplicity=2), SectorResult(3)]
+    second = [SectorResult(0, multiplicity=2, votes=votes(c5=2)),
+              SectorResult(1, multiplicity=2, votes=votes(c2=2, c7=2)),
+              SectorResult(2), SectorResult(3)]
+    sector_results = [first, second] + [[SectorResult(k) for k in range(4)]] * 2
+
+    def judged(**registers):
+        output = simulate_top(sector_results, **registers)
+        return [p.bin for p in output.primitives], output.quiet_bins
+
+    # bin 0: multiplicity 5, best vote 4; bin 1: 3 and 3; bin 2: 2 and 0; bin 3: empty
+    assert judged() == ([0, 1, 2], [3])
+    assert judged(vote_threshold=3) == ([0, 1], [2, 3])
+    assert judged(vote_threshold=4) == ([0], [1, 2, 3])
+    assert judged(vote_threshold=5) == ([], [0, 1, 2, 3])
+    assert judged(threshold=4, vote_threshold=3) == ([0], [1, 2, 3])
+    assert judged(threshold=0) == ([0, 1, 2, 3], [])
+    assert judged(threshold=0, vote_threshold=1) == ([0, 1], [2, 3])
+
+    # four saturated sectors give 252 votes, so 255 passes no bin
+    full = [[SectorResult(0, multiplicity=63, votes=votes(c31=63))] for _ in range(4)]
+    assert [p.vote for p in simulate_top(full, vote_threshold=252).primitives] == [252]
+    assert simulate_top(full, vote_threshold=253).primitives == []
+    assert simulate_top(full, vote_threshold=255).quiet_bins == [0]
+
+
+def test_vote_threshold_written():
+    masks = [0] * CHANNELS
+    masks[0] = 1 << 4
+    link_streams = []
+    for s in range(4):
+        for n in range(4):
+            words = top_register_packet(2, 0x111) + [encode_marker(0)] if (s, n) == (0, 0) else []
+            words += [encode_start(0)]
+            for k in range(4):
+                words += [encode_hit(0, 250 * k + 10), encode_marker(250 * k + 200)]
+                if (s, n, k) == (1, 2, 3):
+                    words += top_register_packet(2, 16) + [encode_marker(950)] + top_register_packet(3, 0)
+            link_streams.append(words + [encode_marker(1500)])
+
+    # 17 before the start, 16 from bin 1, the oldest open at frontier 950
+    chip = run_chip(link_streams, tables={"masks": masks})
+    made = [(p.bin, p.multiplicity, p.candidate, p.vote) for p in chip.primitives]
+    assert made == [(1, 16, 4, 16), (2, 16, 4, 16), (3, 16, 4, 16)]
+    assert (chip.top.quiet_bins, chip.top.vote_threshold, chip.top.threshold) == ([0], 16, 1)
+
+
 def test_alignment():
     sector_results = [[SectorResult(4095, multiplicity=1), SectorResult(0, multiplicity=1),
                        SectorResult(1, multiplicity=1)],
diff -ruN a/model/top.py b/model/top.py
--- a/model/top.py
+++ b/model/top.py
@@ -2,7 +2,8 @@
 from dataclasses import dataclass, field
 
 from link_words import (
-    CANDIDATES, ENTRIES, REGISTER_PAGE, REGISTER_THRESHOLD, SECTORS, TARGET_RING_TABLE, TARGET_TOP_REGISTER,
+    CANDIDATES, ENTRIES, REGISTER_PAGE, REGISTER_THRESHOLD, REGISTER_VOTE_THRESHOLD, SECTORS, TARGET_RING_TABLE,
+    TARGET_TOP_REGISTER,
 )
 
 BIN_NUMBERS = 1 << 12
@@ -34,11 +35,12 @@
 @dataclass
 class TopOutput:
     primitives: list
-    quiet_bins: list         # bin numbers formed below the threshold
+    quiet_bins: list         # bin numbers formed below either threshold
     dropped: list            # (sector, bin number) heads dropped by the alignment
     ring_table: list
     page: int
     threshold: int
+    vote_threshold: int = 0
 
 
 def apply_top_write(state, write):
@@ -48,19 +50,23 @@
         state["page"] = write.payload & 0x7
     elif write.target == TARGET_TOP_REGISTER and write.address == REGISTER_THRESHOLD:
         state["threshold"] = write.payload & 0xFFF
+    elif write.target == TARGET_TOP_REGISTER and write.address == REGISTER_VOTE_THRESHOLD:
+        state["vote_threshold"] = write.payload & 0xFF
 
 
 def select_candidate(votes):
     return max(range(len(votes)), key=lambda c: (votes[c], -c))
 
 
-def simulate_top(sector_results, live=None, top_writes=None, ring_table=None, page=0, threshold=1):
+def simulate_top(sector_results, live=None, top_writes=None, ring_table=None, page=0, threshold=1,
+                 vote_threshold=0):
     """Primitives from the four sectors' ordered results."""
     live = list(live) if live is not None else [bool(results) for results in sector_results]
     state = {
         "ring_table": list(ring_table) if ring_table is not None else [0] * ENTRIES,
         "page": page,
         "threshold": threshold,
+        "vote_threshold": vote_threshold,
     }
 
     # writes in bin order
@@ -96,13 +102,14 @@
         votes = [sum(head.votes[c] for head in heads.values()) & 0xFF for c in range(CANDIDATES)]
         multiplicity = sum(head.multiplicity for head in heads.values()) & 0xFFF
         bin_number = next(iter(numbers))
-        if multiplicity < state["threshold"]:
+        candidate = select_candidate(votes)
+        if multiplicity < state["threshold"] or votes[candidate] < state["vote_threshold"]:
             quiet_bins.append(bin_number)
             continue
-        candidate = select_candidate(votes)
         entry = state["ring_table"][(state["page"] << 5) | candidate]
         primitives.append(Primitive(bin_number, multiplicity, candidate, votes[candidate], entry, sequence))
 
     while writes:
         apply_top_write(state, writes.popleft())
-    return TopOutput(primitives, quiet_bins, dropped, state["ring_table"], state["page"], state["threshold"])
+    return TopOutput(primitives, quiet_bins, dropped, state["ring_table"], state["page"], state["threshold"],
+                     state["vote_threshold"])
diff -ruN a/model/tpg_model.py b/model/tpg_model.py
--- a/model/tpg_model.py
+++ b/model/tpg_model.py
@@ -61,7 +61,8 @@
         top_writes=[sector.top_writes for sector in sectors],
         ring_table=ring_table,
         page=registers.get("page", 0),
-        threshold=registers.get("threshold", 1))
+        threshold=registers.get("threshold", 1),
+        vote_threshold=registers.get("vote_threshold", 0))
     return ChipOutput(sectors, top)
 
 
diff -ruN a/rtl/top_config.sv b/rtl/top_config.sv
--- a/rtl/top_config.sv
+++ b/rtl/top_config.sv
@@ -18,7 +18,8 @@
 
   // TOP REGISTERS
   output logic [PAGE_BITS-1:0] page,
-  output logic [TOP_MULT_BITS-1:0] threshold
+  output logic [TOP_MULT_BITS-1:0] threshold,
+  output logic [SUM_BITS-1:0] vote_threshold
 );
 
   localparam int SECTOR_BITS = $clog2(SECTORS);
@@ -31,9 +32,11 @@
   logic [CFG_ADDR_BITS-1:0] address;
   logic page_write;
   logic threshold_write;
+  logic vote_threshold_write;
   logic request_clk;
   logic page_clk;
   logic threshold_clk;
+  logic vote_threshold_clk;
 
   // ROUND ROBIN
   always_comb begin
@@ -95,6 +98,7 @@
   assign table_data = request[CFG_PAYLOAD_BITS-1:0];
   assign page_write = request_valid && target == TARGET_TOP_REG && address == REG_PAGE;
   assign threshold_write = request_valid && target == TARGET_TOP_REG && address == REG_THRESHOLD;
+  assign vote_threshold_write = request_valid && target == TARGET_TOP_REG && address == REG_VOTE_THRESHOLD;
 
   // TOP REGISTERS
   tpg_clock_gate u_page_gate (
@@ -127,4 +131,19 @@
     end
   end
 
+  tpg_clock_gate u_vote_threshold_gate (
+    .clk(clk),
+    .enable(vote_threshold_write),
+    .test_enable(test_enable),
+    .gated_clk(vote_threshold_clk)
+  );
+
+  always_ff @(posedge vote_threshold_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      vote_threshold <= '0;
+    end else begin
+      vote_threshold <= table_data[SUM_BITS-1:0];
+    end
+  end
+
 endmodule
diff -ruN a/rtl/top_primitive.sv b/rtl/top_primitive.sv
--- a/rtl/top_primitive.sv
+++ b/rtl/top_primitive.sv
@@ -12,6 +12,7 @@
   input  logic [TOP_MULT_BITS-1:0] mult,
   input  logic [SUM_BITS-1:0] vote,
   input  logic [TOP_MULT_BITS-1:0] threshold,
+  input  logic [SUM_BITS-1:0] vote_threshold,
 
   // TABLE ENTRY, TWO CYCLES LATER
   input  logic [11:0] centre_x,
@@ -21,7 +22,7 @@
   // PRIMITIVE
   output logic valid,
   output logic [PRIM_BITS-1:0] data,
-  output logic discard                      // a bin below the threshold leaves
+  output logic discard                      // a bin below either threshold leaves
 );
 
   localparam int MULT_FIELD_BITS = 8;
@@ -89,7 +90,7 @@
       entry_mult <= '0;
       entry_vote <= '0;
     end else begin
-      entry_pass <= read_mult >= threshold;
+      entry_pass <= read_mult >= threshold && read_vote >= vote_threshold;
       entry_bin <= read_bin;
       entry_mult <= saturated_mult;
       entry_vote <= read_vote;
diff -ruN a/rtl/tpg_pkg.sv b/rtl/tpg_pkg.sv
--- a/rtl/tpg_pkg.sv
+++ b/rtl/tpg_pkg.sv
@@ -47,6 +47,7 @@
   localparam logic [9:0] REG_WATCHDOG_LIMIT = 10'd1;
   localparam logic [9:0] REG_PAGE = 10'd0;
   localparam logic [9:0] REG_THRESHOLD = 10'd1;
+  localparam logic [9:0] REG_VOTE_THRESHOLD = 10'd2;
 
   // TOP
   localparam int SUM_BITS = 8;              // per candidate over four sectors
diff -ruN a/rtl/tpg_top.sv b/rtl/tpg_top.sv
--- a/rtl/tpg_top.sv
+++ b/rtl/tpg_top.sv
@@ -97,6 +97,7 @@
   logic [CFG_PAYLOAD_BITS-1:0] table_data;
   logic [PAGE_BITS-1:0] page;
   logic [TOP_MULT_BITS-1:0] threshold;
+  logic [SUM_BITS-1:0] vote_threshold;
 
   // MBIST
   logic bist_enable;
@@ -540,6 +541,7 @@
     .mult(best_mult),
     .vote(best_vote),
     .threshold(threshold),
+    .vote_threshold(vote_threshold),
     .centre_x(table_entry[15:4]),
     .centre_y(table_entry[31:20]),
     .radius(table_entry[47:36]),
@@ -582,7 +584,8 @@
     .table_addr(table_addr),
     .table_data(table_data),
     .page(page),
-    .threshold(threshold)
+    .threshold(threshold),
+    .vote_threshold(vote_threshold)
   );
 
   // MBIST
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -36,7 +36,8 @@
 	test=backpressure,seed=2 \
 	test=mbist \
 	test=config \
-	test=model_trace
+	test=model_trace \
+	test=vote_threshold
 
 bench_plusargs = $$(echo +$(1) | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)
 
diff -ruN a/tb/tpg_tb.sv b/tb/tpg_tb.sv
--- a/tb/tpg_tb.sv
+++ b/tb/tpg_tb.sv
@@ -514,6 +514,15 @@
     mbist_exit();
   endtask
 
+  // MBIST ENTRY ALONE
+  // mbist_mode holds the logic in reset without a test, so the tables keep their contents.
+  task automatic run_mbist_entry();
+    wait_trigger(TRIGGER_EVENT);
+    mbist_enter();
+    repeat (16) @(posedge clk);
+    mbist_exit();
+  endtask
+
   // LONG BACK-PRESSURE
   task automatic run_backpressure();
     longint held;
@@ -715,7 +724,7 @@
         "backpressure": ready_percent = 55;
         "reset", "mbist": ready_percent = 75;
         "burst_gap": ready_percent = 80;
-        "config": ready_percent = 85;
+        "config", "vote_threshold": ready_percent = 85;
         "silent": ready_percent = 90;
         default: ready_percent = 100;
       endcase
@@ -797,6 +806,12 @@
       "mbist": run_mbist();
       "backpressure": run_backpressure();
       "stall_limit": run_stall();
+      "vote_threshold": begin
+        run_reset();
+        run_reset();
+        run_mbist_entry();
+        run_mbist_entry();
+      end
       default: begin
       end
     endcase
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1235,6 +1235,239 @@
     return case
 
 
+# VOTE THRESHOLD
+VOTE_QUIET = 50              # positions of markers on each side of a top register write
+VOTE_NEAR = 8                # bins on each side of a write that must be empty
+CRAFTED_CANDIDATE = 13       # best candidate of the crafted bins
+RUNNER_UP = 6                # of lower index, so that it wins a tie
+
+
+def vote_threshold():
+    """Top register 2 written in mid-traffic to values from 0 to 255, beside the multiplicity threshold, with bins
+    crafted at most values that have exactly the threshold's votes and one less. A reset by rst_n and one by MBIST
+    entry each return the register to 0, and after a second reset of each kind a write in the first ready cycle
+    sets it before the start.
+
+    A write reaches the top while bins keep closing, and the order between the two is free, so every write stands
+    in the middle of a window in which every link sends markers alone. The bins around the write are empty and pass
+    under no value of the register, because the multiplicity threshold is never below 1 there. A barrier opens each
+    window, so no link that carries only markers can run ahead of the hits before it."""
+    case = Case("vote_threshold", 13)
+    rng = case.rng
+    tables = Tables(rng, 128)
+    tables.random_page(0)
+
+    # Crafted bins use channels outside the traffic's, with offset 0 and a mask of one candidate or none.
+    masks = {"first": 1 << CRAFTED_CANDIDATE, "second": 1 << RUNNER_UP, "none": 0}
+    crafted_channels = [{} for _ in range(SECTORS)]
+    for s in range(SECTORS):
+        spare = [c for c in range(CHANNELS) if c not in tables.channels[s]]
+        for k, kind in enumerate(masks):
+            crafted_channels[s][kind] = spare[2 * k:2 * k + 2]
+            for channel in crafted_channels[s][kind]:
+                tables.offsets[s][channel] = 0
+                tables.masks[s][channel] = masks[kind]
+    listed = tables.channels
+    tables.channels = [sorted(listed[s] + [c for pair in crafted_channels[s].values() for c in pair])
+                       for s in range(SECTORS)]
+    start = 100_000
+    load(case, tables, start - 2000, entries=range(32))
+    tables.channels = listed
+    case.start(start)
+
+    registers = {"threshold": 1, "vote_threshold": 0}
+    crafted = []                 # (phase, bin, multiplicity, best vote, expected to pass)
+    phase_start = [start]
+
+    def spread(total):
+        return [total // SECTORS + (1 if s < total % SECTORS else 0) for s in range(SECTORS)]
+
+    # one bin between empty ones, with counts of hits per sector for each kind of channel
+    def bin_of(time, counts):
+        first = phase_start[-1]
+        index = (time - first) // BIN_WIDTH + 2
+        base = first + BIN_WIDTH * index + 100
+        for s in range(SECTORS):
+            k = 0
+            for kind, per_sector in counts.items():
+                for _ in range(per_sector[s]):
+                    channel = crafted_channels[s][kind][k % 2]
+                    case.links[4 * s + k % 4].hit(channel, base + k // 4)
+                    k += 1
+        votes = {kind: sum(min(count, 63) for count in per_sector) for kind, per_sector in counts.items()
+                 if kind != "none"}
+        best = max(votes.values(), default=0)
+        multiplicity = sum(sum(per_sector) for per_sector in counts.values())
+        passes = multiplicity >= registers["threshold"] and best >= registers["vote_threshold"]
+        crafted.append((len(phase_start) - 1, index, multiplicity, best, passes))
+        return lay(case, base + 300, 20, CLOCK_UNITS, markers)
+
+    def boundary(time, value):
+        time = bin_of(time, {"first": spread(value)})
+        return bin_of(time, {"first": spread(value - 1)})
+
+    def markers(n, p, time):
+        return [("marker",)]
+
+    def write(time, writes):
+        """A quiet window with each (link, register, value) written in its middle."""
+        items = {}
+        for n, register, value in writes:
+            items[n] = packet_items(noisy(rng, link_words.top_register_packet(register, value)))
+            if register == link_words.REGISTER_THRESHOLD:
+                registers["threshold"] = value & 0xFFF
+            elif register == link_words.REGISTER_VOTE_THRESHOLD:
+                registers["vote_threshold"] = value & 0xFF
+
+        def plan(n, p, time):
+            return items[n] if p == VOTE_QUIET and n in items else [("marker",)]
+        return lay(case, time, 2 * VOTE_QUIET, CLOCK_UNITS, plan, barriers=[0])
+
+    def traffic(time, positions, fraction, trigger=None):
+        def plan(n, p, time):
+            items = [("trigger", TRIGGER_EVENT)] if n == 0 and p == trigger else []
+            return items + mixed(case, tables.channels, fraction)(n, p, time)
+        return lay(case, time, positions, CLOCK_UNITS, plan)
+
+    def close(complete):
+        kept = None
+        if chips:
+            kept = {"offsets": [sector.offsets for sector in chips[-1].sectors],
+                    "masks": [sector.masks for sector in chips[-1].sectors],
+                    "ring": chips[-1].top.ring_table}
+        chips.append(case.expect(len(chips), tables=kept, complete=complete))
+
+    def restart(time, first_write=None):
+        """The phase after a reset: a write in the first ready cycle, if any, then a start."""
+        close(complete=False)
+        case.cut()
+        registers.update(threshold=1, vote_threshold=0)
+        case.phase(hold=False)
+        begin = time + 50_000
+        if first_write is not None:
+            n, value = first_write
+            case.links[n].configure(link_words.top_register_packet(link_words.REGISTER_VOTE_THRESHOLD, value))
+            registers["vote_threshold"] = value & 0xFF
+        for link in case.links:
+            link.marker(begin - 1500)
+        case.pad(begin - 1500)
+        case.start(begin)
+        phase_start.append(begin)
+        return begin + CLOSE_MARGIN + 1
+
+    chips = []
+    vote = link_words.REGISTER_VOTE_THRESHOLD
+    threshold = link_words.REGISTER_THRESHOLD
+
+    # PHASE 0
+    # At the reset value every bin with a hit passes, votes or not.
+    time = traffic(start + CLOSE_MARGIN + 1, 200, 0.4)
+    time = bin_of(time, {"none": spread(3)})
+
+    # 10, with bits above the register set, and writes to numbers 3 and 258 that must leave it alone
+    time = write(time, [(3, vote, 0x3F0A)])
+    time = traffic(time, 300, 0.4)
+    time = boundary(time, 10)
+    time = bin_of(time, {"first": spread(9), "second": spread(9)})
+    time = bin_of(time, {"first": spread(9), "second": spread(10)})
+    time = write(time, [(9, 3, 0), (14, 0x102, 1)])
+    time = traffic(time, 200, 0.4)
+    time = boundary(time, 10)
+
+    # both thresholds: each must hold
+    time = write(time, [(5, threshold, 20), (10, vote, 12)])
+    time = traffic(time, 200, 0.5)
+    time = bin_of(time, {"first": spread(12), "none": spread(8)})
+    time = bin_of(time, {"first": spread(12), "none": spread(7)})
+    time = bin_of(time, {"first": spread(11), "none": spread(14)})
+    time = bin_of(time, {"first": spread(11), "second": spread(11)})
+    time = bin_of(time, {"first": spread(12), "second": spread(11)})
+
+    # four saturated sectors give 252 votes at most, so 255 passes no bin
+    time = write(time, [(5, threshold, 1), (15, vote, 252)])
+    time = traffic(time, 150, 0.5)
+    time = bin_of(time, {"first": [70] * SECTORS})
+    time = bin_of(time, {"first": [70, 70, 70, 62]})
+    time = write(time, [(0, vote, 0xFFFF)])
+    time = traffic(time, 200, 0.5)
+    time = bin_of(time, {"first": [70] * SECTORS})
+
+    # the value that the reset clears
+    time = write(time, [(7, vote, 5)])
+    time = traffic(time, 150, 0.3)
+    time = boundary(time, 5)
+    time = traffic(time, 300, 0.3, trigger=200)
+
+    # PHASE 1, AFTER A RESET BY RST_N
+    # Bins below the old value pass, then writes in mid-traffic, 0 among them.
+    time = restart(time)
+    time = traffic(time, 150, 0.1)
+    time = bin_of(time, {"none": spread(2)})
+    time = bin_of(time, {"first": spread(1)})
+    time = write(time, [(12, vote, 7)])
+    time = traffic(time, 200, 0.35)
+    time = boundary(time, 7)
+    time = write(time, [(1, vote, 0)])
+    time = traffic(time, 150, 0.1)
+    time = bin_of(time, {"none": spread(4)})
+    time = write(time, [(6, vote, 0x7FC8)])
+    time = traffic(time, 150, 0.5)
+    time = boundary(time, 200)
+    time = write(time, [(11, vote, 9)])
+    time = traffic(time, 300, 0.4, trigger=200)
+
+    # PHASE 2, AFTER A SECOND RESET BY RST_N
+    # The write in the first ready cycle takes effect.
+    time = restart(time, first_write=(6, 3))
+    time = traffic(time, 250, 0.1)
+    time = boundary(time, 3)
+    time = traffic(time, 300, 0.1, trigger=200)
+
+    # PHASE 3, AFTER MBIST ENTRY
+    time = restart(time)
+    time = traffic(time, 150, 0.1)
+    time = bin_of(time, {"none": spread(1)})
+    time = bin_of(time, {"first": spread(2)})
+    time = write(time, [(2, vote, 8)])
+    time = traffic(time, 200, 0.4)
+    time = boundary(time, 8)
+    time = traffic(time, 300, 0.4, trigger=200)
+
+    # PHASE 4, AFTER A SECOND MBIST ENTRY
+    time = restart(time, first_write=(13, 4))
+    time = traffic(time, 250, 0.12)
+    time = boundary(time, 4)
+    time = traffic(time, 200, 0.12)
+    case.finish(time + 1000)
+    close(complete=True)
+
+    # Every crafted bin is judged as the thresholds say, and the bins near every write are empty.
+    for phase, index, multiplicity, best, passes in crafted:
+        top = chips[phase].top
+        made = [p for p in top.primitives if p.sequence == index]
+        if passes != bool(made) or (made and (made[0].vote, made[0].multiplicity) != (best, multiplicity)):
+            raise ValueError(f"vote_threshold: phase {phase} bin {index} ({multiplicity} hits, {best} votes) "
+                             f"should {'pass' if passes else 'fail'}")
+        if not passes and index not in top.quiet_bins:
+            raise ValueError(f"vote_threshold: phase {phase} bin {index} is not among the quiet bins")
+    for phase, chip in enumerate(chips):
+        hits = {}
+        for sector in chip.sectors:
+            for result in sector.results:
+                hits[result.sequence] = hits.get(result.sequence, 0) + result.multiplicity
+        # Writes before the start carry bin 0 and come before every bin.
+        for sector in chip.sectors:
+            for top_write in sector.top_writes:
+                near = range(top_write.sequence - VOTE_NEAR, top_write.sequence + VOTE_NEAR + 1)
+                if top_write.sequence > 0 and any(hits.get(k, 0) for k in near):
+                    raise ValueError(f"vote_threshold: phase {phase} has hits within {VOTE_NEAR} bins of the "
+                                     f"write at bin {top_write.sequence}")
+        below = sum(1 for k in chip.top.quiet_bins if hits.get(k, 0))
+        case.summary.append(f"phase {phase}: {below} bins with hits make no primitive")
+    case.summary.append(f"{len(crafted)} crafted bins, {sum(entry[4] for entry in crafted)} of them make a primitive")
+    return case
+
+
 # STALL AT THE LEAD LIMIT
 LEAD_LIMIT = 1 << 20         # a word must lead the oldest open bin's start by less
 STALL_SHARES = (Fraction(97, 100), Fraction(103, 100))  # of the limit, for the run and the run beyond it
@@ -1324,6 +1557,7 @@
     "config": config,
     "model_trace": model_trace,
     "stall_limit": stall_limit,
+    "vote_threshold": vote_threshold,
 }
 
 
