# ============================================================================
# setup.tcl : lane partition settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set design        dde_lane
set blackboxes    {}
set clock_period  1250

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

set block_lefs    {}
set block_views   {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core outline in um, 2:1 at 54% of the first synthesized area with scan
set core_width     192.240
set core_height     96.120
set core_margin      1.080
set signal_layers    M2-M6
set clock_layers     M4-M6

# Macro row along the north edge, west to east: instance, orientation and
# the gap in um from the previous macro or the core's west edge
set macro_row {
    u_sum   R0  12.0
    u_raw0  MY   4.32
    u_raw1  R0  20.0
    u_ref   MY   4.32
    u_ff    R0  20.0
}
set macro_keepout    2.16

# Ports on the south edge from the east end westwards, by group
set pin_layer        M5
set pin_pitch        0.192
set pin_depth        0.192
set pin_east_offset  2.0
set pin_groups {
    clk rst_n
    pix_* seq_*
    ff_*
    reg_shift_* reg_valid reg_g*
    stat_*
    cand_*
    cfg_*
    scan_en test_mode scan_in* scan_out*
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain index, clock, input and output port
set scan_chains {
    {0 clk scan_in[0] scan_out[0]}
    {1 clk scan_in[1] scan_out[1]}
}
set sync_first_stage  *_sync.stage1*
set chain_column      3.0

# Scan enable tree: pins per leaf buffer and buffers per branch, with their
# cells. Left to repair, the enable reached 85 pins from one buffer over
# 30 um of M2 to M4 and broke the slew limit (run L6).
set scan_enable_fanout {16 8}
set scan_enable_cells  {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.62
set place_routability 1

# Output ports are buffered with a cell that drives the top's 40 fF within
# the outputs' 150 ps. Repair does not resize port buffers, so the default
# BUFx2 stayed and reached 311 ps at the slow corner (run L7).
set output_buffer    BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# One cluster every 16 um in x and y over the rows, so that no cell is more
# than about 12 um from one. Each holds what a small logic fix needs, with
# every input on the cluster's tie cell. The spare flops hang on the clock
# tree, so that a fix can use one without a change to the tree.
set spare_pitch  {16.0 16.0}
set spare_band   {}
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

# Margins in ps. Hold inside a block reads 4 to 6 ps worse in flat timing
# than alone, so the lane keeps that much hold margin. More margin only
# buffers the line-buffer shift registers (8,500 hold buffers at 15 ps).
set setup_margin     10
set hold_margin       6

# One buffer at the clock port drives both branches of the tree. Without it
# the branches split at the port, so in flat timing the top's 80 ps wire to
# the lane's pin lay past the last common point and its derates cost 9 ps of
# hold that the lane alone did not see (runs L6 and T8).
set clock_root_buffer BUFx16f_ASAP7_75t_L

# The chains are stitched again on the built tree, leaf by leaf, so that
# shift paths seldom cross from one leaf to another. Stitched by location
# only, 1,727 of 3,260 hold buffers and all 4,381 scan-input pads ended at
# scan inputs (run L6).
set chain_order       leaf
set leaf_column       8.0

# Scan inputs get no pad of their own. With the root buffer and chains
# stitched by leaf, they take hold repair with the same margin as any input.
set scan_hold_margin  0

# Repair of slew keeps this margin (percent) below Liberty's limit, since
# detailed routing adds to what global routing estimates: routed nets came
# out 4% over at the lane and 14% over at the top (runs L5 and T7).
set slew_margin      20

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Length in um of the supply pin shapes in the lane's LEF, one M5 pitch
set pin_segment      5.4

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set final_source     5_route
