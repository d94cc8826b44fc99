# Where each failing register loses its time: logic, wire or skew.
proc hook_report {stage} {
    report_failing_paths -format tsv -max_count 200 -file $::build/reports/$stage.failing.tsv
}
