# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, scan flops and grid
# ============================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_physical_views
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints

# ----------------------------------------------------------------------------
# Outline, macros and pins
# ----------------------------------------------------------------------------

source flow/$level/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# ----------------------------------------------------------------------------
# Taps and macro keep-outs
# ----------------------------------------------------------------------------

# Rows are cut back from every macro by the keep-out, and a blockage over
# the keep-out holds global placement off it too.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set margin [expr {int($macro_keepout * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# ----------------------------------------------------------------------------
# Ties and scan flops
# ----------------------------------------------------------------------------

foreach tie [list $tie_low $tie_high] {
    lassign $tie cell pin
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    repair_tie_fanout [get_full_name $lib_cell]/$pin
}
swap_scan_flops

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/$level/power.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/2_floorplan_paths.txt
record_timing floorplan
write_stage 2_floorplan
