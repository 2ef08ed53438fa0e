# ============================================================================
# meco.tcl : inclusive threshold by spare cells and wires
# ============================================================================

# The matched filter's peak test compares the score register left_score
# with test_threshold. Synthesis built "score at most the threshold" as a
# cone of gates whose only inputs are the two registers' bits, with two
# outputs into one OR gate, and put the sign bits' term, score negative and
# threshold not, into an AND-OR gate among the test's other terms that feed
# the same OR gate. The change exchanges the two registers at the cone's
# pins, so that the cone gives "threshold at most the score" without the
# sign term, ties that AND-OR gate's sign input low, and makes "score below
# the threshold" from spare cells: NOR of the cone's outputs and of the
# exchanged sign term. No cell is added, removed, resized or moved.

source flow/lib/setup.tcl
source flow/lib/eco_route.tcl

read_db $::env(MECO_BASE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The change is routed on M2 to M4 as far as the router allows, so that few
# masks are made again. The global route gets no capacity on M5 and M6, so
# that the guides of the touched nets lie below them. The detailed router
# still leaves its guides for short jogs on M5 between two M4 tracks (5
# nets on L11e), and neither a lower top layer for it (DRT-0415, and its own
# layer option is refused as deprecated, DRT-0510) nor blockages on the
# jogs (the same 5 nets jogged elsewhere) kept it off M5. The layer range
# itself cannot be lowered: the global router refuses a top layer under the
# SRAM pins on M4 (GRT-0029), and the detailed router one under the routed
# nets (DRT-0415). Guides on M2 and M3 alone still changed M4 and M5 in a
# trial (runs/README.rst, the metal-only change).
set closed_layers {M5 M6}
foreach layer $closed_layers {
    set_global_routing_layer_adjustment $layer 1.0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width 16
global_route -start_incremental

proc fail {message} {
    utl::error FLW 110 $message
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc is_register {inst} {
    regexp {^(SDFH|DFF|ICG|fakeram)} [[$inst getMaster] getName]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Register bits and their copies
# ----------------------------------------------------------------------------

# A literal is a net that carries one register bit through buffers and
# inverters: side, bit and the number of inversions after QN, modulo 2.
set literals {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_filter\.(left_score|test_threshold)\[(\d+)\]} [string map {\\ {}} $name] -> register bit]} continue
    set side [expr {$register eq "left_score" ? "score" : "threshold"}]
    set net [[$inst findITerm QN] getNet]
    dict set registers $side $bit $net
    dict set literals [$net getName] [list $side $bit 0]
}
foreach side {score threshold} {
    if {![dict exists $registers $side] || [dict size [dict get $registers $side]] != $width} {
        fail "Found [expr {[dict exists $registers $side] ? [dict size [dict get $registers $side]] : 0}] $side registers, not $width."
    }
}

set literal_cells {}
set work [dict keys $literals]
while {[llength $work]} {
    set work [lassign $work name]
    lassign [dict get $literals $name] side bit polarity
    foreach iterm [loads_of [$block findNet $name]] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} continue
        set out [output_net $inst]
        if {$out eq ""} continue
        dict set literal_cells [$inst getName] 1
        set flip [string match INV* $master]
        dict set literals [$out getName] [list $side $bit [expr {$polarity ^ $flip}]]
        lappend work [$out getName]
    }
}

# ----------------------------------------------------------------------------
# Comparison cone
# ----------------------------------------------------------------------------

# A net is pure when it is a literal or the output of a gate whose inputs
# are all pure. The cone's outputs are the pure nets that depend on the
# threshold and enter a gate that is not pure.
set pure_memo {}
proc is_pure {net} {
    global pure_memo literals
    set name [$net getName]
    if {[dict exists $literals $name]} {
        return 1
    }
    if {[dict exists $pure_memo $name]} {
        return [dict get $pure_memo $name]
    }
    set driver [driver_of $net]
    set result 0
    if {$driver ne "" && ![is_register $driver]} {
        set result 1
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set input [$iterm getNet]
            if {$input eq "NULL" || ![is_pure $input]} {
                set result 0
                break
            }
        }
    }
    dict set pure_memo $name $result
    return $result
}

set threshold_cone {}
set work [lmap name [dict keys $literals] {expr {[lindex [dict get $literals $name] 0] eq "threshold" ? $name : [continue]}}]
while {[llength $work]} {
    set work [lassign $work name]
    foreach iterm [loads_of [$block findNet $name]] {
        set inst [$iterm getInst]
        if {[is_register $inst] || [dict exists $literal_cells [$inst getName]]} continue
        if {[dict exists $threshold_cone [$inst getName]]} continue
        dict set threshold_cone [$inst getName] 1
        set out [output_net $inst]
        if {$out ne ""} {
            lappend work [$out getName]
        }
    }
}

set outputs {}
set gates {}
dict for {name flag} $threshold_cone {
    set out [output_net [$block findInst $name]]
    if {$out eq "" || ![is_pure $out]} continue
    foreach iterm [loads_of $out] {
        set load [$iterm getInst]
        set load_out [output_net $load]
        if {[is_register $load] || $load_out eq "" || ![is_pure $load_out]} {
            dict set outputs [$out getName] 1
            dict set gates [$load getName] 1
        }
    }
}
if {[dict size $outputs] != 2 || [dict size $gates] != 1} {
    fail "The comparison cone ends in [dict size $outputs] nets and [dict size $gates] gates, not two nets into one gate: [dict keys $outputs] into [dict keys $gates]."
}
set merge [$block findInst [lindex [dict keys $gates] 0]]
if {![regexp {^N?OR[2-5]x} [[$merge getMaster] getName]]} {
    fail "The cone's outputs enter [$merge getName] ([[$merge getMaster] getName]), not an OR gate."
}
set outputs [dict keys $outputs]
foreach name $outputs {
    foreach iterm [loads_of [$block findNet $name]] {
        if {[$iterm getInst] ne $merge} {
            fail "Cone output $name also drives [[$iterm getInst] getName]."
        }
    }
}

# Cone gates, from its outputs back to the literals
set cone {}
set work $outputs
while {[llength $work]} {
    set work [lassign $work name]
    if {[dict exists $literals $name]} continue
    set driver [driver_of [$block findNet $name]]
    if {[dict exists $cone [$driver getName]]} continue
    dict set cone [$driver getName] 1
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend work [[$iterm getNet] getName]
        }
    }
}
dict for {name flag} $cone {
    set out [output_net [$block findInst $name]]
    foreach iterm [loads_of $out] {
        set load [[$iterm getInst] getName]
        if {![dict exists $cone $load] && [$iterm getInst] ne $merge} {
            fail "Cone gate $name also drives $load outside the cone."
        }
    }
}
# The other inputs of the OR gate may read the registers in one gate only:
# an AND-OR gate whose AND pins take one bit of each register.
set sign_gate ""
set sign_pins {}
set work [lmap iterm [$merge getITerms] {expr {[$iterm isInputSignal] && [lsearch -exact $outputs [[$iterm getNet] getName]] < 0 ? [[$iterm getNet] getName] : [continue]}}]
set seen {}
while {[llength $work]} {
    set work [lassign $work name]
    if {[dict exists $literals $name] || [dict exists $seen $name]} continue
    dict set seen $name 1
    set driver [driver_of [$block findNet $name]]
    if {$driver eq "" || [is_register $driver]} continue
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [[$iterm getNet] getName]
        if {[dict exists $literals $input]} {
            if {$sign_gate ne "" && $sign_gate ne $driver} {
                fail "Both [$sign_gate getName] and [$driver getName] read the registers outside the cone."
            }
            set sign_gate $driver
            dict set sign_pins [[$iterm getMTerm] getName] $iterm
        }
        lappend work $input
    }
}
if {$sign_gate eq ""} {
    fail "No gate outside the cone reads the registers' sign bits."
}
if {![string match AO21x* [[$sign_gate getMaster] getName]] || [lsort [dict keys $sign_pins]] ne {A1 A2}} {
    fail "[$sign_gate getName] ([[$sign_gate getMaster] getName]) reads the registers on [dict keys $sign_pins], not on the AND pins of an AO21."
}
set sign_literals [lmap pin {A1 A2} {dict get $literals [[[dict get $sign_pins $pin] getNet] getName]}]
if {[lsort [lmap entry $sign_literals {lindex $entry 0}]] ne {score threshold} || [lindex $sign_literals 0 1] != [lindex $sign_literals 1 1]} {
    fail "[$sign_gate getName] takes $sign_literals, not one bit of each register."
}
utl::info FLW 111 "Comparison cone: [dict size $cone] gates, outputs [join $outputs { and }] into [$merge getName] ([[$merge getMaster] getName]), sign term in [$sign_gate getName] on $sign_literals."

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The nearest unused spare of a master, from a point
set used_spares {}
proc take_spare {pattern point} {
    global used_spares
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [dict exists $used_spares $name]} continue
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        lassign [centre_of $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "No unused spare $pattern is left."
    }
    dict set used_spares [$best getName] [[$best getMaster] getName]
    return $best
}

# Spare cells and their tie nets are held by dont_touch, which also bars
# rewiring. The hold is lifted here and put back on the spares at the end.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && $net ne ""} {
        dict set touched [$net getName] 1
    }
}

# The pin leaves its net, and a spare's pin its tie net.
proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc spare_output {inst name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    touch $net
    return $net
}

# ----------------------------------------------------------------------------
# Exchange of the two registers at the cone's pins
# ----------------------------------------------------------------------------

# Each cone pin on a literal moves to the literal of the other register with
# the same bit and polarity. Where no such net exists, a spare inverter beside
# the pins makes it from the other polarity.
set moves {}
dict for {name flag} $cone {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set net_name [[$iterm getNet] getName]
        if {![dict exists $literals $net_name]} continue
        lassign [dict get $literals $net_name] side bit polarity
        set other [expr {$side eq "score" ? "threshold" : "score"}]
        dict lappend moves [list $other $bit $polarity] $iterm
    }
}

proc find_literal {side bit polarity} {
    global literals
    dict for {name entry} $literals {
        if {$entry eq [list $side $bit $polarity]} {
            return [[ord::get_db_block] findNet $name]
        }
    }
    return ""
}

# The net of a bit at a polarity, made by a spare inverter near the point
# where no net carries it
proc literal_net {side bit polarity point} {
    global literals
    set net [find_literal $side $bit $polarity]
    if {$net ne ""} {
        return $net
    }
    set source [find_literal $side $bit [expr {1 - $polarity}]]
    if {$source eq ""} {
        fail "No net carries bit $bit of the $side register."
    }
    set spare [take_spare INVx* $point]
    move_pin [$spare findITerm A] $source
    set net [spare_output $spare meco_${side}_${bit}_$polarity]
    dict set literals [$net getName] [list $side $bit $polarity]
    return $net
}

set inverted [llength [dict keys $used_spares]]
dict for {target pins} $moves {
    lassign $target side bit polarity
    set xs [lmap pin $pins {lindex [centre_of [$pin getInst]] 0}]
    set ys [lmap pin $pins {lindex [centre_of [$pin getInst]] 1}]
    set point [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set net [literal_net $side $bit $polarity $point]
    foreach pin $pins {
        move_pin $pin $net
    }
}
set inverted [expr {[llength [dict keys $used_spares]] - $inverted}]
utl::info FLW 112 "Exchanged [llength [concat {*}[dict values $moves]]] cone pins, $inverted bits through spare inverters."

# ----------------------------------------------------------------------------
# Sign term and the new complement at the OR gate
# ----------------------------------------------------------------------------

# The sign term leaves the AND-OR gate by a tie on its A1 pin. The exchanged
# sign term, the threshold's bit set and the score's clear, is the NOR of
# their complements.
set point [centre_of $sign_gate]
set tie [take_spare TIELO* $point]
dict unset used_spares [$tie getName]
move_pin [dict get $sign_pins A1] [[$tie findITerm L] getNet]

set sign_spare [take_spare NOR2x* $point]
set sign_net [spare_output $sign_spare meco_sign_exchanged]
foreach pin {A B} entry $sign_literals {
    lassign $entry side bit polarity
    set other [expr {$side eq "score" ? "threshold" : "score"}]
    move_pin [$sign_spare findITerm $pin] [literal_net $other $bit [expr {1 - $polarity}] $point]
}

# Below = NOR(OR(cone outputs), exchanged sign term)
set point [centre_of $merge]
set either_spare [take_spare NOR2x* $point]
set neither [spare_output $either_spare meco_cone_exchanged_n]
foreach pin {A B} name $outputs {
    move_pin [$either_spare findITerm $pin] [$block findNet $name]
}
set invert_spare [take_spare INVx* $point]
move_pin [$invert_spare findITerm A] $neither
set either [spare_output $invert_spare meco_cone_exchanged]
set below_spare [take_spare NOR2x* $point]
set below [spare_output $below_spare meco_score_below_threshold]
move_pin [$below_spare findITerm A] $either
move_pin [$below_spare findITerm B] $sign_net

foreach iterm [$merge getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $outputs [[$iterm getNet] getName]] >= 0} {
        move_pin $iterm $below
    }
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

set listing [open $out_dir/meco_spares.txt w]
puts $listing "# Generated by flow/lane/meco.tcl: spare cells connected by the metal-only change"
puts $listing [format "%-32s %-24s on %s/A1" [$tie getName] [[$tie getMaster] getName] [$sign_gate getName]]
dict for {name master} $used_spares {
    lassign [[$block findInst $name] getLocation] x y
    puts $listing [format "%-32s %-24s %8.2f %8.2f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $listing
utl::info FLW 113 "Spare cells used: [dict size $used_spares], nets touched: [dict size $touched]."

# ----------------------------------------------------------------------------
# Route of the touched nets
# ----------------------------------------------------------------------------

# Only the touched nets lose their wires. Fill, cells and every other wire
# stand.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $out_dir/meco_congestion.rpt

lassign [route_eco_nets $out_dir/meco_route_drc.rpt $out_dir/logs/meco_maze.log] round violations nets
if {$violations} {
    utl::error FLW 114 "The route leaves $violations violations on [join $nets {, }]."
}
check_antennas -report_file $out_dir/meco_antennas.rpt

set listing [open $out_dir/meco_nets.txt w]
puts $listing "# Generated by flow/lane/meco.tcl: nets whose pins the metal-only change moved"
foreach name $rerouted {
    puts $listing $name
}
close $listing

write_db $out_dir/5_3_eco.odb
