#!/bin/bash
# ============================================================================
# flow_stamp.sh : redo a level only when its inputs' content changes
# ============================================================================

# A fresh checkout dates every file anew, so make alone would redo a build
# folder that a later session gets back. The digest of the inputs decides
# instead, and the make settings from the command line count as an input.
# With an unchanged digest the outputs are dated now, so make resumes from
# the last finished stage.

set -euo pipefail

work=$1
settings=$2
shift 2
for file in "$@"; do
    [ -f "$file" ] || { echo "flow_stamp: input $file is missing"; exit 1; }
done

stamp=$work/inputs.sha256
digest=$( (echo "$settings"; sha256sum "$@" | cut -d' ' -f1) | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    now=$(date +%s)
    find "$work" -mindepth 1 \( -type f -o -type l \) ! -name inputs.sha256 -exec touch -h -d "@$now" {} +
    echo "flow_stamp: $work kept, inputs unchanged ($# files)"
    exit 0
fi

if [ -d "$work" ] && [ -n "$(ls -A "$work")" ]; then
    # A folder without a digest was built by hand, so it is never emptied.
    if [ ! -f "$stamp" ]; then
        echo "flow_stamp: $work has outputs but no inputs.sha256; empty it or build with SOVA_STAMP=0"
        exit 1
    fi
    echo "flow_stamp: inputs of $work changed, the folder is emptied"
    find "$work" -mindepth 1 -delete
fi
mkdir -p "$work"
echo "$digest" > "$stamp"
