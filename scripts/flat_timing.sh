#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing and clock skew at both corners
# ============================================================================

set -u

usage="usage: flat_timing.sh [--lane DIR] [--top DIR] [--reports DIR] [--sdc FILE] [--corners 'slow fast']"
lane_out=${LANE_OUT:-build/signoff/lane}
top_out=${TOP_OUT:-build/signoff/top}
report_dir=${FLAT_REPORTS:-build/flat}
sdc_file=${FLAT_SDC:-constraints/top_func.sdc}
corners=${FLAT_CORNERS:-slow fast}
threads=${FLAT_THREADS:-4}

while [ $# -gt 0 ]; do
    case $1 in
        --lane)    lane_out=$2;   shift 2 ;;
        --top)     top_out=$2;    shift 2 ;;
        --reports) report_dir=$2; shift 2 ;;
        --sdc)     sdc_file=$2;   shift 2 ;;
        --corners) corners=$2;    shift 2 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

if [ -z "${corners// /}" ]; then
    echo "$usage" >&2
    exit 2
fi

# Paths may be given from anywhere, and the Tcl runs from the root.
absolute() {
    case $1 in
        /*) echo "$1" ;;
        *)  echo "$PWD/$1" ;;
    esac
}
lane_out=$(absolute "$lane_out")
top_out=$(absolute "$top_out")
report_dir=$(absolute "$report_dir")
sdc_file=$(absolute "$sdc_file")
cd "$(dirname "$0")/.."
mkdir -p "$report_dir"

# ----------------------------------------------------------------------------
# One sta session per corner
# ----------------------------------------------------------------------------

declare -A problem
if ! command -v sta > /dev/null; then
    setup_problem="sta not found"
elif [ -z "${FLOW_HOME:-}" ]; then
    setup_problem="FLOW_HOME not set"
else
    setup_problem=""
fi

for corner in $corners; do
    log=$report_dir/flat_$corner.log
    rm -f "$log" "$report_dir"/{annotation,unannotated,timing,skew,arrivals}_"$corner".*
    if [ -n "$setup_problem" ]; then
        problem[$corner]=$setup_problem
        continue
    fi
    start=$(date +%s)
    FLAT_CORNER=$corner FLAT_LANE=$lane_out FLAT_TOP=$top_out FLAT_SDC=$sdc_file \
        FLAT_REPORTS=$report_dir \
        /usr/bin/time -f "TIME %e s %M kB" \
        sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    echo "$corner: sta exit $status after $(( $(date +%s) - start )) s, log $log" >&2
    if [ $status -ne 0 ] || ! grep -q "^FLAT DONE $corner\$" "$log"; then
        reason=$(grep -m1 -E '^(ERROR|Error)' "$log")
        problem[$corner]="sta failed (${reason:-exit $status})"
    elif grep -q -E '^Error' "$log"; then
        problem[$corner]="sta error: $(grep -m1 -E '^Error' "$log")"
    fi
done

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# A check passes only when both corners ran and printed their PASS lines.
missing=""
for corner in slow fast; do
    case " $corners " in
        *" $corner "*) ;;
        *) missing="$missing $corner" ;;
    esac
done

failed=0
for check in timing skew; do
    case $check in
        timing) name=flat_timing ;;
        skew)   name=clock_skew ;;
    esac
    verdict=PASS
    text=""
    for corner in $corners; do
        if [ -n "${problem[$corner]:-}" ]; then
            verdict=FAIL
            text="$text  $corner not run: ${problem[$corner]}"
            continue
        fi
        line=$(grep -E "^RESULT $check $corner (PASS|FAIL) " "$report_dir/flat_$corner.log")
        if [ "$(printf '%s\n' "$line" | grep -c .)" -ne 1 ]; then
            verdict=FAIL
            text="$text  $corner: no result line"
            continue
        fi
        set -- $line
        [ "$4" = PASS ] || verdict=FAIL
        shift 4
        text="$text  $corner $*"
    done
    for corner in $missing; do
        verdict=FAIL
        text="$text  $corner not run: not asked for"
    done
    echo "$verdict $name$text"
    [ $verdict = PASS ] || failed=1
done

exit $failed
