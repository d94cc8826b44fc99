source $::env(FLOW_DIR)/common/stage.tcl
read_stage place

# CLOCK TREE
source $::env(FLOW_DIR)/$block/clock.tcl

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers once the tree stands, so the constraints are
# read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_layout_budgets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Both corners are repaired: setup at the slow one, hold at both, with a margin for the SRAM inputs.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_design
report_stage cts
write_stage cts
