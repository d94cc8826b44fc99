source $::env(FLOW_DIR)/common/stage.tcl

# The constraints of one mode as the timer holds them on the hand-off layout. The clocks are propagated and each
# port budget counts from the register clock pin that the mean arrival chose, so the file reads without the sign-off
# helper that the source constraints call.
set mode $::env(VIEW_MODE)
set stage $::env(VIEW_STAGE)
read_stage $stage slow
read_spef $build/$stage.spef

file mkdir $build/views
write_sdc -digits 4 $build/views/${block}_$mode.sdc
