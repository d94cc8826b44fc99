# TREE
# The partitions' clock pins are sinks with the insertion delay that their timing views give, so the tree delivers
# the clock to a register inside a partition together with the top's own registers.
clock_tree_synthesis -sink_clustering_size $tree_cluster_size {*}[run_hook tree_options]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK LEAD
# Each top SRAM is clocked ahead of its read data registers, which lengthens the read path by what the macro's
# negative address setup can spare. Delay cells go in front of the clock gate of those registers until the slow
# corner shows the lead.
proc clock_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# The register that a macro output reaches, through any buffers that repair put in front of it.
proc register_behind {pin} {
    while 1 {
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set cell [get_cells -of_objects [lindex $loads 0]]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]] > 0} {
            return $cell
        }
        set pin [get_pins -of_objects $cell -filter "direction == output"]
    }
}

# The clock gate above a register, through the buffers of the tree.
proc gate_above {register} {
    set pin [get_pins -of_objects $register -filter "is_register_clock"]
    while 1 {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq $::clock_gate_cell} {
            return [get_full_name $cell]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} {
            error "no clock gate above [get_full_name $register]"
        }
    }
}

foreach macro [list $ring_table $prim_buffer] {
    foreach inst [get_cells -filter "ref_name == $macro" *] {
        set name [get_full_name $inst]
        set register [register_behind [get_pins $name/A_DOUT\[0\]]]
        set register_clock [get_full_name [get_pins -of_objects $register -filter "is_register_clock"]]
        set gate [gate_above $register]
        set lead [expr {[clock_arrival $register_clock] - [clock_arrival $name/A_CLK]}]
        set added 0
        while {$lead < $sram_clock_lead && $added < $sram_lead_cells} {
            insert_buffer -buffer_cell $sram_lead_cell -load_pins [get_pins $gate/CLK] -buffer_name sram_clock_lead \
                -net_name sram_clock_lead
            incr added
            estimate_parasitics -placement
            set lead [expr {[clock_arrival $register_clock] - [clock_arrival $name/A_CLK]}]
        }
        puts [format "CLOCK: %s leads its read data registers by %.3f ns with %d delay cells" $name $lead $added]
    }
}

# PARTITION CLOCK PINS
# The views give only a partition's earliest and latest register behind its clk pin, and the tree reaches the pins
# so early that the partitions' registers see the clock about 0.5 ns (slow corner) before the top's own. The port
# budgets count from the mean arrival over both levels, so delay cells go in front of each partition's clk pin
# until its mean register meets the mean of the top's registers, one cell at a time, keeping the one that lands
# nearest. The pins aim 0.12 ns below the estimate's balance, because the placement estimate reads the top's
# registers 0.25 ns later than the routed tree does, and a partition pin only 0.13 ns later.
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend arrivals [clock_arrival $pin]
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set pin_aim [expr {$top_mean - $partition_clock_allowance - $partition_clock_latency}]
puts [format "CLOCK: top registers' mean arrival %.3f ns, partition clk pins aimed at %.3f ns" $top_mean $pin_aim]
foreach inst [get_cells -filter "ref_name == $partition" *] {
    set pin [get_full_name $inst]/clk
    set gap [expr {$pin_aim - [clock_arrival $pin]}]
    set added {}
    while {[llength $added] < $partition_delay_limit} {
        set best ""
        foreach cell $partition_delay_cells {
            set trial [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name partition_clock_delay \
                -net_name partition_clock_delay]
            estimate_parasitics -placement
            set left [expr {$pin_aim - [clock_arrival $pin]}]
            if {abs($left) < abs($gap)} {
                set gap $left
                set best $cell
            }
            remove_buffers $trial
        }
        if {$best eq ""} break
        insert_buffer -buffer_cell $best -load_pins [get_pins $pin] -buffer_name partition_clock_delay \
            -net_name partition_clock_delay
        estimate_parasitics -placement
        lappend added $best
    }
    puts [format "CLOCK: %s clk at %.3f ns with %s" [get_full_name $inst] [clock_arrival $pin] \
        [expr {[llength $added] ? [join $added ", "] : "no delay cells"}]]
}

detailed_placement
estimate_parasitics -placement
