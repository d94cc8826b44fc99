source $::env(FLOW_DIR)/common/stage.tcl
set start $::env(SRAM_FROM)
read_stage $start
set db_block [ord::get_db_block]
read_corner_parasitics $build/$start.spef {slow fast}

# LAYERS
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# SRAM INPUTS
# The delay cells at the macros' inputs are chosen on the extraction of the routed layout, which is sign-off's,
# because an ECO round's estimate of a rerouted net read such an input up to 0.23 ns better than the routed layout.
# An input takes a cell where it holds less than the block's hold floor plus that estimate's usual error, and setup
# has room for one. A cell at one macro's input reroutes the net to every other macro input on it, so the inputs of
# a net take their cells together. An input whose reading stays short of the floor even with the short cell's delay
# takes the long cell.
set sram_nets {}
set report [open $build/reports/sram_inputs.txt w]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_*"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold eq "INF" || $hold > 1e10} continue
    set short [expr {$hold < $sram_hold_floor}]
    set room [expr {$setup >= $sram_setup_room}]
    set cell [expr {$hold + $sram_hold_cell_delay < $sram_hold_floor ? $sram_long_hold_cell : $sram_hold_cell}]
    dict lappend sram_nets [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $short $room $cell]
    puts $report [format "%s %.3f %.3f" [get_full_name $pin] $hold $setup]
}
close $report

set placed {}
foreach inst [$db_block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set delayed {}
dict for {net inputs} $sram_nets {
    if {[lsearch -index 1 $inputs 1] < 0} continue
    foreach input $inputs {
        lassign $input name short room cell
        if {$room} {
            lappend delayed $name $cell
        }
    }
}
puts "SRAM: [dict size $delayed] macro inputs take a delay cell"

if {[dict size $delayed] > 0} {
    remove_fillers
    global_route -start_incremental
    foreach {name cell} $delayed {
        insert_buffer -buffer_cell $cell -load_pins [list [get_pins $name]] -buffer_name sram_hold \
            -net_name sram_hold
    }

    # The cells that stood before are locked while the new ones are legalized.
    set locked {}
    foreach inst [$db_block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Every net of a new cell is routed again, and every other net keeps its wires.
    foreach net [$db_block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![dict exists $placed [[$iterm getInst] getName]]} {
                odb::dbWire_destroy [$net getWire]
                break
            }
        }
    }
    global_route -end_incremental

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $build/reports/sram_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer
    set antennas [check_antennas -report_file $build/reports/sram_antennas.rpt]
    puts "SRAM: $antennas nets break the antenna rules after routing"
    filler_placement $fill_cells
    global_connect
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage sram

# EXTRACTION
extract_stage $build/sram.spef
read_corner_parasitics $build/sram.spef {slow fast}
check_design
report_stage sram
