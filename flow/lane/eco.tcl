# ============================================================================
# eco.tcl : late change on the routed frozen lane
# ============================================================================

# The patched synthesis is compared with the frozen database, register by
# register, and the registers whose data differ get the patched fan-in
# logic. Every cell of the frozen lane stays where it is: the new cells go
# into free sites, and their nets are routed first (see the route below).

source flow/lib/setup.tcl
source flow/lib/eco_route.tcl

set frozen_db $::env(ECO_FROZEN_DB)
read_db $frozen_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_physical {inst} {
    expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}
}

proc report_slacks {label} {
    set figures {}
    foreach mode {func flow} {
        if {$mode eq "func"} {
            set_case_analysis 0 [get_ports {scan_en test_mode}]
        }
        lappend figures [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    utl::info FLW 80 [format "%s: func setup %.1f hold %.1f, flow setup %.1f hold %.1f ps." $label {*}$figures]
}

# Worst setup and hold slack at the inputs of the new and rewired cells, the
# paths that the patch touched, with the test ports held as in func.
proc report_touched {label} {
    global new_cells rewired
    set pins {}
    foreach inst [lsort -unique [concat $new_cells $rewired]] {
        set cell [get_cells [$inst getName]]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ni {CLK clk}} {
                lappend pins $pin
            }
        }
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    utl::info FLW 92 [format "%s, %d touched pins: func setup %.1f hold %.1f ps." $label [llength $pins] $setup $hold]
}

# ----------------------------------------------------------------------------
# Frozen netlist and patched synthesis
# ----------------------------------------------------------------------------

set dump [open $out_dir/eco_frozen.txt w]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $dump [join [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] \t]
}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    lassign [$inst getLocation] x y
    set fields [list inst [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        lappend fields [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
    }
    puts $dump [join $fields \t]
}
close $dump

set libraries [kit_liberty slow]
set env(TMPDIR) /tmp
exec yosys -q -l $out_dir/logs/eco_synth_json.log \
    -p "read_liberty -lib $libraries; read_verilog $out_dir/1_synth.v; hierarchy -top $design; write_json $out_dir/eco_synth.json"
exec python3 scripts/eco_patch.py --frozen $out_dir/eco_frozen.txt --patched $out_dir/eco_synth.json \
    --top $design --liberty {*}$libraries --patch $out_dir/eco_patch.tcl --report $out_dir/eco_patch.txt \
    >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Fillers come out so that the new cells find free sites, and the global
# router records every change from here on.
remove_fillers
global_route -start_incremental

set start_cells {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

set touched {}
set new_cells {}
set rewired {}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 81 "The patch names net $name, which does not exist."
    }
    return $net
}

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name x y pins} {
    global dbu new_cells touched
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 82 "The patch asks for $master_name, which no library holds."
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 83 "Cannot create $name: the name is taken."
    }
    foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched $net_name 1
    }
    if {$x ne ""} {
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    lappend new_cells $inst
}

proc eco_connect {inst_name pin net_name} {
    global touched rewired
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 84 "The patch names cell $inst_name, which does not exist."
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect [find_net $net_name]
    dict set touched $net_name 1
    lappend rewired $inst
}

source $out_dir/eco_patch.tcl
utl::info FLW 85 "Patch: [llength $new_cells] cells added."

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# A cell whose outputs drive nothing is removed, and so in turn are the
# cells that fed only it. Registers, clock gates, macros and spare cells
# stay.
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set removed {}
set work [dict keys $touched]
while {[llength $work]} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [load_count $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDFH|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set live 0
        set inputs {}
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {[$other isOutputSignal] && [load_count $other_net]} {
                set live 1
            } elseif {[$other isInputSignal]} {
                lappend inputs [$other_net getName]
            }
        }
        if {$live} continue
        if {[lsearch -exact $new_cells $inst] >= 0} {
            set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
        } else {
            lappend removed [$inst getName]
        }
        odb::dbInst_destroy $inst
        foreach name $inputs {
            dict set touched $name 1
            lappend work $name
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
utl::info FLW 86 "Dead logic: [llength $removed] cells removed."

# Sign-off counts a removed cell as a placement change, so the frozen check
# of the ECO configuration takes this list of them.
set listing [open $out_dir/frozen_except.toml w]
puts $listing "# Generated by flow/lane/eco.tcl: frozen lane cells that the ECO removed"
puts $listing "\[frozen\]"
puts $listing "reason = \"dead logic swept by the ECO: the old fan-in of the registers whose data the patch changed\""
puts $listing "except = \["
foreach name $removed {
    puts $listing "    \"[string map {\\ {}} $name]\","
}
puts $listing "\]"
close $listing

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Every cell of the frozen lane is locked, so that legalization moves only
# the new cells into free sites.
proc lock_start_cells {} {
    global start_cells
    set block [ord::get_db_block]
    dict for {name status} $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc free_start_cells {} {
    global start_cells
    set block [ord::get_db_block]
    dict for {name status} $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

# A new cell keeps one site free on each side, so that the frozen cells
# beside it keep the pin access that their routed wires use.
lock_start_cells
if {[llength $new_cells]} {
    set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        $inst setLocation [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}] \
            [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_slacks "Patched"
report_touched "Patched"

# ----------------------------------------------------------------------------
# Timing of the touched paths
# ----------------------------------------------------------------------------

# Repair may change only the nets that the patch touched: every other net
# is held with dont_touch. Cells of the frozen lane keep their size, since
# they are locked in place and a wider cell would overlap a neighbour.
proc hold_untouched {hold} {
    global touched
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [string match spare_* [$net getName]]} continue
        if {![dict exists $touched [$net getName]]} {
            $net setDoNotTouch $hold
        }
    }
}

proc keep_start_sizes {} {
    global start_masters
    set block [ord::get_db_block]
    set kept 0
    dict for {name master} $start_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} continue
        set original [[ord::get_db] findMaster $master]
        if {[$original getWidth] != [[$inst getMaster] getWidth]} {
            $inst swapMaster $original
            incr kept
        }
    }
    utl::info FLW 91 "Resized frozen cells set back to their width: $kept."
}

set start_masters {}
set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_masters [$inst getName] [[$inst getMaster] getName]
    }
}

report_checks -path_delay min -group_path_count 20 -format end > $out_dir/eco_patched_paths.txt
report_checks -path_delay max -group_path_count 20 -format end >> $out_dir/eco_patched_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} >> $out_dir/eco_patched_paths.txt

hold_untouched 1
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
keep_start_sizes

# Scan inputs of new flops get the same hold padding as the frozen lane's.
set padded 0
foreach inst $new_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == SI"]
    if {[get_property $pin slack_min] < $scan_hold_margin} {
        lassign [[$inst findITerm SI] getAvgXY] found x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_scanhold_$padded -net_name eco_scanhold_net_$padded
        incr padded
    }
}
utl::info FLW 87 "Scan inputs of new flops padded: $padded."

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion_repair.rpt
hold_untouched 0
estimate_parasitics -global_routing
report_slacks "Repaired"
report_touched "Repaired"

foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}

# Nets with a non-default rule lose their wires too. The router tapers their
# pin segments to the default rule when it routes them, but holds the same
# segments, read back from the database, to the rule's double spacing: on
# L9's routed database alone it reported 29 such violations on the tree's
# upper nets, which no round cleared (L9e). Trees built since L10 carry no
# rule, and the loop finds nothing.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
utl::info FLW 88 "Wires removed from $rerouted touched and non-default-rule nets, [dict size $touched] touched nets to route."

lassign [route_eco_nets $out_dir/eco_route_drc.rpt $out_dir/logs/eco_maze.log] round violations nets
if {$violations} {
    utl::warn FLW 96 "The route leaves $violations violations, for the DRC deck to judge."
}
check_antennas -report_file $out_dir/eco_antennas.rpt

# ----------------------------------------------------------------------------
# Fill and scan listing
# ----------------------------------------------------------------------------

set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
free_start_cells
check_placement -verbose

# Each chain is traced from its scan input through the flops' SI pins.
proc next_scan_flop {net} {
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|HB\d)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                lappend front [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
set listing [open $out_dir/scan_chains.txt w]
foreach chain $scan_chains {
    lassign $chain index clock scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    while 1 {
        set found [next_scan_flop $net]
        if {[lindex $found 0] ne "flop"} break
        set flop [lindex $found 1]
        if {[llength $flops] > $flop_count} {
            utl::error FLW 89 "Scan chain $index runs in a loop."
        }
        lappend flops [$flop getName]
        set net [[$flop findITerm QN] getNet]
    }
    if {$found ne [list port $scan_out]} {
        utl::error FLW 90 "Scan chain $index ends at '$found', not at $scan_out."
    }
    puts $listing [format "chain %-2s clock %-5s flops %6d  first %s  last %s" \
        $index $clock [llength $flops] [lindex $flops 0] [lindex $flops end]]
}
close $listing

# The routed ECO lane takes the frozen flow's threshold swaps next
# (flow/lib/eco.tcl), as the frozen lane did after its route.
write_stage 5_route
