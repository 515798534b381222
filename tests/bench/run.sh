#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the top-level testbench under Verilator
# ============================================================================
#
# Usage: run.sh [random]

set -u
cd "$(dirname "$0")/../.."

form=${1:-zero}
build=${BENCH_BUILD:-build/bench}
jobs=${BENCH_JOBS:-3}
extra=${BENCH_PLUSARGS:-}
mkdir -p "$build/cells" "$build/logs"

# runs, one plusargs entry each
runs=(
  "+test=workload"
  "+test=gaps"
  "+test=config"
  "+test=calibration"
  "+test=slip"
  "+test=reset_lane"
  "+test=reset_core"
  "+test=reset_host"
  "+test=reset_sweep"
  "+test=reset_each"
  "+test=reset_all"
  "+test=ahb"
  "+test=counters"
)
period_ns=0.8886

# The random form repeats the reset runs, and the two whose checks rest on
# reset values and cleared banks, once for each seed.
random_runs=()
for plusargs in "${runs[@]}"; do
  case $plusargs in
    "+test=reset_"* | "+test=ahb" | "+test=calibration") random_runs+=("$plusargs") ;;
  esac
done
read -r -a seeds <<< "${BENCH_SEEDS:-1 2 3 4 5 6}"

# design sources
rtl=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)
bench=(tb/sova_tb_pkg.sv tb/sova_tb_ahb.sv tb/sova_tb_lane.sv tb/sova_tb_fec.sv
       tb/sova_tb_traffic.sv tb/sova_tb_registers.sv tb/sova_tb_calibration.sv
       tb/sova_tb_resets.sv tb/sova_tb.sv tb/models/fakeram_256x64.v
       tb/models/fakeregfile_128x64.v)

# The clock gate is the one kit cell in the RTL, and a latch model of it
# stands in for its Liberty view here.
cat > "$build/cells/ICGx1_ASAP7_75t_R.v" <<'CELL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

# ============================================================================
# Build
# ============================================================================

# Every flop and memory starts at a value drawn at run time: zero unless
# +verilator+rand+reset+2 asks for random ones.
options=(--x-initial unique)
obj=$build/obj
logs=$build/logs
labels=()
arguments=()
if [ "$form" = random ]; then
  obj=$build/random/obj
  logs=$build/random/logs
  bench+=(tests/bench/random_start.sv)
  # Inlined, a register whose output port meets an element of an unpacked
  # array (the lanes' LLR pins in sova_tb) is kept in a port copy that
  # starts at zero, whatever the run asks for.
  options+=(-fno-inline)
  for seed in "${seeds[@]}"; do
    for plusargs in "${random_runs[@]}"; do
      labels+=("${plusargs#+} seed=$seed")
      arguments+=("$plusargs +verilator+rand+reset+2 +verilator+seed+$seed")
    done
  done
elif [ "$form" = zero ]; then
  for plusargs in "${runs[@]}"; do
    labels+=("$(echo "${plusargs#+}" | sed 's/ +/,/g')")
    arguments+=("$plusargs")
  done
else
  echo "unknown form $form: run.sh takes no argument or random"
  exit 1
fi
mkdir -p "$logs"

start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sova_tb \
       "${options[@]}" -Mdir "$obj" -o sova_tb -j 3 --timescale 1ns/1ps \
       "${bench[@]}" "${rtl[@]}" "$build/cells/ICGx1_ASAP7_75t_R.v" > "$logs/build.log" 2>&1; then
  tail -30 "$logs/build.log"
  echo "BUILD FAILED"
  echo "0 passed, ${#labels[@]} failed"
  exit 1
fi
echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"

# ============================================================================
# Runs
# ============================================================================

# Each run leaves its exit status and seconds beside its log.
run_one() {
  local log=$1
  local plusargs=$2
  local run_start
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$obj/sova_tb" $plusargs $extra "+period_ns=$period_ns" > "$log" 2>&1
  echo "$? $(echo "$(date +%s.%N) - $run_start" | bc)" > "$log.status"
}

wall_start=$(date +%s.%N)
for index in "${!labels[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  log="$logs/$(echo "${labels[$index]}" | sed 's/[=, ]/_/g').log"
  rm -f "$log" "$log.status"
  run_one "$log" "${arguments[$index]}" &
done
wait

# A run passes on its BENCH PASS line, and a random run must also show
# that its flops started random.
passed=0
failed=0
total=0
for index in "${!labels[@]}"; do
  log="$logs/$(echo "${labels[$index]}" | sed 's/[=, ]/_/g').log"
  status=1
  seconds=0
  [ -f "$log.status" ] && read -r status seconds < "$log.status"
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" 2>/dev/null | tail -1)
  verdict="FAIL"
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log" \
     && { [ "$form" != random ] || grep -q '^RANDOM START' "$log"; }; then
    verdict="PASS"
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf "%-30s %s %6.2f s   %s\n" "${labels[$index]}" "$verdict" "$seconds" \
    "$(grep -m1 '^MISMATCH' "$log" 2>/dev/null)"
done
printf "total run time %.2f s, %.2f s on %d jobs\n" "$total" \
  "$(echo "$(date +%s.%N) - $wall_start" | bc)" "$jobs"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
