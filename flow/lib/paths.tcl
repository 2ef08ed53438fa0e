# ============================================================================
# paths.tcl : near-critical paths of a placed level by unit
# ============================================================================

source flow/lib/setup.tcl

read_db $out_dir/3_place.odb
read_constraints
estimate_parasitics -placement

# The unit of a pin is the first level of its flat instance name.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set dot [string first . $name]
    if {$dot < 0} {
        return top
    }
    return [string range $name 0 $dot-1]
}

# Setup endpoints in functional mode within the margin of failing, grouped
# by the units at both ends of their worst path.
proc report_paths_by_unit {file margin} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set groups {}
    set worst {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        # The path lists its pins from the endpoint back to the clock source.
        # Its startpoint is the first pin past the clock port and gates.
        set pins  [lreverse [[$path_end path] pins]]
        while {[llength $pins] > 1 && ([get_full_name [lindex $pins 0]] in $clock_ports ||
               [string match *_icg/* [get_full_name [lindex $pins 0]]])} {
            set pins [lrange $pins 1 end]
        }
        set from  [unit_of [lindex $pins 0]]
        set to    [unit_of [lindex $pins end]]
        set slack [expr {[$path_end slack] * 1e12}]
        dict incr groups "$from $to"
        if {![dict exists $worst "$from $to"] || $slack < [lindex [dict get $worst "$from $to"] 0]} {
            dict set worst "$from $to" [list $slack [get_full_name [lindex $pins 0]] \
                                            [get_full_name [lindex $pins end]] [llength $pins]]
        }
    }
    set rows {}
    dict for {key count} $groups {
        lappend rows [list {*}$key $count {*}[dict get $worst $key]]
    }
    set report [open $file w]
    puts $report [format "%-16s %-16s %9s %9s %6s  %s" from to endpoints worst_ps pins "worst path"]
    foreach row [lsort -real -index 3 $rows] {
        lassign $row from to count slack start end pins
        puts $report [format "%-16s %-16s %9d %9.1f %6d  %s -> %s" $from $to $count $slack $pins $start $end]
    }
    close $report
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Endpoints within a fifth of the period are listed, so that long paths are
# seen before they fail.
report_paths_by_unit $out_dir/3_place_units.txt [expr {$clock_period / 5}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
    > $out_dir/3_place_worst.txt
