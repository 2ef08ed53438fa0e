# ============================================================================
# eco_reroute.tcl : violating nets of an ECO route, routed again
# ============================================================================

# A router session that has stopped on a pin without access point and run
# again keeps its first round's markers, and L10e's late change left 33
# violations on 25 nets so. A new session removes those nets' wires and
# routes them again, with every other wire standing.

source flow/lib/setup.tcl
source flow/lib/eco_route.tcl

set db_file $::env(REROUTE_DB)
set report  $::env(REROUTE_REPORT)
read_db $db_file
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

lassign [violation_nets $report] violations nets
if {!$violations} {
    utl::info FLW 97 "No violation in $report: nothing to route again."
    exit
}
set block [ord::get_db_block]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 98 "The report names net $name, which does not exist."
    }
    drop_wire $net "violation in the last route"
}

lassign [route_eco_nets $report.reroute $out_dir/logs/reroute_maze.log] round violations nets
file rename -force $report.reroute $report
if {$violations} {
    utl::warn FLW 96 "The route leaves $violations violations, for the DRC deck to judge."
}
check_antennas
write_db $db_file
