#!/bin/sh
# usage: timing_checks.sh LOG REPORT CHECKS_OFF SCOPE
# poppy's timing-check result of a run with -tchk_report, in plain words. The report must hold
# as many rows as the log's [tchk] line counts, every row must be read, a warning about a report
# or a check fails, and a run passes only when each violation falls on a flop of CHECKS_OFF
# (instance, tab, pattern, as scan_shift.py writes it).
log=$1
report=$2
off=$3
scope=$4
test -s "$log" || { echo "TCHK FAIL no simulation log at '$log'"; exit 1; }
test -s "$report" || { echo "TCHK FAIL no timing-check report at '$report'"; exit 1; }
test -f "$off" || { echo "TCHK FAIL no list of flops with checks off at '$off'"; exit 1; }
awk -v log_file="$log" -v report="$report" -v off_file="$off" -v scope="$scope." '
BEGIN { FS = "\t" }

FILENAME == off_file {
    if (NF != 2 || $1 == "") { print "TCHK FAIL cannot read the list of flops with checks off: " $0; failed = 1; exit 1 }
    off[$1] = $2
    next
}

FILENAME == log_file {
    if ($0 ~ /^poppy: warning: .*(report|check)/) { print "TCHK FAIL " $0; failed = 1; exit 1 }
    if ($0 !~ /^\[tchk\] /) next
    summaries++
    if (!match($0, /^\[tchk\] timing checks \(report-only, unit 1ps\): [0-9]+ violation\(s\) on [0-9]+ instance\(s\)$/)) {
        print "TCHK FAIL cannot read the summary: " $0; failed = 1; exit 1
    }
    split($0, words, " ")
    counted = words[7]; counted_instances = words[10]
    next
}

FNR == 1 {
    if ($0 != "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by") {
        print "TCHK FAIL the report does not begin with its heading: " $0; failed = 1; exit 1
    }
    next
}

{
    if (NF != 8 || $1 !~ /^[0-9]+$/ || $5 !~ /^-?[0-9]+$/ || $6 !~ /^-?[0-9]+$/ || $7 !~ /^-?[0-9]+$/ \
            || $8 !~ /^-?[0-9]+$/ || $4 !~ /^\$[a-z]+$/ || index($2, scope) != 1) {
        print "TCHK FAIL cannot read report line " FNR ": " $0; failed = 1; exit 1
    }
    rows++
    name = substr($2, length(scope) + 1)
    seen[name] = 1
    if (name in off) {
        allowed++
        if (!(name in allowed_by)) allowed_flops++
        allowed_by[name]++
        allowed_checks[name] = allowed_checks[name] (index(allowed_checks[name], $4) ? "" : " " $4)
        next
    }
    bad++
    group = $3 " " $4
    bad_by[group]++
    if (!((group, name) in bad_flop)) { bad_flop[group, name] = 1; bad_flops[group]++ }
    if (!(name in bad_instance)) { bad_instance[name] = 1; bad_instances++ }
    if (bad <= 10) {
        printf "TCHK FAIL %s on %s (%s): reference at %.3f ns, data at %.3f ns, limit %d ps, short by %d ps\n", \
            $4, name, $3, $5 / 1000, $6 / 1000, $7, $8
    }
}

END {
    if (failed) exit 1
    if (summaries != 1) { printf "TCHK FAIL %d timing-check summaries in the log, not one\n", summaries; exit 1 }
    for (name in seen) instances++
    if (rows != counted || instances != counted_instances) {
        printf "TCHK FAIL the report holds %d violations on %d instances and the log counts %d on %d\n", \
            rows, instances, counted, counted_instances
        exit 1
    }
    printf "TCHK %s: %d violations on %d instances, %d of them on %d flops with checks off\n", \
        report, rows, instances, allowed, allowed_flops
    for (name in allowed_by) printf "TCHK checks off: %d on %s (%s)\n", allowed_by[name], name, substr(allowed_checks[name], 2)
    for (group in bad_by) printf "TCHK FAIL %d violations of %s on %d instances\n", bad_by[group], group, bad_flops[group]
    if (bad) { printf "TCHK FAIL %d violations on %d instances with checks on\n", bad, bad_instances; exit 1 }
    print "TCHK PASS"
}' "$off" "$log" "$report"
