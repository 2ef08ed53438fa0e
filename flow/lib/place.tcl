# ============================================================================
# place.tcl : electrical repair, legal placement and setup repair
# ============================================================================

source flow/lib/setup.tcl

read_db $out_dir/3_1_gpl.odb
read_constraints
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
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    > $out_dir/3_place_paths.txt
record_timing place
write_stage 3_place
