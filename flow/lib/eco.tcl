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
# Hold repair by threshold swap
# ----------------------------------------------------------------------------

# The three Vt flavours of a cell share one footprint and pin shapes, so a
# cell on a failing hold path, its launching scan flop included, is slowed
# by swapping LVT for RVT in place, and no wire changes. Inserting buffers and routing them again
# crashed the router on this database (checkConnectivity, then a
# segmentation fault), so the ECO keeps to swaps.
proc swap_candidates {} {
    set db [ord::get_db]
    set found {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set instance [$pin instance]
            if {$instance eq "NULL" || [get_full_name $instance] eq ""} continue
            set inst [sta::sta_to_db_inst $instance]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|ICG|fakeram|dde_lane)} $master]} continue
            if {[string match clk* [$inst getName]]} continue
            if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
            set slower [$db findMaster ${base}_ASAP7_75t_R]
            if {$slower ne "NULL"} {
                dict set found [$inst getName] [list $inst $slower]
            }
        }
    }
    return $found
}

set swapped 0
for {set round 1} {$round <= 5 && ($func_hold < 0 || $flow_hold < 0)} {incr round} {
    set candidates [swap_candidates]
    if {![dict size $candidates]} break
    dict for {name entry} $candidates {
        lassign $entry inst master
        $inst swapMaster $master
        incr swapped
    }
    lassign [slacks] func_setup func_hold flow_setup flow_hold
    utl::info FLW 51 [format "Round %d, %d cells to RVT: func setup %.1f hold %.1f, flow setup %.1f hold %.1f ps." \
        $round [dict size $candidates] $func_setup $func_hold $flow_setup $flow_hold]
}
utl::info FLW 52 "ECO swapped $swapped cells to RVT."

write_stage 5_3_eco
