#!/usr/bin/env bash
# ============================================================================
# check.sh : landing checks, with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/check
mkdir -p "$out"
source scripts/steps.sh

# reference model
step model_tests python3 -m unittest discover -s model -p 'test_*.py'
step cases_regenerate bash -c "python3 model/gen_cases.py --out $out/cases && diff -r -q $out/cases tests/cases"

# function at both levels
step signoff_top_function verdict "PASS|PARTIAL|OPEN" "$out/signoff_top_function.txt" signoff/top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/signoff_top_function"
step signoff_lane_function verdict "PASS|PARTIAL|OPEN" "$out/signoff_lane_function.txt" signoff/lane.toml --only lock,design,bench -j "$threads" --out "$out/signoff_lane_function"

# late change's testbench on the patched copy
step eco_src make eco-src
step signoff_top_eco_function verdict "PASS|PARTIAL|OPEN" "$out/signoff_top_eco_function.txt" signoff/top_eco.toml --only lock,design,bench -j "$threads" --out "$out/signoff_top_eco_function"

# metal-only change's testbench on its patched copy
step meco_src make meco-src
step signoff_top_meco_function verdict "PASS|PARTIAL|OPEN" "$out/signoff_top_meco_function.txt" signoff/top_meco.toml --only lock,design,bench -j "$threads" --out "$out/signoff_top_meco_function"

# own checks
step loop_latency python3 tests/loop_latency/loop_latency.py
step reset_xcheck python3 tests/reset_xcheck/run.py
step equivalence python3 tests/equivalence/run.py --jobs "$threads"

# lane flow through global placement, and early checks
step lane_gpl make lane-gpl THREADS="$threads"
step floorplan_selftest make check-floorplan-selftest THREADS="$threads"
step early_lane verdict "PASS|PARTIAL|OPEN" "$out/early_lane.txt" signoff/lane.toml --early build/flow/lane/3_1_gpl.odb -j "$threads" --out "$out/early_lane"
step top_synth make top-synth THREADS="$threads"
step early_top verdict "PASS|PARTIAL|OPEN" "$out/early_top.txt" signoff/top.toml --early build/flow/top/1_synth.v -j "$threads" --out "$out/early_top"

summary check
