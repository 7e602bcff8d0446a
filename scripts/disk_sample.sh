#!/usr/bin/env bash
set -uo pipefail

folder=$1
out=$2
seconds=$3
watched=$4

# Files that a stage deletes while du walks the folder make du complain and
# exit with 1, but its total is still right for the moment of the sample.
sample() {
    local used free
    used=$(du -skD "$folder" 2>/dev/null | awk '{print $1}')
    free=$(df -Pk "$folder/" | awk 'NR == 2 {print $4}')
    echo "$(date +%s),$(date +%H:%M:%S),${used:-0},${free:-0}" >>"$out"
}

echo "epoch_s,time,build_kb,free_kb" >"$out"
trap 'sample; exit 0' TERM INT

# SAMPLES
# One sample at the start, one every SECONDS while the watched process
# lives, and one after it ends.
while kill -0 "$watched" 2>/dev/null; do
    sample
    sleep "$seconds" &
    wait $!
done
sample

# PEAK
awk -F, 'NR > 1 && $3 > peak {peak = $3; at = $2} NR > 1 && (low == "" || $4 < low) {low = $4}
    END {printf "disk: build peak %.1f GB at %s, least free %.1f GB\n", peak / 1048576, at, low / 1048576}' "$out" \
    >"$out.peak"
