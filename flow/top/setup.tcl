# ============================================================================
# setup.tcl : top-level settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set design        dde_top
set blackboxes    {dde_lane}
set clock_period  1250

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

# The lane is placed from its own run's abstract.
set lane_dir      [file join [file dirname $::env(OUT_DIR)] lane]
set block_lefs    [list $lane_dir/dde_lane.lef]
set block_views   [list dde_lane $lane_dir/dde_lane_%s.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline follows the lane's size: two lanes and a plain channel wide,
# two lanes and the spine tall.
set lane_channel     10.800
set spine_height     48.600
set core_margin       1.080
set signal_layers    M2-M7
set clock_layers     M4-M7

# Lanes by corner, with the spine-facing end of each at the die centre
set lane_places {
    u_lane0  north_west  R0
    u_lane1  north_east  MY
    u_lane2  south_west  MX
    u_lane3  south_east  R180
}

# Queue pair in the spine, facing across a channel, east of the centre
set queue_places {
    u_queue1  MY
    u_queue0  R0
}
set queue_channel    20.0
set queue_east_gap   48.0
set macro_keepout     2.16

# Ports by edge: west and east within the spine, clock and reset at the
# southwest corner on M7, which passes over the lanes
set pin_pitch        0.192
set pin_depth        0.192
set pin_edges {
    west   M4  {tap_valid tap_first tap_data* scan_en test_mode scan_in* scan_out*}
    east   M4  {cand_valid cand_ready cand_data* pclk presetn apb_*}
    south  M7  {clk rst_n}
}
set corner_offset     3.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain index, clock, input and output port; chains 0 to 7 run in the lanes
set scan_chains {
    {8 clk  scan_in[8] scan_out[8]}
    {9 pclk scan_in[9] scan_out[9]}
}
set sync_first_stage  *_sync.stage1*
set chain_column      3.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.60
# The lane abstracts block M1 to M6, so the routability estimate reads every
# tile over a lane as full and never converges. The top places for timing.
set place_routability 0

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Two rows of clusters along the spine, between the lanes, with the lane's
# kit of spare cells in each. The spine is 48.6 um tall, so every spine cell
# lies within about 19 um of a cluster.
set spare_pitch  {28.0 24.3}
set spare_band   spine
set spare_cells {
    NAND2x1_ASAP7_75t_R   3
    NOR2x1_ASAP7_75t_R    3
    INVx1_ASAP7_75t_R     4
    AOI21x1_ASAP7_75t_R   2
    OAI21x1_ASAP7_75t_R   2
    XOR2x2_ASAP7_75t_R    1
    XNOR2x2_ASAP7_75t_R   1
    BUFx2_ASAP7_75t_R     1
    BUFx4_ASAP7_75t_R     1
    SDFHx1_ASAP7_75t_L    2
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Margins in ps. The lanes keep their own hold margin inside.
set setup_margin     10
set hold_margin       3

# Repair of slew keeps this margin (percent) below Liberty's limit, since
# detailed routing adds to what global routing estimates: routed nets came
# out 4% over at the lane and 14% over at the top (runs L5 and T7).
set slew_margin      20

# Half perimeter in um over which a pclk leaf's pins are split between two
# buffers. A leaf over 42 x 20 um missed the clock slew limit at the
# typical corner by 2 ps (run T9).
set pclk_leaf_span   30

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set final_source     5_route
