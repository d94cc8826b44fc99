# TREE
# The partitions' clock pins are sinks with the insertion delay that their timing views give, so the tree delivers
# the clock to a register inside a partition together with the top's own registers.
clock_tree_synthesis -sink_clustering_size $tree_cluster_size {*}[run_hook tree_options]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK LEAD
# The single-port macros read on port A.
source $::env(FLOW_DIR)/common/sram_lead.tcl
lead_sram_clocks [list $ring_table $prim_buffer] A

# PARTITION CLOCK PINS
# The views give only a partition's earliest and latest register behind its clk pin. The port budgets count from
# the mean arrival over both levels, so delay cells go in front of each partition's clk pin until the partition's
# mean register meets the mean of the top's registers, one cell at a time, keeping the one that lands nearest. The
# partition's mean latency comes from its own hand-off layout, and the correction from the last flat run, in which
# the routed tree reached the top's registers later, against the partition pins, than this placement estimate.
set channel [open $partition_clock_file]
lassign [split [string trim [read $channel]]] latency_corner latency_registers partition_latency
close $channel
if {$latency_corner ne "slow" || ![string is double -strict $partition_latency]} {
    error "$partition_clock_file gives no slow-corner latency"
}
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_sequential]} continue
    lappend arrivals [clock_arrival $pin]
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set pin_aim [expr {$top_mean + $partition_clock_correction - $partition_latency}]
puts [format "CLOCK: partition latency %.3f ns over %d registers, top registers' mean arrival %.3f ns, correction %.3f ns, partition clk pins aimed at %.3f ns" \
    $partition_latency $latency_registers $top_mean $partition_clock_correction $pin_aim]
# Every string of up to two cells from the list is tried, since one coarse cell can land farther from the aim than
# a finer one behind a buffer.
set strings {{}}
foreach first $partition_delay_cells {
    lappend strings [list $first]
    foreach second $partition_delay_cells {
        lappend strings [list $first $second]
    }
}

proc insert_string {pin cells} {
    set inserted {}
    foreach cell $cells {
        lappend inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
            -buffer_name partition_clock_delay -net_name partition_clock_delay]
    }
    estimate_parasitics -placement
    return $inserted
}

# The partition's latency is measured with a sharp edge at its clk pin, which carries 0.17 pF of its root net. Driven
# by the strings' last buf_1, the edge took 1.1 ns and the partition's first buffer 0.67 ns, so the partitions'
# registers came 0.26 to 0.36 ns after the top's in flat timing. Each pin gets a strong driver of its own, kept from
# repair, and the strings go in front of it.
foreach inst [get_cells -filter "ref_name == $partition" *] {
    set pin [get_full_name $inst]/clk
    set driver [insert_buffer -buffer_cell $partition_clock_driver -load_pins [get_pins $pin] \
        -buffer_name partition_clock_driver -net_name partition_clock_driver]
    estimate_parasitics -placement
    set driver_input [get_full_name [get_pins -of_objects $driver -filter "direction == input"]]
    set bare [clock_arrival $pin]
    set best {}
    set gap [expr {$pin_aim - $bare}]
    foreach cells [lrange $strings 1 end] {
        set inserted [insert_string $driver_input $cells]
        set left [expr {$pin_aim - [clock_arrival $pin]}]
        if {abs($left) < abs($gap)} {
            set gap $left
            set best $cells
        }
        remove_buffers {*}$inserted
        estimate_parasitics -placement
    }
    if {[llength $best]} {
        insert_string $driver_input $best
    }
    set_dont_touch $driver
    puts [format "CLOCK: %s clk at %.3f ns, %.3f ns without delay cells, with %s" [get_full_name $inst] \
        [clock_arrival $pin] $bare [expr {[llength $best] ? [join $best ", "] : "no delay cells"}]]
}

# ALIGNMENT REGISTERS
# The pop decision reads the head of all four result FIFOs, whose multiplexers the placer spreads over the die, and
# this class of paths moved by 0.1 to 0.2 ns with any change of the placement's inputs (0.833 ns in release 2.0,
# 0.658 ns in release 2.1). The paths out of the alignment registers keep 2.75 ns, so their clock is taken one
# delay cell later than the tree delivers it.
set align_clock_pins {}
foreach pin [get_pins -of_objects [get_cells $align_registers] -filter "is_register_clock"] {
    dict lappend align_clock_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
dict for {net pins} $align_clock_pins {
    set before [clock_arrival [lindex $pins 0]]
    insert_buffer -buffer_cell $align_clock_cell -load_pins [get_pins $pins] -buffer_name align_clock_delay \
        -net_name align_clock_delay
    estimate_parasitics -placement
    puts [format "CLOCK: %d alignment registers of %s at %.3f ns, %.3f ns without the delay cell" [llength $pins] $net \
        [clock_arrival [lindex $pins 0]] $before]
}

detailed_placement
estimate_parasitics -placement
