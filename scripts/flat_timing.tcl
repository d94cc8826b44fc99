set reports $::env(FLAT_REPORTS)
set instances $::env(FLAT_INSTANCES)
file mkdir $reports

# LIBRARIES
# One corner to a session, so that every clock latency comes from the same libraries.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)
foreach instance $instances {
    set cell [get_cells $instance]
    puts "FLAT instance $instance [get_property $cell ref_name] [get_property $cell is_hierarchical]"
}

# PARASITICS
proc read_parasitics {} {
    global instances
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $instances {
        read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
    }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
with_output_to_variable sdc_text {
    read_sdc $::env(FLAT_SDC)
}
foreach line [split $sdc_text "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        puts "FLAT sdc_message $line"
    }
}
set_propagated_clock [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SDC asks for clock arrivals while it sets the port budgets, and the timer keeps the reduced wire models it
# made then, so the parasitics are read again for any load set after that.
read_parasitics

# ANNOTATION
# The outputs of spare gates are left open and drive no net, so there is nothing to annotate on them. They are
# counted apart, and every other driver must carry its parasitics.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set counts {unannotated 0 partially_unannotated 0 open_outputs 0}
set section ""
set listed 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set section [expr {$partial eq "" ? "unannotated" : "partially_unannotated"}]
        incr listed $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && $section eq "unannotated" && [get_nets -quiet -of_objects $pin] eq ""} {
        dict incr counts open_outputs
    } else {
        dict incr counts $section
    }
}
puts [lindex [split $annotation "\n"] 0]
if {[tcl::mathop::+ {*}[dict values $counts]] != $listed || ![string match "Found *" $annotation]} {
    puts "FLAT unread_annotation"
} else {
    dict for {key count} $counts {
        puts "FLAT $key $count"
    }
}

# SLACK
foreach {side check} {max setup min hold} {
    with_output_to_variable text {
        report_worst_slack -$side -digits 4
        report_tns -$side -digits 4
    }
    if {[regexp {worst slack \S+ (\S+)} $text -> slack]} {
        puts "FLAT ${check}_wns $slack"
    }
    if {[regexp {tns \S+ (\S+)} $text -> total]} {
        puts "FLAT ${check}_tns $total"
    }
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
        report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
    set file [open $reports/$check.rpt w]
    puts $file $text
    close $file
}

# CLOCK BALANCE
# Mean clock arrival at the top's own registers and at each partition's, and at each partition's clk pin, against
# which the top's clock step and output budgets are set.
set groups [dict create top {}]
foreach instance $instances {
    dict set groups $instance {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
    set name [get_full_name $cell]
    set group top
    foreach instance $instances {
        if {[string match "$instance/*" $name]} {
            set group $instance
        }
    }
    dict lappend groups $group [get_property $pin arrival_max_rise]
}
dict for {group arrivals} $groups {
    if {[llength $arrivals] == 0} {
        puts "FLAT clock_mean $group 0 none"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set pin [expr {$group eq "top" ? 0.0 : [get_property [get_pins $group/clk] arrival_max_rise]}]
    puts [format "FLAT clock_mean %s %d %.4f %.4f %.4f %.4f" $group [llength $arrivals] $mean \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $pin]
}

# PARTITION BOUNDARY
set boundary [open $reports/boundary.rpt w]
foreach direction {input output} {
    set pins [get_pins -of_objects [get_cells $instances] -filter "direction == $direction"]
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            puts "FLAT boundary_${direction}_$check none"
            continue
        }
        set worst [lindex $ends 0]
        set slack [get_property $worst slack]
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        puts "FLAT boundary_${direction}_$check $slack $start $end"
        with_output_to_variable text {
            report_checks -path_delay $side -through $pins -group_path_count 10 -endpoint_path_count 1 \
                -format end -digits 3
            report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 3
        }
        puts $boundary "PARTITION ${direction}S, [string toupper $check]\n$text"
    }
}
close $boundary
puts "FLAT done"
