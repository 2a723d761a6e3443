# the worst path of each register short of 100 ps, split into logic, buffers and wire
report_failing_paths -format tsv -slack_max 100 -file $reports/${stage}_${mode}_worst.tsv
