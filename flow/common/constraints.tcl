source $::env(FLOW_DIR)/common/stage.tcl

# The constraints of one mode as the timer holds them on the hand-off layout. The clocks are propagated and each
# port budget counts from the register clock pin that the mean arrival chose, so the file reads without the sign-off
# helper that the source constraints call.
set mode $::env(VIEW_MODE)
set stage $::env(VIEW_STAGE)
set name ${block}_$mode
if {[info exists ::env(VIEW_GRADE_SDC)]} {
    source $::env(VIEW_GRADE_SDC)
    set name ${name}_$::env(VIEW_GRADE)
}
read_stage $stage slow
read_corner_parasitics $build/$stage.spef slow

file mkdir $build/views
write_sdc -digits 4 $build/views/$name.sdc
