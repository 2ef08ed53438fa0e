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

# The layers whose wires, vias and fill must stand. The change routed its
# 74 nets again on M1 to M5 and V1 to V4 (scripts/eco_wires.py on L10m), so
# M6 and V5 are the lane's layers that it leaves as they are.
[frozen]
start  = "$base/6_final.odb"
layers = ["M6", "V5"]
reason = "a metal-only change on the late change's routed lane, in which spare cells are connected and wires changed while every cell keeps its place"
