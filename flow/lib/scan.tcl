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

# Chains are {index clock scan_in scan_out} entries. The flops of a clock are
# split across its chains in bands along y, and each band is one loop.
proc stitch_scan_chains {chains avoid_last column_width} {
    set block [ord::get_db_block]
    set column_dbu [expr {int($column_width * [$block getDbUnitsPerMicron])}]

    set by_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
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
            set order [loop_order $band $port_x $column_dbu]

            # A chain must not end on a synchronizer's first stage.
            set turns 0
            while {[string match $avoid_last [[lindex $order end] getName]] && [incr turns] < [llength $order]} {
                set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
            }

            set previous [[$block findBTerm $scan_in] getNet]
            foreach flop $order {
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
