// Primitive monitor: compares every primitive with the expected list and checks the latency probes.

// Case folder, seen from the folder that the run starts in. A copy of the tree run from another root defines its own.
`ifndef TPG_CASES
`define TPG_CASES "tests/cases"
`endif

module tpg_tb_monitor #(
  parameter int LINKS = 16,
  parameter int DEPTH = 16384,
  parameter int PROBED = 256,
  parameter int HIT_LATENCY = 26,       // hit acceptance to primitive transfer
  parameter int CLOSE_LATENCY = 25,     // last closing word to primitive transfer
  parameter int CLOSE_EXACT = 17        // the same for a lone bin with prim_ready high
) (
  input  logic clk,
  input  logic cut,                     // a reset dropped the rest of the phase
  input  logic in_reset,
  input  logic flip_exact,              // expect any close latency but the exact one
  input  logic prim_valid,
  input  logic prim_ready,
  input  logic [63:0] prim_data,
  input  logic [LINKS-1:0] accepted,
  input  logic [LINKS*12-1:0] probe,
  output logic drained,                 // no required primitive left
  output int received,
  output int errors,
  output int latency_checks,
  output int worst_hit_latency,
  output int worst_close_latency
);

  // ENTRY FIELDS
  localparam logic [3:0] KIND_REQUIRED = 4'd0;
  localparam logic [3:0] KIND_CUT = 4'd2;
  localparam logic [3:0] KIND_NONE = 4'hf;
  localparam int MESSAGES = 8;
  localparam int WAITING = 12;          // hits of a backlog listed in a row

  logic [67:0] entries [DEPTH];         // kind, primitive
  logic [376:0] probes [PROBED];        // behind flag, waiting hits, catching-up probe, expected index, hit probe,
                                        // closing probe of each link
  int probe_row [DEPTH];
  int position;
  longint cycle;
  longint probe_cycle [4096];
  logic probe_seen [4096];
  logic held;
  logic [63:0] held_data;
  int hit_bound;
  int close_bound;

  function automatic logic [3:0] kind_of(input int i);
    if (i < 0 || i >= DEPTH) begin
      return KIND_NONE;
    end
    return entries[i][67:64];
  endfunction

  function automatic string fields(input logic [63:0] value);
    return $sformatf("bin %0d mult %0d vote %0d x %03h y %03h r %03h", value[63:52], value[51:44],
                     value[43:36], value[35:24], value[23:12], value[11:0]);
  endfunction

  task automatic report(input string message);
    if (errors < MESSAGES) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // EXPECTED LIST
  initial begin
    string test;

    for (int i = 0; i < DEPTH; i++) begin
      entries[i] = {KIND_NONE, 64'd0};
      probe_row[i] = -1;
    end
    for (int i = 0; i < PROBED; i++) begin
      probes[i] = '1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $readmemh($sformatf("%s/%s/expected.hex", `TPG_CASES, test), entries);
    $readmemh($sformatf("%s/%s/latency.hex", `TPG_CASES, test), probes);
    for (int i = 0; i < PROBED; i++) begin
      if (probes[i] != '1 && int'(probes[i][219:204]) < DEPTH) begin
        probe_row[int'(probes[i][219:204])] = i;
      end
    end
  end

  // Lowered by one, each bound must fail on the latency run.
  initial begin
    if (!$value$plusargs("hit_latency_bound=%d", hit_bound)) begin
      hit_bound = HIT_LATENCY;
    end
    if (!$value$plusargs("close_latency_bound=%d", close_bound)) begin
      close_bound = CLOSE_LATENCY;
    end
  end

  initial begin
    position = 0;
    cycle = 0;
    received = 0;
    errors = 0;
    latency_checks = 0;
    worst_hit_latency = 0;
    worst_close_latency = 0;
    held = 1'b0;
    held_data = 64'd0;
    for (int i = 0; i < 4096; i++) begin
      probe_cycle[i] = 0;
      probe_seen[i] = 1'b0;
    end
  end

  always_comb begin
    int i;

    i = position;
    while (kind_of(i) == KIND_CUT) begin
      i++;
    end
    drained = kind_of(i) == KIND_NONE;
  end

  // LATENCY PROBES
  task automatic check_latency(input int index);
    logic [376:0] row;
    logic [11:0] hit;
    logic [11:0] catching;
    logic [11:0] closing;
    longint last_close;
    longint issue;
    int latency;
    logic have_close;
    string name;

    if (probe_row[index] < 0) begin
      return;
    end
    row = probes[probe_row[index]];
    name = fields(entries[index][63:0]);

    hit = row[203:192];
    if (hit != '0) begin
      latency = int'(cycle - probe_cycle[hit]);
      latency_checks++;
      if (!probe_seen[hit]) begin
        report($sformatf("the hit of %s was never taken", name));
      end else if (latency > hit_bound) begin
        report($sformatf("%s left %0d cycles after its hit, bound %0d", name, latency, hit_bound));
      end
      if (latency > worst_hit_latency) begin
        worst_hit_latency = latency;
      end
    end

    have_close = 1'b0;
    last_close = 0;
    for (int n = 0; n < LINKS; n++) begin
      closing = row[12 * n +: 12];
      if (closing != '0) begin
        if (!probe_seen[closing]) begin
          report($sformatf("a closing word of %s was never taken", name));
        end else if (probe_cycle[closing] > last_close) begin
          last_close = probe_cycle[closing];
        end
        have_close = 1'b1;
      end
    end
    // The close waits for the hit to issue, two cycles after its acceptance or in the cycle after the word that
    // brings the last other link of its sector up to the hit's time.
    issue = 0;
    if (hit != '0) begin
      issue = probe_cycle[hit] + 2;
      catching = row[231:220];
      if (catching != '0 && !probe_seen[catching]) begin
        report($sformatf("the word that %s waits for was never taken", name));
      end else if (catching != '0 && probe_cycle[catching] + 1 > issue) begin
        issue = probe_cycle[catching] + 1;
      end
    end

    // Hits that meet at the merge leave it two a cycle in time order, each no earlier than it would alone.
    begin
      longint issued [2];
      longint alone;

      issued[0] = 0;
      issued[1] = 0;
      for (int k = 0; k < WAITING; k++) begin
        logic [11:0] waiting;

        waiting = row[232 + 12 * k +: 12];
        if (waiting != '0) begin
          alone = probe_cycle[waiting] + 2;
          if (!probe_seen[waiting]) begin
            report($sformatf("a waiting hit of %s was never taken", name));
          end
          if (issued[0] + 1 > alone) begin
            alone = issued[0] + 1;
          end
          if (issued[1] > alone) begin
            alone = issued[1];
          end
          issued[0] = issued[1];
          issued[1] = alone;
          if (alone > issue) begin
            issue = alone;
          end
        end
      end
    end
    if (have_close) begin
      int exact;

      exact = CLOSE_EXACT + (issue > last_close ? int'(issue - last_close) : 0);
      latency = int'(cycle - last_close);
      latency_checks++;
      // A bin closed by the same words as the bin before it waits behind that bin and has a bound only.
      if (latency > close_bound) begin
        report($sformatf("%s left %0d cycles after its last closing word, bound %0d", name, latency,
                         close_bound));
      end else if (!row[376] && (latency != exact) != flip_exact) begin
        report($sformatf("%s left %0d cycles after its last closing word, not exactly %0d", name, latency, exact));
      end
      if (latency > worst_close_latency) begin
        worst_close_latency = latency;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;

    for (int n = 0; n < LINKS; n++) begin
      if (accepted[n] && probe[12 * n +: 12] != '0) begin
        probe_cycle[probe[12 * n +: 12]] <= cycle;
        probe_seen[probe[12 * n +: 12]] <= 1'b1;
      end
    end

    // HELD PRIMITIVE
    if (held && !in_reset && !(prim_valid && prim_data == held_data)) begin
      report($sformatf("primitive %s was withdrawn or changed before it was taken", fields(held_data)));
    end
    held <= prim_valid && !prim_ready && !in_reset;
    held_data <= prim_data;

    // COMPARISON
    // A primitive taken in the cycle of a cut is still compared before the list moves on.
    begin
      int i;
      logic matched;

      i = position;
      if (prim_valid && prim_ready) begin
        received <= received + 1;
        matched = 1'b0;
        while (!matched) begin
          case (kind_of(i))
            KIND_REQUIRED: begin
              if (entries[i][63:0] != prim_data) begin
                report($sformatf("primitive %0d is %016h (%s), expected %016h (%s)", received, prim_data,
                                 fields(prim_data), entries[i][63:0], fields(entries[i][63:0])));
              end else begin
                check_latency(i);
              end
              matched = 1'b1;
            end
            KIND_CUT: begin
            end
            default: begin
              report($sformatf("primitive %0d is %016h (%s), none was expected", received, prim_data,
                               fields(prim_data)));
              matched = 1'b1;
            end
          endcase
          if (kind_of(i) != KIND_NONE) begin
            i++;
          end
        end
      end
      if (cut) begin
        while (kind_of(i) != KIND_CUT && kind_of(i) != KIND_NONE) begin
          i++;
        end
        if (kind_of(i) == KIND_CUT) begin
          i++;
        end
      end
      position <= i;
    end
  end

endmodule
