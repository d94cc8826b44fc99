# CORNER PARASITICS
# The extraction rules hold one model. Sign-off times the slow corner with every capacitance 12% above it and the
# fast corner 12% below, with the resistance as extracted, so a corner's copy of an extraction takes the nominal
# values under a capacitance unit scaled by that factor. The date is left out of the header, so that a rebuild gives
# the same files.
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

proc write_corner_spef {nominal corner output_file} {
    global capacitance_scale
    if {![dict exists $capacitance_scale $corner]} {
        error "no capacitance scale for the corner $corner"
    }
    set scale [dict get $capacitance_scale $corner]
    set input [open $nominal]
    set output [open $output_file w]
    set unit ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
            puts $output [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
            break
        }
        if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} break
        puts $output [regsub {^\*DATE .*} $line {*DATE ""}]
    }
    if {$unit eq ""} {
        close $input
        close $output
        error "$nominal has no capacitance unit in its header"
    }
    fcopy $input $output
    close $input
    close $output
    return $scale
}

# Reads an extraction for each loaded corner at that corner's capacitance.
proc read_corner_parasitics {nominal corners} {
    foreach corner $corners {
        set scaled [file rootname $nominal]_$corner.spef
        write_corner_spef $nominal $corner $scaled
        read_spef -corner $corner $scaled
    }
}
