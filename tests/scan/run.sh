#!/usr/bin/env bash
# ============================================================================
# run.sh : scan flush simulation of the stitched netlists
# ============================================================================
#
# Usage: run.sh [design|cases]

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${SCAN_BUILD:-$root/build/s2_scan}
flow=${SCAN_FLOW:-$root/build/flow}
mode=${1:-design}
simulator=${SCAN_SIM:-auto}
levels=${SCAN_LEVELS:-sova_lane sova_top}
jobs=${SCAN_JOBS:-2}
mkdir -p "$out"

models="$out/cells/cells.v $root/tb/models/fakeram_256x64.v $root/tb/models/fakeregfile_128x64.v"
passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

if ! bash "$here/cells.sh" "$out/cells" > "$out/cells.log" 2>&1; then
  cat "$out/cells.log"
  echo "FAIL cell models"
  exit 1
fi

# ============================================================================
# Netlists
# ============================================================================

# The routed netlist when there is one (after the ECO stage where a level has
# one), else one written from the latest placed or clock-tree database.
netlist_of() {
  local level=$1
  local results=$flow/$level/results/asap7/$level/base
  local target=$out/$level
  mkdir -p "$target"
  for final in "$flow/$level/results/asap7/$level/eco/6_final.v" "$results/6_final.v"; do
    if [ -f "$final" ]; then
      echo "$final"
      return 0
    fi
  done
  local database=""
  for stage in 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then
      database=$results/$stage.odb
      break
    fi
  done
  if [ -z "$database" ]; then
    return 1
  fi
  if [ ! -f "$target/netlist.v" ] || [ "$database" -nt "$target/netlist.v" ]; then
    cat > "$target/write.tcl" <<TCL
read_db $database
write_verilog $target/netlist.v
TCL
    openroad -exit -no_init -threads "$jobs" "$target/write.tcl" > "$target/write.log" 2>&1 || return 1
    echo "$database" > "$target/netlist.source"
  fi
  echo "$target/netlist.v"
}

# ============================================================================
# One level: trace, bench, simulation
# ============================================================================

# flush WORK LEVEL NETLIST [LANE_NETLIST LANE_TRACE] [bench options]
flush() {
  local work=$1
  local level=$2
  local netlist=$3
  shift 3
  local lane_netlist=""
  local lane_trace=""
  if [ "$level" = sova_top ]; then
    lane_netlist=$1
    lane_trace=$2
    shift 2
  fi
  mkdir -p "$work"

  local trace_options=""
  if [ -n "$lane_trace" ]; then
    trace_options="--lane $lane_trace"
  fi
  # shellcheck disable=SC2086
  if ! python3 "$here/trace.py" --netlist "$netlist" --level "$level" --models $models \
         $trace_options --out "$work/trace.json" > "$work/trace.log" 2>&1; then
    sed 's/^/  /' "$work/trace.log" | grep -v '^  scan_\|^  in ' | head -20
    return 1
  fi
  sed 's/^/  /' "$work/trace.log"
  if grep -q '^COVERAGE FAIL' "$work/trace.log"; then
    fail "$level coverage"
  fi

  local tool=$simulator
  if [ "$tool" = auto ]; then
    tool=icarus
    if [ "$level" = sova_top ]; then
      tool=verilator
    fi
  fi

  python3 "$here/bench.py" --trace "$work/trace.json" --out "$work/tb_scan.v" \
    --pattern "$work/pattern.txt" "$@" || return 1

  local sources="$netlist $lane_netlist"
  local start
  start=$(date +%s)
  if [ "$tool" = icarus ]; then
    # shellcheck disable=SC2086
    if ! iverilog -g2005 -o "$work/sim.vvp" -s tb_scan "$work/tb_scan.v" $sources $models \
           > "$work/build.log" 2>&1; then
      head -20 "$work/build.log"
      return 1
    fi
    echo "  build $(($(date +%s) - start)) s, Icarus"
    start=$(date +%s)
    vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
    echo "  simulation $(($(date +%s) - start)) s"
    grep -E '^(FAIL|RESULT|PROTOCOL)' "$work/sim.log" | sed 's/^/  /'
    grep -q '^RESULT .* failing 0,' "$work/sim.log" && grep -q '^PROTOCOL PASS' "$work/sim.log" \
      && ! grep -q '^FAIL' "$work/sim.log"
    return
  fi

  # Verilator has no X, so every flop starts at a random value instead, and
  # the flush runs from two different starts. A bit that still depends on
  # the start then differs from the pattern in at least one of them.
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --x-initial unique \
         --top-module tb_scan -Mdir "$work/obj" "$work/tb_scan.v" $sources $models \
         > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    return 1
  fi
  echo "  build $(($(date +%s) - start)) s, Verilator"
  local status=0
  for seed in 1 2; do
    start=$(date +%s)
    "$work/obj/Vtb_scan" +verilator+rand+reset+2 +verilator+seed+$seed > "$work/sim_$seed.log" 2>&1
    echo "  simulation $(($(date +%s) - start)) s, start $seed"
    grep -E '^(FAIL|RESULT|PROTOCOL)' "$work/sim_$seed.log" | sed 's/^/  /'
    if ! grep -q '^RESULT .* failing 0,' "$work/sim_$seed.log" || ! grep -q '^PROTOCOL PASS' "$work/sim_$seed.log" \
         || grep -q '^FAIL' "$work/sim_$seed.log"; then
      status=1
    fi
  done
  return $status
}

# ============================================================================
# Runs
# ============================================================================

if [ "$mode" = cases ]; then
  cases=$root/tests/cases
  work=$out/cases
  flush "$work/lane" sova_lane "$cases/scan_lane.v" && pass "case lane" || fail "case lane"
  flush "$work/top" sova_top "$cases/scan_top.v" "$cases/scan_lane.v" "$work/lane/trace.json" \
    && pass "case top" || fail "case top"

  # each faulty input must fail
  flush "$work/cut" sova_lane "$cases/scan_lane_cut.v" && fail "cut chain passed" || pass "cut chain fails"
  flush "$work/gated" sova_lane "$cases/scan_lane_gated.v" && fail "gated clock passed" || pass "gated clock fails"
  flush "$work/swapped" sova_top "$cases/scan_top_swapped.v" "$cases/scan_lane.v" "$work/lane/trace.json" \
    && fail "swapped lane chains passed" || pass "swapped lane chains fail"
  flush "$work/long" sova_lane "$cases/scan_lane.v" --length-offset 1 \
    && fail "length + 1 passed" || pass "length + 1 fails"
  flush "$work/short" sova_lane "$cases/scan_lane.v" --length-offset -1 \
    && fail "length - 1 passed" || pass "length - 1 fails"

  # scan_en 1 ns before an edge, and at an edge, must fail on the protocol alone
  for lead in 1 20; do
    name="scan_en 1 ns before an edge"
    if [ "$lead" = 20 ]; then
      name="scan_en at an edge"
    fi
    if flush "$work/lead_$lead" sova_lane "$cases/scan_lane.v" --scan-enable-lead "$lead"; then
      fail "$name passed"
    elif grep -q '^PROTOCOL FAIL' "$work/lead_$lead/sim.log" && grep -q '^RESULT .* failing 0,' "$work/lead_$lead/sim.log"; then
      pass "$name fails"
    else
      fail "$name failed for another reason"
    fi
  done
else
  lane_netlist=$(netlist_of sova_lane) || { fail "no sova_lane netlist"; lane_netlist=""; }
  top_netlist=""
  if [[ " $levels " == *" sova_top "* ]]; then
    top_netlist=$(netlist_of sova_top) || fail "no sova_top netlist"
  fi
  if [ -n "$lane_netlist" ]; then
    echo "sova_lane netlist $lane_netlist $(cat "$out/sova_lane/netlist.source" 2>/dev/null)"
    if [[ " $levels " == *" sova_lane "* ]]; then
      flush "$out/lane" sova_lane "$lane_netlist" && pass "sova_lane flush" || fail "sova_lane flush"
    else
      # the top needs the lane's chains even when the lane is not simulated
      mkdir -p "$out/lane"
      python3 "$here/trace.py" --netlist "$lane_netlist" --level sova_lane --models $models \
        --out "$out/lane/trace.json" > "$out/lane/trace.log" 2>&1 || fail "sova_lane trace"
    fi
  fi
  if [ -n "$top_netlist" ] && [ -n "$lane_netlist" ]; then
    echo "sova_top netlist $top_netlist $(cat "$out/sova_top/netlist.source" 2>/dev/null)"
    flush "$out/top" sova_top "$top_netlist" "$lane_netlist" "$out/lane/trace.json" \
      && pass "sova_top flush" || fail "sova_top flush"
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
