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
source $::env(FLOW_DIR)/common/corner_spef.tcl
foreach corner $::env(VIEW_CORNERS) {
    set scale [write_corner_spef $nominal $corner $build/views/${block}_$corner.spef]
    puts [format "SPEF: %s %s from %s, capacitance x%.2f, resistance as extracted" $block $corner $stage $scale]
}
file delete $nominal
