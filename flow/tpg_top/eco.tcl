set db_block [ord::get_db_block]

# PARASITICS
# The round starts from the flow's extraction of the routed top, which read the worst setup path within 7 ps of
# sign-off's in the first layout of release 3.0.
read_corner_parasitics $build/final.spef {slow fast}

# LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# FILL AS IT STANDS
set fill {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
    }
}
remove_fillers

# REPAIR
# Only the ends that miss are repaired, so that a clean top comes through unchanged. The tool set's options for
# that come from its hooks.
set before {}
foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin {*}[run_hook eco_repair_options hold]
repair_timing -setup -setup_margin $eco_setup_margin {*}[run_hook eco_repair_options setup]

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set held {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# ROUTING
# Only the nets that reach a new, resized or moved cell lose their wires. The rest of the top, the link corridors
# included, keeps its routing.
set changed {}
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        dict set changed $name 1
    }
}
set rerouted 0
foreach net [$db_block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
            break
        }
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# FILL
# Where the round changed no cell, the fill goes back exactly as it stood.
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
puts "ECO: [dict size $changed] cells changed, $rerouted nets routed again"
