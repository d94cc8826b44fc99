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
# MBIST mode runs the controller at full speed and holds the functional logic of both levels in reset. The mode
# is set on the register behind the pin, so that the pin's own path into that register is timed at speed.
set_case_analysis 1 [get_pins {u_mbist/mode$*/Q}]
# The reset synchronizers are in use and not bypassed outside scan test.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {hit_valid[*] hit_data[*] prim_ready rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {mbist_mode mbist_start test_mode scan_en scan_in[*]}]
set_load 0.01 [get_ports {hit_ready[*] prim_valid prim_data[*]}]
set_load 0.01 [get_ports {mbist_done mbist_fail mbist_fail_macro[*] mbist_fail_addr[*] scan_out[*]}]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HIT LINKS
set hit_inputs [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$outside -max 2.9 $hit_inputs
set_input_delay {*}$outside -min 0.0 $hit_inputs
set_output_delay {*}$outside -max 2.9 [get_ports {hit_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {hit_ready[*]}]

# PRIMITIVES
set_input_delay {*}$outside -max 3.3 [get_ports prim_ready]
set_input_delay {*}$outside -min 0.0 [get_ports prim_ready]
set prim_outputs [get_ports {prim_valid prim_data[*]}]
set_output_delay {*}$outside -max 3.3 $prim_outputs
set_output_delay {*}$outside -min 0.0 $prim_outputs

# MBIST
set control_budget [expr {0.3 * $period}]
set_input_delay {*}$outside -max $control_budget [get_ports {mbist_mode mbist_start}]
set_input_delay {*}$outside -min 0.0 [get_ports {mbist_mode mbist_start}]
set mbist_outputs [get_ports {mbist_done mbist_fail mbist_fail_macro[*] mbist_fail_addr[*]}]
set_output_delay {*}$outside -max $control_budget $mbist_outputs
set_output_delay {*}$outside -min 0.0 $mbist_outputs

# SCAN
set_input_delay {*}$outside -max $control_budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $control_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# The reset counts from the clock's edge at the pin in every mode, at both levels, because it has no timing
# relation to clk and its bound limits the reset net alone; counted from the registers' mean arrival, the clock
# tree's insertion would come out of that bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
# It clears asynchronously and each level releases it through its own synchronizer. The bound is the chip's, from
# the pin to every synchronizer of both levels, so in a flat run it covers the partitions' share as well.
set_max_delay 3.6 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers take the release, so hold does not apply to the asynchronous input.
set_false_path -hold -from [get_ports rst_n]
