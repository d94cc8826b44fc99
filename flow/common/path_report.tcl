source $::env(FLOW_DIR)/common/stage.tcl

# Worst setup and hold slack through named pins of a saved stage, at one corner and in one mode, a session each.
# PATH_PINS holds INSTANCE/PIN names as in the netlist, without escapes.
set corner $::env(PATH_CORNER)
set stage $::env(PATH_STAGE)
if {[info exists ::env(PATH_GRADE_SDC)] && $::env(PATH_GRADE_SDC) ne ""} {
    source $::env(PATH_GRADE_SDC)
}
read_stage $stage [list $corner]
read_corner_parasitics $::env(PATH_SPEF) [list $corner]

foreach name $::env(PATH_PINS) {
    set pin [get_pins [regsub -all {([\[\]*?\\])} $name {\\\1}]]
    if {[llength $pin] != 1} {
        error "no single pin $name"
    }
    puts [format "PATH %s %s %s setup %.3f hold %.3f" $::env(PATH_LABEL) $corner $name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
