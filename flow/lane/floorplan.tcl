# ============================================================================
# floorplan.tcl : lane macro row and port placement
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_west  [expr {double([$core xMin]) / $dbu}]
set core_east  [expr {double([$core xMax]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
if {[dict size $macros] != [llength $macro_row] / 3} {
    utl::error FLW 10 "Found [dict size $macros] macros for [expr {[llength $macro_row] / 3}] places."
}

# Upright only, since the pins are on M4, which runs horizontally. MY puts
# the pin edge on the east side, facing the next macro's R0 pin edge. The
# origin sits on the M4 pitch, which puts every pin on a track, and on the
# site grid.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set site     [expr {int(round($site_width * $dbu))}]
set x $core_west
foreach {unit orientation gap} $macro_row {
    set name [dict keys $macros $unit.*]
    if {[llength $name] != 1} {
        utl::error FLW 11 "Unit $unit holds [llength $name] macros."
    }
    set inst [dict get $macros $name]
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {$x + $gap}]
    set x_dbu [expr {int(ceil($x * $dbu / $site)) * $site}]
    set y_dbu [expr {int(floor(($core_north - $height) * $dbu / $m4_pitch)) * $m4_pitch}]
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]]
    $inst setPlacementStatus LOCKED
    set x [expr {double($x_dbu) / $dbu + $width}]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Ports fill the south edge from its east end westwards, one group after the
# other, buses in bit order, on tracks of the pin layer.
set layer  [[ord::get_db_tech] findLayer $pin_layer]
set tracks [lsort -integer -decreasing [[$block findTrackGrid $layer] getGridX]]
set start  [expr {[[$block getDieArea] xMax] - int($pin_east_offset * $dbu)}]
set track  [lsearch -integer -sorted -decreasing -bisect $tracks $start]
set step   [expr {int(round($pin_pitch * $dbu)) / ([lindex $tracks 0] - [lindex $tracks 1])}]
set width  [expr {[$layer getWidth] / double($dbu)}]

set placed {}
foreach pattern $pin_groups {
    set ports [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    foreach port $ports {
        if {$port in $placed} continue
        set x [expr {[lindex $tracks $track] / double($dbu)}]
        place_pin -pin_name $port -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] \
            -pin_size [list $width $pin_depth] -placed_status
        lappend placed $port
        incr track $step
    }
}
set all_ports [llength [get_ports *]]
if {[llength $placed] != $all_ports} {
    utl::error FLW 12 "Placed [llength $placed] of $all_ports ports."
}
