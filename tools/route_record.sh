#!/usr/bin/env bash
# =============================================================================
# route_record.sh : iterations and ending of each detailed route in a log
# =============================================================================

# The flow prints each call's time limit ahead of it, as "route limit: N s".
# Each call of detailed_route ends with its LPN-0001 timing line. A call that
# ends with no violation left has converged. One that ends with some, or
# after three quarters of its time limit, from where the router skips late
# nets by the clock, depends on the machine's speed and fails.
set -euo pipefail
log=$1

awk '
    /^route limit: [0-9]+ s$/ { limit = $3 }
    /\[INFO DRT-0195\]/ { iterations++ }
    /\[INFO DRT-9985\]/ { starts++ }
    /\[INFO DRT-0199\]/ { left = $NF; sub(/\.$/, "", left) }
    /\[INFO LPN-0001\] detailed_route:/ {
        calls++
        if (!limit) { print "route_record: no route limit before call " calls > "/dev/stderr"; failed = 1; exit }
        wall = $5
        ending = (left == "0") ? "converged" : "stopped with " left " violations"
        printf "call %d: %d iterations in %d starts, %s after %.0f s of a %d s limit\n", \
               calls, iterations, starts + 1, ending, wall, limit
        if (left != "0" || wall > 0.75 * limit) stopped++
        iterations = 0; starts = 0; left = ""
    }
    END {
        if (failed) exit 1
        if (!calls) { print "route_record: no detailed route in the log" > "/dev/stderr"; exit 1 }
        exit stopped ? 2 : 0
    }
' "$log"
