# ============================================================================
# eco_route.tcl : detailed route of an ECO's unrouted nets
# ============================================================================

# Every other wire stands. The router can stop on a pin of an untouched net
# that has lost its access point (DRT-1231): that net's wire is removed too,
# and the route runs again. Gives the round count, the violation count and
# the nets that carry violations.
proc drop_wire {net reason} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 94 "[$net getName] is routed again: $reason."
}

proc violation_nets {report} {
    set source [open $report]
    set text [read $source]
    close $source
    set nets {}
    # Names keep their escapes, as the database holds them.
    foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
        foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name ni {VDD VSS}} {
                dict set nets $name 1
            }
        }
    }
    return [list [regexp -all -line {^violation type:} $text] [dict keys $nets]]
}

proc route_eco_nets {report maze} {
    set block [ord::get_db_block]
    for {set round 1} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -output_maze $maze \
            -drc_report_iter_step 5 -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        set pins [lsort -unique [regexp -all -inline -line {DRT-1231\] Pin \S+ does not} $text]]
        if {$round >= 6 || ![llength $pins]} {
            utl::error FLW 93 "Detailed route failed in round $round: $message"
        }
        foreach line $pins {
            regexp {Pin (\S+)/(\S+) does not} $line -> inst_name pin
            drop_wire [[[$block findInst $inst_name] findITerm $pin] getNet] "$inst_name/$pin has no access point"
        }
    }
    lassign [violation_nets $report] violations nets
    utl::info FLW 95 "Route round $round: $violations violations on [llength $nets] signal nets."
    return [list $round $violations $nets]
}
