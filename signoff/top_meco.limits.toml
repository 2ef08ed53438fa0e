# Engine top level after the metal-only change: the top's limits
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0  # assumed per SRAM

[timing]
max_delay_ns = 1.25            # crossings and asynchronous inputs, one core period

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Sensor taps
[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

# Candidate stream
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Clocks, resets, test ports, and every port in shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one tile per 1,024 cycles in each lane
[[goal]]
figure = "bench_cycles_per_tile"
max = 1024

# Outline at RTL freeze: 1.6:1 around four lanes and the spine
[[goal]]
figure = "die_area_um2"
min = 99363
max = 99364
