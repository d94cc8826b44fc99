set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Instances of one master, the even bank first.
proc banks {master} {
    set names [lsort [lmap inst [get_cells * -filter "ref_name == $master"] { get_full_name $inst }]]
    if {[llength $names] != 2} {
        error "expected two instances of $master, found [llength $names]"
    }
    if {[string match *odd* [lindex $names 0]]} {
        set names [lreverse $names]
    }
    return $names
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# ROW A AND ROW B
# The mask banks stand against the west edge at one x, so A_DOUT[c] and B_DOUT[c] of both face the counters of
# candidate c across the vote band. The odd bank is mirrored to turn its pins up.
lassign [banks $mask_bank] mask_even mask_odd
lassign [master_size $mask_bank] mask_width mask_height
set row_a [expr {$core_top - $mask_height}]
set row_b [expr {$row_a - $vote_band - $mask_height}]
if {$core_right - $core_left - $mask_width < $east_gap} {
    error "the core leaves [expr {$core_right - $core_left - $mask_width}] um east of the mask banks, under $east_gap um"
}
place_macro -macro_name $mask_even -location [list $core_left $row_a] -orientation R0
place_macro -macro_name $mask_odd -location [list $core_left $row_b] -orientation MX

# ROW C
# The offset banks stand at the west edge as a mirrored pair, the even bank pins down over the odd bank pins up,
# and face the taggers across a channel. Side by side they would close all but the east end of the core to wires
# between the south region and the vote band. Row B and Row C turn pinless edges to each other, so one halo
# parts them.
lassign [banks $offset_bank] offset_even offset_odd
lassign [master_size $offset_bank] offset_width offset_height
set row_c [expr {$row_b - $halo - $offset_height}]
set row_d [expr {$row_c - $tagger_channel - $offset_height}]
if {$row_d - $halo - $core_bottom < $south_region} {
    error "the core leaves [expr {$row_d - $halo - $core_bottom}] um under the offset banks, under $south_region um"
}
place_macro -macro_name $offset_even -location [list $core_left $row_c] -orientation R0
place_macro -macro_name $offset_odd -location [list $core_left $row_d] -orientation MX

foreach inst [list $mask_even $mask_odd $offset_even $offset_odd] {
    set placed [[ord::get_db_block] findInst $inst]
    set box [$placed getBBox]
    puts [format "MACRO %s %s at %.2f %.2f" $inst [$placed getOrient] [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]]]
}

# PINS
# All ports lie on the south edge in the groups' order, west to east, spread evenly with a gap between groups.
proc expand_group {group} {
    set names {}
    foreach item $group {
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

set ordered {}
foreach group $pin_groups {
    lappend ordered [expand_group $group]
}
set listed [lsort [concat {*}$ordered]]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {$listed ne $ports} {
    error "pin groups and ports differ: [llength $listed] listed, [llength $ports] ports"
}

set die_bottom [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMin]]
set pin_pitch [lindex $track_pitch 0]
set group_gap 8                     ;# pin steps left free between groups
set slots [expr {[llength $listed] + $group_gap * ([llength $ordered] - 1)}]
set step [expr {$pin_pitch * floor(($core_right - $core_left) / $slots / $pin_pitch)}]
set x $core_left
foreach names $ordered {
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $die_bottom] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    set x [expr {$x + $group_gap * $step}]
}
puts [format "PINS: %d ports in %d groups, %.2f um apart" [llength $listed] [llength $ordered] $step]
