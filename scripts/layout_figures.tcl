# ============================================================================
# layout_figures.tcl : SLVT share, lane outline and channel width
# ============================================================================

source flow/lib/kit.tcl

set level   $::env(LAYOUT_LEVEL)
set db_file $::env(LAYOUT_DB)
if {$level ni {lane top}} {
    error "unknown level $level"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set slvt_suffix        _ASAP7_75t_SL
set slvt_limit         35.0
# The outline is sized at 54% of the synthesized area and the clock tree and
# repair buffers add cells afterwards, so the final layout is held to 49..62%.
set utilization_range  {49.0 62.0}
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
foreach file [concat $views [list $db_file]] {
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
set logic_count  0
set logic_area   0.0
set slvt_count   0
set slvt_area    0.0
set support_area 0.0
set macro_area   0.0
set lanes        {}
set macros       {}
set cell_boxes   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {[$master isBlock]} {
        if {[$master getName] eq $lane_master} {
            lappend lanes $inst
        } else {
            lappend macros $inst
            set macro_area [expr {$macro_area + [area $box]}]
        }
        continue
    }
    switch -- [$master getType] {
        CORE {
            incr logic_count
            set logic_area [expr {$logic_area + [area $box]}]
            if {[string match *$slvt_suffix [$master getName]]} {
                incr slvt_count
                set slvt_area [expr {$slvt_area + [area $box]}]
            }
            lappend cell_boxes $box
        }
        CORE_WELLTAP - CORE_TIEHIGH - CORE_TIELOW {
            set support_area [expr {$support_area + [area $box]}]
            lappend cell_boxes $box
        }
    }
}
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
# Lane outline
# ----------------------------------------------------------------------------

if {$level eq "lane"} {
    set core [$block getCoreArea]
    if {[$core dx] <= 0 || [$core dy] <= 0 || [llength $macros] == 0} {
        error "no core area or no macro in $db_file"
    }
    set core_area   [area $core]
    set utilization [expr {100.0 * ($logic_area + $support_area + $macro_area) / $core_area}]
    lassign $utilization_range low high
    verdict lane_utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.2f%%" $utilization] "$low..$high%"
    puts [format "     cells %.1f, taps and ties %.1f, %d macros %.1f, core %.1f um2" \
        $logic_area $support_area [llength $macros] $macro_area $core_area]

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
