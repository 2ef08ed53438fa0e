# ============================================================================
# final.tcl : extraction, hand-off views and final reports
# ============================================================================

source flow/lib/setup.tcl

read_db $out_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v
file copy -force constraints/${level}_func.sdc $out_dir/6_final_func.sdc
file copy -force constraints/${level}_shift.sdc $out_dir/6_final_shift.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
check_antennas
report_clock_skew > $out_dir/6_final_skew.txt
report_clock_latency > $out_dir/6_final_latency.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    > $out_dir/6_final_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} \
    >> $out_dir/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_final_electrical.txt
record_timing final
