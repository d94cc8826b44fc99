set block $::env(BLOCK)
set build $::env(BUILD_DIR)
set stage $::env(VIEW_STAGE)

# LAYOUT
# The database is built afresh from the LEF views and the hand-off stage's DEF, so every via keeps the technology
# LEF's resistance. The platform's wire values, which the layout stages source and which give the vias a tenth of
# it, are left out.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $build/$stage.def
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "SPEF: %s %s %.3g ohms a cut" $block [$layer getName] [$layer getResistance]]
    }
}

# EXTRACTION
file mkdir $build/views
set nominal $build/views/${block}_nominal.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal

# CORNERS
# The rules hold one model. Sign-off times the slow corner with every capacitance 12% above it and the fast corner
# 12% below, with the resistance as extracted, so each corner's file takes the nominal values under a capacitance
# unit scaled by that factor. The date is left out of the header, so that a rebuild gives the same files.
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}
foreach corner $::env(VIEW_CORNERS) {
    if {![dict exists $capacitance_scale $corner]} {
        error "no capacitance scale for the corner $corner"
    }
    set scale [dict get $capacitance_scale $corner]
    set input [open $nominal]
    set output [open $build/views/${block}_$corner.spef w]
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
        error "$nominal has no capacitance unit in its header"
    }
    fcopy $input $output
    close $input
    close $output
    puts [format "SPEF: %s %s from %s, capacitance x%.2f, resistance as extracted" $block $corner $stage $scale]
}
file delete $nominal
