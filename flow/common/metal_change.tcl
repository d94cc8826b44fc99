source $::env(FLOW_DIR)/common/stage.tcl

# START
# A copy of the level's routed hand-off database, timed with its built tree.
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
set_thread_count $::env(THREADS)
set db_block [ord::get_db_block]
file mkdir $build/reports

# Every instance, fill included, with its master, place, orientation and status.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# The shapes of a net's wires and special wires, sorted, so that two routes compare equal only when they lay the same
# metal and vias.
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set what [$via getName]
            } else {
                set what [[$box getTechLayer] getName]
            }
            lappend shapes [list special $what [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

proc all_net_shapes {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        dict set found [$net getName] [net_shapes $net]
    }
    return $found
}

proc wire_um {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}
}

set start_places [cell_places]
set start_shapes [all_net_shapes]
puts "CHANGE: start holds [dict size $start_places] instances and [dict size $start_shapes] nets"

# CHANGE FILE
# One edit a line, and # starts a comment: "connect INSTANCE PIN NET" moves the pin onto the net, which is made if it
# does not exist, "disconnect INSTANCE PIN" leaves it open, and "release NET" routes a net again that blocks the way
# into a pin. A net written INSTANCE:PIN is the one on that pin in the start database. Names are written as in the
# netlist, without escapes.
proc escaped {name} {
    regsub -all {([/\[\]])} $name {\\\1}
}

proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [escaped $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc find_pin {where instance pin} {
    set inst [find_object Inst $instance]
    if {$inst eq "NULL"} {
        error "$where: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$where: $instance has no pin $pin"
    }
    return $iterm
}

proc net_name {where name} {
    if {![regexp {^(.+):([^:]+)$} $name - instance pin]} {
        return $name
    }
    set net [[find_pin $where $instance $pin] getNet]
    if {$net eq "NULL"} {
        error "$where: $instance/$pin is on no net"
    }
    return [$net getName]
}

set edits {}
set released {}
set channel [open $::env(CHANGE_FILE)]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set where $::env(CHANGE_FILE):$line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} continue
    set verb [lindex $words 0]
    if {$verb eq "release" && [llength $words] == 2} {
        set net [find_object Net [net_name $where [lindex $words 1]]]
        if {$net eq "NULL"} {
            error "$where: no net [lindex $words 1]"
        }
        lappend released $net
        continue
    }
    if {!(($verb eq "connect" && [llength $words] == 4) || ($verb eq "disconnect" && [llength $words] == 3))} {
        error "$where: not an edit: $line"
    }
    set iterm [find_pin $where [lindex $words 1] [lindex $words 2]]
    lappend edits [list $verb $iterm {*}[lmap name [lrange $words 3 end] { net_name $where $name }]]
}
close $channel
if {[llength $edits] == 0} {
    error "$::env(CHANGE_FILE) holds no edit"
}

# Moves a pin onto a net, or off every net where none is given. Spare cells and tie nets are dont_touch, which odb
# enforces on every connection, so the mark is lifted for the edit alone.
proc move_pin {iterm {net NULL}} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marked [lmap object [list $inst $old $net] {
        if {$object eq "NULL" || ![$object isDoNotTouch]} continue
        $object setDoNotTouch 0
        set object
    }]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $marked {
        $object setDoNotTouch 1
    }
    return $old
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# TOUCHED NETS
# A net is routed again when it gains or loses a pin; every other net keeps its wires.
set touched {}
set start_lengths {}
proc touch {net} {
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $::touched [$net getName]]} return
    dict set ::touched [$net getName] $net
    dict set ::start_lengths [$net getName] [wire_um $net]
}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set created {}
foreach edit $edits {
    lassign $edit verb iterm name
    set net NULL
    if {$verb eq "connect"} {
        set net [find_object Net $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $db_block [escaped $name]]
            lappend created $name
        }
    }
    touch [move_pin $iterm $net]
    touch $net
    puts "CHANGE: [pin_name $iterm] [expr {$net eq "NULL" ? "left open" : "on [$net getName]"}]"
}
foreach net $released {
    touch $net
    puts "CHANGE: [$net getName] released to be routed again"
}

# Each touched net has one driver and no input is left open.
proc check_net {net} {
    set drivers [llength [concat \
        [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] \
        [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; set bterm }]]]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$drivers > 1} {
        error "[$net getName] has $drivers drivers after the change"
    }
    if {$drivers == 0 && $pins > 0} {
        error "[$net getName] has no driver after the change"
    }
}
dict for {name net} $touched {
    check_net $net
}
foreach edit $edits {
    set iterm [lindex $edit 1]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        error "the change leaves the input [pin_name $iterm] open"
    }
}

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "CHANGE: [llength $edits] edits, [llength $created] new nets, [dict size $touched] nets to route"

# ROUTE WITH EVERY OTHER WIRE HELD
# The router moves routed neighbours, clock trunks among them, to make way for a new route, whatever their wire type
# or dont_touch mark. Every routed net outside the change is therefore turned into a special net for the route, with
# its shapes as special wires, which the router only avoids, and takes its own wire back after it. Antenna cures
# that add cells are left out: the route cures only by bridges on other layers.
proc route_touched {label} {
    global db_block build signal_layers touched
    set held {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$db_block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} continue
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $special]
    }
    puts "CHANGE: $label route of [dict size $touched] nets, [llength $held] nets held"

    lassign [split $signal_layers -] bottom_layer top_layer
    set report $build/reports/change_${label}_drc.rpt
    lappend ::drc_reports $report
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -bridge_antennas
    foreach item $held {
        lassign $item net wire special
        odb::dbSWire_destroy $special
        $net clearSpecial
        $wire attach $net
    }
}

set drc_reports {}
proc antenna_nets {} {
    lmap net [dict values $::touched] {
        if {[check_antennas -net [$net getName]] == 0} continue
        set net
    }
}

route_touched first
set violating [antenna_nets]
puts "ANTENNA: [llength $violating] changed nets break the antenna rules after the first route"

# SPARE DIODES
# Antennas are cured only by the route's layer changes or by a spare diode that the change file names. A net that
# still breaks the rules fails the stage, which names the nearest free diode for the next version of the file.
proc free_diodes {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::spare_diode} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || ![string match "spare_*_tie*" [$net getName]]} continue
        set inst
    }
}

proc nearest_diode {net} {
    set gates [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $::spare_diode} continue
        set iterm
    }]
    set best ""
    set best_distance inf
    foreach diode [free_diodes] {
        lassign [[$diode findITerm A] getAvgXY] - dx dy
        foreach gate $gates {
            lassign [$gate getAvgXY] - gx gy
            set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
            if {$distance < $best_distance} {
                set best $diode
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        return "no free spare diode"
    }
    format "nearest free spare diode %s, %.1f um from a gate" [$best getName] \
        [ord::dbu_to_microns [expr {round($best_distance)}]]
}

foreach net $violating {
    puts "ANTENNA: [$net getName] breaks the rules, [nearest_diode $net]"
}

# CHECKS
# Nothing but the touched nets may differ from the start: every cell, fill included, stands as it stood, every other
# net has the same shapes, and the whole layout passes the antenna rules.
set problems {}
set end_places [cell_places]
set cells_changed [lmap name [lsort -unique [concat [dict keys $start_places] [dict keys $end_places]]] {
    if {[dict exists $start_places $name] && [dict exists $end_places $name]
        && [dict get $start_places $name] eq [dict get $end_places $name]} continue
    set name
}]
if {[llength $cells_changed]} {
    lappend problems "[llength $cells_changed] instances added, removed or moved, such as [lindex $cells_changed 0]"
}

set end_shapes [all_net_shapes]
set wires_changed {}
dict for {name shapes} $start_shapes {
    if {[dict exists $touched $name]} continue
    if {![dict exists $end_shapes $name] || [dict get $end_shapes $name] ne $shapes} {
        lappend wires_changed $name
    }
}
if {[llength $wires_changed]} {
    lappend problems "[llength $wires_changed] nets outside the change lost or changed wires, such as [lindex $wires_changed 0]"
}
puts "CHANGE: [llength $cells_changed] instances and [llength $wires_changed] nets outside the change differ from the start"

set unrouted [lmap net [dict values $touched] {
    if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    $net getName
}]
if {[llength $unrouted]} {
    lappend problems "[llength $unrouted] changed nets have no wires, such as [lindex $unrouted 0]"
}

foreach report $drc_reports {
    if {[file size $report] > 0} {
        lappend problems "the router left violations in [file tail $report]"
    }
}

set antennas [check_antennas -report_file $build/reports/change_antennas.rpt]
puts "ANTENNA: $antennas nets of the layout break the antenna rules"
if {$antennas > 0} {
    lappend problems "$antennas nets break the antenna rules"
}

# Spares off their ties are those that the change file names.
set taken [lsort -unique [lmap edit $edits {
    set name [[[lindex $edit 1] getInst] getName]
    if {![string match spare_* $name]} continue
    set name
}]]
set loose {}
foreach cluster [spare_clusters] {
    foreach {master count} $spare_cells {
        if {$master in [list [lindex $spare_tie_low 0] [lindex $spare_tie_high 0]]} continue
        foreach inst [spare_instances $cluster $master] {
            if {[$inst getName] in $taken} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$master eq $spare_flop && $pin ni {D RESET_B}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || ![string match "${cluster}_tie*" [$net getName]]} {
                    lappend loose [pin_name $iterm]
                }
            }
        }
    }
}
if {[llength $loose]} {
    lappend problems "[llength $loose] spare inputs outside the change are off their ties, such as [lindex $loose 0]"
}
puts "SPARES: [join $taken {, }] taken by the change"

# WIRE OF THE CHANGE
set new_wire 0.0
dict for {name net} $touched {
    set before [dict get $start_lengths $name]
    set new_wire [expr {$new_wire + [wire_um $net] - $before}]
    puts [format "CHANGE: %s %.1f um of wire, %.1f um at the start" $name [wire_um $net] $before]
}
puts [format "CHANGE: %.1f um of wire more than at the start" $new_wire]

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/change.odb
write_def $build/change.def
write_verilog $build/change.v
if {[llength $problems]} {
    error "the change fails: [join $problems {; }]"
}

# EXTRACTION AND TIMING
extract_stage $build/change.spef
read_corner_parasitics $build/change.spef {slow fast}
check_design
report_stage change
foreach inst $taken {
    set output [lindex [lmap iterm [[$db_block findInst $inst] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        pin_name $iterm
    }] 0]
    if {$output eq ""} continue
    puts [format "TIMING change: setup slack %.3f ns, hold slack %.3f ns through %s" \
        [get_property [get_pins $output] slack_max] [get_property [get_pins $output] slack_min] $output]
}
