# PARTITION PINS
# A partition's abstract gives its drivers' diffusion to the whole net, but on the wafer that diffusion joins the
# top's wire only at the pin's layer, so the top's lower metals would charge the gates that a partition drives
# with no path to discharge. Every partition output therefore drives only a buffer right under its pin, with a
# diode beside it, and the buffer drives the top's net. Buffer and stub are kept as they are, because repair
# would otherwise move the first gate of the net far from the pin again. A diode also stands beside every
# partition input, where routing checks cannot see the gate behind the pin.
# The step runs after the repair on global routes, which would otherwise put its own gates between a partition
# input and its diode.
set db_block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set buffer_master [[ord::get_db] findMaster $pin_buffer_cell]

proc add_cell {master name net pin x y group} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm $pin] connect $net
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    return $inst
}

set partitions [lmap inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set inst
}]
set sector_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set pin_row [expr {$sector_bottom - [ord::microns_to_dbu [expr {$partition_gap + $row_height}]]}]

# Puts a diode beside every partition input whose own diode is not on its net, and returns how many it placed. A net
# that reaches several partitions gets a diode at each of their inputs.
set input_diodes {}
set diodes_placed 0
proc add_input_diodes {} {
    global partitions diode_master pin_row input_diodes diodes_placed
    set placed 0
    foreach inst $partitions {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
            # The asynchronous reset gets no diode, because its maximum delay would end at the diode's pin, which
            # has no check, and not at the partition's pin.
            if {[[$iterm getMTerm] getName] eq "rst_n"} continue
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[dict exists $input_diodes $pin]} {
                if {[[[dict get $input_diodes $pin] findITerm A] getNet] eq $net} continue
            }
            set group NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set group [[$other getInst] getGroup]
                }
            }
            lassign [$iterm getAvgXY] found x y
            set diode [add_cell $diode_master "partition_input_antenna_$diodes_placed" $net A $x $pin_row $group]
            dict set input_diodes $pin $diode
            incr diodes_placed
            incr placed
        }
    }
    return $placed
}

global_route -start_incremental
set outputs 0
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
        # The buffer joins the group of its loads, so that a fenced repeater keeps it.
        set group NULL
        set loads 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            incr loads
            if {[[$load getInst] getGroup] ne "NULL"} {
                set group [[$load getInst] getGroup]
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} continue
        lassign [$iterm getAvgXY] found x y
        set stub [odb::dbNet_create $db_block "partition_output_$outputs"]
        $iterm disconnect
        $iterm connect $stub
        set buffer [add_cell $buffer_master "partition_output_buffer_$outputs" $stub A $x $pin_row $group]
        [$buffer findITerm X] connect $net
        add_cell $diode_master "partition_output_antenna_$outputs" $stub A $x $pin_row $group
        $stub setDoNotTouch 1
        $buffer setDoNotTouch 1
        incr outputs
    }
}
set inputs [add_input_diodes]
puts "ANTENNA: $outputs partition outputs buffered under their pins, $inputs diodes beside partition inputs"

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

# REPAIR
# The new buffers change the load of every partition output, so the nets behind them are repaired again. A
# repair can still move a partition input onto a new net, which then gets its diode.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "ANTENNA: [add_input_diodes] diodes beside partition inputs after the repair"
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage partition_pins
