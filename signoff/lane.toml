# ============================================================================
# lane.toml : sign-off configuration of the lane partition
# ============================================================================
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/flow/lane/1_synth.v"
odb   = "build/flow/lane/6_final.odb"
gds   = "build/flow/lane/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

# Lane port budgets: the lane keeps 40% of the period on its side of every
# port path, so 60% lies outside it (doc/floorplan.rst)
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
