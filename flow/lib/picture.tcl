# ============================================================================
# picture.tcl : placed level listed as boxes by unit
# ============================================================================

# One line per object, in um: kind, unit or master, and the box. klayout
# draws the list with its key (flow/lib/picture.py), because OpenROAD's
# image writer needs a display.
source flow/lib/kit.tcl

read_db $::env(OUT_DIR)/$::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_um {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Synthesis flattens the units, so only registers keep their unit's name as
# the first level of theirs. The tree builder names its buffers after the
# clock net, which would read as a unit, so they are listed apart.
set clock_cells {^(clkbuf|clkload|clk_|delaybuf)}

set listing [open $::env(OUT_DIR)/$::env(PICTURE).boxes w]
puts $listing "die - [box_um [$block getDieArea]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind [expr {[$master getName] eq $sram_master ? "sram" : "block"}]
        puts $listing "$kind [$master getName] [box_um [$inst getBBox]]"
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    set dot  [string first . $name]
    set unit [expr {$dot > 0 ? [string range $name 0 $dot-1] : "top"}]
    if {[regexp $clock_cells $name]} {
        set unit clock
    }
    if {[string match spare_* $name]} {
        set unit spare
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set unit tap
    }
    puts $listing "cell $unit [box_um [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        puts $listing "pin - [box_um [$bpin getBBox]]"
    }
}
close $listing
