# Lane partition after the metal-only change: the lane's limits, and a base that does not change
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the planned 27,000

[limits]
ir_drop_pct = 1.0              # the lane's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0  # assumed per SRAM

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Outline at RTL freeze: 54% utilization at 2:1
[[goal]]
figure = "die_area_um2"
min = 19105
max = 19106

# A metal-only change: the cells, their places and the fill of the routed
# lane that it starts from stay as they are, and so do its ports, pins and
# outline. Only wires and vias change.
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
