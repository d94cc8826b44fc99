# TIE CELLS
# Synthesis drives every constant input of a kind from one tie cell: the RESET_B pins of the registers without a
# reset and the SRAMs' tied pins, 384 loads in the partition. Left to timing-driven placement, that net was buffered
# like a signal and the reset tree step took its branches for reset nets (11 trees, 105 buffers). It is kept whole
# through global placement and then split into one tie cell for each group of nearby loads, within the kit's fanout.
proc tie_nets {fanout} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::tie_outputs $master]} continue
        set net [[$inst findITerm [dict get $::tie_outputs $master]] getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] - 1 > $fanout} {
            lappend nets $net
        }
    }
    return $nets
}

proc keep_tie_nets {fanout} {
    foreach net [tie_nets $fanout] {
        set_dont_touch [get_nets [$net getName]]
    }
}

proc split_tie_nets {fanout} {
    set block [ord::get_db_block]
    foreach net [tie_nets $fanout] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $::tie_outputs [[$inst getMaster] getName]]} {
                set driver $iterm
                continue
            }
            set box [$inst getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set master [[$driver getInst] getMaster]
        set output [[$driver getMTerm] getName]
        set name [$net getName]
        set driver_name [[$driver getInst] getName]
        unset_dont_touch [get_nets $name]
        set groups [split_loads $loads $fanout]
        set index 0
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
            set tie [odb::dbInst_create $block $master "${driver_name}_split_$index"]
            $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $tie setPlacementStatus PLACED
            set group_net [odb::dbNet_create $block "${name}_split_$index"]
            $group_net setSigType SIGNAL
            [$tie findITerm $output] connect $group_net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $group_net
            }
            incr index
        }
        set old [$driver getInst]
        $driver disconnect
        odb::dbInst_destroy $old
        odb::dbNet_destroy $net
        puts "TIES: $name split into $index tie cells for [llength $loads] loads"
    }
    global_connect
}
