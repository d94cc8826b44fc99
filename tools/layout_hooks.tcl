# Where each failing register loses its time: logic, wire or skew.
proc hook_report {stage} {
    report_failing_paths -format tsv -max_count 200 -file $::build/reports/$stage.failing.tsv
}

# The tree builder spends skew on setup unless it is bounded, and sign-off holds the port registers to a narrow
# spread around the mean arrival.
proc hook_tree_options {} {
    list -max_skew $::tree_max_skew
}

# An ECO round repairs only the ends that miss and moves no cell that it leaves alone. Without -hold_missed_only the
# repair also pads ends that meet hold narrowly (RSZ-9495), so a clean design would still change.
proc hook_eco_repair_options {check} {
    if {$check eq "hold"} {
        return {-hold_missed_only -skip_cell_moves}
    }
    return {-skip_cell_moves}
}
