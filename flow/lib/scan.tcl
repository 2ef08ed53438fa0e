# ============================================================================
# scan.tcl : scan flop replacement and chain stitching
# ============================================================================

# Every DFFHQNx* becomes the SDFHx* of the same size and Vt, with SE on
# scan_en. The flop keeps its name and its D, CLK and QN nets. odb refuses a
# master swap between cells with different pin counts, so each flop is
# destroyed and created again.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> variant]} continue
        set master [$db findMaster SDFH$variant]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_en
        incr swapped
    }
    utl::info FLW 1 "Replaced $swapped flops by scan flops."
    return $swapped
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The port that clocks a register, traced back through buffers, inverters
# and clock gates; empty where the clock comes from logic.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set port [$net get1stBTerm]
        if {$port ne "NULL"} {
            return [$port getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set master [$driver getMaster]
        set source ""
        foreach pin {CLK A} {
            if {[$master findMTerm $pin] ne "NULL"} {
                set source $pin
                break
            }
        }
        if {$source eq ""} break
        set net [[$driver findITerm $source] getNet]
    }
    return ""
}

# Flops ordered along a loop that leaves the port end of their bounding box
# in one half, in columns that alternate direction, and returns in the other
# half, so that both ends of the chain lie near its ports.
proc loop_order {flops port_x column_width} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set ys [lsort -integer $ys]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set from_east [expr {abs($port_x - $east) < abs($port_x - $west)}]

    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set outward [expr {$from_east ? $east - $x : $x - $west}]
        set column [expr {$outward / $column_width}]
        # Out along the lower half, back along the upper half
        set leg [expr {$y < $middle ? 0 : 1}]
        set along [expr {$leg ? -$column : $column}]
        set rising [expr {($column + $leg) % 2 == 0}]
        set across [expr {$rising ? $y : -$y}]
        lappend keyed [list $leg $along $across $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Flops ordered clock leaf by clock leaf, once the tree is built. The leaves
# follow one another along the loop that loop_order gives their drivers, and
# the flops of a leaf follow the nearest unvisited flop. A chain then leaves
# one leaf for another only at the end of a leaf, so its shift paths seldom
# see the skew between leaves and need few hold buffers.
proc leaf_order {flops port_x column_width} {
    set by_leaf {}
    foreach flop $flops {
        dict lappend by_leaf [[$flop findITerm CLK] getNet] $flop
    }
    set drivers {}
    foreach net [dict keys $by_leaf] {
        set driver [driver_of $net]
        if {$driver eq ""} {
            utl::error FLW 4 "Clock net [$net getName] of a scan flop has no driver."
        }
        lappend drivers $driver
        dict set leaf_of $driver $net
    }
    set ordered {}
    set drivers [loop_order $drivers $port_x $column_width]
    lassign [[lindex $drivers 0] getLocation] last_x last_y
    foreach driver $drivers {
        set left [dict get $by_leaf [dict get $leaf_of $driver]]
        while {[llength $left]} {
            set best 0
            set best_distance -1
            set index 0
            foreach flop $left {
                lassign [$flop getLocation] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set flop [lindex $left $best]
            lappend ordered $flop
            lassign [$flop getLocation] last_x last_y
            set left [lreplace $left $best $best]
        }
    }
    return $ordered
}

# Chains are {index clock scan_in scan_out} entries. The flops of a clock are
# split across its chains in bands along y, and each band is one loop. With
# by_leaf set, the chains are stitched again on the built clock tree.
proc stitch_scan_chains {chains avoid_last column_width {by_leaf 0}} {
    set block [ord::get_db_block]
    set column_dbu [expr {int($column_width * [$block getDbUnitsPerMicron])}]

    set by_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        dict lappend by_clock [clock_port_of $inst] $inst
    }
    foreach clock [dict keys $by_clock] {
        if {$clock eq "" || [lsearch -index 1 $chains $clock] < 0} {
            utl::error FLW 2 "[llength [dict get $by_clock $clock]] scan flops on clock '$clock' have no chain."
        }
    }

    set report {}
    foreach clock [lsort -unique [lmap chain $chains {lindex $chain 1}]] {
        set own [lsearch -all -inline -index 1 $chains $clock]
        set flops [dict get $by_clock $clock]
        set banded {}
        foreach flop $flops {
            lappend banded [list [lindex [$flop getLocation] 1] $flop]
        }
        set banded [lmap item [lsort -integer -index 0 $banded] {lindex $item 1}]
        set count [llength $own]
        set size [expr {([llength $banded] + $count - 1) / $count}]

        foreach chain $own {
            lassign $chain index clock scan_in scan_out
            set position [lsearch -exact $own $chain]
            set band [lrange $banded [expr {$position * $size}] [expr {($position + 1) * $size - 1}]]
            set port_x [[[$block findBTerm $scan_in] getBBox] xMin]
            if {$by_leaf} {
                set order [leaf_order $band $port_x $column_dbu]
            } else {
                set order [loop_order $band $port_x $column_dbu]
            }

            # A chain must not end on a synchronizer's first stage.
            set turns 0
            while {[string match $avoid_last [[lindex $order end] getName]] && [incr turns] < [llength $order]} {
                set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            }

            set previous [[$block findBTerm $scan_in] getNet]
            foreach flop $order {
                [$flop findITerm SI] disconnect
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
            }
            # The port keeps its buffer, which now takes the chain's end.
            set port [$block findBTerm $scan_out]
            set driver [driver_of [$port getNet]]
            if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                set input [$driver findITerm A]
                $input disconnect
                $input connect $previous
            } else {
                $port disconnect
                $port connect $previous
            }
            lappend report [list $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
        }
    }
    eliminate_dead_logic
    return $report
}

# Splits {x y object} items in halves across the longer side of their box
# until no part holds more than the given count.
proc split_by_location {items count} {
    if {[llength $items] <= $count} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $count] \
                   [split_by_location [lrange $sorted $half end] $count]]
}

# Scan enable reaches every scan flop and clock gate through a tree of
# buffers planned here, not through what repair leaves: leaf buffers drive at
# most leaf_fanout pins of one neighbourhood, and each level above drives at
# most branch_fanout buffers, each placed at the centre of its loads.
proc build_scan_enable_tree {leaf_fanout branch_fanout leaf_master branch_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net [[$block findBTerm scan_en] getNet]
    # The port buffer's output carries the pins.
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }

    # Buffers that timing-driven placement put on the enable are taken out.
    set items {}
    set removed 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match BUF* $name]} {
                set output [[$inst findITerm Y] getNet]
                lappend nets $output
                continue
            }
            if {[string match INV* $name]} {
                utl::error FLW 6 "Scan enable passes an inverter, [$inst getName]."
            }
            lassign [$iterm getAvgXY] found x y
            lappend items [list $x $y $iterm]
        }
        if {$current ne $net} {
            set driver [driver_of $current]
            foreach iterm [$current getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $current
            incr removed
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    utl::info FLW 7 "Scan enable: $removed buffers taken out, [llength $items] pins."
    set level 0
    set count $leaf_fanout
    set master [$db findMaster $leaf_master]
    while {[llength $items] > $branch_fanout} {
        set next {}
        set index 0
        foreach group [split_by_location $items $count] {
            set name scan_enable_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            set xs [lmap item $group {lindex $item 0}]
            set ys [lmap item $group {lindex $item 1}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm Y] connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
        }
        utl::info FLW 5 "Scan enable level $level: $index buffers for [llength $items] loads."
        set items $next
        set count $branch_fanout
        set master [$db findMaster $branch_master]
        incr level
    }
    foreach item $items {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $net
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree after repair
# ----------------------------------------------------------------------------

# The nets below the planned buffers are held, not the buffers: repair then
# neither removes a buffer nor splits its net, and may still size it.
proc set_scan_enable_tree_dont_touch {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_enable_* [$inst getName]]} {
            [[$inst findITerm Y] getNet] setDoNotTouch 1
            incr count
        }
    }
    utl::info FLW 8 "Scan enable tree: the nets of $count buffers held by dont_touch."
    return $count
}

# Each leaf buffer drives at most leaf_fanout loads and each buffer above at
# most branch_fanout buffers of the level below. A buffer lost in repair
# leaves its loads on the level above and breaks one of the two. Gives the
# buffer count and a list of faults.
proc check_scan_enable_tree {leaf_fanout branch_fanout} {
    set faults {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^scan_enable_(\d+)_\d+$} $name -> level]} continue
        incr count
        set net [[$inst findITerm Y] getNet]
        set loads {}
        if {$net ne "NULL"} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        }
        if {$level == 0} {
            if {[llength $loads] > $leaf_fanout} {
                lappend faults "$name drives [llength $loads] loads, plan $leaf_fanout"
            }
            continue
        }
        if {[llength $loads] > $branch_fanout} {
            lappend faults "$name drives [llength $loads] loads, plan $branch_fanout"
        }
        set below scan_enable_[expr {$level - 1}]_*
        foreach iterm $loads {
            if {![string match $below [[$iterm getInst] getName]]} {
                lappend faults "$name drives [[$iterm getInst] getName], not a buffer of level [expr {$level - 1}]"
                break
            }
        }
    }
    return [list $count $faults]
}
