#!/usr/bin/env bash
# ============================================================================
# run_stage.sh
# Runs a flow stage when the content of its inputs changed
# ============================================================================
#
# usage: run_stage.sh STAGE_DIR INPUT... -- COMMAND...
# The key of a stage is a hash of its input files, which include the key of
# the stage before it. Dates are never used, because build/ can come back
# from an earlier session under a fresh checkout.

set -euo pipefail

stage_dir=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
shift

for file in "${inputs[@]}"; do
    if [[ ! -f $file ]]; then
        echo "run_stage: missing input $file" >&2
        exit 1
    fi
done

key=$( { for file in "${inputs[@]}"; do printf '%s ' "$file"; sha256sum < "$file"; done; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)

if [[ -f $stage_dir/key && $(cat "$stage_dir/key") == "$key" ]]; then
    echo "$(basename "$stage_dir"): up to date"
    exit 0
fi

mkdir -p "$stage_dir"
rm -f "$stage_dir/key"
log=$stage_dir/$(basename "$stage_dir").log
echo "$(basename "$stage_dir"): running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "$(basename "$stage_dir"): FAILED" >&2
    exit 1
fi
echo "$(basename "$stage_dir"): done in $(( $(date +%s) - start )) s"
echo "$key" > "$stage_dir/key"
