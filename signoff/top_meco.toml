# ============================================================================
# top_meco.toml : sign-off configuration of the top after the metal-only change
# ============================================================================
# The top is not rebuilt. Its routed database is signed again with the views
# of the changed lane, whose outline and pins are the frozen lane's.
include = ["signoff/top_meco.limits.toml", "signoff/top_bumps.toml"]
design  = "build/meco/src/designs/top_meco.json"

[files]
synth = "build/flow/top/1_synth.v"
odb   = "build/flow/top/6_final.odb"
# The frozen top's DEF streamed with the changed lane's layout
gds   = "build/handoff/meco/top/dde_top.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["build/meco/src/rtl/sim/fakeram_256x64.v"]

# Changed lane partition, by the views that its layout stage writes
[[macro]]
name = "dde_lane"
lef  = "build/meco/flow/lane/dde_lane.lef"
gds  = "build/meco/flow/lane/6_final.gds"
lib  = { slow = "build/meco/flow/lane/dde_lane_slow.lib", typical = "build/meco/flow/lane/dde_lane_typical.lib", fast = "build/meco/flow/lane/dde_lane_fast.lib" }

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

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the byte offset within a word is not decoded"
# Clock-domain crossings of the APB bank (interface, resets and APB sections)
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.acknowledge", "u_apb_regs.refusal", "u_apb_regs.u_apb_port.request", "core_rst_n"]
reason = "four-phase handshake: the request level enters clk, acknowledge and refusal return to pclk, and the core reset's state enters pclk, each through a two-flop dde_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "presetn is asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_apb_port.command_write", "u_apb_regs.u_apb_port.command_data", "u_apb_regs.u_apb_port.command_addr"]
to     = ["u_apb_regs.access_write", "u_apb_regs.access_data", "u_apb_regs.access_addr"]
reason = "the command is held in pclk from before the request is raised until its acknowledge returns, and clk captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.response_error", "u_apb_regs.response_data"]
to     = ["u_apb_regs.u_apb_port.pslverr", "u_apb_regs.u_apb_port.prdata"]
reason = "the response is held in clk from before acknowledge or refusal is raised until the request falls, and pclk captures it on the synchronized acknowledge or refusal"

# ----------------------------------------------------------------------------
# Frozen top
# ----------------------------------------------------------------------------

# The top's netlist and logic are those of its frozen build.
[frozen]
start = "build/flow/top/6_final.v"
keep  = ["ports", "netlist", "logic"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
