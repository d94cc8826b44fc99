source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/port_registers.tcl
source $::env(FLOW_DIR)/common/reset_tree.tcl
source $::env(FLOW_DIR)/common/tie_cells.tcl
read_stage floorplan

# LAYERS
# The placer reads the routing layers and their adjustments when it makes room for wires.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
# The tie nets and the nets between the ports and their registers stay whole, because timing-driven placement
# buffers them and the port registers could then not be found.
keep_tie_nets $tie_fanout
set port_nets [port_register_nets]
set_dont_touch $port_nets
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
unset_dont_touch $port_nets

# TIE CELLS
split_tie_nets $tie_fanout

# PORT REGISTERS
place_port_registers

# SCAN CHAINS
scan_stitch

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports

# Inputs under case analysis in the functional mode get no buffer from buffer_ports, so a port that still meets
# logic gets its buffer here, kept from later repair.
foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    set bare [lmap pin $loads {
        if {[string match $port_buffer_pattern [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set pin
    }]
    if {[llength $bare] > 0} {
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] -buffer_name port_buffer \
            -net_name port_net]
        set_dont_touch $buffer
        puts "PORTS: buffer on $name"

        # A register that such a port feeds is timed only in the test modes, which this flow does not repair, and
        # the BIST mode register missed hold there by 0.003 ns. It gets a delay cell ahead of its D pin.
        set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        set registers [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {![get_property [get_lib_cells -of_objects $cell] is_sequential] || [get_property $pin lib_pin_name] ne "D"} continue
            set pin
        }]
        if {[llength $registers] > 0} {
            set_dont_touch [insert_buffer -buffer_cell $mode_delay_cell -load_pins $registers -buffer_name port_delay \
                -net_name port_delay]
            puts "PORTS: delay cell ahead of [llength $registers] registers on $name"
        }
    }
}

# RESET TREES
foreach net [reset_nets $reset_tree_fanout] {
    build_reset_tree $net $reset_tree_fanout $reset_tree_cells $reset_tree_leaf_span
}
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_design
report_stage place
write_stage place
