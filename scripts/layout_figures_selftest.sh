#!/usr/bin/env bash
# ============================================================================
# layout_figures_selftest.sh : layout figures must fail on bad databases
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

lane_db=${1:-build/flow/lane/6_final.odb}
top_db=${2:-build/flow/top/6_final.odb}
placed_db=${3:-$(dirname "$lane_db")/3_place.odb}
out=${LAYOUT_SELFTEST:-build/layout_figures/selftest}
mkdir -p "$out"
export LAYOUT_LOG_DIR=$out

# ----------------------------------------------------------------------------
# Bad databases
# ----------------------------------------------------------------------------

# One session for each change, since a session holds one database
cat > "$out/make_bad.tcl" <<'TCL'
set change $::env(CHANGE)
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Spare cells and the scan-enable nets are held by dont_touch, which bars
# the changes below.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

switch -- $change {
    lane_slvt {
        # Every second logic cell on its SLVT twin
        set count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            if {![regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL twin]} continue
            incr count
            if {$count % 2} {
                $inst swapMaster [[ord::get_db] findMaster $twin]
            }
        }
    }
    lane_sparse {
        # Every tenth logic cell removed
        set count 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} continue
            incr count
            if {$count % 10 == 0} {
                odb::dbInst_destroy $inst
            }
        }
    }
    lane_wide - lane_dense - lane_squat {
        # Die and core grown by 15% or shrunk by 2% both ways, or reshaped
        # at equal area
        set scale [dict get {lane_wide {1.15 1.15} lane_dense {0.98 0.98} lane_squat {0.9 1.1111}} $change]
        foreach {get put} {getDieArea setDieArea getCoreArea setCoreArea} {
            set box [$block $get]
            $block $put [odb::Rect x [$box xMin] [$box yMin] \
                [expr {[$box xMin] + round([$box dx] * [lindex $scale 0])}] \
                [expr {[$box yMin] + round([$box dy] * [lindex $scale 1])}]]
        }
    }
    top_channel {
        # One lane 20 um further from its row partner
        set lane [$block findInst u_lane1]
        if {$lane eq "NULL"} {
            error "no u_lane1"
        }
        lassign [$lane getLocation] x y
        $lane setPlacementStatus PLACED
        $lane setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
    }
}

write_db $::env(OUT)/$change.odb
TCL

rm -f "$out"/*.odb "$out"/*.log
for change in lane_slvt lane_sparse lane_wide lane_dense lane_squat top_channel; do
    case $change in
        lane_slvt)   source_db=$lane_db ;;
        top_channel) source_db=$top_db ;;
        *)           source_db=$placed_db ;;
    esac
    CHANGE=$change SOURCE_DB=$source_db OUT=$out \
        openroad -no_init -no_splash -exit -threads 4 "$out/make_bad.tcl" > "$out/make_$change.log" 2>&1 || {
        tail -n 20 "$out/make_$change.log"
        echo "layout_figures_selftest: $change not made"
        exit 1
    }
done

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

failed=0
expect() {
    local want=$1 check=$2
    shift 2
    local report status
    report=$(bash scripts/layout_figures.sh "$@" 2>&1)
    status=$?
    case $want in
        CLEAN) [ $status -eq 0 ] && ! grep -q '^FAIL' <<< "$report" ;;
        PASS)  grep -Eq "^PASS $check " <<< "$report" ;;
        FAIL)  [ $status -ne 0 ] && grep -Eq "^FAIL $check " <<< "$report" ;;
    esac
    if [ $? -eq 0 ]; then
        printf 'ok    %-5s %-16s %s\n' "$want" "$check" "$*"
    else
        printf 'WRONG %-5s %-16s %s\n' "$want" "$check" "$*"
        sed 's/^/      /' <<< "$report"
        failed=$((failed + 1))
    fi
}

# Good databases first, so that each failure below comes from its change
expect CLEAN all              lane "$lane_db" "$placed_db"
expect CLEAN all              top  "$top_db"
expect PASS  lane_utilization lane "$lane_db" "$placed_db"
expect PASS  lane_aspect      lane "$lane_db" "$placed_db"
expect PASS  channel_width    top  "$top_db"

# A changed outline is given as both databases, so that they share a core.
expect FAIL  slvt_share       lane "$out/lane_slvt.odb" "$placed_db"
expect FAIL  lane_utilization lane "$lane_db" "$out/lane_sparse.odb"
expect FAIL  lane_utilization lane "$out/lane_wide.odb" "$out/lane_wide.odb"
expect PASS  lane_aspect      lane "$out/lane_wide.odb" "$out/lane_wide.odb"
expect FAIL  lane_utilization lane "$out/lane_dense.odb" "$out/lane_dense.odb"
expect FAIL  lane_aspect      lane "$out/lane_squat.odb" "$out/lane_squat.odb"
expect PASS  lane_utilization lane "$out/lane_squat.odb" "$out/lane_squat.odb"
expect FAIL  channel_width    top  "$out/top_channel.odb"

# Inputs that cannot be judged
expect FAIL  layout_figures   lane "$out/missing.odb" "$placed_db"
expect FAIL  layout_figures   lane "$lane_db" "$out/missing.odb"
expect FAIL  layout_figures   lane "$lane_db" "$out/lane_wide.odb"
expect FAIL  layout_figures   top  "$lane_db"
expect FAIL  layout_figures   top  "$top_db" "$out/missing.lef"

echo "layout_figures_selftest: $failed wrong"
[ $failed -eq 0 ]
