# MACROS
set mask_bank RM_IHPSG13_2P_256x32_c2_bm_bist
set offset_bank RM_IHPSG13_2P_256x16_c2_bm_bist

# OUTLINE
# Release 1.2's die, which the chip floorplan holds for every speed grade. It was sized for 52% utilization from the
# synthesized area grown by 1.31 for scan, repair, the clock tree and the ECO round.
set outline {1020.00 1326.78}
set utilization 0.52
set aspect 1.3                      ;# height over width
set core_margin {4.80 7.56}         ;# ten sites and two rows, so tracks and rows share the origin
set halo 20
set vote_band 400
set east_gap 200                    ;# least room east of the mask banks for the address and result wires
set tagger_channel 100              ;# between the pins of the two offset banks
set south_region 150                ;# least room under the offset banks for the port registers

# PINS
set pin_layer Metal4
set pin_groups {
    {link_valid[0] link_data[0:31] link_ready[0]}
    {link_valid[1] link_data[32:63] link_ready[1]}
    {res_valid res_data[0:223] res_credit res_live}
    {cfg_valid cfg_data[0:61] cfg_credit}
    {bist_mode bist_enable bist_write bist_read bist_port bist_addr[0:7] bist_data bist_fail[0:3]}
    {clk rst_n}
    {test_mode scan_en scan_in[0:7] scan_out[0:7]}
    {link_valid[2] link_data[64:95] link_ready[2]}
    {link_valid[3] link_data[96:127] link_ready[3]}
}

# POWER GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 4.0
set macro_strap_pitch 20.0
set macro_strap_offset 3.0

# CLOCK TREE
set tree_cluster_size 8             ;# the kit's fanout limit
set tree_max_skew 0.15
# Left to choose, the tree builder took 85 buffers of sg13g2_buf_16 on the gated partition, which put the tree at
# 8.1 mW by the typical estimate. Of two and four drives it built 943 buffers with 0.45 ns more latency and less skew,
# at 5.9 mW.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4}
set clock_gate_cell sg13g2_slgcp_1
# The deeper tree of small buffers left the worst read path of the first gated layout at +0.103 ns, under the lead
# of 0.4 ns, while the banks' addresses keep several nanoseconds to spare.
set sram_clock_lead 0.5             ;# at the slow corner
set sram_lead_cell sg13g2_dlygate4sd1_1
set sram_lead_cells 4               ;# most delay cells in front of one gate

# RESET TREE
set reset_tree_fanout 8             ;# the kit's fanout limit
# The repairs took every leaf of these trees down to sg13g2_buf_1 in release 2.1. Kept from sizing now, the trees
# start one size below release 2.0's, which keeps the partition within its utilization band.
set reset_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}   ;# from the registers up
# Release 2.0's leaves that spanned 100 um or more (half the perimeter of their registers' box) took repair buffers,
# and none below.
set reset_tree_leaf_span 100

# REPAIR
set setup_margin 0.0
# Hold into the SRAMs needs a margin at the slow corner, which the kit's macro views leave thin.
set hold_margin 0.1
# Power recovery keeps 0.15 ns in hand on the global routes, which read the worst path 0.37 ns slower than sign-off did
# in release 2.1, so that sign-off keeps its 0.10 ns budget where the routes detour.
set power_recovery 100                ;# percent of the paths with slack
set power_recovery_margin 0.15

# SRAM INPUTS
# The partition's hold floor of 0.036 ns plus 0.1 ns, the error of the ECO round's estimate on a rerouted net.
set sram_hold_floor 0.136
set sram_setup_room 1.0
set sram_hold_cell sg13g2_dlygate4sd1_1
set sram_hold_cell_delay 0.06       ;# at the fast corner, on the first routed round
set sram_long_hold_cell sg13g2_dlygate4sd3_1

# ROUTING
set signal_layers Metal2-Metal5
set top_supply_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30               ;# percent below the allowed ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
set scan_chains 8
set scan_chain_limit 500
set scan_chain_aim 450
# The release stages of a reset synchronizer; a chain never ends on the first one.
set scan_first_stages {u_reset_*/stages\[0\]*}

# SPARE CELLS
# Clusters on a 4 by 5 grid over the core. A point in a keep-out goes east of it: no cluster on a macro or its halo,
# on the rows in front of an SRAM's pins, or in a channel between banks as narrow as the tagger channel.
set spare_grid {4 5}
set spare_pin_depth 40              ;# um of rows in front of an SRAM's pin edge, beyond its halo
set spare_channel 100               ;# most height of a channel between stacked macros that holds no cluster

# PLACEMENT
set place_density 0.50
set place_seed 1
