#!/usr/bin/env bash
# ============================================================================
# layout_figures.sh : run the layout figures on one level
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 lane FINAL_DATABASE PLACED_DATABASE | top FINAL_DATABASE [LANE_LEF]"
case ${1:-}:$# in
    lane:3)   placed=$3; lane_lef=build/flow/lane/dde_lane.lef ;;
    top:2)    placed=""; lane_lef=build/flow/lane/dde_lane.lef ;;
    top:3)    placed=""; lane_lef=$3 ;;
    *)        echo "$usage" >&2; exit 2 ;;
esac
level=$1
database=$2
log_dir=${LAYOUT_LOG_DIR:-build/layout_figures}
log=$log_dir/${level}_$(basename "$database" .odb).log
mkdir -p "$log_dir"

LAYOUT_LEVEL=$level LAYOUT_DB=$database LAYOUT_PLACED=$placed LAYOUT_LANE_LEF=$lane_lef \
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
