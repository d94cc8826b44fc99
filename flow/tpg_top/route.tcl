source $::env(FLOW_DIR)/common/stage.tcl
read_stage cts

# PARTITION PINS
# A partition's abstract gives its drivers' diffusion to the whole net, but on the wafer that diffusion joins the
# top's wire only at the pin's layer, so the top's lower metals would charge the gates that a partition drives
# with no path to discharge. Every partition output therefore drives only a buffer right under its pin, with a
# diode beside it, and the buffer drives the top's net. Buffer and stub are kept as they are, because repair
# would otherwise move the first gate of the net far from the pin again. A diode also stands beside every
# partition input, where routing checks cannot see the gate behind the pin.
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

set sector_bottom [tcl::mathfunc::min {*}[lmap inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    [$inst getBBox] yMin
}]]
set pin_row [expr {$sector_bottom - [ord::microns_to_dbu [expr {$partition_gap + $row_height}]]}]

set outputs 0
set inputs 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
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
            set stub [odb::dbNet_create $db_block "partition_output_$outputs"]
            $iterm disconnect
            $iterm connect $stub
            set buffer [add_cell $buffer_master "partition_output_buffer_$outputs" $stub A $x $pin_row $group]
            [$buffer findITerm X] connect $net
            add_cell $diode_master "partition_output_antenna_$outputs" $stub A $x $pin_row $group
            $stub setDoNotTouch 1
            $buffer setDoNotTouch 1
            incr outputs
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "rst_n"} {
            # The asynchronous reset gets no diode, because its maximum delay would end at the diode's pin, which
            # has no check, and not at the partition's pin.
            set group NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set group [[$other getInst] getGroup]
                }
            }
            add_cell $diode_master "partition_input_antenna_$inputs" $net A $x $pin_row $group
            incr inputs
        }
    }
}
puts "ANTENNA: $outputs partition outputs buffered under their pins, $inputs diodes beside partition inputs"

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose

# REPAIR
# The new buffers change the load of every partition output, so the nets behind them are repaired again.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_design
report_stage antennas
write_stage cts
