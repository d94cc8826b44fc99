// March C- controller for every SRAM of the chip, with a solid background.
module top_mbist
  import tpg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // MBIST PINS
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail,
  output logic [MACRO_ID_BITS-1:0] mbist_fail_macro,
  output logic [ENTRY_BITS-1:0] mbist_fail_addr,
  output logic mode,                        // registered mbist_mode

  // SECTOR BUS, TO THE REPEATERS
  output logic bist_enable,
  output logic bist_write,
  output logic bist_read,
  output logic bist_port,
  output logic [ENTRY_BITS-1:0] bist_addr,
  output logic bist_data,
  input  logic [SECTORS-1:0][3:0] sector_fail,

  // TOP MACROS
  output logic top_enable,
  output logic top_write,
  output logic top_read,
  output logic [ENTRY_BITS-1:0] top_addr,
  output logic top_data,
  input  logic [CFG_PAYLOAD_BITS-1:0] table_data,
  input  logic [PRIM_BITS-1:0] buffer_data
);

  localparam int LAST_ELEMENT = 5;
  localparam int FAIL_DELAY = 6;            // from the bus register to the repeaters' fail bits
  localparam int TOP_CHECK = 4;             // from the bus register to the top macros' read data
  localparam int LAST_ADDR = (1 << ENTRY_BITS) - 1;
  localparam int SECTOR_MACROS = 4 * SECTORS;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LEAD,
    RUN,
    TAIL,
    DRAIN
  } state_t;

  logic start_pin;
  logic start_last;
  logic start;
  logic active;
  logic controller_clk;
  state_t state;
  logic [2:0] timer;
  logic pass;
  logic [2:0] element;
  logic [ENTRY_BITS-1:0] addr;
  logic phase;
  logic finished;
  logic op_read;
  logic op_data;
  logic last_phase;
  logic descending;
  logic end_of_element;
  logic [2:0] next_element;
  logic [FAIL_DELAY:1] line_active;
  logic [FAIL_DELAY:1] line_top_read;
  logic [FAIL_DELAY:1] line_data;
  logic [FAIL_DELAY:1][ENTRY_BITS-1:0] line_addr;
  logic [1:0] top_mismatch;
  logic [1:0] top_fail;
  logic [1:0] top_fail_seen;
  logic [MACROS-1:0] fails;
  logic detect;
  logic [MACRO_ID_BITS-1:0] first_macro;
  logic stop;
  logic [1:0] local_enable;
  logic [1:0] local_write;
  logic [1:0] local_read;
  logic [1:0][ENTRY_BITS-1:0] local_addr;
  logic [1:0] local_data;

  // PIN REGISTERS
  // The mode register has no reset, so it holds the functional synchronizers from the first edge after a release
  // of rst_n while mbist_mode stays high. The clock must run while rst_n is low.
  always_ff @(posedge clk) begin
    mode <= mbist_mode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pin <= 1'b0;
      start_last <= 1'b0;
    end else begin
      start_pin <= mbist_start;
      start_last <= start_pin;
    end
  end

  assign start = mode && start_pin && !start_last;

  // CONTROLLER CLOCK
  assign active = mode || state != IDLE || mbist_done || mbist_fail;

  tpg_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .test_enable(test_enable),
    .gated_clk(controller_clk)
  );

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign op_read = element == 3'd5 || (element != 3'd0 && !phase);
  assign op_data = op_read ? element == 3'd2 || element == 3'd4 : element == 3'd1 || element == 3'd3;
  assign last_phase = element == 3'd0 || element == 3'd5 || phase;
  assign descending = element == 3'd3 || element == 3'd4;
  assign end_of_element = descending ? addr == '0 : addr == ENTRY_BITS'(LAST_ADDR);
  assign next_element = element + 3'd1;

  // FAIL CHECK
  always_comb begin
    fails = '0;
    fails[SECTOR_MACROS-1:0] = sector_fail;
    fails[SECTOR_MACROS +: 2] = top_fail;
    first_macro = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (fails[m]) begin
        first_macro = MACRO_ID_BITS'(m);
      end
    end
  end

  assign detect = mode && line_active[FAIL_DELAY] && fails != '0 && !mbist_fail;
  assign stop = !mode || detect || finished;

  // SEQUENCE
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      pass <= 1'b0;
      element <= '0;
      addr <= '0;
      phase <= 1'b0;
      finished <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_port <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            timer <= 3'd7;
            pass <= 1'b0;
            element <= '0;
            addr <= '0;
            phase <= 1'b0;
            finished <= 1'b0;
            mbist_done <= 1'b0;
          end else if (!mode) begin
            mbist_done <= 1'b0;
          end
        end

        // The functional logic of both levels is in reset before the enables rise.
        WAIT: begin
          timer <= timer - 3'd1;
          if (!mode) begin
            state <= IDLE;
          end else if (timer == '0) begin
            state <= LEAD;
            timer <= 3'd1;
            bist_enable <= 1'b1;
          end
        end

        LEAD: begin
          timer <= timer - 3'd1;
          if (!mode) begin
            state <= TAIL;
            timer <= 3'd1;
          end else if (timer == '0) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (stop) begin
            state <= TAIL;
            timer <= 3'd1;
          end else begin
            bist_write <= !op_read;
            bist_read <= op_read;
            bist_port <= pass;
            bist_addr <= addr;
            bist_data <= op_data;
            phase <= !last_phase;
            if (last_phase) begin
              if (!end_of_element) begin
                addr <= descending ? addr - 1'b1 : addr + 1'b1;
              end else if (element != 3'(LAST_ELEMENT)) begin
                element <= next_element;
                addr <= next_element == 3'd3 || next_element == 3'd4 ? ENTRY_BITS'(LAST_ADDR) : '0;
              end else if (!pass) begin
                pass <= 1'b1;
                element <= '0;
                addr <= '0;
              end else begin
                finished <= 1'b1;
              end
            end
          end
        end

        // Two idle cycles on each side of every enable change, at the macros as here.
        TAIL: begin
          timer <= timer - 3'd1;
          if (timer == '0) begin
            state <= DRAIN;
            timer <= 3'd7;
            bist_enable <= 1'b0;
          end
        end

        DRAIN: begin
          timer <= timer - 3'd1;
          if (timer == '0) begin
            state <= IDLE;
            mbist_done <= mode;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULT
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
      mbist_fail_macro <= '0;
      mbist_fail_addr <= '0;
    end else if (start || !mode) begin
      mbist_fail <= 1'b0;
      mbist_fail_macro <= '0;
      mbist_fail_addr <= '0;
    end else if (detect) begin
      mbist_fail <= 1'b1;
      mbist_fail_macro <= first_macro;
      mbist_fail_addr <= line_addr[FAIL_DELAY];
    end
  end

  // OPERATION LINE
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active <= '0;
      line_top_read <= '0;
      line_data <= '0;
      line_addr <= '0;
    end else begin
      line_active <= {line_active[FAIL_DELAY-1:1], bist_write || bist_read};
      line_top_read <= {line_top_read[FAIL_DELAY-1:1], bist_read && !bist_port};
      line_data <= {line_data[FAIL_DELAY-1:1], bist_data};
      line_addr <= {line_addr[FAIL_DELAY-1:1], bist_addr};
    end
  end

  // TOP MACROS
  // Two register stages stand in for the repeater and the sector's port register, so every macro has the
  // same fail delay.
  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      local_enable <= '0;
      local_write <= '0;
      local_read <= '0;
      local_addr <= '0;
      local_data <= '0;
    end else begin
      local_enable <= {local_enable[0], bist_enable};
      local_write <= {local_write[0], bist_write && !bist_port};
      local_read <= {local_read[0], bist_read && !bist_port};
      local_addr <= {local_addr[0], bist_addr};
      local_data <= {local_data[0], bist_data};
    end
  end

  assign top_enable = local_enable[1];
  assign top_write = local_write[1];
  assign top_read = local_read[1];
  assign top_addr = local_addr[1];
  assign top_data = local_data[1];

  assign top_mismatch[0] = table_data != {CFG_PAYLOAD_BITS{line_data[TOP_CHECK]}};
  assign top_mismatch[1] = buffer_data != {PRIM_BITS{line_data[TOP_CHECK]}};

  always_ff @(posedge controller_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_fail_seen <= '0;
      top_fail <= '0;
    end else begin
      top_fail_seen <= line_top_read[TOP_CHECK] ? top_mismatch : 2'b00;
      top_fail <= top_fail_seen;
    end
  end

endmodule
