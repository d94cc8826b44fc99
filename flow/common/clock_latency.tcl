source $::env(FLOW_DIR)/common/stage.tcl

# One corner to a session, as for the timing views, so that every arrival comes from that corner's libraries.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_stage $stage [list $corner]
read_corner_parasitics $build/$stage.spef [list $corner]
set_propagated_clock [all_clocks]

# CLOCK PIN TO REGISTERS
# Arrival of the rising edge at every flip-flop behind the block's clock pin, with SRAMs, hardened blocks and
# clock gates left out. The edge at the pin has the transition that the level above gives it, which adds about
# 0.1 ns at the slow corner over an ideal edge. The flat run of layout 9d4bf0d put the partitions' mean register
# 1.656 to 1.698 ns behind their pins, which the partition alone gives with 0.1 to 0.2 ns at its pin.
set clock_pin_transition 0.15
set clock [lindex [all_clocks] 0]
set_input_transition $clock_pin_transition [get_ports [get_property $clock sources]]
set arrivals {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_sequential]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
    error "no register behind the clock pin"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set line [format "%s %d %.4f %.4f %.4f" $corner [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
puts "CLOCK: $block $stage, corner, registers, mean, earliest, latest: $line"
file mkdir $build/views
set channel [open $build/views/${block}_clock_$corner.txt w]
puts $channel $line
close $channel
