# ============================================================================
# route.tcl : detailed route, antenna check and filler cells
# ============================================================================

source flow/lib/setup.tcl

read_db $out_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/5_2_route_drc.rpt -output_maze $out_dir/logs/maze.log \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $out_dir/5_2_route_antennas.rpt
write_db $out_dir/5_2_route_unfilled.odb

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Fillers carry only the rails, so they go in after routing, one for each
# Vt, because a gap takes the implant of its neighbours. Decap cells have
# M1 shapes inside and are left out for that reason.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_stage 5_route
