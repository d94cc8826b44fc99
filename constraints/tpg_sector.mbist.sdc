# CLOCK
# The layout is built for the 150 MHz grade. The 137.5 MHz grade's runs read constraints/grade_137.sdc first.
if {![info exists ::grade_period]} {
    set ::grade_period 6.6667
}
set period $::grade_period
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# MBIST runs at full speed and holds the functional logic in reset.
set_case_analysis 1 [get_ports bist_mode]
# The reset synchronizer is in use and not bypassed outside scan test.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {link_valid[*] link_data[*] res_credit cfg_credit rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {bist_mode bist_enable bist_write bist_read bist_port bist_addr[*] bist_data test_mode scan_en scan_in[*]}]
set_load 0.01 [get_ports {link_ready[*] res_valid res_data[*] res_live cfg_valid cfg_data[*]}]
set_load 0.01 [get_ports {bist_fail[*] scan_out[*]}]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

# LINKS
# The chip's 2.9 ns, and the top's corridor from its pins to the partition's, 1.2 ns in and 0.71 ns out at the slow
# corner with a margin of 0.1 ns (Plan, Partition budgets).
set link_inputs [get_ports {link_valid[*] link_data[*]}]
set_input_delay {*}$outside -max 4.2 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 3.7 [get_ports {link_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {link_ready[*]}]

# RESULTS
set_input_delay {*}$outside -max $budget [get_ports res_credit]
set_input_delay {*}$outside -min 0.0 [get_ports res_credit]
set result_outputs [get_ports {res_valid res_data[*] res_live}]
set_output_delay {*}$outside -max $budget $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# CONFIGURATION
set_input_delay {*}$outside -max $budget [get_ports cfg_credit]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_credit]
set_output_delay {*}$outside -max $budget [get_ports {cfg_valid cfg_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_valid cfg_data[*]}]

# BIST
set_input_delay {*}$outside -max $budget [get_ports {bist_mode bist_enable bist_write bist_read bist_port bist_addr[*] bist_data}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_mode bist_enable bist_write bist_read bist_port bist_addr[*] bist_data}]
set_output_delay {*}$outside -max $budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# SCAN
# The chain ports keep the at-speed budget here too, so that the first and last flop of each chain are timed.
set_input_delay {*}$outside -max $budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# The reset counts from the clock's edge at the pin in every mode, at both levels, because it has no timing
# relation to clk and its bound limits the reset net alone.
set_input_delay -clock clk 0.0 [get_ports rst_n]
# It clears asynchronously and the synchronizer releases it, so only its net to the synchronizer is bounded, to
# the partition's share of the chip's 3.6 ns after the top's 2.4 ns to the partition pin.
set_max_delay 1.2 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the release, so hold does not apply to the asynchronous input.
set_false_path -hold -from [get_ports rst_n]
