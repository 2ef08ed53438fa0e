# ============================================================================
# abstract.tcl : lane LEF and one timing view per session
# ============================================================================

source flow/lib/setup.tcl

read_db $out_dir/6_final.odb

# write_timing_model counts an input's driving cell into every arc, the
# clock port's too, which would make hold at the top look 25 ps better than
# flat timing. The views are written from the constraints without it.
set source [open constraints/${level}_func.sdc]
set text [read $source]
close $source
set view_sdc [open $out_dir/abstract_func.sdc w]
puts $view_sdc [regsub -all -line {^set_driving_cell .*$} $text {}]
close $view_sdc

set ::clock_tree_built 1
read_sdc_strict $out_dir/abstract_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef

set corner [lindex $corners 0]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
