# ============================================================================
# flat_timing.tcl : flat timing and clock arrivals at one corner
# ============================================================================

# Line buffering keeps the log whole if sta crashes.
fconfigure stdout -buffering line

set corner       $::env(FLAT_CORNER)
set lane_out     $::env(FLAT_LANE)
set top_out      $::env(FLAT_TOP)
set sdc_file     $::env(FLAT_SDC)
set report_dir   $::env(FLAT_REPORTS)

set latency_limit      600.0
set skew_limit         100.0
set unannotated_limit  0
set worst_count        5
set crossing_window    100

# Registers of the core domain that the arrival check expects, all rising.
# Only top registers may sit in the other domain.
set core_clock         clk
set other_clocks       {pclk}
set sram_master        fakeram_256x64
set sram_clock_pin     clk
set lane_master        dde_lane
set rising_flops       {^(SDFH|DFFH|ASYNC_DFFH|DFFASRH)}

proc stop {message} {
    puts "ERROR $message"
    exit 1
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Parasitics carry the corner's own name or the sign-off code.
set spef_names [dict create slow {slow SS} fast {fast FF}]
if {![dict exists $spef_names $corner]} {
    stop "corner $corner is neither slow nor fast"
}

proc find_spef {out} {
    global corner spef_names
    set found {}
    foreach name [dict get $spef_names $corner] {
        if {[file exists $out/parasitics/$name.spef]} {
            lappend found $out/parasitics/$name.spef
        }
    }
    if {[llength $found] != 1} {
        stop "$out/parasitics holds [llength $found] SPEF files for corner $corner ([join [dict get $spef_names $corner] {, }])"
    }
    return [lindex $found 0]
}

foreach file [list $lane_out/layout/final.v $top_out/layout/final.v $sdc_file] {
    if {![file exists $file]} {
        stop "missing $file"
    }
}
set lane_spef [find_spef $lane_out]
set top_spef  [find_spef $top_out]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

source flow/lib/kit.tcl
# The kit's output-pin timing groups and the fast views' extra XOR arcs are
# harmless and would flood the log.
suppress_msg 1212 1111
foreach lib [kit_liberty $corner] {
    read_liberty $lib
}

read_verilog $lane_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design dde_top

set lanes {}
foreach cell [get_cells -filter "ref_name == $lane_master" *] {
    if {![get_property $cell is_hierarchical]} {
        stop "[get_full_name $cell] is a leaf cell, so the lane netlist was not linked into it"
    }
    lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
    stop "the top holds [llength $lanes] instances of $lane_master, not 4"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $top_spef
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}

# A driver whose net has no load, such as an unused SRAM output or a dummy
# clock load, has nothing to annotate and is left out of the count. The
# report escapes the brackets in instance names, so each name is looked up
# as printed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $report_dir/annotation_$corner.rpt w]
puts $file $annotation
close $file
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> listed]} {
    stop "unexpected annotation report line: [lindex $lines 0]"
}
# A partly annotated driver is listed with its missing loads below it, one
# space further in.
set unannotated {}
set floating 0
set names 0
foreach line [lrange $lines 1 end] {
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} continue
    if {[string trim $line] eq "" || [string match "  *" $line]} continue
    set name [string trim $line]
    incr names
    if {[info exists partial]} {
        lappend unannotated $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        stop "unannotated driver $name is not a pin or port"
    }
    set loads {}
    if {$net ni {"" NULL}} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[get_ports -quiet -of_objects $net -filter "direction == output"] ne ""} {
            lappend loads port
        }
    }
    if {[llength $loads]} {
        lappend unannotated $name
    } else {
        incr floating
    }
}
if {![info exists partial] || $names != $listed + $partial} {
    stop "the annotation report lists $names drivers, not the counts in its headers"
}
set file [open $report_dir/unannotated_$corner.txt w]
puts $file "Loaded drivers with missing parasitics: [llength $unannotated]"
puts $file "Drivers without loads or parasitics:    $floating"
puts $file ""
puts $file [join $unannotated \n]
close $file
if {[llength $unannotated] > $unannotated_limit} {
    stop "[llength $unannotated] loaded drivers have no parasitics (at most $unannotated_limit allowed)"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The tree is built, so the port budgets of the SDC count from the mean
# arrival of the flat layout.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$failed} {
    stop "$sdc_file: $message"
}
set unmatched [regexp -all -inline -line {^Warning.*not found.*$} $sdc_log]
if {[llength $unmatched]} {
    stop "$sdc_file names [llength $unmatched] objects that do not exist"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

proc region {name} {
    global lanes
    foreach lane $lanes {
        if {[string match $lane/* $name]} {
            return $lane
        }
    }
    return top
}

# The path lists its pins from the endpoint back to the clock source, so the
# data path starts at the startpoint.
proc data_regions {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set regions {}
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        lappend regions [region $name]
        if {$name eq $start} break
    }
    return [lsort -unique $regions]
}

set summary {}
set timing_file [open $report_dir/timing_$corner.rpt w]
puts $timing_file "Flat timing at the $corner corner ($sdc_file)"
puts $timing_file "Lane: $lane_out  Top: $top_out"
puts $timing_file ""
puts $timing_file [format "%-6s %10s %12s %9s" check "WNS (ps)" "TNS (ps)" failing]

set details {}
foreach {check side} {setup max hold min} {
    set wns     [ps [sta::worst_slack_cmd $side]]
    set tns     [ps [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    puts $timing_file [format "%-6s %10s %12s %9d" $check $wns $tns $failing]
    dict set summary $check [list $wns $tns $failing]

    set path_ends [find_timing_paths -path_delay $side -sort_by_slack \
                       -group_path_count $crossing_window -endpoint_path_count 1]
    set path_ends [lrange $path_ends 0 [expr {$crossing_window - 1}]]
    if {![llength $path_ends]} {
        stop "no $check paths at the $corner corner"
    }
    set crossing 0
    set shown_crossing 0
    set rows {}
    set index 0
    foreach path_end $path_ends {
        set regions [data_regions $path_end]
        set crosses [expr {[llength $regions] > 1}]
        incr crossing $crosses
        if {$index < $worst_count} {
            incr shown_crossing $crosses
            lappend rows [format "%9s  %-5s  %-22s  %s -> %s" \
                [format %.1f [get_property $path_end slack]] [expr {$crosses ? "yes" : "no"}] \
                [join $regions ,] \
                [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
        }
        incr index
    }
    set shown [expr {min($worst_count, [llength $path_ends])}]
    dict lappend summary $check $shown_crossing $shown $crossing [llength $path_ends]

    # Path ends live only until the next search, so they are printed here.
    sta::redirect_string_begin
    sta::report_path_ends [lrange $path_ends 0 [expr {$worst_count - 1}]]
    set text [sta::redirect_string_end]
    lappend details $check $rows $text $shown_crossing $shown $crossing [llength $path_ends]
}

foreach {check rows text shown_crossing shown crossing window} $details {
    puts $timing_file ""
    puts $timing_file "Worst $check paths, one per endpoint. $shown_crossing of these $shown and\
$crossing of the worst $window cross a lane boundary."
    puts $timing_file [format "%9s  %-5s  %-22s  %s" "slack" cross regions "startpoint -> endpoint"]
    puts $timing_file [join $rows \n]
}
foreach {check rows text shown_crossing shown crossing window} $details {
    puts $timing_file ""
    puts $timing_file "Worst $check paths in full"
    puts $timing_file $text
}
close $timing_file

lassign [dict get $summary setup] setup_wns setup_tns setup_failing setup_cross setup_shown
lassign [dict get $summary hold]  hold_wns  hold_tns  hold_failing  hold_cross  hold_shown
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
puts "RESULT timing $corner $verdict setup wns $setup_wns tns $setup_tns failing $setup_failing\
crossing $setup_cross/$setup_shown hold wns $hold_wns tns $hold_tns failing $hold_failing\
crossing $hold_cross/$hold_shown"

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

set clock [get_clocks -quiet $core_clock]
if {$clock eq ""} {
    stop "the constraints define no clock $core_clock"
}

set sinks {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    set pin [get_pins -quiet [get_full_name $cell]/$sram_clock_pin]
    if {$pin eq ""} {
        stop "[get_full_name $cell] has no pin $sram_clock_pin"
    }
    dict set sinks [get_full_name $pin] [list $pin sram]
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp $rising_flops $master]} {
        stop "$name belongs to $master, which is not a known rising-edge flop"
    }
    dict set sinks $name [list $pin flop]
}

# A pin's insertion delay is its late derated arrival of the rising edge.
# The skew is the latest late arrival less the earliest early arrival, less
# the pessimism of the clock path that those two pins share.
set groups {}
set other_domain 0
set unclocked {}
set stray {}
dict for {name entry} $sinks {
    lassign $entry pin kind
    set clocks [lsort [lmap one [get_property $pin clocks] {get_name $one}]]
    if {![llength $clocks]} {
        lappend unclocked $name
        continue
    }
    set region [region $name]
    if {$clocks ne [list $core_clock]} {
        if {$region eq "top" && $kind eq "flop" && [llength $clocks] == 1 && $clocks in $other_clocks} {
            incr other_domain
        } else {
            lappend stray "$name ([join $clocks {, }])"
        }
        continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        stop "$name has no arrival of $core_clock"
    }
    set group [expr {$region eq "top" ? "top" : "lane [string range $region [string length u_lane] end]"}]
    dict lappend groups "$group [expr {$kind eq "sram" ? "SRAMs" : "flops"}]" [list $early $late $name]
}
if {[llength $unclocked]} {
    stop "[llength $unclocked] register clock pins have no clock, first [lindex $unclocked 0]"
}
if {[llength $stray]} {
    stop "[llength $stray] lane, SRAM or top clock pins are not clocked by $core_clock alone or by one of $other_clocks, first [lindex $stray 0]"
}

set expected [list "top flops" "top SRAMs"]
foreach lane $lanes {
    set number [string range $lane [string length u_lane] end]
    lappend expected "lane $number flops" "lane $number SRAMs"
}

# ----------------------------------------------------------------------------
# Common clock path
# ----------------------------------------------------------------------------

# The clock path of a register pin is the fanin of its net's driver. The
# trees are built of buffers and clock gates, so a rising edge at a common
# pin is the rising edge at both registers, and any other cell in the path
# stops the run.
proc clock_path {name} {
    global core_clock rising_flops sram_master
    set pin [get_pins $name]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        stop "the clock net of $name has [llength $drivers] drivers in its own hierarchy"
    }
    set path [list $name [get_full_name $drivers]]
    set root 0
    foreach one [get_fanin -to $drivers -flat -trace_arcs timing] {
        set one_name [get_full_name $one]
        if {[get_ports -quiet $one_name] ne ""} {
            if {$one_name ne $core_clock} {
                stop "the clock path of $name reaches port $one_name"
            }
            set root 1
            continue
        }
        if {[get_property $one is_hierarchical]} continue
        set master [get_property [get_cells -of_objects $one] ref_name]
        if {![regexp {^(BUF|ICG)} $master]} {
            stop "the clock path of $name passes $master at $one_name"
        }
        lappend path $one_name
    }
    if {!$root} {
        stop "the clock path of $name does not reach port $core_clock"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Arrivals and skew
# ----------------------------------------------------------------------------

set skew_file [open $report_dir/skew_$corner.rpt w]
set pin_file  [open $report_dir/arrivals_$corner.txt w]
puts $skew_file "Clock $core_clock arrivals at the $corner corner in ps (rising edge, early and late derated)"
puts $skew_file ""
puts $skew_file [format "%-14s %6s %9s %9s  %-40s %s" group pins "min early" "max late" earliest latest]
set all {}
foreach group $expected {
    if {![dict exists $groups $group]} {
        stop "no $group reach clock $core_clock"
    }
    set members [dict get $groups $group]
    set by_early [lsort -real -index 0 $members]
    set by_late  [lsort -real -index 1 $members]
    puts $skew_file [format "%-14s %6d %9.1f %9.1f  %-40s %s" $group [llength $members] \
        [lindex $by_early 0 0] [lindex $by_late end 1] [lindex $by_early 0 2] [lindex $by_late end 2]]
    foreach one $by_early {
        puts $pin_file [format "%8.1f %8.1f  %-14s %s" [lindex $one 0] [lindex $one 1] $group [lindex $one 2]]
        lappend all $one
    }
}
close $pin_file

lassign [lindex [lsort -real -index 0 $all] 0] earliest earliest_late earliest_pin
lassign [lindex [lsort -real -index 1 $all] end] latest_early latest latest_pin

# The last common pin is the shared pin that the clock reaches last.
set latest_path [clock_path $latest_pin]
set common_pin ""
set common_late -1.0
foreach name [clock_path $earliest_pin] {
    if {$name ni $latest_path} continue
    set late [get_property [get_pins $name] arrival_max_rise]
    if {$late > $common_late} {
        set common_pin  $name
        set common_late $late
    }
}
if {$common_pin eq ""} {
    stop "$earliest_pin and $latest_pin share no clock pin below port $core_clock"
}
set common_early [get_property [get_pins $common_pin] arrival_min_rise]
set pessimism [expr {$common_late - $common_early}]
set skew [expr {$latest - $earliest - $pessimism}]

puts $skew_file ""
puts $skew_file [format "Earliest  %8.1f  %s (early arrival)" $earliest $earliest_pin]
puts $skew_file [format "Latest    %8.1f  %s (late arrival)" $latest $latest_pin]
puts $skew_file [format "Common    %8.1f  %s (late %.1f, early %.1f)" $pessimism $common_pin $common_late $common_early]
puts $skew_file [format "Skew      %8.1f  latest less earliest less common pessimism" $skew]
puts $skew_file [format "Limits    latest %.0f, skew %.0f" $latency_limit $skew_limit]
puts $skew_file "Pins      [llength $all] on $core_clock, with $other_domain top flops on [join $other_clocks {, }]"
close $skew_file

set verdict [expr {$latest <= $latency_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "RESULT skew %s %s latest %.1f skew %.1f pins %d" $corner $verdict $latest $skew [llength $all]]
puts "FLAT DONE $corner"
