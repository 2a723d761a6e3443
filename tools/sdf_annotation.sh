#!/bin/sh
# usage: sdf_annotation.sh LOG
# poppy's summary of each SDF in a simulation log, in plain words; fails on a log without one,
# on a cell left unmatched or of another type, on a cell delay not applied, on an unresolved
# wire and on a parse error. Wire delays into the block's output ports are never applied at the
# DUT scope, so the applied wires are only counted.
log=$1
test -s "$log" || { echo "SDF FAIL no simulation log at '$log'"; exit 1; }
awk '
function numbers(pattern,    part) {
    delete n
    if (!match($0, pattern)) { unread++; return 0 }
    part = substr($0, RSTART, RLENGTH)
    gsub(/[^0-9]+/, " ", part)
    return split(part, n, " ")
}

/^poppy: warning: .*entries were not applied/ { warnings++ }

/^\[sdf\] / {
    summaries++
    file = $2
    numbers("cells [0-9]+/[0-9]+ matched \\([0-9]+ not found, [0-9]+ CELLTYPE mismatch\\)")
    matched = n[1]; total = n[2]; missing = n[3]; mismatched = n[4]
    numbers("; IOPATH [0-9]+ \\([0-9]+ applied\\)")
    delays = n[1]; delays_applied = n[2]
    numbers("INTERCONNECT/PORT [0-9]+ \\([0-9]+ applied, [0-9]+ unresolved\\)")
    wires = n[1]; wires_applied = n[2]; unresolved = n[3]
    numbers("skipped constructs [0-9]+")
    skipped = n[1]
    numbers("parse errors [0-9]+")
    errors = n[1]
    printf "SDF %s: %d of %d cells matched, %d not found, %d of another cell type, %d of %d cell delays, %d of %d wire delays, %d unresolved, %d skipped, %d parse errors\n", \
        file, matched, total, missing, mismatched, delays_applied, delays, wires_applied, wires, unresolved, skipped, errors
    if (matched != total || missing || mismatched || delays != delays_applied || unresolved || skipped || errors) bad++
}

END {
    if (!summaries) { print "SDF FAIL no annotation summary in the log"; exit 1 }
    if (unread) { print "SDF FAIL a summary line could not be read"; exit 1 }
    if (warnings) { printf "SDF FAIL %d warnings of entries not applied\n", warnings; exit 1 }
    if (bad) { print "SDF FAIL an SDF did not annotate in full"; exit 1 }
    print "SDF PASS"
}' "$log"
