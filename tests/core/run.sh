#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh
# Core lint, synthesis check, testbenches and mutants
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

# CORE_RTL and CORE_BUILD run the checks on another RTL tree
RTL=${CORE_RTL:-rtl}
BUILD=${CORE_BUILD:-build/core_rtl}
JOBS=2
mkdir -p $BUILD

RTL_FILES="$RTL/top/sova_core.sv
           $RTL/top/sova_delay_line.sv
           $RTL/top/sova_lock.sv
           $RTL/top/sova_hist_bank.sv
           $RTL/top/sova_fit.sv
           $RTL/top/sova_core_regs.sv
           $RTL/top/sova_epoch.sv
           $RTL/common/sova_ram_delay.sv
           $RTL/common/sova_ram_bank.sv
           $RTL/common/sova_clock_gate.sv"
MODELS="tests/core/fakeram_256x64.sv
        tests/core/fakeregfile_128x64.sv
        tests/core/ICGx1_ASAP7_75t_R.sv"
FIT_CASES="mixed saturated sparse below_lane"

# lane 1 reset as name:words before the epoch's last word:length in words:fits checked
LANE_RESET_CASES="cross_2:2:64:2
                  cross_4:4:64:2
                  cross_15:15:64:2
                  cross_27:27:64:2
                  cross_60:60:64:2
                  inside:300:64:2
                  whole:100:8200:3"

passed=0
failed=0

# a log passes only with a PASS line and no failure line
log_passes() {
  grep -q "^PASS" "$1" && ! grep -q "^FAIL\|ERROR\|%Error" "$1"
}

record() {
  local name=$1
  local log=$2
  if log_passes "$log"; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep '^PASS' "$log" | tail -1)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  (see $log)"
  fi
}

# ============================================================================
# Steps, each writing one log under a work folder
# ============================================================================

# $1 work folder, $2 RTL folder prefix ("" for the repository)
rtl_of() {
  local files=""
  for file in $RTL_FILES; do
    if [ -n "$2" ] && [ -f "$2/$(basename $file)" ]; then
      files="$files $2/$(basename $file)"
    else
      files="$files $file"
    fi
  done
  echo $files
}

step_lint() {
  if verilator --lint-only -Wall --top-module sova_core $(rtl_of "$1" "$2") $MODELS > $1/lint.log 2>&1; then
    echo "PASS lint" >> $1/lint.log
  fi
  echo $1/lint.log
}

step_synth() {
  cat > $1/blackbox.sv <<'BOX'
(* blackbox *) module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out, input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in); endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
BOX
  if yosys -p "read_slang $(rtl_of "$1" "$2") $1/blackbox.sv --top sova_core; synth -top sova_core; tee -o $1/synth_stat.txt stat" > $1/synth.log 2>&1; then
    echo "PASS synth: $(grep -E '^ +[0-9]+ cells$' $1/synth_stat.txt | awk '{print $1}') cells" >> $1/synth.log
  fi
  echo $1/synth.log
}

step_four_state() {
  if iverilog -g2012 -o $1/tb_core_x.vvp -s tb_core_x tests/core/tb_core_x.sv $(rtl_of "$1" "$2") $MODELS > $1/four_state.log 2>&1; then
    timeout 600 vvp -n $1/tb_core_x.vvp >> $1/four_state.log 2>&1
  fi
  echo $1/four_state.log
}

step_bank() {
  local bank_rtl
  bank_rtl=$(rtl_of "$1" "$2" | tr ' ' '\n' | grep -E "sova_hist_bank|sova_ram_bank|sova_clock_gate")
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --build-jobs $JOBS \
    --top-module tb_hist_bank -Mdir $1/bank -o tb_hist_bank \
    tests/core/tb_hist_bank.sv $bank_rtl tests/core/fakeregfile_128x64.sv tests/core/ICGx1_ASAP7_75t_R.sv \
    > $1/bank_build.log 2>&1
  timeout 600 $1/bank/tb_hist_bank > $1/bank.log 2>&1
  echo $1/bank.log
}

build_core() {
  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --build-jobs $JOBS \
    --top-module tb_core -Mdir $1/core -o tb_core \
    tests/core/tb_core.sv $(rtl_of "$1" "$2") $MODELS > $1/core_build.log 2>&1
}

step_registers() {
  mkdir -p $1/run_registers
  timeout 600 $1/core/tb_core +scenario=registers +out=$1/run_registers > $1/run_registers/sim.log 2>&1
  echo $1/run_registers/sim.log
}

# $3 case name
step_fit() {
  mkdir -p $1/run_fit_$3
  timeout 600 $1/core/tb_core +scenario=fit +case=tests/cases/fit_$3.hex \
    +out=$1/run_fit_$3 > $1/run_fit_$3/sim.log 2>&1
  echo $1/run_fit_$3/sim.log
}

# lane 1 reset at its third write, lane 2 channel error at its fifth,
# lane 3 reset while lane 0 is written
step_abort() {
  mkdir -p $1/run_fit_abort
  timeout 600 $1/core/tb_core +scenario=fit +case=tests/cases/fit_mixed.hex +latency=6 \
    +reset_lane=1 +reset_write=3 +error_lane=2 +error_write=5 +early_lane=3 \
    +out=$1/run_fit_abort > $1/run_fit_abort/sim.log 2>&1
  echo $1/run_fit_abort/sim.log
}

# $3 case name from LANE_RESET_CASES
step_lane_reset() {
  local run=$1/run_lane_reset_$3
  local fields
  fields=($(echo $LANE_RESET_CASES | tr ' ' '\n' | grep "^$3:" | tr ':' ' '))
  mkdir -p $run
  if [ ${#fields[@]} -ne 4 ]; then
    echo "FAIL no lane reset case $3" > $run/sim.log
  else
    timeout 600 $1/core/tb_core +scenario=lane_reset +target_lane=1 +epoch_words=8000 \
      +reset_before=${fields[1]} +reset_length=${fields[2]} +fits=${fields[3]} \
      +out=$run > $run/sim.log 2>&1
  fi
  echo $run/sim.log
}

# $3 stream name, lock or epoch
step_stream() {
  local run=$1/run_$3
  mkdir -p $run
  python3 tests/core/gen_core.py $3 $run > $run/sim.log 2>&1
  timeout 600 $1/core/tb_core +scenario=stream +out=$run >> $run/sim.log 2>&1
  cp $run/sim.log $run/check.log
  if log_passes $run/sim.log; then
    python3 tests/core/check_core.py $run >> $run/check.log 2>&1
  else
    echo "FAIL simulation" >> $run/check.log
  fi
  echo $run/check.log
}

# ============================================================================
# Mutants: each must make its test fail
# ============================================================================

MUTANTS=(
  "sova_hist_bank.sv|s/forward_hit  <= lookup_valid \& write_enable/forward_hit  <= 1'b0 \& write_enable/|bank"
  "sova_hist_bank.sv|s/enable \& ~prefix\[31\]/enable/|bank"
  "sova_hist_bank.sv|s/assign bank_busy = inc_valid | read_valid/assign bank_busy = read_valid/|bank"
  "sova_lock.sv|s/(arrival_words <= 14'd256)/(arrival_words <= 14'd255)/|lock"
  "sova_lock.sv|s/assign stay               = hunt_fail \& ~lag_exceeds;/assign stay               = 1'b0;/|lock"
  "sova_lock.sv|s/16'sd1020/16'sd1021/|edge"
  "sova_delay_line.sv|s/pack\[16 \* q +: 16\]/pack[16 * (3 - q) +: 16]/|lock"
  "sova_lock.sv|s/retired_valid <= retired_valid \& ~late_window;/retired_valid <= retired_valid;/|epoch"
  "sova_epoch.sv|s/33'(word_total) + 33'd1) >= 33'(epoch_words)/33'(word_total)) >= 33'(epoch_words)/|epoch"
  "sova_fit.sv|s/return {exponent, padded\[exponent +: 4\]};/return {exponent, padded[exponent + 1 +: 4]};/|fit_mixed"
  "sova_fit.sv|s/slope = {3'd0, upper_value} - {3'd0, lower_value};/slope = {3'd0, lower_value} - {3'd0, upper_value};/|fit_mixed"
  "sova_fit.sv|s/if (bin_total >= 33'(min_bin)) begin/if (bin_total > 33'(min_bin)) begin/|fit_sparse"
  "sova_fit.sv|s/aborted <= aborted | ~lane_rst_n;/aborted <= aborted;/|fit_abort"
  "sova_core_regs.sv|s/fit_done_flag <= fit_done | (fit_done_flag \& ~(write_core/fit_done_flag <= fit_done | (fit_done_flag \& (write_core/|fit_saturated"
  "sova_core_regs.sv|s/hunt_threshold <= 16'd240;/hunt_threshold <= 16'd241;/|registers"
  "sova_core_regs.sv|s/      reg_done        <= 1'b0;//|four_state"
  "sova_lock.sv|s/ \& ~epoch_boundary;/;/|lane_reset_cross_15"
)

run_step() {
  case $3 in
    lint)       step_lint "$1" "$2" ;;
    synth)      step_synth "$1" "$2" ;;
    four_state) step_four_state "$1" "$2" ;;
    bank)       step_bank "$1" "$2" ;;
    registers)  step_registers "$1" "$2" ;;
    fit_abort)  step_abort "$1" "$2" ;;
    lane_reset_*) step_lane_reset "$1" "$2" "${3#lane_reset_}" ;;
    fit_*)      step_fit "$1" "$2" "${3#fit_}" ;;
    lock|epoch|edge) step_stream "$1" "$2" "$3" ;;
  esac
}

# "mutants" runs all, "mutants 4 9" the numbered ones
if [ "${1:-}" = "mutants" ]; then
  shift
  index=0
  for mutant in "${MUTANTS[@]}"; do
    index=$((index + 1))
    if [ $# -gt 0 ] && ! echo " $* " | grep -q " $index "; then
      continue
    fi
    file=${mutant%%|*}
    rest=${mutant#*|}
    edit=${rest%|*}
    test=${rest##*|}
    work=$BUILD/mutant_$index
    rm -rf $work
    mkdir -p $work
    source_file=$(echo $RTL_FILES | tr ' ' '\n' | grep "/$file\$")
    sed "$edit" $source_file > $work/$file
    if cmp -s $source_file $work/$file; then
      failed=$((failed + 1))
      echo "FAIL  mutant $index  edit did not apply to $file"
      continue
    fi
    case $test in
      bank|four_state|lint|synth) ;;
      *) build_core $work $work ;;
    esac
    log=$(run_step $work $work $test)
    if log_passes "$log"; then
      failed=$((failed + 1))
      echo "FAIL  mutant $index  $file survives $test"
    else
      passed=$((passed + 1))
      echo "pass  mutant $index  $file killed by $test"
    fi
  done
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# ============================================================================
# Checks on the repository RTL
# ============================================================================

record lint "$(step_lint $BUILD "")"
record synth "$(step_synth $BUILD "")"
record four_state "$(step_four_state $BUILD "")"
record hist_bank "$(step_bank $BUILD "")"
build_core $BUILD ""
record registers "$(step_registers $BUILD "")"
for name in $FIT_CASES; do
  record fit_$name "$(step_fit $BUILD "" $name)"
done
record fit_abort "$(step_abort $BUILD "")"
record lock "$(step_stream $BUILD "" lock)"
record epoch "$(step_stream $BUILD "" epoch)"
record edge "$(step_stream $BUILD "" edge)"
for entry in $LANE_RESET_CASES; do
  name=${entry%%:*}
  record lane_reset_$name "$(step_lane_reset $BUILD "" $name)"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
