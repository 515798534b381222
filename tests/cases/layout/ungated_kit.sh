#!/usr/bin/env bash
# ============================================================================
# ungated_kit.sh : a kit library folder whose clock gates lack their condition
# ============================================================================

# Writes OUT/platforms/asap7/lib/NLDM with a link to each of the kit's files,
# except the SEQ libraries of one corner (CORNER, FF by default), which are
# written without the clock gates' "(ENA) + (!ENA * SE)" arc condition.
# scripts/flat_timing.tcl, run with FLOW_HOME=OUT at that corner, must fail
# on them. Usage: OUT=build/layout/ungated_kit bash tests/cases/layout/ungated_kit.sh
set -euo pipefail
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${OUT:?OUT is not set}"
corner=${CORNER:-FF}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
dest=$OUT/platforms/asap7/lib/NLDM
rm -rf "$OUT"
mkdir -p "$dest"
changed=0
for file in "$kit"/*; do
    name=$(basename "$file")
    case $name in
        asap7sc7p5t_SEQ_*VT_${corner}_nldm_*.lib)
            grep -q '(ENA) + (!ENA \* SE)' "$file"
            sed '/when : "(ENA) + (!ENA \* SE)";/d' "$file" > "$dest/$name"
            changed=$((changed + 1)) ;;
        *)
            ln -s "$file" "$dest/$name" ;;
    esac
done
if [ "$changed" -eq 0 ]; then
    echo "ungated_kit: no SEQ library at $corner in $kit" >&2
    exit 1
fi
echo "ungated_kit: $changed SEQ libraries at $corner without the gate condition in $dest"
