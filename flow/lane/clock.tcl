# ============================================================================
# clock.tcl : lane clock tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um with no layer. The tree
# is routed on M5 and above, so its wires are estimated on M5.
set_wire_rc -clock -layer M5

# The upper nets keep the default rule. A router session on the routed
# lane holds the tapered pin segments of rule nets to the rule's double
# spacing, so every ECO would have to route those nets again (run L9e).
clock_tree_synthesis -sink_clustering_enable -apply_ndr none \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
