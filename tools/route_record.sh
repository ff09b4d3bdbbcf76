#!/usr/bin/env bash
# =============================================================================
# route_record.sh : iterations and ending of each detailed route in a log
# =============================================================================

# The flow prints "route limit: N s" ahead of each call of the router, and
# "route start" ahead of each route of several calls. Each call
# ends with its LPN-0001 timing line. A route converges when its last call
# ends with no violation left. A call that ends after three quarters of its
# time limit, from where the router skips late nets by the clock, depends on
# the machine's speed, and fails the record like a route that does not
# converge.
set -euo pipefail
log=$1

awk '
    function close_route() {
        if (!calls_in_route) return
        routes++
        if (left != "0") { printf "route %d: did not converge\n", routes; failed = 2 }
        calls_in_route = 0
    }
    /^route start$/ { close_route() }
    /^route limit: [0-9]+ s$/ { limit = $3 }
    /\[INFO DRT-0195\]/ { iterations++ }
    /\[INFO DRT-9985\]/ { starts++ }
    /\[INFO DRT-0199\]/ { left = $NF; sub(/\.$/, "", left) }
    /^route: [0-9]+ violations left after mending$/ {
        left = $2
        printf "route %d: %s violations left after the mending pass\n", routes + 1, left
    }
    /\[INFO LPN-0001\] detailed_route:/ {
        calls++
        calls_in_route++
        if (!limit) { print "route_record: no route limit before call " calls > "/dev/stderr"; failed = 1; exit }
        wall = $5
        ending = (left == "0") ? "converged" : "stopped with " left " violations"
        printf "route %d, call %d: %d iterations in %d starts, %s after %.0f s of a %d s limit\n", \
               routes + 1, calls, iterations, starts + 1, ending, wall, limit
        if (wall > 0.75 * limit) { printf "call %d: ended in the last quarter of its limit\n", calls; failed = 2 }
        iterations = 0; starts = 0
    }
    END {
        if (failed == 1) exit 1
        close_route()
        if (!calls) { print "route_record: no detailed route in the log" > "/dev/stderr"; exit 1 }
        exit failed
    }
' "$log"
