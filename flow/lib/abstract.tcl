# ============================================================================
# abstract.tcl : lane LEF and one timing view per session
# ============================================================================

source flow/lib/setup.tcl

read_db $out_dir/3_place.odb
read_constraints

# Before the tree the clock net drives every sink directly, and the model
# would take that unbuffered net as the block's clock latency. A trial tree
# built in this session only gives the model its insertion delay and clock
# pin load.
source flow/$level/clock.tcl
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
