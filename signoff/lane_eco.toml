# ============================================================================
# lane_eco.toml : sign-off configuration of the lane after the late change
# ============================================================================
# The second file is written by the ECO stage: it lists the frozen cells
# that the ECO removed, which the frozen placement check must allow.
include = ["signoff/lane_eco.limits.toml", "build/eco/flow/lane/frozen_except.toml"]
design  = "build/eco/src/designs/lane_eco.json"

# Folder of the frozen lane that the ECO was built on (make's ECO_FROZEN)
[vars]
frozen = "build/flow/lane"

# The patched synthesis stands for equivalence, the ECO database for layout
[files]
synth = "build/eco/flow/lane/1_synth.v"
odb   = "build/eco/flow/lane/6_final.odb"
gds   = "build/eco/flow/lane/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/rtl/sim/fakeram_256x64.v"]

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
# Frozen lane
# ----------------------------------------------------------------------------

# The ECO keeps every frozen cell in place, and the ports, pins and outline.
[frozen]
start = "$frozen/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# At most 3% of the frozen lane's instances added, removed or resized (the
# specification's ECO limit). The frozen lane L10 holds 47,091 instances,
# spare cells in, fillers and taps left out (scripts/eco_share.tcl), so each
# count may reach 1,412. A rebuilt frozen lane needs these figures again,
# while the share below follows the run.
[[goal]]
figure = "cells_added"
max    = 1412

[[goal]]
figure = "cells_removed"
max    = 1412

[[goal]]
figure = "cells_resized"
max    = 1412

# The same limit on the sum, against the frozen count that this run sees: the
# placed cells less those added, plus those removed and the five SRAMs.
[[goal]]
figure = "eco_share_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed + 5)"
max    = 3.0
