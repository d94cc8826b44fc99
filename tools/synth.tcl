set block [lindex $argv 0]
set sdc [lindex $argv 1]
set out [lindex $argv 2]
set sources [lrange $argv 3 end]
set_thread_count $::env(THREADS)

# LIBRARIES
# The cells come first, because the first library sets the units.
read_liberty {*}$::env(CELL_LIBS_SLOW)
read_liberty {*}$::env(MACRO_LIBS_SLOW)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
read_lef -library {*}$::env(MACRO_LEFS)

# CELLS
# Scan flops come from the scan swap after the floorplan, and delay cells are left to hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1}
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold}
set_dont_use {sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# REGISTERS
# Every register of the RTL keeps its name and value, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Every module keeps its borders, so that each cell carries the path of its module and the layout scripts and
# reports can find a unit's cells by name.
set_flatten_separator /
set_keep_hierarchy -all

# DESIGN
# A hardened block named in SYNTH_BOXES stays an instance with the ports of its RTL, for a level synthesized before
# that block has its views.
set boxes {}
if {[info exists ::env(SYNTH_BOXES)]} {
    foreach box $::env(SYNTH_BOXES) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $block {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt

write_netlist -flat -paths $out/synth.v
