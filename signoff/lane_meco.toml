# ============================================================================
# lane_meco.toml : sign-off configuration of the lane after the metal-only change
# ============================================================================
include = ["signoff/lane_meco.limits.toml"]
design  = "build/meco/src/designs/lane_meco.json"

# Folder of the late change's routed lane that the change is made on
[vars]
base = "build/eco/flow/lane"

# The patched synthesis stands for equivalence, the changed database for layout
[files]
synth = "build/meco/flow/lane/1_synth.v"
odb   = "build/meco/flow/lane/6_final.odb"
gds   = "build/meco/flow/lane/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["build/meco/src/rtl/sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

# Lane port budgets as for the frozen lane: 40% of the period on the lane's
# side of every port path, 60% outside it
[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 40.0

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by a scan flop after synthesis and stitches the chains after placement"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane's clock gates take their test enable from scan_en, so test_mode reaches the lane for a uniform test interface and is read nowhere inside it"

# ----------------------------------------------------------------------------
# Late change's lane
# ----------------------------------------------------------------------------

# The layers whose wires, vias and fill must stand. The change routes its
# 74 nets again with guides on M2 to M4 (flow/lane/meco.tcl closes M5 and
# M6 to its global route; scripts/eco_wires.py lists the layers changed),
# but the detailed router leaves the guides for short jogs on M5 between
# two M4 tracks (5 nets on L11e), so only V5 and M6 stand.
[frozen]
start  = "$base/6_final.odb"
layers = ["V5", "M6"]
reason = "a metal-only change on the late change's routed lane, in which spare cells are connected and wires changed while every cell keeps its place"

# ----------------------------------------------------------------------------
# Mutants of the changed comparison
# ----------------------------------------------------------------------------

# The mutant draw picks expressions by their text and draws none in the
# changed comparison. These faults are the mutants that the draw makes of a
# comparison, its result inverted and stuck at 0 and at 1, and the strict
# comparison of release 1.0. tests/faults/meco_compare.sh plants each in
# the changed copy of the RTL, and the bench must fail on it.
[[fault]]
name  = "meco_compare_inverted"
build = "bash tests/faults/meco_compare.sh inverted"
fails = "bench"

[[fault]]
name  = "meco_compare_stuck0"
build = "bash tests/faults/meco_compare.sh stuck0"
fails = "bench"

[[fault]]
name  = "meco_compare_stuck1"
build = "bash tests/faults/meco_compare.sh stuck1"
fails = "bench"

[[fault]]
name  = "meco_compare_strict"
build = "bash tests/faults/meco_compare.sh strict"
fails = "bench"
