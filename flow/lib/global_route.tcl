# ============================================================================
# global_route.tcl : global route with repair on routed parasitics
# ============================================================================

source flow/lib/setup.tcl

# Gives each scan input whose hold slack lies under the margin (ps) a delay
# buffer of its own, beside the pin, and repeats while any is left. Only the
# scan input is behind the buffer, so no functional path slows.
proc pad_scan_inputs {margin} {
    set buffer_master BUFx2_ASAP7_75t_R
    for {set round 1} {$round <= 3} {incr round} {
        set pins {}
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"] {
            if {[get_property $pin slack_min] < $margin} {
                lappend pins $pin
            }
        }
        utl::info FLW 61 "Scan-input round $round: [llength $pins] inputs under $margin ps of hold slack."
        if {![llength $pins]} {
            return
        }
        set index 0
        foreach pin $pins {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            lassign [[$inst findITerm SI] getAvgXY] found x y
            insert_buffer -buffer_cell $buffer_master -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name scanhold_${round}_$index -net_name scanhold_net_${round}_$index
            incr index
        }
        detailed_placement
        estimate_parasitics -global_routing
    }
    utl::warn FLW 62 "Scan inputs remain under $margin ps of hold slack after three rounds."
}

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
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
if {$scan_hold_margin > 0} {
    pad_scan_inputs $scan_hold_margin
}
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
