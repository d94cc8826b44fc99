// Cycles from a hit's acceptance at a partition port to the vote add of its bin, checked in the project's own runs.
module latency_hit_to_bin
  import tpg_pkg::*;
#(
  parameter int BOUND = 11,
  parameter int QUEUE = 8,              // port register and four FIFO entries, with room to catch a lost pop
  parameter int ADD_DELAY = 5,          // merge issue to the vote add
  parameter int SPREAD = 32
) (
  input  logic clk,
  input  logic rst_n,

  // PORTS
  input  logic [LINKS-1:0] link_valid,
  input  logic [LINKS-1:0] link_ready,
  input  logic [LINKS*WORD_BITS-1:0] link_data,

  // LINK FIFOS AND MERGE
  input  logic [LINKS-1:0] keep_hit,
  input  logic [LINKS-1:0] pop_one,
  input  logic [LINKS-1:0] pop_two,
  input  logic [LINKS-1:0] lane0_from,
  input  logic [1:0] lane_valid,
  input  logic [1:0][CHANNEL_BITS-1:0] lane_channel,
  input  logic [1:0][TIME_BITS-1:0] lane_time,
  input  logic table_write_valid,
  input  logic [2:0] credits,

  // VOTE ADD
  input  logic [1:0][OPEN_BINS-1:0] vote_enable,
  input  logic [1:0][OPEN_BINS-1:0] late_enable
);

  typedef struct packed {
    logic valid;
    longint accepted;
    logic [CHANNEL_BITS-1:0] channel;
    logic [TIME_BITS-1:0] hit_time;
  } hit_type;

  int bound;
  longint cycle = 0;
  longint last_contended = -1;
  logic reset_seen = 1'b0;
  hit_type port_hit [LINKS];
  hit_type queue [LINKS][QUEUE];
  int queue_count [LINKS];
  hit_type delay [ADD_DELAY][2];

  // RESULTS
  int worst = 0;
  int measured = 0;
  int worst_any = 0;
  int measured_any = 0;
  int late_hits = 0;
  int spread [SPREAD];                  // hits without contention by latency

  // BOUND
  // A plusarg may lower the bound, so that a run can show the check failing.
  initial begin
    if (!$value$plusargs("latency_hit_bound=%d", bound)) begin
      bound = BOUND;
    end
  end

  // CONTENTION
  // A cycle is free of contention when every link of the sector transfers a word that is a hit or a marker,
  // no table write is pending, and the sector holds a result credit, which is how a ready L0 serializer is
  // seen at the partition's ports. A hit is held to the bound only when every cycle from its acceptance to its
  // add is free.
  logic [LINKS-1:0] transfer;
  logic [LINKS-1:0] config_word;
  logic contended;

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      transfer[n] = link_valid[n] && link_ready[n];
      config_word[n] = transfer[n] && link_data[WORD_BITS*n + WORD_BITS - 1];
    end
  end

  assign contended = transfer != '1 || config_word != '0 || table_write_valid || credits == 3'd0;

  // TRACKING
  // A hit is followed from the port register into its link's FIFO, out of it on a merge lane, and down the
  // fixed pipeline to the add. Every pop is compared with the FIFO entry that the checker expects, so a hit
  // lost or taken out of order stops the run instead of skewing the figures.
  function automatic hit_type from_word(input logic [WORD_BITS-1:0] word, input longint accepted);
    hit_type hit;

    hit.valid = 1'b1;
    hit.accepted = accepted;
    hit.channel = word[29:21];
    hit.hit_time = word[TIME_BITS-1:0];
    return hit;
  endfunction

  task automatic measure(input hit_type hit, input int lane);
    int latency;

    latency = int'(cycle - hit.accepted);
    measured_any++;
    if (latency > worst_any) begin
      worst_any = latency;
    end
    if (!contended && last_contended < hit.accepted) begin
      measured++;
      spread[latency < SPREAD ? latency : SPREAD - 1]++;
      if (latency > worst) begin
        worst = latency;
      end
      assert (latency <= bound)
        else $error("hit of channel %0d at time %0d accepted in cycle %0d reached its bin on lane %0d after %0d cycles without contention, bound %0d in %m",
                    hit.channel, hit.hit_time, hit.accepted, lane, latency, bound);
    end
  endtask

  always @(posedge clk) begin
    hit_type taken [2];

    cycle <= cycle + 1;
    if (contended) begin
      last_contended <= cycle;
    end

    // The synchronized reset is high from the start until the first reset reaches it, so nothing is judged
    // before a reset has been seen.
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end

    if (rst_n !== 1'b1 || !reset_seen) begin
      for (int n = 0; n < LINKS; n++) begin
        port_hit[n] <= '0;
        queue_count[n] <= 0;
      end
      for (int k = 0; k < ADD_DELAY; k++) begin
        delay[k][0] <= '0;
        delay[k][1] <= '0;
      end
    end else begin

      // VOTE ADD
      for (int lane = 0; lane < 2; lane++) begin
        assert (delay[ADD_DELAY-1][lane].valid == (vote_enable[lane] != '0 || late_enable[lane] != '0))
          else $error("lane %0d add does not follow its issue %0d cycles earlier in %m", lane, ADD_DELAY);
        if (delay[ADD_DELAY-1][lane].valid && vote_enable[lane] != '0) begin
          measure(delay[ADD_DELAY-1][lane], lane);
        end
        if (delay[ADD_DELAY-1][lane].valid && late_enable[lane] != '0) begin
          late_hits++;
        end
      end

      // POPS
      taken[0] = '0;
      taken[1] = '0;
      for (int n = 0; n < LINKS; n++) begin
        int pops;

        pops = pop_two[n] ? 2 : pop_one[n] ? 1 : 0;
        assert (pops <= queue_count[n])
          else $error("link %0d pops %0d hits with %0d tracked in %m", n, pops, queue_count[n]);
        if (pop_two[n]) begin
          taken[0] = queue[n][0];
          taken[1] = queue[n][1];
        end else if (pop_one[n] && lane0_from[n]) begin
          taken[0] = queue[n][0];
        end else if (pop_one[n]) begin
          taken[1] = queue[n][0];
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        assert (taken[lane].valid == lane_valid[lane])
          else $error("lane %0d issue does not match the tracked pops in %m", lane);
        assert (!lane_valid[lane]
                || (taken[lane].channel == lane_channel[lane] && taken[lane].hit_time == lane_time[lane]))
          else $error("lane %0d issues channel %0d at time %0d, tracked channel %0d at time %0d in %m", lane,
                      lane_channel[lane], lane_time[lane], taken[lane].channel, taken[lane].hit_time);
      end
      delay[0][0] <= taken[0];
      delay[0][1] <= taken[1];
      for (int k = 1; k < ADD_DELAY; k++) begin
        delay[k] <= delay[k - 1];
      end

      // FIFO ENTRIES
      // The port register holds the word of the previous transfer, and keep_hit says whether it enters the FIFO.
      for (int n = 0; n < LINKS; n++) begin
        int pops;
        int count;

        pops = pop_two[n] ? 2 : pop_one[n] ? 1 : 0;
        count = queue_count[n] - pops;
        for (int i = 0; i < QUEUE; i++) begin
          queue[n][i] <= i + pops < QUEUE ? queue[n][i + pops] : '0;
        end
        if (keep_hit[n]) begin
          assert (port_hit[n].valid && count < QUEUE)
            else $error("link %0d keeps a hit that was not tracked in %m", n);
          queue[n][count] <= port_hit[n];
          count++;
        end
        queue_count[n] <= count;
        port_hit[n] <= transfer[n] ? from_word(link_data[WORD_BITS*n +: WORD_BITS], cycle) : '0;
      end
    end
  end

  // The spread lists the hits without contention as latency:count pairs.
  final begin
    string pairs;

    pairs = "";
    for (int latency = 0; latency < SPREAD; latency++) begin
      if (spread[latency] != 0) begin
        pairs = {pairs, $sformatf(" %0d:%0d", latency, spread[latency])};
      end
    end
    $display("LATENCY hit_to_bin %m worst %0d of %0d cycles over %0d hits without contention, worst %0d over all %0d hits, %0d late, spread%s",
             worst, bound, measured, worst_any, measured_any, late_hits, pairs);
  end

endmodule
