#!/usr/bin/env bash
# ============================================================================
# flat_timing_selftest.sh : flat checks must fail on bad inputs
# ============================================================================

set -u

usage="usage: flat_timing_selftest.sh [--lane DIR] [--top DIR] [--work DIR]"
lane_out=${LANE_OUT:-build/signoff/lane}
top_out=${TOP_OUT:-build/signoff/top}
work=${FLAT_SELFTEST:-build/flat/selftest}

while [ $# -gt 0 ]; do
    case $1 in
        --lane) lane_out=$2; shift 2 ;;
        --top)  top_out=$2;  shift 2 ;;
        --work) work=$2;     shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

absolute() {
    case $1 in
        /*) echo "$1" ;;
        *)  echo "$PWD/$1" ;;
    esac
}
lane_out=$(absolute "$lane_out")
top_out=$(absolute "$top_out")
work=$(absolute "$work")
cd "$(dirname "$0")/.."
rm -rf "$work"
mkdir -p "$work/no_parasitics/layout"

errors=0
fail() {
    echo "SELFTEST FAIL $*"
    errors=1
}

# Runs the checks, which must exit non-zero and print FAIL for both.
expect_failure() {
    local name=$1
    shift
    bash scripts/flat_timing.sh --corners slow "$@" > "$work/$name.out" 2> "$work/$name.err"
    local status=$?
    sed "s/^/  $name: /" "$work/$name.out"
    [ $status -ne 0 ] || fail "$name: the runner exited 0"
    grep -q '^FAIL flat_timing ' "$work/$name.out" || fail "$name: flat_timing did not fail"
    grep -q '^FAIL clock_skew '  "$work/$name.out" || fail "$name: clock_skew did not fail"
}

# ----------------------------------------------------------------------------
# Lane without parasitics
# ----------------------------------------------------------------------------

cp "$lane_out/layout/final.v" "$work/no_parasitics/layout/final.v" || fail "no lane netlist to copy"
expect_failure no_parasitics --lane "$work/no_parasitics" --top "$top_out" \
    --reports "$work/no_parasitics_reports"
grep -q 'not run: .*SPEF' "$work/no_parasitics.out" || fail "no_parasitics: not stopped for the SPEF"

# ----------------------------------------------------------------------------
# Top parasitics cut short
# ----------------------------------------------------------------------------

# The SPEF keeps its header, ports and first net, and loses the others.
mkdir -p "$work/short_spef/layout" "$work/short_spef/parasitics"
cp "$top_out/layout/final.v" "$work/short_spef/layout/final.v" || fail "no top netlist to copy"
for name in slow SS; do
    if [ -f "$top_out/parasitics/$name.spef" ]; then
        awk '{ print } /^\*END/ { exit }' "$top_out/parasitics/$name.spef" \
            > "$work/short_spef/parasitics/$name.spef"
    fi
done
expect_failure short_spef --lane "$lane_out" --top "$work/short_spef" --reports "$work/short_spef_reports"
grep -q 'not run: .*have no parasitics' "$work/short_spef.out" || fail "short_spef: not stopped for parasitics"

# ----------------------------------------------------------------------------
# Short period and a late lane clock
# ----------------------------------------------------------------------------

# The core clock goes to 600 ps, and the wire into lane 2's clock pin is
# given 300 ps, so every register of lane 2 is clocked late.
bad_sdc=$work/bad_func.sdc
sed -E 's/^(create_clock -name clk +-period )1250 /\1600 /' constraints/top_func.sdc > "$bad_sdc"
[ "$(grep -c -E '^create_clock -name clk +-period 600 ' "$bad_sdc")" -eq 1 ] || fail "period not replaced"
cat >> "$bad_sdc" <<'EOF'

set lane_clock  [get_nets -of_objects [get_pins u_lane2/clk]]
set tree_driver [get_pins -of_objects $lane_clock -filter "direction == output"]
foreach load [get_pins -of_objects [get_nets u_lane2/clk] -filter "direction == input"] {
    set_assigned_delay -net -from $tree_driver -to $load 300
}
EOF

expect_failure bad_constraints --lane "$lane_out" --top "$top_out" --sdc "$bad_sdc" \
    --reports "$work/bad_constraints_reports"

# Each check must have failed on its own figures, not on a broken run.
log=$work/bad_constraints_reports/flat_slow.log
grep -q '^RESULT timing slow FAIL setup wns -' "$log" || fail "bad_constraints: setup did not go negative"
grep -q '^RESULT skew slow FAIL ' "$log" || fail "bad_constraints: no skew result"
grep -q -E '^Latest +[0-9.]+  u_lane2/' "$work/bad_constraints_reports/skew_slow.rpt" || \
    fail "bad_constraints: the latest pin is not in lane 2"

# ----------------------------------------------------------------------------
# A lane SRAM on a clock of its own
# ----------------------------------------------------------------------------

# Its pin leaves the core domain, which must stop the run rather than drop
# the pin from the arrivals.
stray_sdc=$work/stray_func.sdc
cp constraints/top_func.sdc "$stray_sdc"
echo 'create_clock -name stray -period 1250 [get_pins u_lane1/u_ref.u_macro/clk]' >> "$stray_sdc"
expect_failure stray_clock --lane "$lane_out" --top "$top_out" --sdc "$stray_sdc" \
    --reports "$work/stray_clock_reports"
grep -q 'not run: .*not clocked by clk alone.* u_lane1/u_ref.u_macro/clk (' "$work/stray_clock.out" || \
    fail "stray_clock: not stopped for the SRAM clock pin"

if [ $errors -eq 0 ]; then
    echo "SELFTEST PASS flat checks failed on every bad input"
fi
exit $errors
