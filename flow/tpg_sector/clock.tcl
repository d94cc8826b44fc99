# TREE
clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $tree_cluster_size {*}[run_hook tree_options]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK LEAD
# Both ports of every bank lead, since each port's read data has a register of its own.
source $::env(FLOW_DIR)/common/sram_lead.tcl
lead_sram_clocks [list $mask_bank $offset_bank] {A B}

detailed_placement
estimate_parasitics -placement
