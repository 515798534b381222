#!/usr/bin/env bash
# ============================================================================
# views_check.sh : read-back of every hand-off view
# ============================================================================

# Usage: views_check.sh VIEWS. OpenSTA sessions run VIEWS_JOBS at a time,
# each with its log in VIEWS/check. A session that crashes, times out or
# prints no verdict counts as a failure.
set -u

views=${1:?usage: views_check.sh VIEWS}
jobs=${VIEWS_JOBS:-3}
here=$(cd "$(dirname "$0")" && pwd)
levels="sova_lane sova_top"
corners="SS TT FF"

logs=$views/check
rm -rf "$logs"
mkdir -p "$logs"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

for level in $levels; do
    for file in $level.gds $level.lef $level.v $level.pg.v \
                ${level}_SS.lib ${level}_TT.lib ${level}_FF.lib \
                ${level}_SS.spef ${level}_TT.spef ${level}_FF.spef \
                ${level}_func.sdc ${level}_shift.sdc; do
        if [ -s "$views/$level/$file" ]; then
            printf "PASS  %-30s %-10s %s, %s bytes\n" "$level" file "$file" "$(stat -c %s "$views/$level/$file")"
        else
            printf "FAIL  %-30s %-10s %s is missing or empty\n" "$level" file "$file"
        fi
    done
done > "$logs/files.log"

# ----------------------------------------------------------------------------
# OpenSTA sessions
# ----------------------------------------------------------------------------

sessions=()
for level in $levels; do
    for corner in $corners; do
        for mode in func shift; do
            sessions+=("$level $corner $mode")
        done
    done
    sessions+=("$level TT supply")
done

for session in "${sessions[@]}"; do
    read -r level corner mode <<< "$session"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    (
        CHECK_VIEWS=$views CHECK_LEVEL=$level CHECK_CORNER=$corner CHECK_MODE=$mode \
            timeout 3600 sta -no_splash -exit "$here/views_check.tcl" > "$logs/${level}_${corner}_$mode.log" 2>&1
        echo $? > "$logs/${level}_${corner}_$mode.status"
    ) &
done

# GDS and LEF, beside the last sessions
for level in $levels; do
    timeout 1800 "${PYTHON_EXE:-python3}" "$here/views_layout.py" "$views" "$level" > "$logs/${level}_layout.log" 2>&1
    echo $? > "$logs/${level}_layout.status"
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

cat "$logs/files.log"
for session in "${sessions[@]}" "sova_lane layout" "sova_top layout"; do
    name=${session// /_}
    status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
    grep -E '^(PASS|FAIL)  ' "$logs/$name.log"
    if [ "$status" != 0 ] && ! grep -q '^FAIL  ' "$logs/$name.log"; then
        printf "FAIL  %-30s %-10s exit %s without a verdict (%s)\n" "$session" session "$status" "$logs/$name.log"
    elif [ "$status" = 0 ] && ! grep -q '^PASS  ' "$logs/$name.log"; then
        printf "FAIL  %-30s %-10s no verdict (%s)\n" "$session" session "$logs/$name.log"
    fi
done > "$logs/verdict.log"
cat "$logs/verdict.log"

passed=$(cat "$logs/files.log" "$logs/verdict.log" | grep -c '^PASS  ')
failed=$(cat "$logs/files.log" "$logs/verdict.log" | grep -c '^FAIL  ')
echo "views_check: $passed pass, $failed fail"
[ "$failed" -eq 0 ]
