source $::env(FLOW_DIR)/common/stage.tcl
read_stage route

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage final

# EXTRACTION
extract_stage $build/final.spef
read_corner_parasitics $build/final.spef {slow fast}
check_design
report_stage final
