#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# self_test.sh
# Broken RTL copies that run.sh must reject
# ----------------------------------------------------------------------------
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/io_rtl/mutants

# name, file, expected failing step, text, replacement
mutants=(
  "reset_short#common/sova_reset_sync.sv#run_tb_top#rst_out_n <= sync;#rst_out_n <= meta;"
  "no_settle#top/sova_cfg_channel.sv#run_tb_cfg_channel#parameter int SETTLE_CYCLES = 8#parameter int SETTLE_CYCLES = 1"
  "channel_no_error#top/sova_cfg_channel.sv#run_tb_cfg_channel#error <= outstanding && !core_if_rst_n;#error <= 1'b0;"
  "size_ignored#top/sova_ahb_slave.sv#run_tb_top#hsize != 3'b010 || route_down#route_down"
  "lane_route_ignored#top/sova_ahb_slave.sv#run_tb_top#(lane_region && !(core_up && lane_up[haddr[11:10]]))#(lane_region && !core_up)"
  "error_one_cycle#top/sova_ahb_slave.sv#run_tb_top#hreadyout <= 1'b0;\n              hresp     <= 1'b1;#hreadyout <= 1'b1;\n              hresp     <= 1'b1;"
  "host_first#top/sova_cfg_arbiter.sv#run_tb_top#assign grant_fit  = fit_valid;#assign grant_fit  = fit_valid && !host_valid;"
  "fifo_never_full#top/sova_tap_fifo.sv#run_tb_tap_fifo#assign full        = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});#assign full        = 1'b0;"
  "bridge_stale_ack#top/sova_host_bridge.sv#run_tb_top#end else if (finish && !abandoned && req_sync) begin#end else if (finish && req_sync) begin"
  "tap_reset_early#top/sova_lane_if.sv#run_tb_top_meta#assign tap_wr_rst_n = lane_rst_delay[5] && lane_core_rst_n;#assign tap_wr_rst_n = lane_rst_n && lane_core_rst_n;"
  "lint_unused#top/sova_top.sv#lint_top#  logic               irq_q;#  logic               irq_q;\n  logic               spare;"
  "tap_read_reset_held#top/sova_tap_fifo.sv#run_tb_tap_fifo_read_reset_hold#    if (!empty) begin\n      rd_data#    if (!empty && rd_rst_n) begin\n      rd_data"
  "synth_missing#top/sova_cfg_arbiter.sv#synth#module sova_cfg_arbiter (#module sova_cfg_arbiter_renamed ("
)

status=0
for entry in "${mutants[@]}"; do
  IFS='#' read -r name file step text replacement <<< "$entry"
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  cp -r "$root/rtl" "$out/$name/rtl"
  if ! python3 - "$out/$name/rtl/$file" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1], sys.argv[2], sys.argv[3]
text = text.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"mutation text not found once in {path}")
open(path, "w").write(source.replace(text, replacement))
PY
  then
    echo "FAIL $name: mutation not applied"
    status=1
    continue
  fi
  IO_RTL="$out/$name/rtl" IO_BUILD="$out/$name/build" "$here/run.sh" > "$out/$name/run.log" 2>&1
  if grep -q "^FAIL $step" "$out/$name/run.log"; then
    echo "PASS $name rejected by $step"
  else
    echo "FAIL $name not rejected by $step"
    status=1
  fi
done

exit $status
