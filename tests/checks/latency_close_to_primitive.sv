// Cycles from a bin's close in the last live sector to its primitive at the top's output, checked in the project's own runs.
module latency_close_to_primitive
  import tpg_pkg::*;
#(
  parameter int BOUND = 13
) (
  input  logic clk,
  input  logic rst_n,

  // SECTORS
  input  logic [SECTORS-1:0] ring_close,
  input  logic [SECTORS-1:0] res_valid,
  input  logic [SECTORS-1:0][RESULT_BITS-1:0] res_data,
  input  logic [SECTORS-1:0] res_live,

  // CONFIGURATION AT THE TOP
  input  logic [SECTORS-1:0] cfg_valid,
  input  logic [SECTORS-1:0] config_valid,

  // OUTPUT
  input  logic prim_ready,
  input  logic prim_valid,
  input  logic [PRIM_BITS-1:0] prim_data
);

  localparam int BINS = 1 << BIN_NUMBER_BITS;

  int bound;
  longint cycle = 0;
  longint last_contended = -1;
  logic reset_seen = 1'b0;
  longint ring_cycle [SECTORS];
  logic [SECTORS-1:0] ring_pending;
  logic [SECTORS-1:0] closed_in [BINS];
  longint last_close [BINS];
  logic chip_closed [BINS];
  logic previous_valid;
  logic previous_taken;

  // RESULTS
  int worst = 0;
  int measured = 0;
  int worst_any = 0;
  int measured_any = 0;

  // BOUND
  // A plusarg may lower the bound, so that a run can show the check failing.
  initial begin
    if (!$value$plusargs("latency_close_bound=%d", bound)) begin
      bound = BOUND;
    end
  end

  // CONTENTION
  // A cycle is free of contention when prim_ready is high and no configuration write is on its way through the
  // top, neither at a sector's cfg_valid nor at the head of a configuration FIFO. A bin is held to the bound only
  // when every cycle from its close to its presentation is free. The links play no part after the close.
  logic contended;

  assign contended = !prim_ready || cfg_valid != '0 || config_valid != '0;

  // PRESENTATION
  // A primitive is presented in the first cycle that prim_valid shows it.
  logic presented;
  logic [BIN_NUMBER_BITS-1:0] presented_bin;

  assign presented = prim_valid && (!previous_valid || previous_taken);
  assign presented_bin = prim_data[PRIM_BITS-1 -: BIN_NUMBER_BITS];

  always @(posedge clk) begin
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
      ring_pending <= '0;
      previous_valid <= 1'b0;
      previous_taken <= 1'b0;
      for (int b = 0; b < BINS; b++) begin
        closed_in[b] = '0;
        chip_closed[b] = 1'b0;
      end
    end else begin
      previous_valid <= prim_valid;
      previous_taken <= prim_valid && prim_ready;

      // SECTOR CLOSES
      // The ring's close loads the result register, so the bin number is read from res_data in the next cycle.
      for (int s = 0; s < SECTORS; s++) begin
        assert (res_valid[s] == ring_pending[s])
          else $error("sector %0d result does not follow its ring close in %m", s);
        ring_pending[s] <= ring_close[s];
        if (ring_close[s]) begin
          ring_cycle[s] <= cycle;
        end
      end

      // CHIP CLOSE
      // A bin closes at the chip when the last live sector closes it. Sectors are taken one by one, so the
      // bin tables are written at once. Entries half the bin range ahead are cleared, so a bin number used
      // again after a wrap starts afresh.
      for (int s = 0; s < SECTORS; s++) begin
        if (res_valid[s]) begin
          logic [BIN_NUMBER_BITS-1:0] bin;

          bin = res_data[s][RESULT_BITS-1 -: BIN_NUMBER_BITS];
          if (closed_in[bin] == '0 || ring_cycle[s] > last_close[bin]) begin
            last_close[bin] = ring_cycle[s];
          end
          closed_in[bin] = closed_in[bin] | (SECTORS'(1) << s);
          if ((closed_in[bin] | ~res_live) == '1 && res_live != '0) begin
            chip_closed[bin] = 1'b1;
          end
          closed_in[bin + BIN_NUMBER_BITS'(BINS / 2)] = '0;
          chip_closed[bin + BIN_NUMBER_BITS'(BINS / 2)] = 1'b0;
        end
      end

      // PRIMITIVE
      if (presented) begin : present
        int latency;

        assert (chip_closed[presented_bin])
          else $error("primitive of bin %0d is presented before the bin closed in every live sector in %m",
                      presented_bin);
        latency = int'(cycle - last_close[presented_bin]);
        measured_any++;
        if (latency > worst_any) begin
          worst_any = latency;
        end
        if (!contended && last_contended < last_close[presented_bin]) begin
          measured++;
          if (latency > worst) begin
            worst = latency;
          end
          assert (latency <= bound)
            else $error("primitive of bin %0d presented %0d cycles after the bin closed, without contention, bound %0d in %m",
                        presented_bin, latency, bound);
        end
      end
    end
  end

  final begin
    $display("LATENCY close_to_primitive %m worst %0d of %0d cycles over %0d bins without contention, worst %0d over all %0d bins",
             worst, bound, measured, worst_any, measured_any);
  end

endmodule
