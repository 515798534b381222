#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation of sova_top
# ============================================================================
#
# Usage: run.sh [rtl|netlist|all] [extra vvp plusargs]

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${RESET_BUILD:-$root/build/s2_reset}
rtl=${RESET_RTL:-$root/rtl}
flow=${RESET_FLOW:-$root/build/flow}
levels=${1:-all}
shift || true
mkdir -p "$out"

failed=0
passed=0

# cell models, the clock gate among them
if ! bash "$root/tests/scan/cells.sh" "$out/cells" > "$out/cells.log" 2>&1; then
  cat "$out/cells.log"
  echo "FAIL cell models"
  exit 1
fi

# A run passes only on its RESULT line with no control output unknown.
verdict() {
  local name=$1
  local log=$2
  local seconds=$3
  grep -E '^(FAIL|RESULT|INFO before)' "$log" | sed "s/^/  $name: /"
  # A run whose outputs were never unknown before reset proves nothing.
  if grep -q '^RESULT .* control outputs with X 0$' "$log" && ! grep -q '^FAIL' "$log" &&
     grep -q '^INFO before reset: [1-9]' "$log"; then
    echo "PASS $name (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    failed=$((failed + 1))
  fi
}

# ============================================================================
# RTL
# ============================================================================

if [ "$levels" = rtl ] || [ "$levels" = all ]; then
  mkdir -p "$out/rtl"

  # Icarus reads the SystemVerilog as it is. Its notes on the sensitivity
  # of always_comb blocks only cost run time, so a failure leaves them out.
  if iverilog -g2012 -o "$out/rtl/sim.vvp" -s tb_reset "$here/tb_reset.v" \
       "$rtl"/common/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv \
       "$root"/tb/models/fakeram_256x64.v "$root"/tb/models/fakeregfile_128x64.v \
       "$out/cells/cells.v" > "$out/rtl/build.log" 2>&1; then
    start=$(date +%s)
    vvp -n "$out/rtl/sim.vvp" "$@" > "$out/rtl/sim.log" 2>&1
    verdict rtl "$out/rtl/sim.log" $(($(date +%s) - start))
  else
    grep -v 'sorry: constant selects' "$out/rtl/build.log" | head -20
    echo "FAIL rtl build (see $out/rtl/build.log)"
    failed=$((failed + 1))
  fi
fi

# ============================================================================
# Netlist
# ============================================================================

# The top's netlist holds the lane as a macro, so the lane's own netlist
# is read beside it.
if [ "$levels" = netlist ] || [ "$levels" = all ]; then
  mkdir -p "$out/netlist"
  top_netlist=$flow/sova_top/synth.v
  lane_netlist=$flow/sova_lane/synth.v
  if [ ! -f "$top_netlist" ] || [ ! -f "$lane_netlist" ]; then
    echo "FAIL netlist: $top_netlist or $lane_netlist missing"
    failed=$((failed + 1))
  elif iverilog -g2005 -o "$out/netlist/sim.vvp" -s tb_reset "$here/tb_reset.v" \
         "$top_netlist" "$lane_netlist" "$out/cells/cells.v" \
         "$root"/tb/models/fakeram_256x64.v "$root"/tb/models/fakeregfile_128x64.v \
         > "$out/netlist/build.log" 2>&1; then
    start=$(date +%s)
    vvp -n "$out/netlist/sim.vvp" "$@" > "$out/netlist/sim.log" 2>&1
    verdict netlist "$out/netlist/sim.log" $(($(date +%s) - start))
  else
    tail -20 "$out/netlist/build.log"
    echo "FAIL netlist build (see $out/netlist)"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
