# RESET TREE
# Every net that carries a synchronized reset to more than a tree's fanout of registers gets a tree of buffers, built
# level by level from the registers up. The loads are split at the median of their longer extent until each group
# fits one buffer, and that buffer goes to the group's centre, so the branches are of one depth and of similar
# length. A leaf group is split further until its registers lie within reset_tree_leaf_span (half the perimeter of
# their box), so that no leaf net needs repair. Left to repair, such a net became a string of 32 buffers across the
# block, and leaves of up to 313 um along a bank's edge took up to 13 repair buffers, so repair keeps off every net
# of the tree.
proc cell_centre {name} {
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_loads {loads fanout {span 0}} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $fanout && ($span <= 0 || [llength $loads] == 1 || $width + $height <= $span)} {
        return [list $loads]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 $half-1] $fanout $span] [split_loads [lrange $sorted $half end] $fanout $span]
}

proc build_reset_tree {net fanout cells {leaf_span 0}} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set name [get_full_name $pin]
        lappend loads [list $name {*}[cell_centre [get_full_name [get_cells -of_objects $pin]]]]
    }
    set registers [llength $loads]
    set level 0
    set buffers 0
    set nets {}
    set tree_cells {}
    while {[llength $loads] > $fanout || $level == 0} {
        set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
        set next {}
        foreach group [split_loads $loads $fanout [expr {$level == 0 ? $leaf_span : 0}]] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $group { lindex $load 0 }] \
                -location [list $x $y] -buffer_name reset_tree -net_name reset_tree]
            set input [get_pins -of_objects $buffer -filter "direction == input"]
            lappend next [list [get_full_name $input] $x $y]
            lappend tree_cells $buffer
            lappend nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
            incr buffers
        }
        set loads $next
        incr level
    }

    # The root buffer stands next to the synchronizer, so the synchronizer drives one short net and the root the way
    # to the top branches. Placement puts a synchronizer near the middle of all its level's loads, and the memory
    # reset's branches lie by the macros, 300 um away; at their centre the root left the synchronizer's multiplexer
    # 302 fF, over the kit's 300 fF.
    set cell [lindex $cells end]
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] == 1} {
        lassign [cell_centre [get_full_name [get_cells -of_objects $driver]]] x y
    } else {
        set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
    }
    set root [insert_buffer -buffer_cell $cell -load_pins [lmap load $loads { lindex $load 0 }] \
        -location [list $x $y] -buffer_name reset_tree -net_name reset_tree]
    lappend nets [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]] [get_nets $net]
    lappend tree_cells $root
    incr buffers

    # Repair neither sizes the tree's buffers nor adds one to its nets, so the tree keeps its sizes from the
    # registers up and no power recovery takes a leaf driver down to the smallest size.
    set_dont_touch $nets
    set_dont_touch $tree_cells
    puts "RESET: $net tree of $buffers buffers in [expr {$level + 1}] levels to $registers loads"
}

# The nets that carry a reset to registers, each taken back through the buffers that placement's repair put on it,
# which are removed so that the tree replaces them. A port's own buffer stays.
proc reset_root {pin} {
    set net [get_nets -of_objects $pin]
    set buffers {}
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -quiet -of_objects $cell]
        if {$master eq "" || ![get_property $master is_buffer]} break
        set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        if {[llength [get_ports -quiet -of_objects $input]] > 0} break
        lappend buffers [get_full_name $cell]
        set net $input
    }
    list [get_full_name $net] $buffers
}

proc reset_nets {fanout} {
    set buffers {}
    foreach pin [get_pins -hierarchical */RESET_B] {
        foreach buffer [lindex [reset_root $pin] 1] {
            dict set buffers $buffer 1
        }
    }
    if {[dict size $buffers] > 0} {
        remove_buffers {*}[dict keys $buffers]
        puts "RESET: [dict size $buffers] repair buffers removed from the reset nets"
    }
    set roots {}
    foreach pin [get_pins -hierarchical */RESET_B] {
        dict incr roots [lindex [reset_root $pin] 0]
    }
    set nets {}
    dict for {net count} $roots {
        if {$count > $fanout} {
            lappend nets $net
        }
    }
    return $nets
}
