#!/bin/bash
# ============================================================================
# await_checks.sh : wait for named checks of a running sign-off
# ============================================================================
#
# Usage: await_checks.sh LOG STATUS CHECK...
#
# Returns once LOG, the output of a running 'signoff run', holds a verdict
# line for every CHECK, or once STATUS exists (the run has ended, whatever
# its verdicts). make signoff uses it to start the top's own checks beside
# the top's sign-off after the checks that need most memory, so that the
# two never share the machine at their peaks. It judges nothing: the
# verdicts stay sign-off's, and its exit code is 0 in both cases.

log=$1
status=$2
shift 2
[ -n "$log" ] && [ -n "$status" ] && [ $# -gt 0 ] \
    || { echo "usage: await_checks.sh LOG STATUS CHECK..." >&2; exit 2; }

# A verdict line: an upper-case verdict, then the check's name
reported() {
    awk -v name="$1" '$1 ~ /^(PASS|FAIL|OPEN|N\/A|ERROR|SKIP)$/ && $2 == name { found = 1 }
                      END { exit !found }' "$log" 2>/dev/null
}

while true; do
    if [ -f "$status" ]; then
        echo "await_checks: $status exists, the run has ended"
        exit 0
    fi
    waiting=()
    for check in "$@"; do
        reported "$check" || waiting+=("$check")
    done
    if [ ${#waiting[@]} -eq 0 ]; then
        echo "await_checks: $* reported in $log at $(date +%H:%M:%S)"
        exit 0
    fi
    sleep 20
done
