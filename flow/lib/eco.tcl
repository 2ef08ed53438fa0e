# ============================================================================
# eco.tcl : timing repair on the routed and extracted database
# ============================================================================

source flow/lib/setup.tcl

read_db $out_dir/$final_source.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
proc extract {} {
    global platform_dir corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::out_dir/5_3_eco_check.spef
    foreach corner $corners {
        read_spef -corner $corner $::out_dir/5_3_eco_check.spef
    }
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, in ps, with the test
# ports held as in the functional mode and left free as in the flow.
proc slacks {} {
    set result {}
    foreach mode {func flow} {
        if {$mode eq "func"} {
            set_case_analysis 0 [get_ports {scan_en test_mode}]
        }
        lappend result [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    return $result
}

extract
lassign [slacks] func_setup func_hold flow_setup flow_hold
utl::info FLW 50 [format "Routed: func setup %.1f hold %.1f, flow setup %.1f hold %.1f ps." \
    $func_setup $func_hold $flow_setup $flow_hold]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells move only where repair adds or resizes them. Each net whose pins
# changed loses its wires and is routed again.
if {$func_setup < 0 || $func_hold < 0 || $flow_hold < 0} {
    remove_fillers
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin 2 -allow_setup_violations
    repair_timing -setup -setup_margin 0
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [$inst getMaster]} continue
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    utl::info FLW 51 "ECO changed or added $changed cells."
    global_route -end_incremental
    detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
    extract
    lassign [slacks] func_setup func_hold flow_setup flow_hold
    utl::info FLW 52 [format "After ECO: func setup %.1f hold %.1f, flow setup %.1f hold %.1f ps." \
        $func_setup $func_hold $flow_setup $flow_hold]
}

write_stage 5_3_eco
