# ============================================================================
# cts.tcl : clock tree, SRAM clock pins, setup and hold repair
# ============================================================================

source flow/lib/setup.tcl

read_db $out_dir/3_place.odb
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, which clocks
# them well ahead of the registers. Their pins are taken off the clock net
# here and hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm clk]
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}
utl::info FLW 20 "Took [llength $sram_pins] SRAM clock pins off the tree."

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

source flow/$level/clock.tcl

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Follows a leaf net up through buffers and inverters, and gives the number
# of inverters, or -1 where a clock gate or anything else lies on the way.
proc ungated_leaf_inversions {net root} {
    set inversions 0
    while {$net ne $root} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return -1
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return -1
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return -1
        }
    }
    return $inversions
}

# Each SRAM takes the ungated leaf net whose driver lies nearest its pin.
proc hang_sram_pins {sram_pins} {
    set block [ord::get_db_block]
    foreach entry $sram_pins {
        lassign $entry iterm root
        set leaves {}
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
            dict set leaves [$net getName] $net
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best ""
        set best_distance 0
        dict for {name net} $leaves {
            if {[ungated_leaf_inversions $net $root] != 0} continue
            foreach load [$net getITerms] {
                if {![$load isOutputSignal]} continue
                set box [[$load getInst] getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 21 "No ungated leaf of the register tree for [[$iterm getInst] getName]."
        }
        $iterm connect $best
        utl::info FLW 22 "[[$iterm getInst] getName] clocked from [$best getName]."
    }
}

hang_sram_pins $sram_pins

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The constraints are read again so that the port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_clock_skew > $out_dir/4_cts_skew.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    > $out_dir/4_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} \
    >> $out_dir/4_cts_paths.txt
record_timing cts
write_stage 4_cts
