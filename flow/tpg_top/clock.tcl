# TREE
# The partitions' clock pins are sinks with the insertion delay that their timing views give, so the tree delivers
# the clock to a register inside a partition together with the top's own registers.
clock_tree_synthesis -sink_clustering_size $tree_cluster_size {*}[run_hook tree_options]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK LEAD
# The single-port macros read on port A.
source $::env(FLOW_DIR)/common/sram_lead.tcl
lead_sram_clocks [list $ring_table $prim_buffer] A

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
