#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Lint, synthesis check and simulation of top interfaces
# ----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${IO_BUILD:-$root/build/io_rtl}
rtl=${IO_RTL:-$root/rtl}
threads=${IO_THREADS:-2}
mkdir -p "$out"

common="$rtl/common/sova_sync.sv $rtl/common/sova_reset_sync.sv"
top="$rtl/top/sova_tap_fifo.sv $rtl/top/sova_cfg_channel.sv $rtl/top/sova_cfg_arbiter.sv
     $rtl/top/sova_host_bridge.sv $rtl/top/sova_ahb_slave.sv $rtl/top/sova_lane_if.sv $rtl/top/sova_top.sv"
models="$here/models/sova_lane_model.sv $here/models/sova_core_model.sv"

status=0
step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $out/$name.log)"
    status=1
  fi
}

# lint
step lint_top verilator --lint-only -Wall --top-module sova_top "$here/models/lint.vlt" $common $top \
  "$here/models/blackboxes.sv"
step lint_integration bash -c "test -f '$rtl/lane/sova_lane.sv' && test -f '$rtl/top/sova_core.sv' &&
  verilator --lint-only -Wall --top-module sova_top '$here/models/lint.vlt' $rtl/common/*.sv $rtl/lane/*.sv \
  $rtl/top/*.sv '$here/models/macros.sv' '$here/models/icg_model.sv'"
step lint_clock_gate verilator --lint-only -Wall --top-module sova_clock_gate "$here/models/lint.vlt" \
  "$rtl/common/sova_clock_gate.sv" "$here/models/icg_model.sv"

# synthesis check, lane and core as black boxes
cat > "$out/synth.ys" <<YS
read_slang --top sova_top $(echo $common $top) $here/models/blackboxes.sv
hierarchy -check -top sova_top
synth -top sova_top -flatten
stat
YS
step synth yosys -q -l "$out/synth_yosys.log" -s "$out/synth.ys"

# mapped cell count on run-time copies of the slow-corner libraries
nldm=/opt/orfs/flow/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"
for name in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  zcat "$nldm/asap7sc7p5t_$name.lib.gz" > "$out/lib/$name.lib"
done
cp "$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$out/lib/SEQ_RVT_SS.lib"
liberty=""
for lib in "$out"/lib/*.lib; do
  liberty="$liberty -liberty $lib"
done
cat > "$out/map.ys" <<YS
read_slang --top sova_top $(echo $common $top) $here/models/blackboxes.sv
hierarchy -check -top sova_top
synth -top sova_top -flatten
dfflibmap -liberty $out/lib/SEQ_RVT_SS.lib
abc -D 888 $liberty
opt_clean
stat $liberty
write_verilog -noattr $out/sova_top_io.v
YS
step map yosys -q -l "$out/map_yosys.log" -s "$out/map.ys"
grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$" "$out/map_yosys.log" | tail -n 1 |
  sed -E 's/^ *([0-9]+) +([0-9.E+]+) +cells$/INFO mapped cells \1, area \2 um2/' || true

# simulations, then again with synchronizers of random latency
meta_common="$here/models/sova_sync_meta.sv $rtl/common/sova_reset_sync.sv"
for bench in tb_tap_fifo tb_cfg_channel tb_top; do
  for variant in "" _meta; do
    name=$bench$variant
    sources=$common
    seed=""
    if [ -n "$variant" ]; then
      sources=$meta_common
      seed="+verilator+seed+${IO_SEED:-7}"
    fi
    step "build_$name" verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" -Mdir "$out/$name" $sources $top $models "$here/$bench.sv"
    step "run_$name" bash -c "'$out/$name/V$bench' $seed && grep -q '^RESULT .* failures 0$' '$out/run_$name.log'"
  done
done

# Listed misses: bench runs that fail on the frozen RTL, each named by a
# finding of the review table (doc/design_review.rst). A run that ends with
# failures prints MISS and leaves the status alone; a pass fails, so that the
# list is mended once the RTL is; a run without its result line fails.
for entry in tb_tap_fifo:read_reset_hold:T1; do
  IFS=: read -r bench test finding <<< "$entry"
  log="$out/run_${bench}_$test.log"
  "$out/$bench/V$bench" "+$test" > "$log" 2>&1 || true
  result=$(grep -E "^RESULT $bench $test checks [0-9]+ failures [0-9]+$" "$log" | tail -n 1 || true)
  if [ -z "$result" ]; then
    echo "FAIL run_${bench}_$test ended without its result line (see $log)"
    status=1
  elif [ "${result##* }" = 0 ]; then
    echo "FAIL run_${bench}_$test passes, but finding $finding lists it as a miss"
    status=1
  else
    echo "MISS run_${bench}_$test, finding $finding: ${result#RESULT }"
  fi
done

exit $status
