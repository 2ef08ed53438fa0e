# ============================================================================
# layout_figures.tcl : SLVT share, lane outline and channel width
# ============================================================================

source flow/lib/kit.tcl

set level   $::env(LAYOUT_LEVEL)
set db_file $::env(LAYOUT_DB)
if {$level ni {lane top}} {
    error "unknown level $level"
}
set placed_file [expr {$level eq "lane" ? $::env(LAYOUT_PLACED) : ""}]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set slvt_suffix        _ASAP7_75t_SL
set slvt_limit         35.0
# The outline is sized at 54% of the placed lane, so utilization is judged
# on the placed database. The final layout is reported beside it.
set utilization_range  {53.0 55.0}
set aspect_target      2.0
set aspect_tolerance   1.0
set lane_master        dde_lane
set channel_limit      12.0

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set views [list $tech_lef {*}$cell_lefs $sram_lef]
if {$level eq "top"} {
    lappend views $::env(LAYOUT_LANE_LEF)
}
foreach file [concat $views [list $db_file] $placed_file] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
foreach lef $views {
    read_lef $lef
}
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name pass figure limit} {
    global failures
    if {!$pass} {
        incr failures
    }
    puts [format "%s %-16s %-12s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure $limit]
}

proc area {box} {
    global dbu
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# gap between two boxes, zero where they touch and negative where they overlap
proc gap {a b} {
    global dbu
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    if {$dx >= 0 && $dy >= 0} {
        return [expr {hypot($dx, $dy) / $dbu}]
    }
    return [expr {max($dx, $dy) / double($dbu)}]
}

proc nearest {box others} {
    set least {}
    foreach other $others {
        set width [gap $box $other]
        if {$least eq "" || $width < $least} {
            set least $width
        }
    }
    return $least
}

# ----------------------------------------------------------------------------
# Cell areas by kind
# ----------------------------------------------------------------------------

# Fill and decap (CORE SPACER) are left out everywhere, and the SLVT share
# counts logic cells alone, without taps and ties.
proc counted {master} {
    return [expr {[$master isBlock] || [$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}}]
}

proc cell_areas {block} {
    global lane_master slvt_suffix
    set areas [dict create logic_count 0 logic_area 0.0 slvt_count 0 slvt_area 0.0 \
        support_area 0.0 macro_area 0.0 spare_area 0.0 lanes {} macros {} cell_boxes {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box    [$inst getBBox]
        if {[$master isBlock]} {
            if {[$master getName] eq $lane_master} {
                dict lappend areas lanes $inst
            } else {
                dict lappend areas macros $inst
                dict set areas macro_area [expr {[dict get $areas macro_area] + [area $box]}]
            }
            continue
        }
        if {[string match spare_* [$inst getName]] && [counted $master]} {
            dict set areas spare_area [expr {[dict get $areas spare_area] + [area $box]}]
        }
        switch -- [$master getType] {
            CORE {
                dict incr areas logic_count
                dict set areas logic_area [expr {[dict get $areas logic_area] + [area $box]}]
                if {[string match *$slvt_suffix [$master getName]]} {
                    dict incr areas slvt_count
                    dict set areas slvt_area [expr {[dict get $areas slvt_area] + [area $box]}]
                }
                dict lappend areas cell_boxes $box
            }
            CORE_WELLTAP - CORE_TIEHIGH - CORE_TIELOW {
                dict set areas support_area [expr {[dict get $areas support_area] + [area $box]}]
                dict lappend areas cell_boxes $box
            }
        }
    }
    return $areas
}

set final [cell_areas $block]
dict with final {}
if {$logic_count == 0 || $logic_area <= 0.0} {
    error "no logic cells in $db_file"
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set share [expr {100.0 * $slvt_area / $logic_area}]
verdict slvt_share [expr {$share <= $slvt_limit}] [format "%.2f%%" $share] "max $slvt_limit%"
puts [format "     %d of %d logic cells, %.2f%% by count, %.1f of %.1f um2" \
    $slvt_count $logic_count [expr {100.0 * $slvt_count / $logic_count}] $slvt_area $logic_area]

# ----------------------------------------------------------------------------
# Lane utilization
# ----------------------------------------------------------------------------

# Both figures count taps and ties with the cells and leave fill and decap
# out. The final layout's growth is split by the names that the clock tree
# builder, hold repair, scan-input padding and electrical repair give their
# cells, and by cells that changed master.
set growth_causes {
    clock   {^(clkbuf|clkload|clk_|delaybuf)}   "clock buffers"
    hold    {^hold[0-9]}                        "hold buffers"
    scan    {^scanhold_}                        "scan-input pads"
    repair  {^(rebuffer|split|wire|clone|place|max_cap|max_length|fanout|load_slew|input|output)[0-9]} "repair buffers"
}

proc cause_of {name} {
    global growth_causes
    foreach {cause pattern label} $growth_causes {
        if {[regexp $pattern $name]} {
            return $cause
        }
    }
    return other
}

proc utilization_of {areas core_area} {
    return [expr {100.0 * ([dict get $areas logic_area] + [dict get $areas support_area] +
                           [dict get $areas macro_area]) / $core_area}]
}

if {$level eq "lane"} {
    set core [$block getCoreArea]
    if {[$core dx] <= 0 || [$core dy] <= 0 || [llength $macros] == 0} {
        error "no core area or no macro in $db_file"
    }
    set core_area [area $core]

    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed_file
    set placed_chip [$placed_db getChip]
    if {$placed_chip eq "NULL" || [$placed_chip getBlock] eq "NULL"} {
        error "no block in $placed_file"
    }
    set placed_block [$placed_chip getBlock]
    set placed_core  [$placed_block getCoreArea]
    if {[$placed_block getDbUnitsPerMicron] != $dbu || [$placed_core xMin] != [$core xMin] ||
        [$placed_core yMin] != [$core yMin] || [$placed_core xMax] != [$core xMax] ||
        [$placed_core yMax] != [$core yMax]} {
        error "the core of $placed_file differs from that of $db_file, so they are not one lane"
    }
    set placed [cell_areas $placed_block]
    if {[dict get $placed logic_count] == 0 || [llength [dict get $placed macros]] == 0} {
        error "no logic cells or no macro in $placed_file"
    }

    set utilization [utilization_of $placed $core_area]
    lassign $utilization_range low high
    verdict lane_utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.2f%%" $utilization] "$low..$high%"
    puts [format "     placed %s: cells %.1f, taps and ties %.1f, %d macros %.1f, core %.1f um2" \
        [file tail $placed_file] [dict get $placed logic_area] [dict get $placed support_area] \
        [llength [dict get $placed macros]] [dict get $placed macro_area] $core_area]
    puts [format "     without spares: %.2f%%, spare cells and ties %.1f um2" \
        [expr {$utilization - 100.0 * [dict get $placed spare_area] / $core_area}] [dict get $placed spare_area]]
    set final_utilization [utilization_of $final $core_area]
    puts [format "     final %s: %.2f%%, cells %.1f, taps and ties %.1f (fill and decap not counted)" \
        [file tail $db_file] $final_utilization $logic_area $support_area]

    # Cells by name in both databases
    set cells {}
    foreach inst [$placed_block getInsts] {
        if {![counted [$inst getMaster]]} continue
        dict set cells [$inst getName] [list [area [$inst getBBox]] [[$inst getMaster] getName]]
    }
    set split [dict create]
    foreach {cause pattern label} [concat $growth_causes {other {} "other cells"}] {
        dict set split $cause [dict create added 0 removed 0 area 0.0]
    }
    set resized 0
    set resized_area 0.0
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![counted $master]} continue
        set name [$inst getName]
        set size [area [$inst getBBox]]
        if {![dict exists $cells $name]} {
            set cause [cause_of $name]
            dict update split $cause entry {
                dict incr entry added
                dict set entry area [expr {[dict get $entry area] + $size}]
            }
            continue
        }
        lassign [dict get $cells $name] placed_size placed_master
        dict unset cells $name
        if {$placed_master ne [$master getName]} {
            if {abs($size - $placed_size) > 1e-6} {
                incr resized
                set resized_area [expr {$resized_area + $size - $placed_size}]
            } else {
                incr swapped
            }
        }
    }
    dict for {name entry} $cells {
        set cause [cause_of $name]
        dict update split $cause cause_entry {
            dict incr cause_entry removed
            dict set cause_entry area [expr {[dict get $cause_entry area] - [lindex $entry 0]}]
        }
    }

    set growth [expr {($logic_area + $support_area + $macro_area) -
                      ([dict get $placed logic_area] + [dict get $placed support_area] + [dict get $placed macro_area])}]
    set accounted $resized_area
    puts [format "     growth %+.1f um2, %+.2f points of the core:" $growth [expr {100.0 * $growth / $core_area}]]
    foreach {cause pattern label} [concat $growth_causes {other {} "other cells"}] {
        set entry [dict get $split $cause]
        set accounted [expr {$accounted + [dict get $entry area]}]
        if {$cause eq "other" && [dict get $entry added] == 0 && [dict get $entry removed] == 0} continue
        puts [format "       %-16s %6d added   %5d removed   %+9.1f um2 %+6.2f points" $label \
            [dict get $entry added] [dict get $entry removed] [dict get $entry area] \
            [expr {100.0 * [dict get $entry area] / $core_area}]]
    }
    puts [format "       %-16s %6d resized %5d same area %+9.1f um2 %+6.2f points" "resizing" \
        $resized $swapped $resized_area [expr {100.0 * $resized_area / $core_area}]]
    if {abs($accounted - $growth) > 0.01} {
        error [format "the causes add up to %.3f um2 and the growth is %.3f um2" $accounted $growth]
    }

    set aspect    [expr {double([$core dx]) / [$core dy]}]
    set deviation [expr {100.0 * abs($aspect / $aspect_target - 1.0)}]
    verdict lane_aspect [expr {$deviation <= $aspect_tolerance}] \
        [format "%.4f" $aspect] "$aspect_target +/-$aspect_tolerance%"
    puts [format "     core %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Channels between lanes
# ----------------------------------------------------------------------------

# Two lanes are neighbours where their extents overlap across the gap, and a
# lane's channel is its narrowest such gap. Lanes across the spine count too,
# so a lane that has drifted from its row partner shows a wide gap and fails.
if {$level eq "top"} {
    if {[llength $lanes] < 2} {
        error "[llength $lanes] instances of $lane_master in $db_file"
    }
    set widest    -1.0
    set narrowest 1e9
    foreach lane $lanes {
        set box     [$lane getBBox]
        set nearest {}
        foreach other $lanes {
            if {$other eq $lane} continue
            set obox [$other getBBox]
            set beside [expr {min([$box yMax], [$obox yMax]) > max([$box yMin], [$obox yMin]) ||
                              min([$box xMax], [$obox xMax]) > max([$box xMin], [$obox xMin])}]
            set width [gap $box $obox]
            if {$beside && ($nearest eq "" || $width < [lindex $nearest 1])} {
                set nearest [list [$other getName] $width]
            }
        }
        if {$nearest eq ""} {
            error "[$lane getName] has no neighbouring lane"
        }
        lassign $nearest partner width
        set widest    [expr {max($widest, $width)}]
        set narrowest [expr {min($narrowest, $width)}]
        set spine     [nearest $box $cell_boxes]
        set macro     [nearest $box [lmap inst $macros {$inst getBBox}]]
        puts [format "     %-8s channel %6.2f um to %-8s spine cells %6.2f um, macros %6.2f um" \
            [$lane getName] $width $partner $spine $macro]
    }
    # A negative gap is an overlap.
    verdict channel_width [expr {$widest <= $channel_limit && $narrowest >= 0.0}] \
        [format "%.2fum" $widest] "max ${channel_limit}um"
}

puts "layout_figures: $level, $failures failed"
if {$failures} {
    exit 1
}
