# CLOCK
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan test bypasses the reset synchronizer, so rst_n reaches every register from its pin.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts, and the clock gates pass the clock through their test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {test_mode scan_en scan_in[*] rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {link_valid[*] link_data[*] res_credit cfg_credit bist_mode bist_enable bist_write bist_read bist_port bist_addr[*] bist_data}]
set_load 0.01 [get_ports {scan_out[*]}]
set_load 0.01 [get_ports {link_ready[*] res_valid res_data[*] res_live cfg_valid cfg_data[*] bist_fail[*]}]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.3 * $period}]

# SCAN
set_input_delay {*}$outside -max $budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL AND BIST PORTS
# The tester holds or watches these during shift, at the same budget as the scan pins.
set other_inputs [get_ports {link_valid[*] link_data[*] res_credit cfg_credit bist_mode bist_enable bist_write bist_read bist_port bist_addr[*] bist_data}]
set_input_delay {*}$outside -max $budget $other_inputs
set_input_delay {*}$outside -min 0.0 $other_inputs
set other_outputs [get_ports {link_ready[*] res_valid res_data[*] res_live cfg_valid cfg_data[*] bist_fail[*]}]
set_output_delay {*}$outside -max $budget $other_outputs
set_output_delay {*}$outside -min 0.0 $other_outputs

# RESET
# The reset counts from the clock's edge at the pin in every mode, at both levels, because it has no timing
# relation to clk and its bound limits the reset net alone.
set_input_delay -clock clk 0.0 [get_ports rst_n]
# With the synchronizer bypassed it clears and releases every register straight from the pin, and the tester keeps
# it still while the clock runs. Its net is bounded to the partition's share of the chip's 12 ns after the top's
# 2.4 ns to the partition pin.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports rst_n]
# The tester changes rst_n only while the clock stands, so hold does not apply to the asynchronous input.
set_false_path -hold -from [get_ports rst_n]
