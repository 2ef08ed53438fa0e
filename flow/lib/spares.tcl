# ============================================================================
# spares.tcl : spare cell clusters on a grid
# ============================================================================

# Every spare cell and net is named spare_*. Later stages find them by that
# name: repair, hold fixing and the ECOs leave them alone, and scan leaves
# the spare flops off the chains.
set spare_pattern spare_*

proc um_to_dbu {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# One cluster: a tie cell and the kit of spare cells, laid out in two rows
# centred on the grid point. The legalizer then moves them to free sites.
proc place_spare_cluster {name x y cells tie_cell clock_net} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    lassign $tie_cell tie_master tie_pin

    set insts {}
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    [$tie findITerm $tie_pin] connect $tie_net
    lappend insts $tie
    foreach {master count} $cells {
        set kind [string tolower [lindex [split $master _] 0]]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend insts $inst
        }
    }

    set row_height [[[lindex $insts 0] getMaster] getHeight]
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set half [expr {$width / 2}]
    set left [expr {$x - $half / 2}]
    set cursor $left
    set row 0
    foreach inst $insts {
        if {$row == 0 && $cursor - $left >= $half} {
            set cursor $left
            set row 1
        }
        $inst setLocation $cursor [expr {$y - $row_height + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
    }

    return $insts
}

# Repair and hold fixing leave the spare logic cells and tie nets alone.
# The hold comes after global_connect, which skips cells held so. The tree
# builder must reconnect the spare flops, so they are held after it.
proc hold_spare_cells {{flops 0}} {
    global spare_pattern
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match $spare_pattern [$inst getName]]} continue
        if {$flops || ![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match $spare_pattern [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

# Offsets of a grid point by growing distance, in steps of one row
proc spare_offsets {reach_x reach_y step} {
    set offsets {}
    for {set dy [expr {-($reach_y / $step) * $step}]} {$dy <= $reach_y} {incr dy $step} {
        for {set dx [expr {-($reach_x / $step) * $step}]} {$dx <= $reach_x} {incr dx $step} {
            lappend offsets [list $dx $dy [expr {abs($dx) + abs($dy)}]]
        }
    }
    return [lmap offset [lsort -integer -index 2 $offsets] {lrange $offset 0 1}]
}

# Clusters go on a regular grid over the rows, at the points whose cluster
# box clears every macro by its keep-out. A band limits the grid in y.
proc place_spare_clusters {pitch band cells tie_cell clock_port keepout report_file} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    lassign $pitch pitch_x pitch_y
    set step_x [um_to_dbu $pitch_x]
    set step_y [um_to_dbu $pitch_y]
    set y_low  [$core yMin]
    set y_high [$core yMax]
    if {$band eq "spine"} {
        # rows between the blocks on the core's south edge and those on its north edge
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "BLOCK"} continue
            set box [$inst getBBox]
            if {[$box yMin] <= [$core yMin]} {
                set y_low [expr {max($y_low, [$box yMax])}]
            }
            if {[$box yMax] >= [$core yMax]} {
                set y_high [expr {min($y_high, [$box yMin])}]
            }
        }
    } elseif {[llength $band]} {
        set y_low  [expr {[$core yMin] + [um_to_dbu [lindex $band 0]]}]
        set y_high [expr {[$core yMin] + [um_to_dbu [lindex $band 1]]}]
    }

    set blocked {}
    set margin [um_to_dbu $keepout]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }

    set clock_net [[$block findBTerm $clock_port] getNet]
    set db [ord::get_db]
    set cluster_width 0
    set row_height 0
    foreach {master count} [concat [list [lindex $tie_cell 0] 1] $cells] {
        set found [$db findMaster $master]
        if {$found eq "NULL"} {
            utl::error FLW 100 "Spare cell $master is not in the library."
        }
        incr cluster_width [expr {$count * [$found getWidth]}]
        set row_height [$found getHeight]
    }
    set half_x [expr {$cluster_width / 4 + $row_height}]
    set half_y [expr {$row_height + $row_height / 2}]

    set columns [expr {int(([$core xMax] - [$core xMin]) / $step_x)}]
    set rows    [expr {int(($y_high - $y_low) / $step_y)}]
    set placed {}
    set skipped 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
            set y [expr {$y_low + $step_y / 2 + $row * $step_y}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            # A point under a macro's keep-out moves by up to a quarter pitch
            # to the nearest clear spot, so that pockets beside the macros
            # get their cluster too.
            set spot {}
            foreach offset [spare_offsets [expr {$step_x / 4}] [expr {$step_y / 4}] $row_height] {
                lassign $offset dx dy
                set cx [expr {$x + $dx}]
                set cy [expr {$y + $dy}]
                set box [list [expr {$cx - $half_x}] [expr {$cy - $half_y}] [expr {$cx + $half_x}] [expr {$cy + $half_y}]]
                if {[lindex $box 0] < [$core xMin] || [lindex $box 2] > [$core xMax] ||
                    [lindex $box 1] < [$core yMin] || [lindex $box 3] > [$core yMax]} continue
                set clear 1
                foreach macro $blocked {
                    if {[boxes_overlap $box $macro]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set spot [list $cx $cy]
                    break
                }
            }
            if {![llength $spot]} {
                incr skipped
                continue
            }
            lassign $spot x y
            place_spare_cluster spare_${column}_$row $x $y $cells $tie_cell $clock_net
            lappend placed [list $column $row $x $y]
        }
    }
    utl::info FLW 101 "Spare clusters: [llength $placed] on a grid of $columns x $rows at $pitch_x x $pitch_y um, $skipped points left out."

    set report [open $report_file w]
    puts $report "# Generated by flow/lib/spares.tcl: spare cell grid and counts"
    puts $report [format "grid       %d columns x %d rows, pitch %.2f x %.2f um, band %s" \
        $columns $rows $pitch_x $pitch_y [expr {[llength $band] ? "$band um" : "core"}]]
    puts $report [format "clusters   %d placed, %d grid points with no clear spot within a quarter pitch" [llength $placed] $skipped]
    foreach point $placed {
        lassign $point column row x y
        puts $report [format "cluster    spare_%d_%d at %.2f %.2f um" $column $row \
            [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    }
    close $report
    return [llength $placed]
}

# Counts by kind, area, and the reach from the farthest logic cell to the
# nearest cluster, on the legalized placement. Taps count in the area.
proc report_spare_cells {report_file} {
    global spare_pattern
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {}
    set spare_area 0.0
    set cell_area 0.0
    set centres {}
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match $spare_pattern [$inst getName]]} {
            dict incr counts [$master getName]
            set spare_area [expr {$spare_area + $area}]
            if {[string match *_tie [$inst getName]]} {
                lappend centres [$inst getLocation]
            }
        } else {
            set cell_area [expr {$cell_area + $area}]
            if {[$master getType] eq "CORE"} {
                lappend logic [$inst getLocation]
            }
        }
    }

    set reach 0.0
    foreach point $logic {
        lassign $point x y
        set best {}
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        if {$best ne "" && $best / $dbu > $reach} {
            set reach [expr {$best / $dbu}]
        }
    }

    set report [open $report_file a]
    dict for {master count} [lsort -stride 2 -index 0 $counts] {
        puts $report [format "cell       %-24s %4d" $master $count]
    }
    puts $report [format "area       %.1f um2 of spares, %.2f%% of the other %.1f um2 of standard cells" \
        $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
    puts $report [format "reach      %.1f um from the farthest logic cell to a cluster's tie cell" $reach]
    close $report
    utl::info FLW 102 [format "Spare cells: %.1f um2, %.2f%% of the standard-cell area, reach %.1f um." \
        $spare_area [expr {100.0 * $spare_area / $cell_area}] $reach]
}
