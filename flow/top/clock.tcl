# ============================================================================
# clock.tcl : top clock trunk, spine tree and lane clock pins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc place_clock_buffer {name master x y input output} {
    global block dbu
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $buffer
}

# Nets and buffers get names of their own, because Verilator refuses an
# instance named as a net and SPEF readers lose such a net's parasitics.
proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The core clock enters at the southwest corner. The trunk climbs over the
# southwest lane on M7 to the spine's west end and runs along the spine's
# middle eastwards to the centre, with a repeater every 50 um. Its buffers
# are SLVT and the last one, which drives the four lanes, is the largest,
# because the trunk sets the lanes' arrival and with it the latest one.
set trunk_points {
    BUFx16f_ASAP7_75t_SL  3.024   100.44
    BUFx16f_ASAP7_75t_SL  50.004  123.66
    BUFx16f_ASAP7_75t_SL  100.008 123.66
    BUFx16f_ASAP7_75t_SL  150.012 123.66
    BUFx24_ASAP7_75t_SL   200.016 123.66
}

set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
set net $port_net
set index 0
foreach {master x y} $trunk_points {
    set output [clock_net clk_trunk_net_$index]
    place_clock_buffer clk_trunk_$index [$db findMaster $master] $x $y $net $output
    set net $output
    incr index
}
set centre_net $net
set centre_x [lindex $trunk_points end-1]
set centre_y [lindex $trunk_points end]

# ----------------------------------------------------------------------------
# Lane clock pins and spine root
# ----------------------------------------------------------------------------

# The lanes' clock pins sit around the centre, each behind a buffer of its
# own beside the pin. Driven together from the trunk's last buffer, the four
# pins saw 124 to 142 ps edges over 100 fF of wire (run T8). The spine's
# registers hang below a delay chain that makes up for the lanes' own
# insertion.
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set lane_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set spine_net [clock_net clk_spine]
set chain_head [place_clock_buffer clk_delay_0 $delay_master $centre_x $centre_y $centre_net $spine_net]
set lane_pins {}
foreach iterm $sinks {
    $iterm disconnect
    if {[[$iterm getInst] getMaster] eq [$db findMaster dde_lane]} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set lane_index [llength $lane_pins]
        set lane_net [clock_net clk_lane_net_$lane_index]
        place_clock_buffer clk_lane_$lane_index $lane_master [expr {double($pin_x) / $dbu}] \
            [expr {double($pin_y) / $dbu}] $centre_net $lane_net
        $iterm connect $lane_net
        lappend lane_pins [[$iterm getInst] getName]/clk
    } else {
        $iterm connect $spine_net
    }
}
utl::info FLW 30 "Trunk of $index buffers, [llength $lane_pins] lane clock pins on [$centre_net getName], [expr {[llength $sinks] - [llength $lane_pins]}] sinks below [$spine_net getName]."

# ----------------------------------------------------------------------------
# Spine tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um with no layer. The trees
# are routed on M4 and above, so their wires are estimated on M5.
set_wire_rc -clock -layer M5

# The trunk above the spine root stops the tree builder's arrival
# estimate at the root, which it reports for every sink (CTS-0179).
suppress_message CTS 179
set pclk_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -sink_clustering_enable -no_obstruction_aware \
    -clk_nets [list [$spine_net getName] [$pclk_net getName]] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Wide pclk leaves split
# ----------------------------------------------------------------------------

# pclk's registers lie thinly along the spine, so the tree builder's
# clusters span more wire than the spine's do: one leaf drove 8
# synchronizer flops over 42 x 20 um, and its far pins saw 62 ps at the
# typical corner against the 60 ps limit (run T9). Holding every cluster of
# both trees to 30 um made the clk tree worse (trial, 103 ps against 72), so
# only pclk's leaves are split here: a leaf whose pins span more than
# pclk_leaf_span um is halved across its longer side, and the far half gets
# a copy of the leaf's buffer at its centre, fed from the leaf's own input,
# so it stays at the leaf's level. pclk runs at 100 MHz, so the skew this
# adds does not bind.
proc leaf_pin_box {net} {
    set box {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend box [list $iterm $x $y]
    }
    return $box
}

proc pclk_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        set below {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend below [$output getNet]
                }
            } else {
                incr sinks
            }
        }
        if {$sinks > 0 && [llength $below] == 0} {
            lappend leaves $net
        }
        lappend nets {*}$below
    }
    return $leaves
}

proc split_wide_leaves {root span_um} {
    global block dbu
    set split 0
    set queue [pclk_leaves $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set pins [leaf_pin_box $net]
        if {[llength $pins] < 2} continue
        set xs [lmap pin $pins {lindex $pin 1}]
        set ys [lmap pin $pins {lindex $pin 2}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {($dx + $dy) <= $span_um * $dbu} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            utl::error FLW 33 "pclk leaf [$net getName] has no buffer as its driver."
        }
        set axis [expr {$dx >= $dy ? 1 : 2}]
        set pins [lsort -real -index $axis $pins]
        set far [lrange $pins [expr {[llength $pins] / 2}] end]
        set name pclk_split_$split
        set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buf]
        set half_net [odb::dbNet_create $block ${name}_net]
        $half_net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $half_net
        set sum_x 0
        set sum_y 0
        foreach pin $far {
            lassign $pin iterm x y
            $iterm disconnect
            $iterm connect $half_net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $buffer setPlacementStatus PLACED
        utl::info FLW 34 [format "pclk leaf %s over %.1f x %.1f um: %d of %d pins moved to %s." \
            [$net getName] [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
            [llength $far] [llength $pins] ${name}_buf]
        lappend queue $net $half_net
        incr split
    }
    return $split
}

set split [split_wide_leaves $pclk_net $pclk_leaf_span]
utl::info FLW 35 "Split $split pclk leaves wider than $pclk_leaf_span um."

# The tree builder leaves a sparse tree's leaf buffers at its branch
# points: in T10 a BUFx12f drove 8 flops that lie within 4 x 4 um from 38
# um east and 17 um north of them, and its far pins saw 62.2 ps at the
# typical corner. Each pclk leaf's buffer is moved to the centre of its
# pins, so that the long wire is the branch's, whose loads are buffer
# inputs under Liberty's limit, and detailed placement legalises it.
proc centre_leaf_drivers {root} {
    set moved 0
    foreach net [pclk_leaves $root] {
        set pins [leaf_pin_box $net]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![llength $pins]} continue
        set xs [lmap pin $pins {lindex $pin 1}]
        set ys [lmap pin $pins {lindex $pin 2}]
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
        $driver setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

utl::info FLW 36 "Moved [centre_leaf_drivers $pclk_net] pclk leaf buffers to the centre of their pins."

# ----------------------------------------------------------------------------
# Delay chain
# ----------------------------------------------------------------------------

# The lane view gives the lane's insertion as its clock pin's early and late
# clock tree paths. The spine's registers are aimed at the lane pins'
# arrival plus the late path, at the slow corner, and links are added until
# they are within 8 ps of it, about half a link's delay. Aimed at the middle
# of the two paths, the spine's registers came out 27 ps ahead of the lanes'
# in flat timing (run T13, mean late arrivals 471.8 and 499.0 ps), and the
# flat skew, which sets the lanes' latest registers against the spine's
# earliest, missed 100 ps by 4.5.
set view [open [format [lindex $block_views 1] slow]]
set text [read $view]
close $view
if {![regexp {pin\("clk"\)\s*\{.*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early late]} {
    utl::error FLW 31 "The lane's slow view gives no clock tree path on clk."
}
set lane_insertion $late

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set spine_clock_pins [all_registers -clock clk -clock_pins]
set added 0
while 1 {
    estimate_parasitics -placement
    set target [expr {[mean_arrival [get_pins $lane_pins]] + $lane_insertion}]
    set spine  [mean_arrival $spine_clock_pins]
    utl::info FLW 32 [format "Delay chain of %d: spine registers at %.1f ps, lane registers at %.1f ps." \
        [expr {$added + 1}] $spine $target]
    if {$spine > $target - 8.0 || $added == 10} break
    incr added
    set link [clock_net clk_delay_net_$added]
    [$chain_head findITerm A] disconnect
    [$chain_head findITerm A] connect $link
    set chain_head [place_clock_buffer clk_delay_$added $delay_master $centre_x $centre_y $centre_net $link]
}
