source $::env(FLOW_DIR)/common/stage.tcl
read_stage final

# Masters of the placed cells by name, fill left out.
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set masters [$inst getName] [$master getName]
    }
    return $masters
}
set start_masters [cell_masters]

# REPAIR ROUND
# The block's own round shares this scope, so the names here are kept apart from its variables.
source $::env(FLOW_DIR)/$block/eco.tcl

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage eco

# CHANGES
set end_masters [cell_masters]
set cells_added 0
set cells_resized 0
dict for {name master} $end_masters {
    if {![dict exists $start_masters $name]} {
        incr cells_added
    } elseif {[dict get $start_masters $name] ne $master} {
        incr cells_resized
    }
}
set cells_removed [llength [lmap name [dict keys $start_masters] {
    if {[dict exists $end_masters $name]} continue
    set name
}]]
puts "ECO: cells added $cells_added, removed $cells_removed, resized $cells_resized"

# EXTRACTION
extract_stage $build/eco.spef
read_corner_parasitics $build/eco.spef {slow fast}
check_design
report_stage eco
