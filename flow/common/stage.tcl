set block $::env(BLOCK)
set build $::env(BUILD_DIR)
source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/corner_spef.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/$block/setup.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# Reads the libraries of the corners, then the netlist or a saved stage, the constraints and the wire values.
proc read_stage {stage {corners {slow fast}}} {
    global block build
    if {$stage eq "synth"} {
        read_lef $::env(TECH_LEF)
        read_lef $::env(CELL_LEF)
        foreach lef $::env(MACRO_LEFS) {
            read_lef $lef
        }
    }
    define_corners {*}$corners
    foreach corner $corners {
        set kind [string toupper $corner]
        foreach lib [concat $::env(CELL_LIBS_$kind) $::env(MACRO_LIBS_$kind)] {
            read_liberty -corner $corner $lib
        }
    }
    if {$stage eq "synth"} {
        read_verilog $build/synth.v
        link_design $block
    } else {
        read_db $build/$stage.odb
    }
    set ::clock_tree_built [expr {$stage in {cts route final eco sram change}}]
    read_constraints $::env(SDC)
    read_layout_budgets
    source $::env(RC_FILE)
    run_hook after_read
}

# A level's own budgets for the layout, which its views cannot carry to the level above, in the stages that build
# the layout and not in those that write the views or the hand-off constraints.
proc read_layout_budgets {} {
    if {[info exists ::layout_budgets] && ![info exists ::env(VIEW_STAGE)]} {
        read_constraints $::layout_budgets
    }
}

# A constraint that matches nothing stops the flow.
proc read_constraints {sdc} {
    with_output_to_variable text {
        read_sdc $sdc
    }
    if {[regexp {\[(WARNING|ERROR)} $text]} {
        puts $text
        error "$sdc does not read cleanly"
    }
}

# Stops the flow on an untimed endpoint, an unclocked register, a loop, a macro off the core or on another macro,
# or a supply pin that reaches no grid.
proc check_design {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }
    set findings [lsearch -all -inline -not -regexp [split [string trim $text] "\n"] {^\[INFO|^\s*$}]
    if {[llength $findings] > 0} {
        puts [join $findings "\n"]
        error "the constraints leave parts of the design untimed"
    }

    set db_block [ord::get_db_block]
    set core [$db_block getCoreArea]
    set macros [lmap inst [$db_block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    foreach inst $macros {
        set box [[$inst getBBox] getBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || ![$core contains $box]} {
            error "macro [$inst getName] is not fixed inside the core"
        }
        foreach other $macros {
            if {$other ne $inst && [$box overlaps [[$other getBBox] getBox]]} {
                error "macro [$inst getName] overlaps [$other getName]"
            }
        }
    }

    foreach inst [$db_block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net [$db_block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName]
        }
    }
    puts "CHECK: constraints, macros and supplies clean"
}

# The platform's wire values, which the estimates use, give each via a ten-thousandth of the technology LEF's
# resistance, and the extraction reads the layers' values. Left so, the routed clock branches read up to 0.13 ns
# faster at the fast corner than sign-off reads them, and hold repair stopped short. The extraction takes the LEF's.
proc extract_stage {spef} {
    set channel [open $::env(TECH_LEF)]
    set layer ""
    set found 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer [[ord::get_db_tech] findLayer $name]
        } elseif {[regexp {^\s*END\s} $line]} {
            set layer ""
        } elseif {$layer ne "" && $layer ne "NULL" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
            $layer setResistance $ohms
            incr found
        }
    }
    close $channel
    if {$found == 0} {
        error "no layer resistance in $::env(TECH_LEF)"
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

proc write_stage {stage} {
    global build
    check_spares $stage
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog $build/$stage.v
}

# A hook of the tool set, if one is defined under this name, and what it returns.
proc run_hook {name args} {
    if {[info procs hook_$name] ne ""} {
        hook_$name {*}$args
    }
}

# Slack and totals at both corners, with the worst paths, into reports/STAGE.timing.txt.
proc report_stage {stage} {
    global build
    file mkdir $build/reports
    set setup_slack [worst_slack -max -corner slow]
    set setup_total [total_negative_slack -max -corner slow]
    set hold_slack [worst_slack -min -corner slow]
    set hold_fast [worst_slack -min -corner fast]
    puts [format "TIMING %s: setup WNS %.3f ns TNS %.2f ns at slow, hold WNS %.3f ns at slow and %.3f ns at fast" \
        $stage $setup_slack $setup_total $hold_slack $hold_fast]
    set report $build/reports/$stage.timing.txt
    with_output_to_variable text {
        report_tns
        report_wns
        report_worst_slack -max
        report_worst_slack -min
        report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3
        report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_design_area
    }
    set channel [open $report w]
    puts $channel $text
    close $channel
    run_hook report $stage
}
