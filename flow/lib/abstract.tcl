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

# ----------------------------------------------------------------------------
# Supply pins in segments
# ----------------------------------------------------------------------------

# The top's drop analysis draws a block's whole current from one point of
# each supply pin shape, the one at the block's centre line. With a strap a
# shape, a lane's 46 mA left its straps at their middle and the top read
# 4.7% of drop (run T7). Each strap is written as abutting shapes of one
# M5 pitch, which together cover the same metal, so that the current
# leaves the lane all along its straps, as its cells draw it.
proc split_supply_pins {length} {
    set block [ord::get_db_block]
    set step [expr {round($length * [$block getDbUnitsPerMicron])}]
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set shapes 0
        foreach bpin [$bterm getBPins] {
            set boxes {}
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set pin [odb::dbBPin_create $bterm]
            foreach box $boxes {
                lassign $box layer x_min y_min x_max y_max
                for {set x $x_min} {$x < $x_max} {incr x $step} {
                    odb::dbBox_create $pin $layer $x $y_min [expr {min($x + $step, $x_max)}] $y_max
                    incr shapes
                }
            }
            $pin setPlacementStatus $status
        }
        utl::info FLW 70 "$name: $shapes pin shapes."
    }
}

set corner [lindex $corners 0]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    split_supply_pins $pin_segment
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
