# ============================================================================
# place.tcl : electrical repair, legal placement and setup repair
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

read_db $out_dir/3_1_gpl.odb
read_constraints

# ----------------------------------------------------------------------------
# Spare cells and the scan-enable tree
# ----------------------------------------------------------------------------

# The planned scan-enable nets are held by dont_touch. Repair in the tree
# stage took 4 of 584 out and left two buffers at 23 and 30 loads (run L9).
set_scan_enable_tree_dont_touch

if {[info exists spare_pitch]} {
    place_spare_clusters $spare_pitch $spare_band $spare_cells $tie_low clk $macro_keepout \
        $out_dir/spares.txt
    global_connect
    hold_spare_cells
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

repair_design
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100 -verbose
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
if {[info exists spare_pitch]} {
    report_spare_cells $out_dir/spares.txt
}
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    > $out_dir/3_place_paths.txt
record_timing place
write_stage 3_place
