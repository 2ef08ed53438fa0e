// ============================================================================
// dde_lane.v : one detection lane, SRAM slots and unit wiring
// ============================================================================

`include "dde_defs.vh"

module dde_lane #(
    parameter GRAD_BITS = `DDE_GRAD_BITS
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire                     pix_valid,
    input  wire [11:0]              pix_data,
    input  wire                     seq_frame,
    input  wire                     seq_first,
    input  wire                     seq_last,
    input  wire [3:0]               seq_index,
    input  wire [7:0]               seq_stack,

    output wire                     reg_valid,
    output wire [2*GRAD_BITS+9:0]   reg_gxx,
    output wire [2*GRAD_BITS+9:0]   reg_gyy,
    output wire [2*GRAD_BITS+9:0]   reg_gxy,
    output wire [2*GRAD_BITS+9:0]   reg_gxd,
    output wire [2*GRAD_BITS+9:0]   reg_gyd,
    input  wire                     reg_shift_valid,
    input  wire [6:0]               reg_shift_x,
    input  wire [6:0]               reg_shift_y,

    output wire                     cand_valid,
    output wire [50:0]              cand_data,
    input  wire                     cand_ready,

    input  wire [15:0]              cfg_threshold,
    input  wire [71:0]              cfg_coef,
    input  wire [1:0]               cfg_edge,

    input  wire                     ff_valid,
    input  wire [7:0]               ff_addr,
    input  wire [63:0]              ff_data,

    input  wire                     stat_clear,
    output wire [15:0]              stat_saturated,

    input  wire                     scan_en,
    // Scan chains are stitched by the flow, so the RTL leaves these open.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                     test_mode,
    input  wire [1:0]               scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]               scan_out
);

    assign scan_out = 2'b00;

    // ========================================================================
    // Input registers
    // ========================================================================

    reg        lane_rst_n;
    reg        pixel_valid;
    reg [11:0] pixel_data;
    reg        frame_mark;
    reg        frame_first;
    reg        frame_last;
    reg [3:0]  frame_index;
    reg [7:0]  frame_stack;
    reg        ready_q;
    reg        clear_q;

    always @(posedge clk) begin
        lane_rst_n <= rst_n;
    end

    always @(posedge clk) begin
        if (!lane_rst_n) begin
            pixel_valid <= 1'b0;
            ready_q     <= 1'b0;
            clear_q     <= 1'b0;
        end else begin
            pixel_valid <= pix_valid;
            ready_q     <= cand_ready;
            clear_q     <= stat_clear;
        end
    end

    always @(posedge clk) begin
        pixel_data  <= pix_data;
        frame_mark  <= seq_frame;
        frame_first <= seq_first;
        frame_last  <= seq_last;
        frame_index <= seq_index;
        frame_stack <= seq_stack;
    end

    // ========================================================================
    // Control
    // ========================================================================

    wire        slot;
    wire [4:0]  pixel_column;
    wire [4:0]  pixel_row;
    wire        pixel_reference;
    wire        pixel_buffer;

    wire        pass_start;
    wire        pass_buffer;
    wire [6:0]  pass_shift_x;
    wire [6:0]  pass_shift_y;
    wire        pass_first;
    wire        pass_last;
    wire [7:0]  pass_stack;
    wire [4:0]  pass_frames;
    wire [15:0] pass_threshold;
    wire [71:0] pass_coef;
    wire [1:0]  pass_edge;

    dde_lane_ctrl u_ctrl (
        .clk             (clk),
        .rst_n           (lane_rst_n),
        .pixel_valid     (pixel_valid),
        .seq_frame       (frame_mark),
        .seq_first       (frame_first),
        .seq_last        (frame_last),
        .seq_index       (frame_index),
        .seq_stack       (frame_stack),
        .pixel_column    (pixel_column),
        .pixel_row       (pixel_row),
        .pixel_reference (pixel_reference),
        .pixel_buffer    (pixel_buffer),
        .slot            (slot),
        .reg_shift_valid (reg_shift_valid),
        .reg_shift_x     (reg_shift_x),
        .reg_shift_y     (reg_shift_y),
        .cfg_threshold   (cfg_threshold),
        .cfg_coef        (cfg_coef),
        .cfg_edge        (cfg_edge),
        .pass_start      (pass_start),
        .pass_buffer     (pass_buffer),
        .pass_shift_x    (pass_shift_x),
        .pass_shift_y    (pass_shift_y),
        .pass_first      (pass_first),
        .pass_last       (pass_last),
        .pass_stack      (pass_stack),
        .pass_frames     (pass_frames),
        .pass_threshold  (pass_threshold),
        .pass_coef       (pass_coef),
        .pass_edge       (pass_edge)
    );

    // ========================================================================
    // Flat-field table writes
    // ========================================================================

    // The top sends at most one table write every 8 cycles, so one pending
    // write is enough. It waits for the next slot B of u_ff.
    reg        table_pending;
    reg [7:0]  table_address_q;
    reg [63:0] table_data_q;

    wire       table_write = table_pending & slot;

    always @(posedge clk) begin
        if (!lane_rst_n)
            table_pending <= 1'b0;
        else if (ff_valid)
            table_pending <= 1'b1;
        else if (table_write)
            table_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (ff_valid) begin
            table_address_q <= ff_addr;
            table_data_q    <= ff_data;
        end
    end

    // ========================================================================
    // Flat-field correction
    // ========================================================================

    wire        table_read;
    wire [7:0]  table_read_address;
    wire [63:0] ff_rdata;

    wire        corrected_valid;
    wire [11:0] corrected_pixel;
    wire        corrected_saturated;
    wire [4:0]  corrected_column;
    wire [4:0]  corrected_row;
    wire        corrected_reference;
    wire        corrected_buffer;

    dde_flatfield u_flatfield (
        .clk                 (clk),
        .rst_n               (lane_rst_n),
        .slot                (slot),
        .in_valid            (pixel_valid),
        .in_pixel            (pixel_data),
        .in_column           (pixel_column),
        .in_row              (pixel_row),
        .in_reference        (pixel_reference),
        .in_buffer           (pixel_buffer),
        .table_read          (table_read),
        .table_address       (table_read_address),
        .table_rdata         (ff_rdata),
        .table_write         (table_write),
        .table_write_address (table_address_q),
        .table_write_data    (table_data_q),
        .stat_clear          (clear_q),
        .stat_saturated      (stat_saturated),
        .out_valid           (corrected_valid),
        .out_pixel           (corrected_pixel),
        .out_saturated       (corrected_saturated),
        .out_column          (corrected_column),
        .out_row             (corrected_row),
        .out_reference       (corrected_reference),
        .out_buffer          (corrected_buffer)
    );

    dde_sram_256x64 u_ff (
        .clk   (clk),
        .ce    (table_write | table_read),
        .we    (table_write),
        .addr  (table_write ? table_address_q : table_read_address),
        .wdata (table_data_q),
        .rdata (ff_rdata)
    );

    // ========================================================================
    // Raw and reference writes
    // ========================================================================

    // Three entries are collected, and the fourth completes the word in the
    // write register, which then waits for the next slot A.
    reg  [47:0] write_collect;
    reg         write_pending;
    reg  [63:0] write_data;
    reg  [7:0]  write_address;
    reg         write_buffer;
    reg         write_reference;

    wire [15:0] corrected_entry = {3'b000, corrected_saturated, corrected_pixel};
    wire        word_done       = corrected_valid & (&corrected_column[1:0]);
    wire        raw_write       = write_pending & ~slot;
    wire        ref_write       = raw_write & write_reference;

    always @(posedge clk) begin
        if (!lane_rst_n)
            write_pending <= 1'b0;
        else if (word_done)
            write_pending <= 1'b1;
        else if (raw_write)
            write_pending <= 1'b0;
    end

    always @(posedge clk) begin
        // Each entry has its own select rather than an indexed part-select,
        // because Verilator misreads the Yosys read-back of that write.
        if (corrected_valid) begin
            case (corrected_column[1:0])
                2'd0:    write_collect[15:0]  <= corrected_entry;
                2'd1:    write_collect[31:16] <= corrected_entry;
                2'd2:    write_collect[47:32] <= corrected_entry;
                default: ;
            endcase
        end

        if (word_done) begin
            write_data      <= {corrected_entry, write_collect};
            write_address   <= {corrected_row, corrected_column[4:2]};
            write_buffer    <= corrected_buffer;
            write_reference <= corrected_reference;
        end
    end

    // ========================================================================
    // Correlator and reference frame
    // ========================================================================

    wire        ref_read;
    wire [7:0]  ref_read_address;
    wire [63:0] ref_rdata;

    dde_correlator #(
        .GRAD_BITS (GRAD_BITS)
    ) u_correlator (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .slot         (slot),
        .scan_en      (scan_en),
        .in_valid     (corrected_valid),
        .in_pixel     (corrected_pixel),
        .in_column    (corrected_column),
        .in_row       (corrected_row),
        .in_reference (corrected_reference),
        .ref_read     (ref_read),
        .ref_address  (ref_read_address),
        .ref_rdata    (ref_rdata),
        .reg_valid    (reg_valid),
        .reg_gxx      (reg_gxx),
        .reg_gyy      (reg_gyy),
        .reg_gxy      (reg_gxy),
        .reg_gxd      (reg_gxd),
        .reg_gyd      (reg_gyd)
    );

    dde_sram_256x64 u_ref (
        .clk   (clk),
        .ce    (ref_write | ref_read),
        .we    (ref_write),
        .addr  (ref_write ? write_address : ref_read_address),
        .wdata (write_data),
        .rdata (ref_rdata)
    );

    // ========================================================================
    // Raw frame buffers and shifter
    // ========================================================================

    wire        shift_read;
    wire [7:0]  shift_read_address;
    wire [63:0] raw0_rdata;
    wire [63:0] raw1_rdata;

    wire        raw0_write = raw_write & ~write_buffer;
    wire        raw1_write = raw_write & write_buffer;
    wire        raw0_read  = shift_read & ~pass_buffer;
    wire        raw1_read  = shift_read & pass_buffer;

    wire        shifted_valid;
    wire        shifted_first;
    wire        shifted_last;
    wire [11:0] shifted_pixel;

    dde_shifter u_shifter (
        .clk         (clk),
        .rst_n       (lane_rst_n),
        .scan_en     (scan_en),
        .slot        (slot),
        .pass_start  (pass_start),
        .pass_buffer (pass_buffer),
        .shift_x     (pass_shift_x),
        .shift_y     (pass_shift_y),
        .raw_read    (shift_read),
        .raw_addr    (shift_read_address),
        .raw0_rdata  (raw0_rdata),
        .raw1_rdata  (raw1_rdata),
        .out_valid   (shifted_valid),
        .out_first   (shifted_first),
        .out_last    (shifted_last),
        .out_pixel   (shifted_pixel)
    );

    dde_sram_256x64 u_raw0 (
        .clk   (clk),
        .ce    (raw0_write | raw0_read),
        .we    (raw0_write),
        .addr  (raw0_write ? write_address : shift_read_address),
        .wdata (write_data),
        .rdata (raw0_rdata)
    );

    dde_sram_256x64 u_raw1 (
        .clk   (clk),
        .ce    (raw1_write | raw1_read),
        .we    (raw1_write),
        .addr  (raw1_write ? write_address : shift_read_address),
        .wdata (write_data),
        .rdata (raw1_rdata)
    );

    // ========================================================================
    // Accumulator and running sum
    // ========================================================================

    wire        sum_ce;
    wire        sum_we;
    wire [7:0]  sum_addr;
    wire [63:0] sum_wdata;
    wire [63:0] sum_rdata;

    wire        stacked_valid;
    wire        stacked_first;
    wire        stacked_last;
    wire [15:0] stacked_sum;

    dde_accumulator u_accumulator (
        .clk        (clk),
        .rst_n      (lane_rst_n),
        .slot       (slot),
        .pass_first (pass_first),
        .pass_last  (pass_last),
        .in_valid   (shifted_valid),
        .in_first   (shifted_first),
        .in_last    (shifted_last),
        .in_pixel   (shifted_pixel),
        .sum_ce     (sum_ce),
        .sum_we     (sum_we),
        .sum_addr   (sum_addr),
        .sum_wdata  (sum_wdata),
        .sum_rdata  (sum_rdata),
        .out_valid  (stacked_valid),
        .out_first  (stacked_first),
        .out_last   (stacked_last),
        .out_sum    (stacked_sum)
    );

    dde_sram_256x64 u_sum (
        .clk   (clk),
        .ce    (sum_ce),
        .we    (sum_we),
        .addr  (sum_addr),
        .wdata (sum_wdata),
        .rdata (sum_rdata)
    );

    // ========================================================================
    // Matched filter and candidate FIFO
    // ========================================================================

    wire        cand_push;
    wire [4:0]  cand_row;
    wire [4:0]  cand_col;
    wire [15:0] cand_score;
    wire [15:0] cand_sum;
    wire [7:0]  cand_stack;
    wire        mark_push;
    wire [7:0]  mark_stack;
    wire [4:0]  mark_frames;

    dde_matched_filter u_filter (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .scan_en       (scan_en),
        .in_valid      (stacked_valid),
        .in_first      (stacked_first),
        .in_last       (stacked_last),
        .in_sum        (stacked_sum),
        .cfg_threshold (pass_threshold),
        .cfg_coef      (pass_coef),
        .cfg_edge      (pass_edge),
        .pass_stack    (pass_stack),
        .pass_frames   (pass_frames),
        .cand_push     (cand_push),
        .cand_row      (cand_row),
        .cand_col      (cand_col),
        .cand_score    (cand_score),
        .cand_sum      (cand_sum),
        .cand_stack    (cand_stack),
        .mark_push     (mark_push),
        .mark_stack    (mark_stack),
        .mark_frames   (mark_frames)
    );

    dde_cand_fifo u_fifo (
        .clk         (clk),
        .rst_n       (lane_rst_n),
        .cand_push   (cand_push),
        .cand_row    (cand_row),
        .cand_col    (cand_col),
        .cand_score  (cand_score),
        .cand_sum    (cand_sum),
        .cand_stack  (cand_stack),
        .mark_push   (mark_push),
        .mark_stack  (mark_stack),
        .mark_frames (mark_frames),
        .out_valid   (cand_valid),
        .out_data    (cand_data),
        .out_ready   (ready_q)
    );

endmodule
