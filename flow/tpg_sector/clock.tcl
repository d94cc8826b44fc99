# TREE
clock_tree_synthesis -sink_clustering_size $tree_cluster_size {*}[run_hook tree_options]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK LEAD
# Each macro is clocked ahead of the registers that take its read data, which its negative address setup allows.
# Delay cells go in front of the clock gate of those registers until the slow corner shows the lead.
proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# The register that a macro output reaches, through the buffers that repair may have put in front of it.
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
proc clock_gate_of {register} {
    set pin [get_pins -of_objects $register -filter "is_register_clock"]
    while 1 {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq $::clock_gate_cell} {
            return $cell
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} {
            error "no clock gate above [get_full_name $register]"
        }
    }
}

foreach master [list $mask_bank $offset_bank] {
    foreach macro [get_cells * -filter "ref_name == $master"] {
        set name [get_full_name $macro]
        foreach port {A B} {
            set macro_clock "$name/${port}_CLK"
            set register [register_behind [get_pins $name/${port}_DOUT\[0\]]]
            set register_clock [get_pins -of_objects $register -filter "is_register_clock"]
            set gate [clock_gate_of $register]
            set lead [expr {[arrival $register_clock] - [arrival $macro_clock]}]
            set added 0
            while {$lead < $sram_clock_lead && $added < $sram_lead_cells} {
                insert_buffer -buffer_cell $sram_lead_cell -load_pins [get_pins [get_full_name $gate]/CLK] \
                    -buffer_name sram_clock_lead -net_name sram_clock_lead
                incr added
                estimate_parasitics -placement
                set lead [expr {[arrival $register_clock] - [arrival $macro_clock]}]
            }
            puts [format "CLOCK: %s port %s leads its read data registers by %.3f ns with %d delay cells" \
                $name $port $lead $added]
        }
    }
}
detailed_placement
estimate_parasitics -placement
