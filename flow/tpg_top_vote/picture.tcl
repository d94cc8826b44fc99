read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# CHANGE VIEW
# The cells around u_config and u_primitive without their wires, the change's cells highlighted over the frozen ones.
set block [ord::get_db_block]
set listing [open $::env(CHANGE_CELLS)]
set new [lmap name [split [string trim [read $listing]] "\n"] {$block findInst $name}]
close $listing
set boxes [lmap inst $new {$inst getBBox}]
set margin [ord::microns_to_dbu 60]
set area [lmap value [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]] {ord::dbu_to_microns $value}]
gui::show {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    foreach inst $new {
        gui::highlight_inst [$inst getName] 1
    }
    save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false
puts "PICTURE: [llength $new] cells of the change in $area"
