source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/tpg_top_vote/setup.tcl

# START
# The routed top of the frozen flow, timed with its built tree.
define_corners slow fast
foreach corner {slow fast} {
    set kind [string toupper $corner]
    foreach lib [concat $::env(CELL_LIBS_$kind) $::env(MACRO_LIBS_$kind)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CHANGE_START)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_FILE)
run_hook after_read
set db [ord::get_db]
set db_block [ord::get_db_block]

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

set start {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set start [$inst getName] [cell_state $inst]
}
file mkdir $build/reports
remove_fillers
global_route -start_incremental

# EDITS
# The generated list creates the new cells and joins each pin to a new net, to the net on a pin of a frozen cell,
# to a port, or to the tree net that the reference cell of its kind has on that pin.
set swept {}

proc change_cell {name master} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name of $master could not be created"
    }
}

proc reference_net {inst pin} {
    set kind [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "gate" : "flop"}]
    set reference [[ord::get_db_block] findInst [dict get $::change_references $kind]]
    set net [[$reference findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "reference [$reference getName] has no net on $pin"
    }
    return $net
}

proc change_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $args 0]]
            }
        }
        pin {
            lassign $args name pin
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_$pin"]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
        }
        default {
            error "unknown net reference $kind"
        }
    }
    return $net
}

proc change_connect {name pin kind args} {
    set inst [[ord::get_db_block] findInst $name]
    if {$kind eq "tree"} {
        set net [reference_net $inst $pin]
    } else {
        set net [change_net $kind {*}$args]
    }
    [$inst findITerm $pin] connect $net
}

proc change_rewire {name pin kind args} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
    lappend ::swept [$iterm getNet]
    $iterm disconnect
    $iterm connect [change_net $kind {*}$args]
}

source $::env(CHANGE_EDITS)

# The cells that fed only the old data pins go.
foreach net $swept {
    drop_unloaded $net
}

proc new_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start [$inst getName]]} continue
        set inst
    }
}
set new_flops [lmap inst [new_cells] {
    if {[[$inst getMaster] getName] ni [dict values $scan_flops]} continue
    set inst
}]
foreach flop $new_flops {
    [$flop findITerm SCE] connect [reference_net $flop SCE]
}

# CLOCK
# The new gate drives its registers through the same two stages of inverters that the tree gave the reference
# gate's registers, with as many registers on each leaf.
set gate [lindex [lmap inst [new_cells] { if {![string match *slgcp* [[$inst getMaster] getName]]} continue; set inst }] 0]
set reference_gate [$db_block findInst [dict get $change_references gate]]
set reference_root [lindex [lmap iterm [[[$reference_gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getInst
}] 0]
set reference_leaf_net [[lindex [lmap iterm [$reference_root getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
set reference_leaves [lmap iterm [$reference_leaf_net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
set leaf_loads [llength [lmap iterm [[[[lindex $reference_leaves 0] findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]]

proc clock_cell {master name input output} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $output setSigType CLOCK
    return $inst
}

set gated [[$gate findITerm GCLK] getNet]
$gated setSigType CLOCK
set root_net [odb::dbNet_create $db_block "u_config\\/${change_prefix}_clknet_0"]
clock_cell [$reference_root getMaster] "u_config\\/${change_prefix}_clkbuf_0" $gated $root_net
set clocked [lmap iterm [$gated getITerms] { if {[[$iterm getMTerm] getName] ne "CLK"} continue; set iterm }]
set leaves [expr {int(ceil(double([llength $clocked]) / $leaf_loads))}]
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set leaf_net [odb::dbNet_create $db_block "u_config\\/${change_prefix}_clknet_leaf_$leaf"]
    clock_cell [[lindex $reference_leaves 0] getMaster] "u_config\\/${change_prefix}_clkbuf_leaf_$leaf" $root_net $leaf_net
    foreach iterm [lrange $clocked [expr {$leaf * $leaf_loads}] [expr {($leaf + 1) * $leaf_loads - 1}]] {
        $iterm disconnect
        $iterm connect $leaf_net
    }
}

# PLACEMENT
# Each new cell starts at the mean place of the cells that it shares small nets with, the frozen ones first, and
# the legalizer then moves only new cells, with every frozen cell locked.
proc neighbour_places {inst placed} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
            lappend places [dict get $placed [$cell getName]]
        }
    }
    return $places
}

set placed {}
foreach inst [$db_block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
set waiting [new_cells]
while {[llength $waiting] > 0} {
    set left {}
    foreach inst $waiting {
        set places [neighbour_places $inst $placed]
        if {[llength $places] == 0} {
            lappend left $inst
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] [list $x $y]
    }
    if {[llength $left] == [llength $waiting]} {
        error "no place found for [join [lmap inst $left {$inst getName}] {, }]"
    }
    set waiting $left
}

proc legalize_new {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start [$inst getName]]} continue
        if {[lindex [dict get $::start [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize_new

# SCAN
# The new registers join the chain of the frozen register nearest to them, right after it, in the order of their
# rows, so that the chain's other flops keep their places in it.
set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $new_flops {lindex [$flop getLocation] 0}]] / [llength $new_flops]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $new_flops {lindex [$flop getLocation] 1}]] / [llength $new_flops]}]
set anchor ""
set nearest inf
foreach inst [$db_block getInsts] {
    if {![dict exists $start [$inst getName]] || [[$inst getMaster] getName] ni [dict values $scan_flops]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set anchor $inst
    }
}
set anchor_net [[$anchor findITerm Q] getNet]
set successors [lmap iterm [$anchor_net getITerms] { if {[[$iterm getMTerm] getName] ne "SCD"} continue; set iterm }]
set ports [$anchor_net getBTerms]
if {[llength $successors] + [llength $ports] != 1} {
    error "the scan path after [$anchor getName] is not one pin"
}
set previous $anchor_net
foreach flop [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $new_flops] {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
}
if {[llength $successors] == 1} {
    set successor [lindex $successors 0]
    $successor disconnect
    $successor connect $previous
    set next [[$successor getInst] getName]
} else {
    set next [[lindex $ports 0] getName]
    connect_output $next $previous
}
puts "SCAN: [llength $new_flops] flops join the chain after [$anchor getName], ahead of $next"

# REPAIR
# Repair may touch only the change. Every frozen cell, and every net that reaches no new cell, is held, because
# repair on the whole top would otherwise resize paths that met at sign-off by the flow's rougher estimate.
set held_nets {}
foreach net [$db_block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set touched 0
    foreach iterm [$net getITerms] {
        if {![dict exists $start [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {!$touched} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_cells {}
foreach inst [$db_block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $change_hold_margin {*}[run_hook eco_repair_options hold]
repair_timing -setup -setup_margin $change_setup_margin {*}[run_hook eco_repair_options setup]
foreach object [concat $held_nets $held_cells] {
    $object setDoNotTouch 0
}
legalize_new

# ROUTING
# Nets that reach a new, resized or moved cell lose their wires and are routed again. The rest keep theirs.
set changed {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $start $name] || [dict get $start $name] ne [cell_state $inst]} {
        dict set changed $name 1
    }
}
set rerouted {}
foreach net [$db_block getNets] {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend rerouted [$net getName]
            break
        }
    }
}
global_route -end_incremental

check_placement -verbose

# HELD WIRES
# To clear the spacing of a new route the router also rips up and moves the frozen wires around it, clock trunks
# among them. Every net that keeps its wires and comes near a net without wires therefore routes as a special net,
# whose shapes the router only avoids, and takes its own wire back after the route. A net whose Metal1 or Metal2
# wires pass over a new or changed cell stays free, so that the router can reach that cell's pins.
proc box_of {objects} {
    set boxes [lmap object $objects {$object getBBox}]
    list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box a b c d
        if {$x1 >= $a && $x0 <= $c && $y1 >= $b && $y0 <= $d} {
            return 1
        }
    }
    return 0
}

proc route_holding {cells} {
    global db_block build signal_layers change_held_margin
    set near [ord::microns_to_dbu $change_held_margin]
    set regions {}
    foreach net [$db_block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        set pins [concat [$net getITerms] [$net getBTerms]]
        if {[llength $pins] < 2} continue
        lassign [box_of $pins] x0 y0 x1 y1
        lappend regions [list [expr {$x0 - $near}] [expr {$y0 - $near}] [expr {$x1 + $near}] [expr {$y1 + $near}]]
    }
    set cell_boxes [lmap inst $cells { box_of [list $inst] }]

    set held {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$db_block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set box [$wire getBBox]
        if {![overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $regions]} continue
        set boxes {}
        set free 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set via [expr {[$shape isVia] ? [$shape getTechVia] : "NULL"}]
            if {[$shape isVia] && $via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [expr {[$shape isVia] ? [$via getBottomLayer] : [$shape getTechLayer]}]
            if {[$layer getRoutingLevel] <= 2
                && [overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $cell_boxes]} {
                set free 1
                break
            }
            if {[$shape isVia]} {
                lappend boxes [list $via [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                    [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            } else {
                lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        if {$free} continue
        set special [odb::dbSWire_create $net ROUTED]
        foreach box $boxes {
            odb::dbSBox_create $special {*}$box NONE
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $special]
    }
    puts "CHANGE: [llength $regions] nets to route, [llength $held] nets held as special nets around them"

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $build/reports/change_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer
    foreach item $held {
        lassign $item net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        $wire attach $net
    }
}

# DETAILED ROUTE
route_holding [lmap name [dict keys $changed] {$db_block findInst $name}]

# ANTENNAS
# The routed wires are checked, and only where a net breaks the rule do diodes go in, with another route of the
# nets that reach them.
if {[check_antennas -report_file $build/reports/change_antennas.rpt] > 0} {
    set before [lmap inst [$db_block getInsts] {$inst getName}]
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    legalize_new
    set diodes [lmap inst [$db_block getInsts] { if {[$inst getName] in $before} continue; set inst }]
    foreach diode $diodes {
        foreach iterm [$diode getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend rerouted [$net getName]
            }
        }
    }
    route_holding $diodes
    if {[check_antennas -report_file $build/reports/change_antennas.rpt] > 0} {
        error "antenna violations remain after the repair"
    }
}

# FILL
filler_placement $fill_cells
global_connect

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage change

# CHANGES
set added 0
set resized 0
set moved 0
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master place
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$place ne [$inst getLocation]} {
        incr moved
    }
}
set removed [llength [lmap name [dict keys $start] { if {[$db_block findInst $name] ne "NULL"} continue; set name }]]
set listing [open $build/reports/change_cells.txt w]
foreach inst [new_cells] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $listing [$inst getName]
    }
}
close $listing
puts "CHANGE: cells added $added, removed $removed, resized $resized, moved $moved; nets routed again [llength $rerouted]"

# EXTRACTION
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/change.spef
read_spef $build/change.spef
check_design
report_stage change
