set db_block [ord::get_db_block]

# PARASITICS
read_corner_parasitics $build/final.spef {slow fast}

# LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Signal nets without wires, which the router is to route.
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {![$net isSpecial] && [$net getWire] eq "NULL" && $pins > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}
set unrouted [unrouted_nets]

# FILL AS IT STANDS
set fill {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
    }
}
remove_fillers

# REPAIR
# Setup and hold are repaired at both corners on the final extraction, only at the ends that miss, so that a clean
# design comes through unchanged. The tool set's options for that come from its hooks.
set placed {}
foreach inst [$db_block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The extraction is read at each corner's capacitance, as sign-off reads it, so the margin covers only the
# difference between the two extractions.
set eco_setup_margin 0.1
set eco_hold_margin 0.03
global_route -start_incremental

# Slew and capacitance are repaired on the same extraction, with a margin for the 1.12 times the capacitance that
# sign-off reads at the slow corner. A hold buffer of the global-route repair, 355 um from its driver, reached
# 463 fF once the router had led the net round the banks' input diodes.
set eco_electrical_margin 20
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin {*}[run_hook eco_repair_options setup]
repair_timing -hold -hold_margin $eco_hold_margin {*}[run_hook eco_repair_options hold]

# LEGALIZATION
# The cells that repair left as they were are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net loses its wires only where one of its cells is new, resized or moved, so every other net keeps its route.
# Repair has already taken the wires off the nets that it changed.
set changed {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
        dict set changed $name 1
    }
}
foreach net [$db_block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            odb::dbWire_destroy [$net getWire]
            break
        }
    }
}
global_route -end_incremental
set touched [lmap name [unrouted_nets] { if {$name in $unrouted} continue; set name }]
puts "ECO: [dict size $changed] cells new, resized or moved, [llength $touched] nets to route again"

# DETAILED ROUTE
file mkdir $build/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
puts "ECO: $antennas nets break the antenna rules after routing"

# FILL
# Where the round changed no cell, the fill goes back exactly as it stood, because the filler placement of a
# clean design can still choose other cells for the same gaps.
if {[dict size $changed] > 0} {
    filler_placement $fill_cells
} else {
    foreach cell $fill {
        lassign $cell name master orient x y
        set inst [odb::dbInst_create $db_block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
    }
}
global_connect
