# ============================================================================
# handoff_check.tcl : hand-off constraints in a plain sta session
# ============================================================================

# The written constraints must read in OpenSTA alone, with no sign-off
# install, and time every port as the committed constraints did on the
# final database. Slacks are compared port by port, in ps.

fconfigure stdout -buffering line

set design     $::env(HANDOFF_DESIGN)
set corner     $::env(HANDOFF_CORNER)
set netlist    $::env(HANDOFF_NETLIST)
set spef       $::env(HANDOFF_SPEF)
set sdc_file   $::env(HANDOFF_SDC)
set slack_file $::env(HANDOFF_SLACK)
set block_libs $::env(HANDOFF_BLOCK_LIBS)
set tolerance  0.01

proc stop {message} {
    global sdc_file
    puts "FAIL $sdc_file: $message"
    exit 1
}

foreach file [concat $netlist $spef $sdc_file $slack_file $block_libs] {
    if {![file exists $file]} {
        stop "missing $file"
    }
}

# ----------------------------------------------------------------------------
# Text of the constraints
# ----------------------------------------------------------------------------

set source [open $sdc_file]
set text [read $source]
close $source
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival -reference_pin} {
    if {[string first $word $text] >= 0} {
        stop "the file still holds '$word'"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source flow/lib/kit.tcl
suppress_msg 1212 1111
foreach lib [concat [kit_liberty $corner] $block_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

# Nothing may be sourced from within the constraints.
rename source handoff_source
proc source {args} {
    error "the constraints source [lindex $args end]"
}

sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$failed} {
    stop $message
}
set warnings [regexp -all -inline -line {^Warning.*$} $sdc_log]
if {[llength $warnings]} {
    stop "[llength $warnings] warnings, the first: [lindex $warnings 0]"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Port slacks against the committed constraints
# ----------------------------------------------------------------------------

# Unconstrained sides read INF in both.
proc same {expected found} {
    global tolerance
    if {$expected eq $found} {
        return 1
    }
    if {[string is double -strict $expected] && [string is double -strict $found]} {
        return [expr {abs($expected - $found) <= $tolerance}]
    }
    return [expr {$expected eq $found}]
}

set expected [open $slack_file]
set compared 0
set differing {}
foreach line [split [read $expected] \n] {
    if {$line eq ""} continue
    lassign $line name setup hold
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        lappend differing "$name missing"
        continue
    }
    set found_setup [get_property $port slack_max]
    set found_hold [get_property $port slack_min]
    if {![same $setup $found_setup] || ![same $hold $found_hold]} {
        lappend differing "$name setup $setup/$found_setup hold $hold/$found_hold"
    }
    incr compared
}
close $expected
if {$compared == 0} {
    stop "$slack_file lists no port"
}
if {[llength $differing]} {
    puts [join $differing \n]
    stop "[llength $differing] of $compared ports differ by more than $tolerance ps from the committed constraints"
}
puts "PASS $sdc_file: reads without the sign-off install, $compared ports within $tolerance ps"
