# ============================================================================
# top_shift.sdc : top-level constraints in scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

set period       10000
set port_share   [expr {0.40 * $period}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan_en at 1, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on for the whole shift.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its derate is doubled: on its delays,
# and on its setup and hold checks in the pessimistic direction of each (a
# hold check is an early check, so its factor is above 1).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# APB crossing
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift, and each chain has one clock. Paths
# between them exist only through the handshake, bounded as in function.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

set core         [at_mean_arrival clk]
set apb          [at_mean_arrival pclk]

# Resets
set_input_delay  {*}$core -max 0 [get_ports rst_n]
set_input_delay  {*}$core -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously and reaches only the clear pins of its
# synchronizer. Its path is bounded to one core period instead of a budget.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# Removal at the synchronizer is covered by its two stages.
set_false_path -hold -from [get_ports rst_n]

set_input_delay  {*}$apb -max 0 [get_ports presetn]
set_input_delay  {*}$apb -min 0 [get_ports presetn]
# presetn is bounded like rst_n, in the pclk domain.
set_max_delay 1250 -ignore_clock_latency -from [get_ports presetn]
# Removal at the synchronizer is covered by its two stages.
set_false_path -hold -from [get_ports presetn]

# Core clock domain ports, chains 0 to 8
set core_in      [get_ports {tap_* cand_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
                             scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_out     [get_ports {cand_valid cand_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core -max $port_share $core_in
set_input_delay  {*}$core -min 0           $core_in
set_output_delay {*}$core -max $port_share $core_out
set_output_delay {*}$core -min 0           $core_out

# APB domain ports, chain 9
set apb_in       [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[9]}]
set apb_out      [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[9]}]
set_input_delay  {*}$apb  -max $port_share $apb_in
set_input_delay  {*}$apb  -min 0           $apb_in
set_output_delay {*}$apb  -max $port_share $apb_out
set_output_delay {*}$apb  -min 0           $apb_out
