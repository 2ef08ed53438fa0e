# ============================================================================
# lane_func.sdc : lane constraints in functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set period       1250
set lane_share   0.40

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off and the chains are idle in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test controls at 0.
set_case_analysis 0 [get_ports test_mode]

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
# The load and transition at the outputs are the top's: its worst extracted
# load on a lane output was 36.4 fF at the slow corner and 36.5 fF at the
# fast one (cand_data, run T8), and a 5 fF budget left one top pin 6 ps over
# the slew limit behind a lane output.
set_load 40 [all_outputs]
set_max_transition 150 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is registered inside the lane, which keeps 40% of the period.
# The rest belongs to the top and counts from the mean clock arrival.
set outside      [at_mean_arrival clk]
set top_share    [expr {(1.0 - $lane_share) * $period}]

# Reset and pixel stream
set stream_in    [get_ports {rst_n pix_* seq_*}]
set_input_delay  {*}$outside -max $top_share $stream_in
set_input_delay  {*}$outside -min 0          $stream_in

# Registration sums and shift
set_input_delay  {*}$outside -max $top_share [get_ports reg_shift_*]
set_input_delay  {*}$outside -min 0          [get_ports reg_shift_*]
set_output_delay {*}$outside -max $top_share [get_ports {reg_valid reg_g*}]
set_output_delay {*}$outside -min 0          [get_ports {reg_valid reg_g*}]

# Candidates
set_input_delay  {*}$outside -max $top_share [get_ports cand_ready]
set_input_delay  {*}$outside -min 0          [get_ports cand_ready]
set_output_delay {*}$outside -max $top_share [get_ports {cand_valid cand_data*}]
set_output_delay {*}$outside -min 0          [get_ports {cand_valid cand_data*}]

# Configuration, flat-field table and status
set control_in   [get_ports {cfg_* ff_* stat_clear}]
set_input_delay  {*}$outside -max $top_share $control_in
set_input_delay  {*}$outside -min 0          $control_in
set_output_delay {*}$outside -max $top_share [get_ports stat_saturated*]
set_output_delay {*}$outside -min 0          [get_ports stat_saturated*]

# Test
set test_in      [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max $top_share $test_in
set_input_delay  {*}$outside -min 0          $test_in
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0          [get_ports scan_out*]
