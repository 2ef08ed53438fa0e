# ============================================================================
# bad_floorplan.tcl : lane database with one SRAM turned R90
# ============================================================================

read_db $::env(GOOD_DB)

set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match "*u_ref*" [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus LOCKED
        incr turned
    }
}
if {$turned != 1} {
    puts "FAIL expected one u_ref SRAM, found $turned"
    exit 1
}

write_db $::env(BAD_DB)
