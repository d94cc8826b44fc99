source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
read_stage synth

# OUTLINE
# A block with a fixed outline gives it; any other takes the core from its synthesized area.
lassign $core_margin margin_x margin_y
if {[info exists outline]} {
    lassign $outline die_width die_height
    set core_width [expr {$die_width - 2 * $margin_x}]
    set core_height [expr {$die_height - 2 * $margin_y}]
    puts [format "OUTLINE: die %.2f x %.2f um as set" $die_width $die_height]
} else {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
    set site_width [lindex $track_pitch 0]
    set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
    set core_height [expr {$row_height * round($core_width * $aspect / $row_height)}]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    puts [format "OUTLINE: cells %.0f um2 (x%.2f growth), macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (first estimate %s)" \
        $cell_area $growth $macro_area $core_width $core_height $die_width $die_height $first_outline]
}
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
