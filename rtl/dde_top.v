// ============================================================================
// dde_top.v : defect detection engine, top level
// ============================================================================

`include "dde_defs.vh"

module dde_top (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        tap_valid,
    input  wire        tap_first,
    input  wire [47:0] tap_data,

    output wire        cand_valid,
    output wire [63:0] cand_data,
    input  wire        cand_ready,

    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [9:0]  scan_out
);

    localparam SUM_BITS = 2 * `DDE_GRAD_BITS + 10;
    localparam SUM_BUS  = 4 * SUM_BITS;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_reset_sync_n;
    wire apb_reset_sync_n;
    reg  core_rst_n;

    dde_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_reset_sync_n)
    );

    dde_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .rst_n_out (apb_reset_sync_n)
    );

    // One stage towards the lanes, which register it once more. The spine
    // units take the same copy.
    always @(posedge clk)
        core_rst_n <= core_reset_sync_n;

    // ------------------------------------------------------------------------
    // Tap stream and stack sequencer
    // ------------------------------------------------------------------------

    wire        tap_valid_centre;
    wire        tap_first_centre;
    wire [47:0] tap_data_centre;

    dde_tap_pipe u_tap_pipe (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .tap_valid (tap_valid),
        .tap_first (tap_first),
        .tap_data  (tap_data),
        .out_valid (tap_valid_centre),
        .out_first (tap_first_centre),
        .out_data  (tap_data_centre)
    );

    wire        cfg_enable;
    wire [3:0]  cfg_frames;
    wire [15:0] cfg_threshold;
    wire [71:0] cfg_coef;
    wire        pix_valid;
    wire [47:0] pix_data;
    wire        seq_frame;
    wire        seq_first;
    wire        seq_last;
    wire [3:0]  seq_index;
    wire [7:0]  seq_stack;
    wire        frame_first;
    wire [15:0] lane_threshold;
    wire [71:0] lane_coef;
    wire        stack_busy;
    wire        sync_error;

    dde_stack_seq u_stack_seq (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .tap_valid      (tap_valid_centre),
        .tap_first      (tap_first_centre),
        .tap_data       (tap_data_centre),
        .cfg_enable     (cfg_enable),
        .cfg_frames     (cfg_frames),
        .cfg_threshold  (cfg_threshold),
        .cfg_coef       (cfg_coef),
        .pix_valid      (pix_valid),
        .pix_data       (pix_data),
        .seq_frame      (seq_frame),
        .seq_first      (seq_first),
        .seq_last       (seq_last),
        .seq_index      (seq_index),
        .seq_stack      (seq_stack),
        .frame_first    (frame_first),
        .lane_threshold (lane_threshold),
        .lane_coef      (lane_coef),
        .stack_busy     (stack_busy),
        .sync_error     (sync_error)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Only lane 0's sums pulse is used, because the lanes run in lockstep.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]         lane_reg_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [SUM_BUS-1:0] lane_gxx;
    wire [SUM_BUS-1:0] lane_gyy;
    wire [SUM_BUS-1:0] lane_gxy;
    wire [SUM_BUS-1:0] lane_gxd;
    wire [SUM_BUS-1:0] lane_gyd;
    wire               shift_valid;
    wire [6:0]         shift_x;
    wire [6:0]         shift_y;
    wire [3:0]         lane_cand_valid;
    wire [4*51-1:0]    lane_cand_data;
    wire [3:0]         lane_cand_ready;
    wire [3:0]         ff_valid;
    wire [7:0]         ff_addr;
    wire [63:0]        ff_data;
    wire [3:0]         stat_clear;
    wire [63:0]        stat_saturated;

    dde_lane u_lane0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data[11:0]),
        .seq_frame       (seq_frame),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_index       (seq_index),
        .seq_stack       (seq_stack),
        .reg_valid       (lane_reg_valid[0]),
        .reg_gxx         (lane_gxx[0 +: SUM_BITS]),
        .reg_gyy         (lane_gyy[0 +: SUM_BITS]),
        .reg_gxy         (lane_gxy[0 +: SUM_BITS]),
        .reg_gxd         (lane_gxd[0 +: SUM_BITS]),
        .reg_gyd         (lane_gyd[0 +: SUM_BITS]),
        .reg_shift_valid (shift_valid),
        .reg_shift_x     (shift_x),
        .reg_shift_y     (shift_y),
        .cand_valid      (lane_cand_valid[0]),
        .cand_data       (lane_cand_data[50:0]),
        .cand_ready      (lane_cand_ready[0]),
        .cfg_threshold   (lane_threshold),
        .cfg_coef        (lane_coef),
        .cfg_edge        (2'b01),
        .ff_valid        (ff_valid[0]),
        .ff_addr         (ff_addr),
        .ff_data         (ff_data),
        .stat_clear      (stat_clear[0]),
        .stat_saturated  (stat_saturated[15:0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0])
    );

    dde_lane u_lane1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data[23:12]),
        .seq_frame       (seq_frame),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_index       (seq_index),
        .seq_stack       (seq_stack),
        .reg_valid       (lane_reg_valid[1]),
        .reg_gxx         (lane_gxx[SUM_BITS +: SUM_BITS]),
        .reg_gyy         (lane_gyy[SUM_BITS +: SUM_BITS]),
        .reg_gxy         (lane_gxy[SUM_BITS +: SUM_BITS]),
        .reg_gxd         (lane_gxd[SUM_BITS +: SUM_BITS]),
        .reg_gyd         (lane_gyd[SUM_BITS +: SUM_BITS]),
        .reg_shift_valid (shift_valid),
        .reg_shift_x     (shift_x),
        .reg_shift_y     (shift_y),
        .cand_valid      (lane_cand_valid[1]),
        .cand_data       (lane_cand_data[101:51]),
        .cand_ready      (lane_cand_ready[1]),
        .cfg_threshold   (lane_threshold),
        .cfg_coef        (lane_coef),
        .cfg_edge        (2'b00),
        .ff_valid        (ff_valid[1]),
        .ff_addr         (ff_addr),
        .ff_data         (ff_data),
        .stat_clear      (stat_clear[1]),
        .stat_saturated  (stat_saturated[31:16]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2])
    );

    dde_lane u_lane2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data[35:24]),
        .seq_frame       (seq_frame),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_index       (seq_index),
        .seq_stack       (seq_stack),
        .reg_valid       (lane_reg_valid[2]),
        .reg_gxx         (lane_gxx[2*SUM_BITS +: SUM_BITS]),
        .reg_gyy         (lane_gyy[2*SUM_BITS +: SUM_BITS]),
        .reg_gxy         (lane_gxy[2*SUM_BITS +: SUM_BITS]),
        .reg_gxd         (lane_gxd[2*SUM_BITS +: SUM_BITS]),
        .reg_gyd         (lane_gyd[2*SUM_BITS +: SUM_BITS]),
        .reg_shift_valid (shift_valid),
        .reg_shift_x     (shift_x),
        .reg_shift_y     (shift_y),
        .cand_valid      (lane_cand_valid[2]),
        .cand_data       (lane_cand_data[152:102]),
        .cand_ready      (lane_cand_ready[2]),
        .cfg_threshold   (lane_threshold),
        .cfg_coef        (lane_coef),
        .cfg_edge        (2'b00),
        .ff_valid        (ff_valid[2]),
        .ff_addr         (ff_addr),
        .ff_data         (ff_data),
        .stat_clear      (stat_clear[2]),
        .stat_saturated  (stat_saturated[47:32]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4])
    );

    dde_lane u_lane3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data[47:36]),
        .seq_frame       (seq_frame),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_index       (seq_index),
        .seq_stack       (seq_stack),
        .reg_valid       (lane_reg_valid[3]),
        .reg_gxx         (lane_gxx[3*SUM_BITS +: SUM_BITS]),
        .reg_gyy         (lane_gyy[3*SUM_BITS +: SUM_BITS]),
        .reg_gxy         (lane_gxy[3*SUM_BITS +: SUM_BITS]),
        .reg_gxd         (lane_gxd[3*SUM_BITS +: SUM_BITS]),
        .reg_gyd         (lane_gyd[3*SUM_BITS +: SUM_BITS]),
        .reg_shift_valid (shift_valid),
        .reg_shift_x     (shift_x),
        .reg_shift_y     (shift_y),
        .cand_valid      (lane_cand_valid[3]),
        .cand_data       (lane_cand_data[203:153]),
        .cand_ready      (lane_cand_ready[3]),
        .cfg_threshold   (lane_threshold),
        .cfg_coef        (lane_coef),
        .cfg_edge        (2'b10),
        .ff_valid        (ff_valid[3]),
        .ff_addr         (ff_addr),
        .ff_data         (ff_data),
        .stat_clear      (stat_clear[3]),
        .stat_saturated  (stat_saturated[63:48]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6])
    );

    // The flow inserts the top's own chains 8 and 9 and drives these outputs.
    assign scan_out[9:8] = 2'b00;

    // ------------------------------------------------------------------------
    // Registration solver
    // ------------------------------------------------------------------------

    reg               sums_valid;
    reg [SUM_BUS-1:0] sums_gxx;
    reg [SUM_BUS-1:0] sums_gyy;
    reg [SUM_BUS-1:0] sums_gxy;
    reg [SUM_BUS-1:0] sums_gxd;
    reg [SUM_BUS-1:0] sums_gyd;
    wire              singular;

    always @(posedge clk) begin
        if (!core_rst_n)
            sums_valid <= 1'b0;
        else
            sums_valid <= lane_reg_valid[0];
    end

    always @(posedge clk) begin
        sums_gxx <= lane_gxx;
        sums_gyy <= lane_gyy;
        sums_gxy <= lane_gxy;
        sums_gxd <= lane_gxd;
        sums_gyd <= lane_gyd;
    end

    dde_reg_solver #(
        .SUM_BITS (SUM_BITS)
    ) u_reg_solver (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .sums_valid  (sums_valid),
        .frame_first (frame_first),
        .gxx         (sums_gxx),
        .gyy         (sums_gyy),
        .gxy         (sums_gxy),
        .gxd         (sums_gxd),
        .gyd         (sums_gyd),
        .shift_valid (shift_valid),
        .shift_x     (shift_x),
        .shift_y     (shift_y),
        .singular    (singular)
    );

    // ------------------------------------------------------------------------
    // Candidate merger
    // ------------------------------------------------------------------------

    wire [9:0]  queue_level;
    wire        queue_empty;
    wire        trailer_pending;
    wire        trailer_event;
    wire        drop_valid;
    wire [10:0] drop_amount;

    dde_cand_merger u_cand_merger (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .lane_valid      (lane_cand_valid),
        .lane_data       (lane_cand_data),
        .lane_ready      (lane_cand_ready),
        .cand_valid      (cand_valid),
        .cand_data       (cand_data),
        .cand_ready      (cand_ready),
        .queue_level     (queue_level),
        .queue_empty     (queue_empty),
        .trailer_pending (trailer_pending),
        .trailer_event   (trailer_event),
        .drop_valid      (drop_valid),
        .drop_amount     (drop_amount)
    );

    // ------------------------------------------------------------------------
    // Register bank
    // ------------------------------------------------------------------------

    dde_apb_regs u_apb_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .pclk            (pclk),
        .presetn         (apb_reset_sync_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr[11:2]),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .cfg_enable      (cfg_enable),
        .cfg_frames      (cfg_frames),
        .cfg_threshold   (cfg_threshold),
        .cfg_coef        (cfg_coef),
        .ff_valid        (ff_valid),
        .ff_addr         (ff_addr),
        .ff_data         (ff_data),
        .stat_clear      (stat_clear),
        .stat_saturated  (stat_saturated),
        .stack_busy      (stack_busy),
        .sync_error      (sync_error),
        .singular        (singular),
        .trailer_event   (trailer_event),
        .drop_valid      (drop_valid),
        .drop_amount     (drop_amount),
        .queue_level     (queue_level),
        .queue_empty     (queue_empty),
        .trailer_pending (trailer_pending)
    );

endmodule
