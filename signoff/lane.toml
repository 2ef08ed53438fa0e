# ============================================================================
# lane.toml : sign-off configuration of the lane partition
# ============================================================================
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
odb   = "build/lane/6_final.odb"
gds   = "build/lane/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]
