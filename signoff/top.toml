# ============================================================================
# top.toml : sign-off configuration of the engine's top level
# ============================================================================
include = ["signoff/top.limits.toml", "signoff/top_bumps.toml"]
design = "designs/top.json"

[files]
synth = "build/flow/top/1_synth.v"
odb   = "build/flow/top/6_final.odb"
gds   = "build/flow/top/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.v"]

# Lane partition, by the views that its own flow writes
[[macro]]
name = "dde_lane"
lef  = "build/flow/lane/dde_lane.lef"
gds  = "build/flow/lane/6_final.gds"
lib  = { slow = "build/flow/lane/dde_lane_slow.lib", typical = "build/flow/lane/dde_lane_typical.lib", fast = "build/flow/lane/dde_lane_fast.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top_shift.sdc"]

[[mutants.keep]]
module = "dde_clock_gate"
reason = "its latch must open on the low phase of the clock as written, which a netlist read back without that order does not keep"

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by a scan flop after synthesis and stitches the chains after placement"
