# ============================================================================
# floorplan.tcl : top outline, lane quadrants, spine macros and ports
# ============================================================================

set db    [ord::get_db]
set lane  [$db findMaster dde_lane]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set lane_width  [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_width  [expr {2 * $lane_width + $lane_channel}]
set core_height [expr {2 * $lane_height + $spine_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_west  [expr {double([$core xMin]) / $dbu}]
set core_east  [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set spine_south [expr {$core_south + $lane_height}]
set spine_north [expr {$core_north - $lane_height}]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Each lane sits flush in its corner. The orientation turns its port end to
# the die centre and its port edge to the spine.
# The lane's M5 pins lie on its own M5 tracks. A west lane, unmirrored, is
# moved east onto the next multiple of the M5 pitch, so that its pins meet
# the top's tracks; at the core's edge they sat half a pitch off, and the
# router found no access to some of them (DRT-0073). The mirrored east
# lanes land on the tracks as they are.
set m5_pitch [expr {double([[[$db getTech] findLayer M5] getPitch]) / $dbu}]
foreach {name corner orientation} $lane_places {
    set x [expr {$core_east - $lane_width}]
    if {[string match *west $corner]} {
        set x [expr {ceil($core_west / $m5_pitch - 1e-9) * $m5_pitch}]
    }
    set y [expr {[string match north* $corner] ? $spine_north : $core_south}]
    place_macro -macro_name $name -orientation $orientation -exact -location [list $x $y]
    [$block findInst $name] setPlacementStatus LOCKED
}

# Rows remain in the spine only, so the channel between the two lanes of a
# row stays free of cells. A blockage there instead would leave the channel
# rows' endcaps off the legal sites.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= int($spine_north * $dbu) || [$box yMax] <= int($spine_south * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# ----------------------------------------------------------------------------
# Queue SRAMs
# ----------------------------------------------------------------------------

# Upright and centred in the spine, with the pin edges facing across the
# channel: MY on the west, R0 on the east. The origin sits on the M4 pitch,
# which puts every pin on a track.
set m4_pitch [[[$db getTech] findLayer M4] getPitch]
set site     [expr {int(round($site_width * $dbu))}]
set sram     [$db findMaster $sram_master]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set y [expr {($spine_south + $spine_north - $sram_height) / 2}]
set y [expr {double(int(round($y * $dbu / $m4_pitch)) * $m4_pitch) / $dbu}]
set x [expr {$core_east - $queue_east_gap - 2 * $sram_width - $queue_channel}]
foreach {unit orientation} $queue_places {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match *$unit.* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 20 "Unit $unit holds [llength $found] SRAMs."
    }
    set inst [lindex $found 0]
    set x [expr {double(int(ceil($x * $dbu / $site)) * $site) / $dbu}]
    place_macro -macro_name [$inst getName] -orientation $orientation -exact -location [list $x $y]
    $inst setPlacementStatus LOCKED
    set x [expr {$x + $sram_width + $queue_channel}]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# West and east ports are centred on the spine, groups in order from north
# to south. Clock and reset leave the southwest corner eastwards.
set spine_middle [expr {($spine_south + $spine_north) / 2}]
set die [$block getDieArea]
foreach {edge layer_name patterns} $pin_edges {
    set ports {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
            if {$port ni $ports} {
                lappend ports $port
            }
        }
    }
    set layer [[$db getTech] findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set count [llength $ports]
    if {$edge eq "south"} {
        set grid [lsort -integer [[$block findTrackGrid $layer] getGridX]]
        set first [lsearch -integer -sorted -bisect $grid [expr {int($corner_offset * $dbu)}]]
        set step [expr {int(round($pin_pitch * $dbu)) / ([lindex $grid 1] - [lindex $grid 0])}]
    } else {
        set grid [lsort -integer [[$block findTrackGrid $layer] getGridY]]
        set start [expr {int(($spine_middle + $count * $pin_pitch / 2) * $dbu)}]
        set first [lsearch -integer -sorted -bisect $grid $start]
        set step [expr {-int(round($pin_pitch * $dbu)) / ([lindex $grid 1] - [lindex $grid 0])}]
    }
    set index $first
    foreach port $ports {
        set along [expr {double([lindex $grid $index]) / $dbu}]
        switch $edge {
            west  {set location [list [expr {$pin_depth / 2}] $along]}
            east  {set location [list [expr {$die_width - $pin_depth / 2}] $along]}
            south {set location [list $along [expr {$pin_depth / 2}]]}
        }
        set size [list $pin_depth $width]
        if {$edge eq "south"} {
            set size [list $width $pin_depth]
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -placed_status
        incr index $step
    }
}
set all_ports [llength [get_ports *]]
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed != $all_ports} {
    utl::error FLW 21 "Placed $placed of $all_ports ports."
}
