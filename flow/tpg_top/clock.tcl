# TREE
# The partitions' clock pins are sinks with the insertion delay that their timing views give, so the tree delivers
# the clock to a register inside a partition together with the top's own registers.
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -distance_between_buffers $tree_buffer_distance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK LEAD
# Each top SRAM is clocked ahead of its read data registers, which lengthens the read path by what the macro's
# negative address setup can spare. Delay cells go in front of the clock gate of those registers until the slow
# corner shows the lead.
proc clock_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

foreach macro [list $ring_table $prim_buffer] {
    foreach inst [get_cells -filter "ref_name == $macro" *] {
        set name [get_full_name $inst]
        set macro_clock [clock_arrival $name/A_CLK]

        # The read data registers take A_DOUT straight from the pins. The clock gate lies up their clock tree.
        set register [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/A_DOUT[0]]] \
            -filter "direction == input"]]
        set register_clock [get_full_name [get_pins -of_objects $register -filter "is_register_clock"]]
        set gate ""
        set pin $register_clock
        while {$gate eq ""} {
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
            set cell [get_cells -of_objects $driver]
            if {[get_property $cell ref_name] eq $clock_gate_cell} {
                set gate [get_full_name $cell]
            } else {
                set pin [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
            }
        }

        set lead [expr {[clock_arrival $register_clock] - $macro_clock}]
        set added 0
        while {$lead < $sram_clock_lead && $added < $sram_lead_cells} {
            insert_buffer -buffer_cell $sram_lead_cell -load_pins [get_pins $gate/CLK] -buffer_name sram_clock_lead \
                -net_name sram_clock_lead
            incr added
            estimate_parasitics -placement
            set macro_clock [clock_arrival $name/A_CLK]
            set lead [expr {[clock_arrival $register_clock] - $macro_clock}]
        }
        puts [format "CLOCK: %s leads its read data registers by %.3f ns with %d delay cells" $name $lead $added]
    }
}
detailed_placement
estimate_parasitics -placement
