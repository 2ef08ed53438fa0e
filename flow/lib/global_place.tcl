# ============================================================================
# global_place.tcl : port buffers, global placement and scan chains
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl

read_db $out_dir/2_floorplan.odb
read_constraints

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

if {[info exists output_buffer]} {
    buffer_ports -inputs
    buffer_ports -outputs -buffer_cell $output_buffer
} else {
    buffer_ports
}
global_connect

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set modes {-timing_driven}
if {$place_routability} {
    lappend modes -routability_driven
}
global_placement {*}$modes -density $place_density
global_connect

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains [stitch_scan_chains $scan_chains $sync_first_stage $chain_column]
set listing [open $out_dir/scan_chains.txt w]
foreach chain $chains {
    puts $listing [format "chain %-2s clock %-5s flops %6d  first %s  last %s" {*}$chain]
}
close $listing

# The chain ends keep the buffers that synthesis put on the scan outputs,
# which buffer_ports passes over, so they take the output cell here.
if {[info exists output_buffer]} {
    set master [[ord::get_db] findMaster $output_buffer]
    foreach chain $scan_chains {
        set net [[[ord::get_db_block] findBTerm [lindex $chain 3]] getNet]
        set driver [driver_of $net]
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            $driver swapMaster $master
        }
    }
}

# Each output buffer goes beside its pin, so that the top's 40 fF hangs on
# a short wire and the long one lies on the buffer's input, where repair
# sees Liberty's limit. Placed where the placer left them, beside their
# drivers, one output of L8 reached 152.6 ps against 150 after routing.
# Detailed placement legalises them.
if {[info exists output_buffer]} {
    set core [[ord::get_db_block] getCoreArea]
    set moved 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set driver [driver_of [$bterm getNet]]
        if {$driver eq "" || [[$driver getMaster] getName] ne $output_buffer} continue
        set box [$bterm getBBox]
        set half [expr {[[$driver getMaster] getWidth] / 2}]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - $half}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - 2 * $half))}]
        $driver setLocation $x [$core yMin]
        $driver setPlacementStatus PLACED
        incr moved
    }
    utl::report "Output buffers placed beside their pins: $moved"
}

if {[info exists scan_enable_fanout]} {
    build_scan_enable_tree {*}$scan_enable_fanout {*}$scan_enable_cells
    global_connect
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
record_timing gpl
write_stage 3_1_gpl
