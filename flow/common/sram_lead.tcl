# SRAM CLOCK LEAD
# A macro is clocked ahead of the registers that take its read data, which lengthens the read path by what its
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

# Leads every read port of every instance of the given masters; ports are the macros' pin prefixes (A, B).
proc lead_sram_clocks {masters ports} {
    foreach master $masters {
        foreach inst [get_cells -filter "ref_name == $master" *] {
            set name [get_full_name $inst]
            foreach port $ports {
                set macro_clock $name/${port}_CLK
                set register [register_behind [get_pins $name/${port}_DOUT\[0\]]]
                set register_clock [get_full_name [get_pins -of_objects $register -filter "is_register_clock"]]
                set gate [gate_above $register]
                set lead [expr {[clock_arrival $register_clock] - [clock_arrival $macro_clock]}]
                set added 0
                while {$lead < $::sram_clock_lead && $added < $::sram_lead_cells} {
                    insert_buffer -buffer_cell $::sram_lead_cell -load_pins [get_pins $gate/CLK] \
                        -buffer_name sram_clock_lead -net_name sram_clock_lead
                    incr added
                    estimate_parasitics -placement
                    set lead [expr {[clock_arrival $register_clock] - [clock_arrival $macro_clock]}]
                }
                puts [format "CLOCK: %s port %s leads its read data registers by %.3f ns with %d delay cells" \
                    $name $port $lead $added]
            }
        }
    }
}
