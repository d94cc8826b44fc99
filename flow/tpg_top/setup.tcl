# MACROS
set partition tpg_sector
set ring_table RM_IHPSG13_1P_256x48_c2_bm_bist
set prim_buffer RM_IHPSG13_1P_256x64_c2_bm_bist

# OUTLINE
# The partition row sets the width and the 2:1 outline the height, so the top takes a fixed outline.
set outline {4260 2130}
set core_margin {4.80 7.56}
set partition_gap 30                ;# between partitions, and between the row and the strip
set partition_north 30              ;# above the row
set halo 20
set macro_south 60                  ;# under the top macros, for the port buffers and output registers
set fence_density 0.4               ;# of the synthesized cells, before the scan swap grows the flops
# The BIST repeaters are fenced under their partition's BIST pins, so the BIST bus has one depth in every position.
# The result and configuration FIFOs are not: alignment pops all four in one cycle, and fenced under their
# partitions they stretched that loop across the row.
set fences {repeater bist_}

# PINS
set pin_layer Metal4
set side_pin_layer Metal3
set side_pin_pitch 8.4
set centre_pins {clk rst_n prim_ready prim_valid prim_data[0:63]}
set west_pins {
    mbist_mode mbist_start mbist_done mbist_fail mbist_fail_macro[0:4] mbist_fail_addr[0:7]
    scan_in[0:15] scan_out[0:15] scan_in[32:39] scan_out[32:39]
}
set east_pins {
    test_mode scan_en
    scan_in[16:31] scan_out[16:31] scan_in[40:47] scan_out[40:47]
}

# POWER GRID
set rail_width 0.44
set stripe_width 2.0
set stripe_pitch 50.4
set strap_layer TopMetal2
set strap_width 10.0
set strap_pitch 100.8
set macro_strap_layer Metal5
set macro_strap_width 4.0
set macro_strap_pitch 20.0
set macro_strap_offset 3.0

# SCAN
set scan_chains 16
set scan_first_chain 32             ;# chains 0 to 31 belong to the partitions
set scan_chain_limit 500
set scan_chain_aim 450
set scan_first_stages {u_*_reset/stages\[0\]*}

# SPARE CELLS
# Clusters on a 12 by 2 grid over the strip. A point in a keep-out goes east of it: no cluster on a macro, a
# partition or their halos, on the rows in front of the top SRAMs' pins, or in a fence.
set spare_grid {12 2}
set spare_pin_depth 40              ;# um of rows in front of an SRAM's pin edge, beyond its halo
set spare_channel 100               ;# most height of a channel between stacked macros that holds no cluster

# PLACEMENT
set place_density 0.55
set place_seed 1

# CLOCK TREE
set tree_cluster_size 8             ;# the kit's fanout limit
set tree_max_skew 0.15
set clock_gate_cell sg13g2_slgcp_1
set sram_clock_lead 0.4             ;# at the slow corner
set sram_lead_cell sg13g2_dlygate4sd3_1
set sram_lead_cells 4               ;# most delay cells in front of one gate
set align_registers {u_align/pending*}
set align_clock_cell sg13g2_dlygate4sd1_1
# The partition's mean latency from its clk pin, measured on its hand-off layout at the slow corner. In the flat
# run of the first layout at this outline (a5a0675, flow extraction) the routed tree reached the top's registers
# 0.023 ns after this stage's estimate and the partition pins 0.019 ns before it, so the pins aim that much later.
# Layout 9d4bf0d gave 0.073 and 0.013 ns.
set partition_clock_file $::env(BUILD_DIR)/../tpg_sector/views/tpg_sector_clock_slow.txt
set partition_clock_correction 0.042
set partition_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
set partition_clock_driver sg13g2_buf_16

# RESET TREE
# The BIST mode register missed the top's hold floor behind the short delay cell (+0.049 ns at the fast corner in the
# test modes), once the top's tree matched the partition's deeper one.
set mode_delay_cell sg13g2_dlygate4sd3_1

set reset_tree_fanout 8             ;# the kit's fanout limit
# The repairs took every leaf of these trees down to sg13g2_buf_1 in release 2.1. Kept from sizing now, the trees
# start one size below release 2.0's, which keeps the partition within its utilization band.
set reset_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}   ;# from the registers up
# Release 2.0's leaves that spanned 100 um or more (half the perimeter of their registers' box) took repair buffers,
# and none below.
set reset_tree_leaf_span 100

# LAYOUT BUDGETS
# The top's share of the reset bound, to the partitions' pins, which their timing views do not carry.
set layout_budgets $::env(FLOW_DIR)/tpg_top/budgets.sdc

# REPAIR
# Setup repair keeps 0.4 ns in hand, because sign-off's slow extraction read the top's long wires up to 0.45 ns
# slower than the flow's own.
set setup_margin 0.4
# Hold into the SRAMs needs a margin at the slow corner, which the kit's macro views leave thin.
set hold_margin 0.1
# Power recovery keeps the same margin as setup repair, for the same long wires.
set power_recovery 100                ;# percent of the paths with slack
set power_recovery_margin 0.4

# SRAM INPUTS
# The top's hold floor of 0.077 ns plus 0.1 ns, the error of an ECO round's estimate on a rerouted net.
set sram_hold_floor 0.177
set sram_setup_room 1.0
set sram_hold_cell sg13g2_dlygate4sd1_1
set sram_hold_cell_delay 0.06       ;# at the fast corner, on the partition's first routed round
set sram_long_hold_cell sg13g2_dlygate4sd3_1

# ROUTING
set signal_layers Metal2-TopMetal1
set top_supply_layer TopMetal2
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set pin_buffer_cell sg13g2_buf_4      ;# under each partition output
set antenna_margin 30               ;# percent below the allowed ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The round keeps the setup budget of 0.10 ns that the power recovery may spend down to, and the top's hold floor of
# 0.077 ns with a little room: a scan path read +0.054 ns here and +0.060 ns in sign-off under the margin of 0.03 ns.
set eco_hold_margin 0.09
set eco_setup_margin 0.1
