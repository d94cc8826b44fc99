source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
read_stage floorplan

# LAYERS
# The placer reads the routing layers and their adjustments when it makes room for wires.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
scan_stitch

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_design
report_stage place
write_stage place
