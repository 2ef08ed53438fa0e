# ============================================================================
# cts.tcl : clock tree, SRAM clock pins, setup and hold repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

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

hold_spare_cells 1

# ----------------------------------------------------------------------------
# Root buffer at the clock port
# ----------------------------------------------------------------------------

if {[info exists clock_root_buffer]} {
    set port_net [[$block findBTerm clk] getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set master [[ord::get_db] findMaster $clock_root_buffer]
    set root [odb::dbInst_create $block $master clkbuf_root]
    set root_net [odb::dbNet_create $block clknet_root]
    $root_net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    set pin_box [[$block findBTerm clk] getBBox]
    set core [$block getCoreArea]
    $root setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}] [$core yMin]
    $root setPlacementStatus PLACED
    utl::info FLW 24 "Root buffer clkbuf_root drives [llength $loads] clock pins."
}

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

# Each SRAM gets a clock buffer of its own beside its clock pin. It is fed
# from the net above the ungated leaf whose driver lies nearest the pin, so
# it stands at that leaf's level of the tree, and the wire to the pin is
# short. Hung on the leaf itself, two SRAMs 30 um away slowed that leaf's
# edges to 74 ps at its registers (run L5).
proc hang_sram_pins {sram_pins} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        dict set leaves [$net getName] $net
    }
    set index 0
    foreach entry $sram_pins {
        lassign $entry iterm root
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best ""
        set best_driver ""
        set best_distance 0
        dict for {name net} $leaves {
            if {[ungated_leaf_inversions $net $root] != 0} continue
            foreach load [$net getITerms] {
                if {![$load isOutputSignal]} continue
                set box [[$load getInst] getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_driver [$load getInst]
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 21 "No ungated leaf of the register tree for [[$iterm getInst] getName]."
        }
        set master [$best_driver getMaster]
        set input [$best_driver findITerm A]
        if {![string match BUF* [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
            utl::error FLW 23 "The leaf driver [$best_driver getName] is no buffer with a driven input."
        }
        set name clkbuf_sram_$index
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block clknet_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {int($pin_x) - [$master getWidth]}] [expr {int($pin_y)}]
        $buffer setPlacementStatus PLACED
        utl::info FLW 22 "[[$iterm getInst] getName] clocked by $name from [[$input getNet] getName], beside [$best getName]."
        incr index
    }
}

hang_sram_pins $sram_pins

# ----------------------------------------------------------------------------
# Scan chains on the built tree
# ----------------------------------------------------------------------------

if {[info exists chain_order] && $chain_order eq "leaf"} {
    set chains [stitch_scan_chains $scan_chains $sync_first_stage $leaf_column 1]
    # The listing of global placement is replaced, since the chains' ends moved.
    set listing [open $out_dir/scan_chains.txt w]
    foreach chain $chains {
        puts $listing [format "chain %-2s clock %-5s flops %6d  first %s  last %s" {*}$chain]
    }
    close $listing
}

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

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

if {[info exists scan_enable_fanout]} {
    lassign [check_scan_enable_tree {*}$scan_enable_fanout] count faults
    if {[llength $faults]} {
        utl::error FLW 9 "Scan enable tree of $count buffers left the plan: [join $faults {; }]."
    }
    utl::info FLW 10 "Scan enable tree: $count buffers, every fanout within the plan."
}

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
