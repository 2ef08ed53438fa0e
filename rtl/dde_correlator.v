// ============================================================================
// dde_correlator.v : gradient correlation sums against the reference frame
// ============================================================================

module dde_correlator #(
    parameter GRAD_BITS = 10
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     slot,
    input  wire                     scan_en,

    input  wire                     in_valid,
    input  wire [11:0]              in_pixel,
    input  wire [4:0]               in_column,
    input  wire [4:0]               in_row,
    input  wire                     in_reference,

    output wire                     ref_read,
    output wire [7:0]               ref_address,
    input  wire [63:0]              ref_rdata,

    output reg                      reg_valid,
    output reg  [2*GRAD_BITS+9:0]   reg_gxx,
    output reg  [2*GRAD_BITS+9:0]   reg_gyy,
    output reg  [2*GRAD_BITS+9:0]   reg_gxy,
    output reg  [2*GRAD_BITS+9:0]   reg_gxd,
    output reg  [2*GRAD_BITS+9:0]   reg_gyd
);

    localparam G        = GRAD_BITS;
    localparam SHIFT    = 13 - G;
    localparam LOW      = G / 2;
    localparam PRODUCT  = 2 * G;
    localparam SUM      = 2 * G + 10;

    // ------------------------------------------------------------------------
    // Arrival position
    // ------------------------------------------------------------------------

    wire [1:0] lane        = in_column[1:0];
    wire [7:0] word        = {in_row, in_column[4:2]};
    wire       first_pixel = (in_column == 5'd0)  & (in_row == 5'd0);
    wire       last_pixel  = (in_column == 5'd31) & (in_row == 5'd31);
    wire       word_end    = in_valid & (&lane);

    // ------------------------------------------------------------------------
    // Reference line
    // ------------------------------------------------------------------------

    // In a later frame line[8] holds the reference word of the arriving
    // pixel. The reference frame writes its own pixels into line_head, so
    // there line[8] lies one row above the arrival.
    reg  [47:0] line_head;
    reg  [47:0] line [1:16];
    reg  [47:0] ahead_word;

    wire        line_clock;

    function [11:0] pick;
        input [47:0] packed_word;
        input [1:0]  index;
        begin
            pick = packed_word[12*index +: 12];
        end
    endfunction

    // The flag and spare bits of a stored entry are not used here
    /* verilator lint_off UNUSEDSIGNAL */
    function [47:0] unpack;
        input [63:0] memory_word;
        begin
            unpack = {memory_word[59:48], memory_word[43:32], memory_word[27:16], memory_word[11:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire        head_write   = in_valid & in_reference & (in_row != 5'd31);
    wire [47:0] head_written = head_write ? ((line_head & ~({36'd0, 12'hFFF} << (12 * lane)))
                                             | ({36'd0, in_pixel} << (12 * lane)))
                                          : line_head;

    reg         capture_line;
    reg         capture_ahead;

    always @(posedge clk) begin
        if (capture_line)
            line_head <= unpack(ref_rdata);
        else if (word_end)
            line_head <= ahead_word;
        else
            line_head <= head_written;

        if (capture_ahead)
            ahead_word <= unpack(ref_rdata);
    end

    dde_clock_gate u_line_gate (
        .clk     (clk),
        .enable  (word_end | ~rst_n),
        .scan_en (scan_en),
        .gclk    (line_clock)
    );

    integer index;

    always @(posedge line_clock) begin
        line[1] <= head_written;
        for (index = 2; index <= 16; index = index + 1)
            line[index] <= line[index-1];
    end

    // ------------------------------------------------------------------------
    // Reference reads
    // ------------------------------------------------------------------------

    // During the reference frame's last row, slot B brings words 0 to 8 of
    // the reference for the next frame. Word 9 is read in slot B after the
    // last pixel, because slot A then still holds the last reference write.
    reg         ahead_request;
    reg  [7:0]  ahead_address;
    reg         early_line;
    reg  [2:0]  early_word;
    reg         early_eight;
    reg         early_nine;

    wire        reference_end = word_end & in_reference;
    wire        issue_ahead   = ~slot & ahead_request;
    wire        issue_line    = slot & early_line;
    wire        issue_eight   = slot & ~early_line & early_eight;
    wire        issue_nine    = slot & ~early_line & ~early_eight & early_nine;

    assign ref_read    = issue_ahead | issue_line | issue_eight | issue_nine;
    assign ref_address = ~slot       ? ahead_address
                       : early_line  ? {5'd0, early_word}
                       : early_eight ? 8'd8
                       :               8'd9;

    always @(posedge clk) begin
        if (!rst_n) begin
            ahead_request <= 1'b0;
            early_line    <= 1'b0;
            early_eight   <= 1'b0;
            early_nine    <= 1'b0;
            capture_line  <= 1'b0;
            capture_ahead <= 1'b0;
        end else begin
            capture_line  <= issue_line;
            capture_ahead <= issue_ahead | issue_eight | issue_nine;

            if (word_end & ~in_reference)
                ahead_request <= 1'b1;
            else if (issue_ahead)
                ahead_request <= 1'b0;

            if (reference_end & (word >= 8'd247) & (word != 8'd255))
                early_line <= 1'b1;
            else if (issue_line)
                early_line <= 1'b0;

            if (reference_end & (word == 8'd247))
                early_eight <= 1'b1;
            else if (issue_eight)
                early_eight <= 1'b0;

            if (reference_end & (word == 8'd255))
                early_nine <= 1'b1;
            else if (issue_nine)
                early_nine <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (word_end)
            ahead_address <= word + 8'd10;
        if (reference_end)
            early_word <= word[2:0] + 3'd1;
    end

    // ------------------------------------------------------------------------
    // Gradients and difference
    // ------------------------------------------------------------------------

    wire [11:0] center      = pick(line[8], lane);
    wire [11:0] left_near   = (lane == 2'd0) ? pick(line[9], 2'd3) : pick(line[8], lane - 2'd1);
    wire [11:0] right_near  = (lane == 2'd3) ? pick(line[7], 2'd0) : pick(line[8], lane + 2'd1);
    wire [11:0] up_near     = pick(line[16], lane);
    wire [11:0] down_near   = in_reference ? in_pixel : pick(line_head, lane);

    wire [4:0]  center_row  = in_reference ? in_row - 5'd1 : in_row;
    wire [11:0] left        = (in_column == 5'd0)  ? center : left_near;
    wire [11:0] right       = (in_column == 5'd31) ? center : right_near;
    wire [11:0] up          = (center_row == 5'd0) ? center : up_near;
    wire [11:0] down        = (~in_reference & (in_row == 5'd31)) ? center : down_near;

    // The bits below the scaling shift only carry into the kept bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] across      = {1'b0, right} - {1'b0, left};
    wire [12:0] along       = {1'b0, down} - {1'b0, up};
    wire [12:0] change      = {1'b0, in_pixel} - {1'b0, center};
    /* verilator lint_on UNUSEDSIGNAL */

    wire [G-1:0] gx         = across[12:SHIFT];
    wire [G-1:0] gy         = along[12:SHIFT];
    wire [G-1:0] gd         = change[12:SHIFT];

    // ------------------------------------------------------------------------
    // Reference frame, trailing pixel
    // ------------------------------------------------------------------------

    // In the reference frame gxx trails by one pixel, and so do gyy and gxy
    // of row 31, whose gy is the previous arrival's gd. The last pixel is
    // formed in the next cycle on multipliers 0, 3 and 4, which a following
    // frame does not use.
    reg  [11:0]  pixel_back1;
    reg  [11:0]  pixel_back2;
    reg  [G-1:0] gd_back;
    reg          flush;
    reg          flush_reference;

    always @(posedge clk) begin
        if (!rst_n) begin
            flush           <= 1'b0;
            flush_reference <= 1'b0;
        end else begin
            flush           <= in_valid & last_pixel;
            flush_reference <= in_reference;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            pixel_back1 <= in_pixel;
            pixel_back2 <= pixel_back1;
            gd_back     <= gd;
        end
    end

    wire        trail_from_back = flush | ~in_valid | (in_column == 5'd0);
    wire [11:0] trail_right     = trail_from_back ? pixel_back1 : in_pixel;
    wire [11:0] trail_left      = (~trail_from_back & (in_column == 5'd1)) ? pixel_back1 : pixel_back2;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] trail_across    = {1'b0, trail_right} - {1'b0, trail_left};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [G-1:0] gx_trail       = trail_across[12:SHIFT];

    wire        trail_valid  = (in_valid & in_reference & ~first_pixel) | (flush & flush_reference);
    wire        trail_bottom = (in_valid & in_reference & (in_row == 5'd31) & (in_column != 5'd0))
                             | (flush & flush_reference);

    wire        lead_reference = in_valid & in_reference & (in_row != 5'd0);
    wire        lead_frame     = in_valid & ~in_reference;
    wire        lead_valid     = lead_reference | lead_frame;

    // ------------------------------------------------------------------------
    // Multiplier operands
    // ------------------------------------------------------------------------

    // Multiplier 0 gxx (trailing), 1 gyy or gxd, 2 gxy or gyd,
    // 3 gyy (trailing, row 31), 4 gxy (trailing, row 31)
    reg  [G-1:0] factor_a [0:4];
    reg  [G-1:0] factor_b [0:4];
    reg          factor_end;
    reg          factor_reference;
    reg          factor_clear_reference;
    reg          factor_clear_frame;

    always @(posedge clk) begin
        factor_a[0] <= trail_valid ? gx_trail : {G{1'b0}};
        factor_b[0] <= trail_valid ? gx_trail : {G{1'b0}};

        factor_a[1] <= ~lead_valid ? {G{1'b0}} : in_reference ? gy : gx;
        factor_b[1] <= ~lead_valid ? {G{1'b0}} : in_reference ? gy : gd;

        factor_a[2] <= ~lead_valid ? {G{1'b0}} : gy;
        factor_b[2] <= ~lead_valid ? {G{1'b0}} : in_reference ? gx : gd;

        factor_a[3] <= trail_bottom ? gd_back  : {G{1'b0}};
        factor_b[3] <= trail_bottom ? gd_back  : {G{1'b0}};

        factor_a[4] <= trail_bottom ? gx_trail : {G{1'b0}};
        factor_b[4] <= trail_bottom ? gd_back  : {G{1'b0}};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            factor_end             <= 1'b0;
            factor_reference       <= 1'b0;
            factor_clear_reference <= 1'b0;
            factor_clear_frame     <= 1'b0;
        end else begin
            factor_end             <= flush;
            factor_reference       <= in_reference;
            factor_clear_reference <= in_valid & first_pixel & in_reference;
            factor_clear_frame     <= in_valid & first_pixel;
        end
    end

    // ------------------------------------------------------------------------
    // Products, two stages
    // ------------------------------------------------------------------------

    wire [5*PRODUCT-1:0] products;

    genvar unit;
    generate
        for (unit = 0; unit < 5; unit = unit + 1) begin : multiplier
            wire signed [G-1:0]         a        = factor_a[unit];
            wire signed [LOW:0]         b_low    = {1'b0, factor_b[unit][LOW-1:0]};
            wire signed [G-LOW-1:0]     b_high   = factor_b[unit][G-1:LOW];
            wire signed [G+LOW:0]       a_low    = {{(LOW+1){a[G-1]}}, a};
            wire signed [2*G-LOW-1:0]   a_high   = {{(G-LOW){a[G-1]}}, a};
            wire signed [G+LOW:0]       b_low_x  = {{G{1'b0}}, b_low};
            wire signed [2*G-LOW-1:0]   b_high_x = {{G{b_high[G-LOW-1]}}, b_high};

            reg  signed [G+LOW:0]       part_low;
            reg  signed [2*G-LOW-1:0]   part_high;
            reg         [PRODUCT-1:0]   product;

            always @(posedge clk) begin
                part_low  <= a_low * b_low_x;
                part_high <= a_high * b_high_x;
                product   <= {{(G-LOW-1){part_low[G+LOW]}}, part_low} + {part_high, {LOW{1'b0}}};
            end

            assign products[unit*PRODUCT +: PRODUCT] = product;
        end
    endgenerate

    reg part_end;
    reg part_reference;
    reg part_clear_reference;
    reg part_clear_frame;
    reg product_end;
    reg product_reference;
    reg product_clear_reference;
    reg product_clear_frame;

    always @(posedge clk) begin
        if (!rst_n) begin
            part_end                <= 1'b0;
            part_reference          <= 1'b0;
            part_clear_reference    <= 1'b0;
            part_clear_frame        <= 1'b0;
            product_end             <= 1'b0;
            product_reference       <= 1'b0;
            product_clear_reference <= 1'b0;
            product_clear_frame     <= 1'b0;
        end else begin
            part_end                <= factor_end;
            part_reference          <= factor_reference;
            part_clear_reference    <= factor_clear_reference;
            part_clear_frame        <= factor_clear_frame;
            product_end             <= part_end;
            product_reference       <= part_reference;
            product_clear_reference <= part_clear_reference;
            product_clear_frame     <= part_clear_frame;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulation
    // ------------------------------------------------------------------------

    function [SUM-1:0] widen;
        input [PRODUCT-1:0] value;
        begin
            widen = {{(SUM-PRODUCT){value[PRODUCT-1]}}, value};
        end
    endfunction

    wire [SUM-1:0] trail_xx = widen(products[0*PRODUCT +: PRODUCT]);
    wire [SUM-1:0] lead_1   = widen(products[1*PRODUCT +: PRODUCT]);
    wire [SUM-1:0] lead_2   = widen(products[2*PRODUCT +: PRODUCT]);
    wire [SUM-1:0] trail_yy = widen(products[3*PRODUCT +: PRODUCT]);
    wire [SUM-1:0] trail_xy = widen(products[4*PRODUCT +: PRODUCT]);

    wire [SUM-1:0] lead_yy  = product_reference ? lead_1 : {SUM{1'b0}};
    wire [SUM-1:0] lead_xy  = product_reference ? lead_2 : {SUM{1'b0}};
    wire [SUM-1:0] lead_xd  = product_reference ? {SUM{1'b0}} : lead_1;
    wire [SUM-1:0] lead_yd  = product_reference ? {SUM{1'b0}} : lead_2;

    reg  [SUM-1:0] acc_xx;
    reg  [SUM-1:0] acc_yy;
    reg  [SUM-1:0] acc_xy;
    reg  [SUM-1:0] acc_xd;
    reg  [SUM-1:0] acc_yd;

    wire [SUM-1:0] sum_xx = acc_xx + trail_xx;
    wire [SUM-1:0] sum_yy = acc_yy + trail_yy + lead_yy;
    wire [SUM-1:0] sum_xy = acc_xy + trail_xy + lead_xy;
    wire [SUM-1:0] sum_xd = acc_xd + lead_xd;
    wire [SUM-1:0] sum_yd = acc_yd + lead_yd;

    // The reference sums gxx, gyy and gxy of a later frame are those of its
    // stack's first frame, so they are kept until the next reference frame.
    always @(posedge clk) begin
        if (product_clear_reference) begin
            acc_xx <= {SUM{1'b0}};
            acc_yy <= {SUM{1'b0}};
            acc_xy <= {SUM{1'b0}};
        end else begin
            acc_xx <= sum_xx;
            acc_yy <= sum_yy;
            acc_xy <= sum_xy;
        end

        if (product_clear_frame) begin
            acc_xd <= lead_xd;
            acc_yd <= lead_yd;
        end else begin
            acc_xd <= sum_xd;
            acc_yd <= sum_yd;
        end
    end

    // ------------------------------------------------------------------------
    // Sums out
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            reg_valid <= 1'b0;
        else
            reg_valid <= product_end;
    end

    always @(posedge clk) begin
        if (product_end) begin
            reg_gxx <= sum_xx;
            reg_gyy <= sum_yy;
            reg_gxy <= sum_xy;
            reg_gxd <= acc_xd;
            reg_gyd <= acc_yd;
        end
    end

endmodule
