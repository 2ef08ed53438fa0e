#!/usr/bin/env bash
# ============================================================================
# layout_figures.sh : run the layout figures on one database
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
    echo "usage: $0 lane|top DATABASE [LANE_LEF]" >&2
    exit 2
fi
level=$1
database=$2
lane_lef=${3:-build/flow/lane/dde_lane.lef}
log_dir=${LAYOUT_LOG_DIR:-build/layout_figures}
log=$log_dir/${level}_$(basename "$database" .odb).log
mkdir -p "$log_dir"

LAYOUT_LEVEL=$level LAYOUT_DB=$database LAYOUT_LANE_LEF=$lane_lef \
    openroad -no_init -no_splash -exit -threads 4 scripts/layout_figures.tcl > "$log" 2>&1
status=$?

# Report lines and the closing count, or the tail of the log
grep -E '^(PASS|FAIL|     )' "$log"
if ! grep -q "^layout_figures: $level, [0-9]* failed$" "$log"; then
    echo "FAIL layout_figures did not finish, see $log"
    tail -n 5 "$log"
    exit 1
fi
if [ $status -ne 0 ] || grep -q '^FAIL' "$log" || ! grep -q '^PASS' "$log"; then
    exit 1
fi
