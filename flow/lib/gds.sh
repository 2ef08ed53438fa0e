#!/usr/bin/env bash
# ============================================================================
# gds.sh : stream a level's final DEF out with its cells' layouts
# ============================================================================
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
tech_lef=$platform/lef/asap7_tech_1x_201209.lef
lefs=("$tech_lef")
gds=()
for vt in L R SL; do
    lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
    gds+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
lefs+=("$platform/lef/fakeram_256x64.lef")

case $LEVEL in
    lane) design=dde_lane ;;
    top)
        design=dde_top
        lefs+=("build/flow/lane/dde_lane.lef")
        gds+=("build/flow/lane/6_final.gds")
        ;;
    *) echo "unknown level $LEVEL" >&2; exit 1 ;;
esac

# The technology file finds its LEFs from the DEF's folder.
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$OUT_DIR/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$OUT_DIR"

# The SRAM model has a LEF and no layout, so its cell stays empty.
GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz \
    -rd design_name="$design" -rd in_def="$OUT_DIR/6_final.def" -rd in_files="${gds[*]}" \
    -rd seal_file="" -rd out_file="$OUT_DIR/6_final.gds" -rd tech_file="$OUT_DIR/klayout.lyt" \
    -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
test -s "$OUT_DIR/6_final.gds"
