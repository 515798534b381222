#!/usr/bin/env bash
# ============================================================================
# cells.sh : ASAP7 cell models for netlist simulation
# ============================================================================
#
# Usage: cells.sh OUT_DIR, which receives cells.v.

set -euo pipefail

out=$1
platform=/opt/orfs/flow/platforms/asap7
nldm=$platform/lib/NLDM
mkdir -p "$out/lib"

# run-time copies of the typical libraries, every Vt
script=""
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE INVBUF; do
    zcat "$nldm"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz > "$out/lib/${group}_${vt}.lib"
    script="$script read_liberty -ignore_miss_func -ignore_miss_dir $out/lib/${group}_${vt}.lib;"
  done
  cp "$nldm"/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib "$out/lib/SEQ_${vt}.lib"
  script="$script read_liberty -ignore_miss_func -ignore_miss_dir $out/lib/SEQ_${vt}.lib;"
done

# combinational cells and flops from their Liberty functions
yosys -q -l "$out/cells_yosys.log" -p "$script write_verilog -noattr $out/cells_liberty.v"

# Yosys skips the clock gates, whose Liberty view is a statetable, so each
# gets a latch model here.
gates=$(grep -ho 'cell (ICG[A-Za-z0-9_]*)' "$out"/lib/SEQ_*.lib | sed 's/cell (\(.*\))/\1/' | sort -u)
{
  cat "$out/cells_liberty.v"
  for gate in $gates; do
    cat <<GATE

module $gate (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg    IQ;
  always @(CLK or ENA or SE)
    if (!CLK)
      IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
GATE
  done

  # physical cells, no signal pins
  for name in $(grep -ho '^MACRO \(DECAP\|FILLER\|TAPCELL\)[A-Za-z0-9_]*' "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef \
                | awk '{print $2}' | sort -u); do
    printf '\nmodule %s ();\nendmodule\n' "$name"
  done
} > "$out/cells.v"

count=$(grep -c '^module' "$out/cells.v")
if [ "$count" -lt 500 ]; then
  echo "FAIL cell models: only $count modules"
  exit 1
fi
echo "cell models: $count modules in $out/cells.v"
