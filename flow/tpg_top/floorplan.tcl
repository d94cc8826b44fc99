set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set die [$db_block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
lassign $track_pitch pitch_x pitch_y

proc instances_of {master} {
    lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

proc snap {value step} {
    expr {$step * round($value / $step)}
}

proc report_macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    puts [format "MACRO %s %s at %.2f %.2f" $name [$inst getOrient] [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]]]
}

# PARTITIONS
# The instance names sort in sector order, west to east.
set sectors [instances_of $partition]
if {[llength $sectors] != 4} {
    error "expected four instances of $partition, found [llength $sectors]"
}
lassign [master_size $partition] sector_width sector_height
set sector_step [expr {$pitch_x * floor(($sector_width + $partition_gap) / $pitch_x)}]
set row_left [snap [expr {($die_width - 3 * $sector_step - $sector_width) / 2}] $pitch_x]
set row_bottom [expr {$die_height - $partition_north - $sector_height}]
set x $row_left
foreach name $sectors {
    place_macro -macro_name $name -location [list $x $row_bottom] -orientation R0
    report_macro $name
    set x [expr {$x + $sector_step}]
}

# ROWS
# Cells belong in the southern strip only, so the rows in the channels and above the partitions are removed.
set strip_top [expr {$row_bottom - $partition_gap}]
foreach row [$db_block getRows] {
    if {[ord::dbu_to_microns [[$row getBBox] yMax]] > $strip_top} {
        odb::dbRow_destroy $row
    }
}
puts [format "STRIP: %.2f um high under the partition row at %.2f" [expr {$strip_top - $core_bottom}] $row_bottom]

# LINK PINS
# Every hit link pin stands right under the partition pin that its net reaches, on the same layer, so each link
# is one straight wire north. The partition pins come from the partition's abstract.
set die_bottom [ord::dbu_to_microns [$die yMin]]
set link_x {}
foreach bterm [$db_block getBTerms] {
    if {![string match hit_* [$bterm getName]]} continue
    set found {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $partition} {
            set found $iterm
        }
    }
    if {$found eq ""} {
        error "[$bterm getName] reaches no partition pin"
    }
    set box [$found getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set shape [lindex [[lindex [[$found getMTerm] getMPins] 0] getGeometry] 0]
    place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] -location [list $x $die_bottom] \
        -force_to_die_boundary
    dict lappend link_x [[$found getInst] getName] $x
}

# CENTRE PINS
proc expand_pins {list} {
    set names {}
    foreach item $list {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            lappend names $item
        }
    }
    return $names
}

set gap_left [tcl::mathfunc::max {*}[dict get $link_x [lindex $sectors 1]]]
set gap_right [tcl::mathfunc::min {*}[dict get $link_x [lindex $sectors 2]]]
set sector0_x [lsort -real [dict get $link_x [lindex $sectors 0]]]
set link_step [expr {[lindex $sector0_x 1] - [lindex $sector0_x 0]}]
set names [expand_pins $centre_pins]
set step [expr {min($link_step, ($gap_right - $gap_left) / ([llength $names] + 1))}]
set step [expr {$pitch_x * floor($step / $pitch_x + 1e-6)}]
if {$step < 2 * $pitch_x} {
    error [format "the gap between sectors 1 and 2 is %.2f um, too narrow for %d pins" \
        [expr {$gap_right - $gap_left}] [llength $names]]
}
set x [snap [expr {($gap_left + $gap_right - $step * ([llength $names] - 1)) / 2}] $pitch_x]
set centre_left $x
foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_bottom] -force_to_die_boundary
    set x [expr {$x + $step}]
}
set centre_right [expr {$x - $step}]
puts [format "PINS: %d centre pins %.2f um apart from %.2f to %.2f" [llength $names] $step $centre_left $centre_right]

# TEST AND MBIST PINS
foreach {side list} [list west $west_pins east $east_pins] {
    set names [expand_pins $list]
    set x [expr {$side eq "west" ? 0 : $die_width}]
    set height [expr {$side_pin_pitch * ([llength $names] - 1)}]
    set y [snap [expr {($core_bottom + $strip_top - $height) / 2}] $pitch_y]
    foreach name $names {
        place_pin -pin_name $name -layer $side_pin_layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $side_pin_pitch}]
    }
    puts [format "PINS: %d on the %s edge, %.2f um apart" [llength $names] $side $side_pin_pitch]
}

# SECTOR FENCES
# A fenced unit stands under its partition's pins of the same interface, so its stage is alike in every position.
foreach name $sectors {
    set sector [string index $name end]
    foreach {unit prefix} $fences {
        set boxes [lmap iterm [[$db_block findInst $name] getITerms] {
            if {![string match $prefix* [[$iterm getMTerm] getName]]} continue
            $iterm getBBox
        }]
        set left [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]] - $halo}]
        set right [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] + $halo}]
        set members [lmap inst [$db_block getInsts] {
            if {![string match "u_$unit$sector\[./\]*" [string map {\\ {}} [$inst getName]]]} continue
            set inst
        }]
        set area 0.0
        foreach inst $members {
            lassign [master_size [[$inst getMaster] getName]] width height
            set area [expr {$area + $width * $height}]
        }
        set depth [expr {$row_height * ceil($area / $fence_density / ($right - $left) / $row_height)}]
        set region [odb::dbRegion_create $db_block "$unit$sector"]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr {$strip_top - $depth}]] \
            [ord::microns_to_dbu $right] [ord::microns_to_dbu $strip_top]
        set group [odb::dbGroup_create $region "$unit$sector"]
        foreach inst $members {
            $group addInst $inst
        }
        puts [format "FENCE: %s%s, %d cells of %.0f um2 in %.2f to %.2f, %.2f um deep" $unit $sector \
            [llength $members] $area $left $right $depth]
    }
}

# TOP MACROS
# Both stand over the centre pins. They cover the corridor of sector 2's links 0 and 1, which pass over them above
# Metal4, because no gap between corridors is as wide as the primitive buffer.
lassign [master_size $prim_buffer] buffer_width buffer_height
set macro_left [snap [expr {$gap_left + $halo}] $pitch_x]
set buffer_bottom [expr {$core_bottom + $row_height * round($macro_south / $row_height)}]
set buffer [lindex [instances_of $prim_buffer] 0]
place_macro -macro_name $buffer -location [list $macro_left $buffer_bottom] -orientation R0
report_macro $buffer

set table_bottom [expr {$buffer_bottom + $buffer_height + 2 * $halo}]
set table_bottom [expr {$core_bottom + $row_height * ceil(($table_bottom - $core_bottom) / $row_height)}]
set table [lindex [instances_of $ring_table] 0]
place_macro -macro_name $table -location [list $macro_left $table_bottom] -orientation MX
report_macro $table
