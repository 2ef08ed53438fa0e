#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels and the changes to GDS, sign-off runs, own
#              checks and hand-off views
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# Runs beside the top's build take fewer cores, so that the 15 cores are
# not oversubscribed: the lane's sign-off, then the ECO stage.
side_threads=${SIDE_THREADS:-4}
# the top's two sign-off runs
top_threads=${TOP_THREADS:-$threads}
out=build/signoff_steps
mkdir -p "$out"
source scripts/steps.sh

# RECORD=1 renews runs/signoff.csv. RELEASE=1 applies the release bars, so
# that an open item fails and only PASS is accepted; otherwise OPEN leaves
# the misses on the pending lists. A release compares its figures with the
# committed record, so the two go in separate runs: RECORD=1 on a new
# build, the record committed, then RELEASE=1, which finds the build done.
options=()
accepted="PASS|OPEN"
if [ "${RECORD:-0}" = 1 ] && [ "${RELEASE:-0}" = 1 ]; then
    echo "signoff.sh: RECORD=1 and RELEASE=1 go in separate runs" >&2
    exit 2
fi
[ "${RECORD:-0}" = 1 ] && options+=(--record)
if [ "${RELEASE:-0}" = 1 ]; then
    options+=(--release)
    accepted="PASS"
fi

# ----------------------------------------------------------------------------
# Frozen lane, then its sign-off and the ECO beside the top's build
# ----------------------------------------------------------------------------

step build_lane make lane-final lane-abstract THREADS="$threads"

verdict "$accepted" "$out/signoff_lane.txt" signoff/lane.toml -j "$side_threads" "${options[@]}" \
    >"$out/signoff_lane_run.log" 2>&1 &
lane_signoff=$!

# The late change on the routed frozen lane: patched copy, ECO stage, new
# views and the share of changed cells
make eco-lane THREADS="$side_threads" >"$out/eco_lane_run.log" 2>&1 &
eco_lane=$!

step build_top make top-final THREADS="$threads"

# the top's bump feed points, written again from its grid; the step fails
# where the committed ones differ, and sign-off then reads the new ones
bumps_current() {
    make bumps THREADS="$threads" && git diff --exit-code signoff/top_bumps.toml
}
step bumps bumps_current

# A top's sign-off reads its lane's whole run (levels, and the lane's
# power), so it starts once that run has ended.
step signoff_lane wait "$lane_signoff"
verdict "$accepted" "$out/signoff_top.txt" signoff/top.toml -j "$top_threads" "${options[@]}" \
    >"$out/signoff_top_run.log" 2>&1 &
top_signoff=$!

# ----------------------------------------------------------------------------
# Late change: the frozen top streamed with the ECO lane, both signed off
# ----------------------------------------------------------------------------

step eco_lane wait "$eco_lane"
step eco_top_gds make build/handoff/eco/top/dde_top.gds THREADS="$side_threads"

# The metal-only change on the late change's routed lane, beside the late
# change's sign-off
make meco-lane THREADS="$side_threads" >"$out/meco_lane_run.log" 2>&1 &
meco_lane=$!

step signoff_lane_eco verdict "$accepted" "$out/signoff_lane_eco.txt" signoff/lane_eco.toml -j "$side_threads" "${options[@]}"
step signoff_top_eco verdict "$accepted" "$out/signoff_top_eco.txt" signoff/top_eco.toml -j "$top_threads" "${options[@]}"

# ----------------------------------------------------------------------------
# Metal-only change: the frozen top streamed with the changed lane
# ----------------------------------------------------------------------------

step meco_lane wait "$meco_lane"
step meco_top_gds make build/handoff/meco/top/dde_top.gds THREADS="$side_threads"
step signoff_lane_meco verdict "$accepted" "$out/signoff_lane_meco.txt" signoff/lane_meco.toml -j "$side_threads" "${options[@]}"
step signoff_top_meco verdict "$accepted" "$out/signoff_top_meco.txt" signoff/top_meco.toml -j "$top_threads" "${options[@]}"
step signoff_top wait "$top_signoff"

# ----------------------------------------------------------------------------
# Own checks on the final layouts, frozen and ECO
# ----------------------------------------------------------------------------

step flat_timing bash scripts/flat_timing.sh
step flat_timing_eco bash scripts/flat_timing.sh --lane build/signoff/lane_eco --top build/signoff/top_eco \
    --reports build/flat_eco
step flat_timing_meco bash scripts/flat_timing.sh --lane build/signoff/lane_meco --top build/signoff/top_meco \
    --reports build/flat_meco
step scan_shift python3 scripts/scan_shift/run.py
step scan_shift_eco python3 scripts/scan_shift/run.py --lane build/eco/flow/lane/6_final.v \
    --lane-chains build/eco/flow/lane/scan_chains.txt --out build/scan_shift_eco
step scan_shift_meco python3 scripts/scan_shift/run.py --lane build/meco/flow/lane/6_final.v \
    --lane-chains build/eco/flow/lane/scan_chains.txt --out build/scan_shift_meco
step eco_share_selftest make eco-share-selftest THREADS="$threads"
step layout_lane bash scripts/layout_figures.sh lane build/flow/lane/6_final.odb build/flow/lane/3_place.odb
step layout_top bash scripts/layout_figures.sh top build/flow/top/6_final.odb build/flow/lane/dde_lane.lef
step loop_latency python3 tests/loop_latency/loop_latency.py
step reset_xcheck python3 tests/reset_xcheck/run.py

# each own check fails on a bad input
step flat_timing_selftest bash scripts/flat_timing_selftest.sh
step scan_shift_selftest python3 scripts/scan_shift/run.py --selftest
step layout_selftest bash scripts/layout_figures_selftest.sh build/flow/lane/6_final.odb build/flow/top/6_final.odb

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

step handoff make handoff THREADS="$threads"
step handoff_eco make handoff-eco THREADS="$threads"
step handoff_meco make handoff-meco THREADS="$threads"
step handoff_selftest make handoff-check-selftest THREADS="$threads"

summary signoff
