# SRAM INPUT DIODES
# The address and enable nets of the banks come from the east strip and end at the macros' pins on a long Metal4
# run. The router's antenna check read none of them over the limit, while the sign-off check read one at 219.78
# of 200 on the first layout at 52%, so every such pin gets a diode just outside the macro's halo.
set db_block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
global_route -start_incremental
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $mask_bank $offset_bank]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_(ADDR\[\d+\]|MEN|REN|WEN)$} $name]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        # Pins face down on R0 and up on MX.
        if {[$inst getOrient] eq "MX"} {
            set y [expr {[$box yMax] + [ord::microns_to_dbu [expr {$halo + $row_height}]]}]
        } else {
            set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo + 2 * $row_height}]]}]
        }
        set diode [odb::dbInst_create $db_block $diode_master "sram_input_antenna_$diodes"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
puts "ANTENNA: $diodes diodes beside the banks' address and enable pins"
