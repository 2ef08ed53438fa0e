# ============================================================================
# setup.tcl : OpenROAD session setup shared by every stage
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl
# The fast XOR and half-adder views carry an extra non-unate arc that the
# slow views lack. Their unate arcs match, so the message is dropped.
suppress_message STA 1111

# Setup is repaired at the slow corner and hold at the fast one, so both are
# loaded unless a session names its own.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [kit_liberty $corner] {
        read_liberty -corner $corner $lib
    }
    foreach {master view} $block_views {
        read_liberty -corner $corner [format $view $corner]
    }
}

# ----------------------------------------------------------------------------
# Session helpers
# ----------------------------------------------------------------------------

# Physical views go in before a netlist, never on top of a database.
proc read_physical_views {} {
    global tech_lef cell_lefs sram_lef block_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    foreach lef $block_lefs {
        read_lef $lef
    }
}

# A name in the constraints that matches nothing is an error, not a warning.
proc read_sdc_strict {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
    if {[llength $unmatched]} {
        utl::error FLW 3 "$file names [llength $unmatched] objects that do not exist."
    }
}

# The flow times the functional constraints with scan_en and test_mode left
# free, so that shift paths are repaired for hold as well.
proc read_constraints {} {
    global level
    read_sdc_strict constraints/${level}_func.sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops drop analysis
    # (PSM-0021). These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::dont_use_cells
}

proc write_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
}

# Cells, area, and WNS and TNS at the slow corner in ps, appended to the
# level's record, with the worst hold slack once the tree is built. The
# functional figures hold scan_en and test_mode at 0 as sign-off does; the
# flow's own figures leave them free.
proc record_timing {stage} {
    global out_dir
    set figures [list [llength [get_cells *]] [format %.1f [expr {[rsz::design_area] * 1e12}]]]
    foreach mode {flow func} {
        if {$mode eq "func"} {
            set_case_analysis 0 [get_ports {scan_en test_mode}]
        }
        lappend figures [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
        lappend figures [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    }
    set hold ""
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set hold [format "  func hold %7.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    set record [open $out_dir/figures.txt a]
    puts $record [format "%-10s cells %7d  area %9s  flow wns %9s tns %12s  func wns %9s tns %12s%s" $stage {*}$figures $hold]
    close $record
}
