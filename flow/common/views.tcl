source $::env(FLOW_DIR)/common/stage.tcl

# One corner to a session: with several loaded, the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_stage $stage [list $corner]
read_corner_parasitics $build/$stage.spef [list $corner]

file mkdir $build/views
write_timing_model -scene $corner -library_name ${block}_$corner $build/views/${block}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$block.lef
}
