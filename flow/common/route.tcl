source $::env(FLOW_DIR)/common/stage.tcl
read_stage cts

# LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# POWER RECOVERY
# The repairs of placement, tree and global routes size cells up for timing and leave slack behind. Cells on paths
# with slack are sized down again, keeping a setup margin that covers what the routed layout and sign-off read
# worse than the global routes, and hold is repaired after it.
repair_timing -recover_power $power_recovery -setup_margin $power_recovery_margin
report_stage power_recovery
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# BLOCK STEP
# A block's own cells that no repair may move, such as those at a hardened block's pins, go in here, after the last
# repair on global routes and ahead of the antenna repair.
if {[file exists $::env(FLOW_DIR)/$block/route.tcl]} {
    source $::env(FLOW_DIR)/$block/route.tcl
}

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# FILL
# Fill goes in before detailed routing, so that the router sees it. Decap cells are left out, as they break the
# kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
check_antennas -report_file $build/reports/antennas.rpt

write_stage route
