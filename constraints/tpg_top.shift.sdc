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
# Scan test bypasses the reset synchronizers, so rst_n reaches every register from its pin.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop shifts, and the clock gates pass the clock through their test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {test_mode scan_en scan_in[*] rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {hit_valid[*] hit_data[*] prim_ready mbist_mode mbist_start}]
set_load 0.01 [get_ports {scan_out[*]}]
set_load 0.01 [get_ports {hit_ready[*] prim_valid prim_data[*]}]
set_load 0.01 [get_ports {mbist_done mbist_fail mbist_fail_macro[*] mbist_fail_addr[*]}]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN
set test_budget [expr {0.3 * $period}]
set_input_delay {*}$outside -max $test_budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL AND MBIST PORTS
# The tester holds or watches these during shift at the same 30% budget as the scan pins.
set functional_inputs [get_ports {hit_valid[*] hit_data[*] prim_ready mbist_mode mbist_start}]
set_input_delay {*}$outside -max $test_budget $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set functional_outputs [get_ports {hit_ready[*] prim_valid prim_data[*] mbist_done mbist_fail mbist_fail_macro[*] mbist_fail_addr[*]}]
set_output_delay {*}$outside -max $test_budget $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# RESET
# The reset counts from the clock's edge at the pin in every mode, at both levels, because it has no timing
# relation to clk and its bound limits the reset net alone; counted from the registers' mean arrival, the clock
# tree's insertion would come out of that bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
# With the synchronizers bypassed it clears every register directly, so its net is bounded to the test budget of
# the chip's pins, from the pin to every register of both levels; in a flat run it covers the partitions' share.
set_max_delay $test_budget -ignore_clock_latency -from [get_ports rst_n]
# In scan test rst_n is released with the clock stopped, so hold does not apply to it.
set_false_path -hold -from [get_ports rst_n]
