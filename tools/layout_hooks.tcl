# Where each failing register loses its time: logic, wire or skew.
proc hook_report {stage} {
    report_failing_paths -format tsv -max_count 200 -file $::build/reports/$stage.failing.tsv
}

# The tree builder spends skew on setup unless it is bounded, and sign-off holds the port registers to a narrow
# spread around the mean arrival.
proc hook_tree_options {} {
    list -max_skew $::tree_max_skew
}
