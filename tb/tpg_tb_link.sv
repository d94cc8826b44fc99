// Link driver that plays one link's entries from its case file.

// Case folder, seen from the folder that the run starts in. A copy of the tree run from another root defines its own.
`ifndef TPG_CASES
`define TPG_CASES "tests/cases"
`endif

module tpg_tb_link #(
  parameter int INDEX = 0,
  parameter int DEPTH = 32768
) (
  input  logic clk,
  input  logic abort,                   // leave the phase for the next one
  input  int released_phase,
  output logic valid,
  output logic [31:0] data,
  input  logic ready,
  output logic accepted,
  output logic [11:0] probe,
  output logic [11:0] trigger,          // pulse with the id of a passed trigger
  output logic at_barrier,              // stopped at a phase that the bench releases by itself
  output int phase,
  output logic finished,
  output int stream_errors
);

  // ENTRY FIELDS
  localparam logic [3:0] KIND_WORD = 4'd0;
  localparam logic [3:0] KIND_GAP = 4'd1;
  localparam logic [3:0] KIND_TRIGGER = 4'd2;
  localparam logic [3:0] KIND_PHASE = 4'd3;
  localparam logic [3:0] KIND_END = 4'd4;
  localparam logic [3:0] KIND_NONE = 4'hf;

  localparam int FLAG_HOLD = 44;
  localparam int FLAG_BARRIER = 45;
  localparam int FLAG_COUNTED = 46;

  typedef enum logic [1:0] {SENDING, PAUSING, WAITING, FINISHED} mode_type;

  logic [51:0] entries [DEPTH];         // kind, flags, id, word
  int index;
  int pause_left;
  logic pause_counted;                  // only cycles with ready high count
  logic barrier;
  mode_type mode;

  function automatic logic [3:0] kind_of(input int i);
    if (i < 0 || i >= DEPTH) begin
      return KIND_NONE;
    end
    return entries[i][51:48];
  endfunction

  // CASE FILE
  initial begin
    string test;
    string path;

    for (int i = 0; i < DEPTH; i++) begin
      entries[i] = {KIND_NONE, 48'd0};
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    path = $sformatf("%s/%s/link_%02d.hex", `TPG_CASES, test, INDEX);
    $readmemh(path, entries);
  end

  assign accepted = valid & ready;
  assign at_barrier = mode == WAITING && barrier;
  assign finished = mode == FINISHED;

  // ENTRY STEPPING
  // Triggers and released phases take no cycle, so several can pass at one edge.
  task automatic advance(input int start);
    logic [51:0] entry;
    int i;

    i = start;
    forever begin
      entry = (kind_of(i) == KIND_NONE) ? {KIND_NONE, 48'd0} : entries[i];
      case (entry[51:48])
        KIND_WORD: begin
          valid <= 1'b1;
          data <= entry[31:0];
          probe <= entry[43:32];
          mode <= SENDING;
          break;
        end
        KIND_GAP: begin
          valid <= 1'b0;
          probe <= '0;
          pause_left <= int'(entry[31:0]);
          pause_counted <= entry[FLAG_COUNTED];
          mode <= PAUSING;
          break;
        end
        KIND_TRIGGER: begin
          trigger <= entry[43:32];
          i++;
        end
        KIND_PHASE: begin
          if (released_phase >= int'(entry[43:32])) begin
            i++;
          end else begin
            phase <= int'(entry[43:32]);
            barrier <= entry[FLAG_BARRIER];
            valid <= entry[FLAG_HOLD];
            data <= entry[31:0];
            probe <= '0;
            mode <= WAITING;
            break;
          end
        end
        KIND_END: begin
          valid <= entry[FLAG_HOLD];
          data <= entry[31:0];
          probe <= '0;
          mode <= FINISHED;
          break;
        end
        default: begin
          $display("ERROR: link %0d entry %0d is missing or of no known kind", INDEX, i);
          stream_errors <= stream_errors + 1;
          valid <= 1'b0;
          probe <= '0;
          mode <= FINISHED;
          break;
        end
      endcase
    end
    index <= i;
  endtask

  // The driver starts before entry 0, waiting for phase 0.
  initial begin
    valid = 1'b0;
    data = 32'd0;
    probe = '0;
    trigger = '0;
    index = -1;
    pause_left = 0;
    pause_counted = 1'b0;
    phase = 0;
    barrier = 1'b0;
    mode = WAITING;
    stream_errors = 0;
  end

  always @(posedge clk) begin
    trigger <= '0;

    // An abort skips the rest of the phase, barriers included, and waits at the next phase that the bench
    // releases after its action.
    if (abort) begin
      if (mode != FINISHED && !(mode == WAITING && !barrier)) begin
        int i;

        i = index + 1;
        while (!(kind_of(i) == KIND_PHASE && !entries[i][FLAG_BARRIER]) && kind_of(i) != KIND_END
               && kind_of(i) != KIND_NONE) begin
          i++;
        end
        index <= i;
        if (kind_of(i) == KIND_PHASE) begin
          phase <= int'(entries[i][43:32]);
          barrier <= 1'b0;
          mode <= WAITING;
        end else begin
          mode <= FINISHED;
        end
      end
      valid <= 1'b0;
      probe <= '0;
    end else begin
      case (mode)
        SENDING: begin
          if (valid && ready) begin
            advance(index + 1);
          end
        end
        PAUSING: begin
          if (!pause_counted || ready) begin
            if (pause_left <= 1) begin
              advance(index + 1);
            end else begin
              pause_left <= pause_left - 1;
            end
          end
        end
        WAITING: begin
          if (released_phase >= phase) begin
            advance(index + 1);
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
