# ============================================================================
# global_route.tcl : global route with repair on routed parasitics
# ============================================================================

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
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
# At the top, routing only the repaired nets again can end in overflow
# that a full route of the same placement does not have (GRT-0116), so the
# whole design is routed again then.
if {[catch {global_route -end_incremental -congestion_report_file $out_dir/5_1_grt_congestion_repair.rpt} message]} {
    utl::warn FLW 60 "Incremental global route failed ($message), routing every net again."
    global_route -congestion_iterations 100 -congestion_report_file $out_dir/5_1_grt_congestion_full.rpt \
        -verbose
}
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
