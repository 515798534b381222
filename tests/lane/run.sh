#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh
# Lane testbench on every model scenario
# ----------------------------------------------------------------------------

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_ROOT:-$root/rtl}
out=${LANE_OUT:-$root/build/lane_rtl}
threads=${THREADS:-3}
cases=${CASES:-$root/tests/cases}
mkdir -p "$out"

sources="$root/tests/lane/ICGx1_ASAP7_75t_R.sv $rtl/common/sova_clock_gate.sv $rtl/lane/*.sv $root/tests/lane/lane_check_tb.sv"

passed=0
failed=0

# Each item is a scenario name followed by options: cut=N ends the run at
# cycle N and resets the lane in mid-traffic, move=N puts the swap request
# in cycle N, flip=N corrupts the model output of cycle N, and negative=1
# expects the run to fail. Scenario swap_after_copy has no vectors. It
# writes SHADOW_8 lead=N cycles before a block start and requests a second
# swap one cycle later.
run_depth() {
  depth=$1
  shift
  build=$out/depth$depth
  log=$out/depth$depth.log
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
       --x-assign unique --x-initial unique \
       -GWINDOW_DEPTH="$depth" --top-module lane_check_tb -Mdir "$build" \
       $sources > "$build.build.log" 2>&1; then
    echo "FAIL build at D=$depth, see $build.build.log"
    failed=$((failed + $#))
    return
  fi
  arguments=""
  index=0
  for item in "$@"; do
    old_ifs=$IFS
    IFS=/
    set -f
    first=1
    for field in $item; do
      if [ $first -eq 1 ]; then
        arguments="$arguments +case$index=$field"
        first=0
      else
        arguments="$arguments +${field%%=*}$index${field#"${field%%=*}"}"
      fi
    done
    set +f
    IFS=$old_ifs
    index=$((index + 1))
  done
  "$build/Vlane_check_tb" +verilator+rand+reset+2 +verilator+seed+$depth \
    +cases="$cases" $arguments > "$log" 2>&1
  grep -E '^(PASS|FAIL|  mismatch)' "$log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log")
  if [ -z "$summary" ]; then
    echo "FAIL simulation at D=$depth ended without a summary, see $log"
    failed=$((failed + $#))
    return
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
}

run_depth 8 full/cut=1234 gaps noisy targets swap spanlow spanhigh clean full \
  swap/move=1002 swap/move=1003/negative=1 clean/flip=600/negative=1
run_depth 10 depth10
run_depth 12 depth12 swap_after_copy/lead=4 swap_after_copy/lead=3 swap_after_copy/lead=2 \
  swap_after_copy/lead=1 swap_after_copy/lead=5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
