# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan plan
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
# CHECK_DB and CHECK_MODE replace the global placement and func.
set db_file $out_dir/3_1_gpl.odb
if {[info exists ::env(CHECK_DB)]} {
    set db_file $::env(CHECK_DB)
}
set mode func
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
}
set ::env(CORNERS) slow
source flow/lib/setup.tcl
source flow/lib/scan.tcl

if {![file exists $db_file]} {
    utl::error FLW 40 "No database $db_file."
}
read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# A chain may not end on the first stage of a dde_sync.
set sync_stage *_sync.stage1*
set targets {
    lane {
        utilization   {0.51 0.57}
        aspect        {1.98 2.02}
        keepout       2.0
        orientations  {R0 MY}
        top_layer     M6
        grid_layers   {M1 M2 M5 M6}
        supply_pins   M6
        chains        {{0 clk scan_in[0] scan_out[0]} {1 clk scan_in[1] scan_out[1]}}
    }
    top {
        aspect        {1.5 1.7}
        keepout       2.0
        orientations  {R0 MY MX R180}
        top_layer     M7
        grid_layers   {M1 M2 M5 M6 M7 M8 M9}
        supply_pins   M9
        chains        {{8 clk scan_in[8] scan_out[8]} {9 pclk scan_in[9] scan_out[9]}}
        lanes         {u_lane0 R0 u_lane1 MY u_lane2 MX u_lane3 R180}
        queues        {u_queue0 R0 u_queue1 MY}
        channel       12.0
        corner_pins   {clk rst_n}
        corner_reach  30.0
        west_pins     {tap_* scan_* test_mode}
        east_pins     {cand_* apb_* pclk presetn}
    }
}
set target [dict get $targets $level]

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
lassign [dict get $target aspect] low high
verdict aspect [expr {$aspect >= $low && $aspect <= $high}] \
    [format "%.3f in \[%s, %s\] (%.2f x %.2f um)" $aspect $low $high $core_width $core_height]

set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
if {[dict exists $target utilization]} {
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    lassign [dict get $target utilization] low high
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.3f in \[%s, %s\]" $utilization $low $high]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set orientations [dict get $target orientations]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni $orientations} {
        lappend bad "[$inst getName] turned [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        lappend bad "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macros [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "[llength $macros] legal, in $orientations"}]

# No row and no cell centre may lie inside a macro's keep-out.
set keepout [expr {int([dict get $target keepout] * $dbu)}]
set intrusions 0
foreach inst $macros {
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $keepout}]
    set yl [expr {[$box yMin] - $keepout}]
    set xh [expr {[$box xMax] + $keepout}]
    set yh [expr {[$box yMax] + $keepout}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] > $xl && [$rbox xMin] < $xh && [$rbox yMax] > $yl && [$rbox yMin] < $yh} {
            incr intrusions
        }
    }
}

# Cells are judged once their placement is legal; global placement lets
# them overlap keep-outs until legalization.
set legal [expr {![catch {check_placement} message]}]
if {$legal} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach macro $macros {
            set mbox [$macro getBBox]
            if {$x > [$mbox xMin] - $keepout && $x < [$mbox xMax] + $keepout &&
                $y > [$mbox yMin] - $keepout && $y < [$mbox yMax] + $keepout} {
                incr intrusions
            }
        }
    }
}
verdict keepouts [expr {$intrusions == 0}] \
    "$intrusions [expr {$legal ? {rows or cells} : {rows (cells not legal yet)}}] within [dict get $target keepout] um of a macro"

# ----------------------------------------------------------------------------
# Level arrangement
# ----------------------------------------------------------------------------

if {$level eq "lane"} {
    # One row on the north edge; each MY macro has its pins facing the R0
    # macro to its east across a channel.
    set row [lsort -integer -index 0 [lmap inst $macros {list [[$inst getBBox] xMin] $inst}]]
    # Flush with the core's north edge, to within the M4 pitch
    set north [lsort -unique [lmap inst $macros {[$inst getBBox] yMax}]]
    set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
    verdict macro_row [expr {[llength $north] == 1 && [$core yMax] - $north < $pitch}] \
        "top edges at [lmap y $north {um $y}] um, core top [um [$core yMax]] um"
    set unpaired {}
    foreach item $row {
        set inst [lindex $item 1]
        if {[$inst getOrient] ne "MY"} continue
        set next [lindex $row [expr {[lsearch -exact $row $item] + 1}] 1]
        if {$next eq "" || [$next getOrient] ne "R0"} {
            lappend unpaired [$inst getName]
        }
    }
    verdict pin_edges_face [expr {![llength $unpaired]}] \
        [expr {[llength $unpaired] ? "unpaired: $unpaired" : "every MY macro faces an R0 macro"}]

    # Every port on the south edge, in the east half.
    set stray {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {[$box yMin] != [$die yMin] || [$box xMin] < ([$die xMin] + [$die xMax]) / 2} {
            lappend stray [$bterm getName]
        }
    }
    verdict pin_sides [expr {![llength $stray]}] \
        [expr {[llength $stray] ? "[llength $stray] off the south edge's east half: [lrange $stray 0 4]" : "all ports on the south edge, east half"}]
} else {
    set bad {}
    foreach {name orientation} [dict get $target lanes] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getOrient] ne $orientation} {
            lappend bad $name
        }
    }
    foreach {name orientation} [dict get $target queues] {
        set found 0
        foreach macro $macros {
            if {[string match *$name* [$macro getName]]} {
                set found [expr {[$macro getOrient] eq $orientation}]
            }
        }
        if {!$found} {
            lappend bad $name
        }
    }
    verdict lane_orientation [expr {![llength $bad]}] \
        [expr {[llength $bad] ? "wrong or missing: $bad" : "lanes and queues as planned"}]

    # Plain channel between the two lanes of each row
    set widest 0.0
    foreach {west east} {u_lane0 u_lane1 u_lane2 u_lane3} {
        set gap [um [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]
        set widest [expr {max($widest, $gap)}]
    }
    set crowded 0
    foreach {west east} {u_lane0 u_lane1 u_lane2 u_lane3} {
        set xl [[[$block findInst $west] getBBox] xMax]
        set xh [[[$block findInst $east] getBBox] xMin]
        set yl [[[$block findInst $west] getBBox] yMin]
        set yh [[[$block findInst $west] getBBox] yMax]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
                incr crowded
            }
        }
    }
    verdict lane_channel [expr {$widest <= [dict get $target channel] && $crowded == 0}] \
        [format "%.2f um, at most %s, %d rows in the channels" $widest [dict get $target channel] $crowded]

    # Port edges
    set stray {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        foreach {side patterns} [list west [dict get $target west_pins] east [dict get $target east_pins]] {
            foreach pattern $patterns {
                if {![string match $pattern $name]} continue
                set edge [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
                set x [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
                if {$x != $edge} {
                    lappend stray $name
                }
            }
        }
        if {$name in [dict get $target corner_pins]} {
            set reach [expr {[dict get $target corner_reach] * $dbu}]
            if {[$box xMin] - [$die xMin] + [$box yMin] - [$die yMin] > $reach} {
                lappend stray $name
            }
        }
    }
    verdict pin_sides [expr {![llength $stray]}] \
        [expr {[llength $stray] ? "[llength $stray] misplaced: [lrange $stray 0 4]" : "taps and test west, candidates and APB east, clock and reset southwest"}]
}

# ----------------------------------------------------------------------------
# Layers and supplies
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set top_layer [dict get $target top_layer]
set highest [$block getMaxRoutingLayer]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
verdict routing_layers [expr {$highest > 0 && $highest <= $limit}] \
    "signals up to routing level $highest, limit $top_layer"

set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            # Via landing pads on the layers between straps do not count.
            if {[$box isVia] || max([$box getDX], [$box getDY]) < $dbu} continue
            lappend grid_layers [[$box getTechLayer] getName]
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
set extra {}
foreach layer $grid_layers {
    if {$layer ni [dict get $target grid_layers]} {
        lappend extra $layer
    }
}
verdict grid_layers [expr {[llength $grid_layers] && ![llength $extra]}] "grid on $grid_layers"

set pin_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend pin_layers none
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_layers [[$box getTechLayer] getName]
        }
    }
}
set pin_layers [lsort -unique $pin_layers]
verdict supply_pins [expr {$pin_layers eq [list [dict get $target supply_pins]]}] "supply pins on $pin_layers"

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        incr floating
        puts $message
    }
}
verdict supplies [expr {$floating == 0}] "$floating unconnected supply pins or grids"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is followed from its input port through SI pins and buffers to
# its output port.
proc follow_chain {scan_in scan_out} {
    global block
    set flops {}
    set net [[$block findBTerm $scan_in] getNet]
    set limit [llength [$block getInsts]]
    while {[llength $flops] <= $limit} {
        set next {}
        set reaches_port 0
        set frontier [list $net]
        while {[llength $frontier]} {
            set frontier [lassign $frontier current]
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $scan_out} {
                    set reaches_port 1
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next $inst
                } elseif {[string match BUF* $master] || [string match HB* $master]} {
                    lappend frontier [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $next] > 1} {
            return [list error "branches after [llength $flops] flops"]
        }
        if {![llength $next]} {
            return [list [expr {$reaches_port ? "ok" : "error"}] $flops]
        }
        lappend flops [lindex $next 0]
        set net [[lindex $next 0] findITerm QN]
        set net [$net getNet]
    }
    return [list error "loops"]
}

proc behind_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net get1stBTerm] eq "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# An endpoint whose register, or for SI whose chain predecessor, is behind
# a clock gate
proc gated_path {inst pin} {
    if {[behind_clock_gate $inst]} {
        return 1
    }
    if {$pin ne "SI"} {
        return 0
    }
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return [behind_clock_gate $driver]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[[$inst getMaster] isSequential]} {
            incr spare_flops
        }
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[string match DFFHQN* $master]} {
        incr plain_flops
    }
}
verdict scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, $plain_flops plain flops outside the reset synchronizers, $spare_flops spare flops off the chains"

set stitched 0
set problems {}
foreach chain [dict get $target chains] {
    lassign $chain index clock scan_in scan_out
    lassign [follow_chain $scan_in $scan_out] status flops
    if {$status ne "ok"} {
        lappend problems "chain $index: does not reach $scan_out"
        continue
    }
    incr stitched [llength $flops]
    set clocks [lsort -unique [lmap flop $flops {clock_port_of $flop}]]
    if {$clocks ne [list $clock]} {
        lappend problems "chain $index: clocks $clocks"
    }
    if {[string match $sync_stage [[lindex $flops end] getName]]} {
        lappend problems "chain $index: ends on [[lindex $flops end] getName]"
    }
    puts [format "      chain %-2s %-5s %6d flops" $index $clock [llength $flops]]
}
verdict scan_chains [expr {![llength $problems] && $stitched == $scan_flops}] \
    [expr {[llength $problems] ? [join $problems {; }] : "[llength [dict get $target chains]] chains, $stitched of $scan_flops flops, one clock each"}]

if {[info exists scan_enable_fanout]} {
    lassign [check_scan_enable_tree {*}$scan_enable_fanout] count faults
    verdict scan_enable [expr {$count > 0 && ![llength $faults]}] \
        [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 2] {; }]" : "$count buffers, fanout at most [join $scan_enable_fanout { and }]"}]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Unmatched names stop the read; check_setup must find nothing.
if {[catch {read_sdc_strict constraints/${level}_$mode.sdc} message]} {
    verdict "sdc_$mode" 0 $message
} else {
    verdict "sdc_$mode" 1 "every name matches"
    utl::teeStringBegin
    check_setup -verbose
    set findings [split [string trim [utl::teeStringEnd]] \n]

    # With scan_en held at 1, OpenSTA passes no clock edge through an ICG,
    # so in shift the registers behind clock gates have no clock here.
    # Sign-off times them; every other finding fails.
    set by_name {}
    foreach inst [$block getInsts] {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
    set gated 0
    set remaining {}
    foreach line $findings {
        if {$mode eq "shift" && [regexp {^\s+(\S+)/(D|SI|SE)$} $line -> name pin]} {
            if {[dict exists $by_name $name] && [gated_path [dict get $by_name $name] $pin]} {
                incr gated
                continue
            }
        }
        if {$mode eq "shift" && [string match "Warning: There are * unconstrained endpoints." $line]} continue
        lappend remaining $line
    }
    set detail [expr {[llength $remaining] ? [lindex $remaining 0] : "clean"}]
    if {$gated} {
        append detail ", $gated endpoints behind clock gates left to sign-off"
    }
    verdict "check_setup_$mode" [expr {![llength $remaining]}] $detail
}

if {$failures} {
    utl::error FLW 41 "$failures floorplan checks failed on $db_file."
}
puts "All floorplan checks passed on $db_file ($mode)."
