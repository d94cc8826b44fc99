source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
read_stage synth

# OUTLINE
# Each block gives its die, which the chip floorplan holds.
lassign $core_margin margin_x margin_y
lassign $outline die_width die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "OUTLINE: die %.2f x %.2f um as set" $die_width $die_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
lassign $track_pitch pitch_x pitch_y
foreach layer $track_layers {
    make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset 0 -y_offset 0
}
foreach layer $upper_layers {
    make_tracks $layer
}

# MACROS AND PINS
source $::env(FLOW_DIR)/$block/floorplan.tcl

# ROWS
cut_rows -halo_width_x $halo -halo_width_y $halo

# SPARE CELLS
# The clusters stand at fixed sites before any logic is placed.
if {[info exists spare_grid]} {
    place_spare_clusters
}

# SCAN FLOPS
# The flops are swapped ahead of the grid, because the swap can crash once the grid stands on this kit.
scan_swap

# POWER GRID
if {[file exists $::env(FLOW_DIR)/$block/grid.tcl]} {
    source $::env(FLOW_DIR)/$block/grid.tcl
} else {
    source $::env(FLOW_DIR)/common/grid.tcl
}

write_stage floorplan
