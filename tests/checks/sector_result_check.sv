// Each partition's results against the model, in the project's own runs whose case lists them.

`ifndef TPG_CASES
`define TPG_CASES "tests/cases"
`endif

module sector_result_check
  import tpg_pkg::*;
#(
  parameter int DEPTH = 8192
) (
  input  logic clk,
  input  logic [SECTORS-1:0] res_valid,
  input  logic [SECTORS-1:0][RESULT_BITS-1:0] res_data,
  input  logic [SECTORS-1:0] res_live
);

  localparam logic [3:0] REQUIRED = 4'd0;
  localparam logic [3:0] CUT = 4'd2;
  localparam logic [3:0] NONE = 4'hf;

  logic [231:0] entries [DEPTH];        // kind, sector, result
  int rows [SECTORS][$];                // entry index of each sector's rows, in order
  int position [SECTORS];
  logic [SECTORS-1:0] live_last;
  logic active;
  int checked;

  // CASE FILE
  // Only a case that carries sector_results.hex is checked. The top's ports do not show the late count, so this
  // file is how the chip testbench judges it.
  initial begin
    string test;
    string path;
    int file;

    active = 1'b0;
    checked = 0;
    live_last = '0;
    for (int s = 0; s < SECTORS; s++) position[s] = 0;
    for (int i = 0; i < DEPTH; i++) entries[i] = {NONE, 228'd0};
    if (!$value$plusargs("test=%s", test)) test = "workload";
    path = $sformatf("%s/%s/sector_results.hex", `TPG_CASES, test);
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, entries);
      for (int i = 0; i < DEPTH && entries[i][231:228] != NONE; i++) rows[int'(entries[i][227:224])].push_back(i);
      active = 1'b1;
      $display("sector results: %0d rows from %s", rows[0].size() + rows[1].size() + rows[2].size() + rows[3].size(),
               path);
    end
  end

  function automatic string differences(input logic [RESULT_BITS-1:0] value, input logic [RESULT_BITS-1:0] expected);
    string text;

    text = "";
    if (value[223:212] !== expected[223:212])
      text = {text, $sformatf(" bin %0d, expected %0d,", value[223:212], expected[223:212])};
    if (value[211:206] !== expected[211:206])
      text = {text, $sformatf(" late count %0d, expected %0d,", value[211:206], expected[211:206])};
    if (value[205:202] !== expected[205:202])
      text = {text, $sformatf(" link flags %b, expected %b,", value[205:202], expected[205:202])};
    if (value[201:192] !== expected[201:192])
      text = {text, $sformatf(" multiplicity %0d, expected %0d,", value[201:192], expected[201:192])};
    for (int c = 0; c < CANDIDATES; c++)
      if (value[6*c +: 6] !== expected[6*c +: 6])
        text = {text, $sformatf(" votes of candidate %0d %0d, expected %0d,", c, value[6*c +: 6], expected[6*c +: 6])};
    return text.substr(0, text.len() - 2);
  endfunction

  function automatic logic [3:0] kind_at(input int s);
    return position[s] < rows[s].size() ? entries[rows[s][position[s]]][231:228] : NONE;
  endfunction

  // A sector that was live and no longer is has been reset, so the rest of its phase is skipped up to the cut.
  // A release inside a reset that brings no start marker leaves the list alone. Results past the end of the list
  // are not judged, because the model's results are a prefix of the chip's.
  always @(posedge clk) begin
    if (active) begin
      for (int s = 0; s < SECTORS; s++) begin
        if (live_last[s] && res_live[s] === 1'b0) begin
          while (kind_at(s) != CUT && kind_at(s) != NONE) position[s]++;
          if (kind_at(s) == CUT) position[s]++;
        end
        live_last[s] <= res_live[s] === 1'b1;

        if (res_valid[s] === 1'b1) begin
          if (kind_at(s) != REQUIRED) begin
            if (kind_at(s) == CUT)
              $error("sector %0d sent a result for bin %0d after the last one of its phase", s, res_data[s][223:212]);
          end else begin
            logic [RESULT_BITS-1:0] expected;

            expected = entries[rows[s][position[s]]][RESULT_BITS-1:0];
            if (res_data[s] !== expected)
              $error("sector %0d result %0d differs from the model:%s", s, position[s],
                     differences(res_data[s], expected));
            checked++;
            position[s]++;
          end
        end
      end
    end
  end

  // The last phase runs to its end, so each of its results must have arrived. Nothing is printed on success,
  // because the testbench's last line must stay its verdict.
  final begin
    if (active) begin
      int missing;

      missing = 0;
      for (int s = 0; s < SECTORS; s++)
        for (int i = position[s]; i < rows[s].size(); i++)
          if (entries[rows[s][i]][231:228] == REQUIRED) missing++;
      if (missing != 0) $error("%0d expected sector results never arrived, %0d checked", missing, checked);
    end
  end

endmodule
