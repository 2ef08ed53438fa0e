# ============================================================================
# global_route.tcl : global route with repair, routing every net again
# ============================================================================

# Repair in the global router's incremental mode ended in the router at
# both levels: at the top its incremental route of the repaired nets
# overflowed where a full route of the same placement did not (GRT-0116, run
# T7), and then repair_timing stopped inside it with an edge usage of 65535
# (GRT-0228, run T8), and the lane with output buffers of BUFx12f stopped
# the same way (GRT-0229, trial L8g). Here the repair reads the first full
# route's parasitics, and every net is routed again after it.

source flow/lib/setup.tcl

read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out_dir/5_1_grt_congestion.rpt \
    -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global-route parasitics, then every net routed again
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $out_dir/5_1_grt_congestion_repair.rpt \
    -verbose
global_connect
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_clock_skew > $out_dir/5_1_grt_skew.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    > $out_dir/5_1_grt_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} \
    >> $out_dir/5_1_grt_paths.txt
record_timing grt
write_stage 5_1_grt
