#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, sign-off runs and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff_steps
mkdir -p "$out"
source scripts/steps.sh

# sign-off at both levels; OPEN leaves misses on the pending lists, and
# RECORD=1 renews runs/signoff.csv
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)

# the lane's layout and views; its sign-off runs beside the top's build
step build_lane make lane-final lane-abstract THREADS="$threads"
verdict "PASS|OPEN" "$out/signoff_lane.txt" signoff/lane.toml -j "$threads" "${record[@]}" \
    >"$out/signoff_lane_run.log" 2>&1 &
lane_signoff=$!
step build_top make top-final THREADS="$threads"

# the top's bump feed points, written again from its grid; the step fails
# where the committed ones differ, and sign-off then reads the new ones
bumps_current() {
    make bumps THREADS="$threads" && git diff --exit-code signoff/top_bumps.toml
}
step bumps bumps_current

step signoff_lane wait "$lane_signoff"
step signoff_top verdict "PASS|OPEN" "$out/signoff_top.txt" signoff/top.toml -j "$threads" "${record[@]}"

# own checks on the final layouts
step flat_timing bash scripts/flat_timing.sh
step scan_shift python3 scripts/scan_shift/run.py
step layout_lane bash scripts/layout_figures.sh lane build/flow/lane/6_final.odb build/flow/lane/3_place.odb
step layout_top bash scripts/layout_figures.sh top build/flow/top/6_final.odb build/flow/lane/dde_lane.lef
step loop_latency python3 tests/loop_latency/loop_latency.py
step reset_xcheck python3 tests/reset_xcheck/run.py

# each own check fails on a bad input
step flat_timing_selftest bash scripts/flat_timing_selftest.sh
step scan_shift_selftest python3 scripts/scan_shift/run.py --selftest
step layout_selftest bash scripts/layout_figures_selftest.sh build/flow/lane/6_final.odb build/flow/top/6_final.odb

summary signoff
