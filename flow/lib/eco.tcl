# ============================================================================
# eco.tcl : threshold swaps on the routed database
# ============================================================================

# The three Vt flavours of a cell share one footprint and pin shapes, so a
# cell can change flavour on the routed database without a wire changing.
# Inserting buffers and routing them again crashed the router on this
# database (checkConnectivity, then a segmentation fault), so the ECO keeps
# to swaps. Extraction drops the router's patches from the database, so
# one session extracts and chooses the swaps, and a second applies them to
# the routed database as it was.

source flow/lib/setup.tcl

read_db $out_dir/$final_source.odb
set swap_file $out_dir/5_3_eco_swaps.txt

if {$::env(ECO_STEP) eq "apply"} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set source [open $swap_file]
    set count 0
    foreach line [split [read $source] \n] {
        if {$line eq ""} continue
        lassign $line name master_name
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            utl::error FLW 53 "Swap list names $name or $master_name, which does not exist."
        }
        $inst swapMaster $master
        incr count
    }
    close $source
    utl::info FLW 54 "Applied $count swaps."
    write_stage 5_3_eco
    exit
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco_check.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/5_3_eco_check.spef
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

lassign [slacks] func_setup func_hold flow_setup flow_hold
utl::info FLW 50 [format "Routed: func setup %.1f hold %.1f, flow setup %.1f hold %.1f ps." \
    $func_setup $func_hold $flow_setup $flow_hold]

set swaps {}
proc swap {inst flavour} {
    global swaps
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base]} {
        return 0
    }
    set target [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
    if {$target eq "NULL" || $target eq [$inst getMaster]} {
        return 0
    }
    $inst swapMaster $target
    dict set swaps [$inst getName] [$target getName]
    return 1
}

# ----------------------------------------------------------------------------
# Hold: slower cells on failing paths
# ----------------------------------------------------------------------------

# A cell on a failing hold path, its launching scan flop included, goes
# from LVT to RVT.
for {set round 1} {$round <= 5 && ($func_hold < 0 || $flow_hold < 0)} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set instance [$pin instance]
            if {$instance eq "NULL" || [get_full_name $instance] eq ""} continue
            set inst [sta::sta_to_db_inst $instance]
            if {[regexp {^(DFF|ICG|fakeram|dde_lane)} [[$inst getMaster] getName]]} continue
            if {[string match clk* [$inst getName]]} continue
            if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
                incr count [swap $inst R]
            }
        }
    }
    if {!$count} break
    lassign [slacks] func_setup func_hold flow_setup flow_hold
    utl::info FLW 51 [format "Hold round %d, %d cells to RVT: func setup %.1f hold %.1f, flow setup %.1f hold %.1f ps." \
        $round $count $func_setup $func_hold $flow_setup $flow_hold]
}

# ----------------------------------------------------------------------------
# Slew: faster drivers
# ----------------------------------------------------------------------------

# The driver of a net whose load pins see more than Liberty's transition
# limit, or more than 75 ps of clock slew at the slow corner (the typical
# corner's 60 ps limit there), goes one flavour faster.
set_max_transition -clock_path 75 [all_clocks]
for {set round 1} {$round <= 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach {match pin_name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
        set pin [get_pins $pin_name]
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set count 0
    foreach name [dict keys $drivers] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_R $master]} {
            incr count [swap $inst L]
        } elseif {[string match *_ASAP7_75t_L $master]} {
            incr count [swap $inst SL]
        }
    }
    utl::info FLW 55 "Slew round $round: [dict size $drivers] drivers of violating pins, $count swapped."
    if {!$count} break
}

lassign [slacks] func_setup func_hold flow_setup flow_hold
utl::info FLW 52 [format "After swaps: func setup %.1f hold %.1f, flow setup %.1f hold %.1f ps, %d cells swapped." \
    $func_setup $func_hold $flow_setup $flow_hold [dict size $swaps]]

set listing [open $swap_file w]
dict for {name master} $swaps {
    puts $listing [list $name $master]
}
close $listing
