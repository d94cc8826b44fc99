# LIBRARIES AND NETLIST
foreach lib $::env(CLASS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLASS_NETLIST)
link_design $::env(CLASS_TOP)
read_spef $::env(CLASS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(CLASS_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(CLASS_SPEF)

# ENDPOINTS
# Every endpoint within the margin of failing, worst path each, setup and recovery on the late side and hold and
# removal on the early side.
set out [open $::env(CLASS_OUT) w]
foreach {side margin} [list max $::env(CLASS_SETUP_MARGIN) min $::env(CLASS_HOLD_MARGIN)] {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        puts $out [format "%s %.4f %s %s" $side [get_property $end slack] $start $finish]
    }
    puts "CLASSES $side [llength $ends] endpoints within $margin ns"
    with_output_to_variable text {
        report_worst_slack -$side -digits 4
    }
    regexp {worst slack\s+(?:max|min)?\s*(-?[0-9.]+)} $text -> worst
    puts "WORST $side $worst"
}
close $out
