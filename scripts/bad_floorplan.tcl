# ============================================================================
# bad_floorplan.tcl : lane with an SRAM turned and a buffer lost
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

# One scan-enable leaf buffer removed as repair removes one: its loads go
# to the buffer above it.
set block [ord::get_db_block]
set leaf [$block findInst scan_enable_0_0]
if {$leaf eq "NULL"} {
    puts "FAIL expected the scan-enable buffer scan_enable_0_0"
    exit 1
}
set input [[$leaf findITerm A] getNet]
set output [[$leaf findITerm Y] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
    }
}
odb::dbInst_destroy $leaf
odb::dbNet_destroy $output

write_db $::env(BAD_DB)
