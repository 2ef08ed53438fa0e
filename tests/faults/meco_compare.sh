#!/usr/bin/env bash
# ============================================================================
# meco_compare.sh : deliberate test bug in the changed comparison
# ============================================================================
# Plants one mutant of the comparison that the metal-only change alters
# (specification, section 12) in the changed copy of the RTL, for a
# [[fault]] of signoff/lane_meco.toml: the result inverted, stuck at 0 or
# at 1, as the mutant draw makes them of a comparison, or the strict
# comparison of release 1.0. The bench must fail on each. Paths are
# relative, so that the fault lands in sign-off's copy of the project.
set -euo pipefail

file=build/meco/src/rtl/dde_matched_filter.v
changed='(left_score >= test_threshold)'

case ${1:-} in
    inverted) mutant='(!(left_score >= test_threshold))' ;;
    stuck0)   mutant="(1'b0)" ;;
    stuck1)   mutant="(1'b1)" ;;
    strict)   mutant='(left_score > test_threshold)' ;;
    *) echo "meco_compare.sh: give inverted, stuck0, stuck1 or strict" >&2; exit 2 ;;
esac

count=$(grep -cF "$changed" "$file" || true)
if [ "$count" != 1 ]; then
    echo "meco_compare.sh: $file holds the changed comparison $count times, not once" >&2
    exit 1
fi
python3 - "$file" "$changed" "$mutant" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new))
PY
grep -nF "$mutant" "$file"
