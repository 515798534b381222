#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds the top-level testbench with Verilator and runs every run
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench}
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
  "+test=ahb"
  "+test=counters"
)
period_ns=0.8886

# design sources
rtl=(rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv)
bench=(tb/sova_tb_pkg.sv tb/sova_tb_ahb.sv tb/sova_tb_lane.sv tb/sova_tb_fec.sv
       tb/sova_tb_traffic.sv tb/sova_tb_registers.sv tb/sova_tb_calibration.sv
       tb/sova_tb_resets.sv tb/sova_tb.sv tb/models/fakeram_256x64.v
       tb/models/fakeregfile_128x64.v)

# Sign-off models kit cells from Liberty; the one cell in the RTL is the
# clock gate, so a latch-based model of it stands in here.
cat > "$build/cells/ICGx1_ASAP7_75t_R.v" <<'CELL'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

# build
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sova_tb \
       -Mdir "$build/obj" -o sova_tb -j 3 --timescale 1ns/1ps \
       "${bench[@]}" "${rtl[@]}" "$build/cells/ICGx1_ASAP7_75t_R.v" > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "BUILD FAILED"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"

# runs
passed=0
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "${plusargs#+}" | sed 's/ +/,/g')
  log="$build/logs/${name//=/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/sova_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  verdict="FAIL"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict="PASS"
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf "%-22s %s %6.2f s   %s\n" "$name" "$verdict" "$seconds" "$(grep -m1 '^MISMATCH' "$log")"
done
printf "total run time %.2f s\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
