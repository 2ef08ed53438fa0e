// ============================================================================
// dde_reg_solver.v : registration solver, four-lane sums to shift
// ============================================================================

module dde_reg_solver #(
    parameter SUM_BITS = 30
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  sums_valid,
    input  wire                  frame_first,
    input  wire [4*SUM_BITS-1:0] gxx,
    input  wire [4*SUM_BITS-1:0] gyy,
    input  wire [4*SUM_BITS-1:0] gxy,
    input  wire [4*SUM_BITS-1:0] gxd,
    input  wire [4*SUM_BITS-1:0] gyd,
    output reg                   shift_valid,
    output reg  [6:0]            shift_x,
    output reg  [6:0]            shift_y,
    output reg                   singular
);

    localparam TOTAL_BITS = SUM_BITS + 2;
    localparam COUNT_BITS = $clog2(TOTAL_BITS + 1);

    // ------------------------------------------------------------------------
    // Step sequence
    // ------------------------------------------------------------------------

    // stage_valid[i] is high in cycle i + 1 after sums_valid. Sums arrive at
    // most once per frame, so one set of sums is in flight at a time.
    reg [10:0] stage_valid;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 11'd0;
        else
            stage_valid <= {stage_valid[9:0], sums_valid};
    end

    // ------------------------------------------------------------------------
    // Four-lane sums
    // ------------------------------------------------------------------------

    function [TOTAL_BITS-1:0] add_unsigned;
        input [4*SUM_BITS-1:0] lanes;
        begin
            add_unsigned = {2'b00, lanes[0*SUM_BITS +: SUM_BITS]}
                         + {2'b00, lanes[1*SUM_BITS +: SUM_BITS]}
                         + {2'b00, lanes[2*SUM_BITS +: SUM_BITS]}
                         + {2'b00, lanes[3*SUM_BITS +: SUM_BITS]};
        end
    endfunction

    function [TOTAL_BITS-1:0] add_signed;
        input [4*SUM_BITS-1:0] lanes;
        begin
            add_signed = {{2{lanes[1*SUM_BITS-1]}}, lanes[0*SUM_BITS +: SUM_BITS]}
                       + {{2{lanes[2*SUM_BITS-1]}}, lanes[1*SUM_BITS +: SUM_BITS]}
                       + {{2{lanes[3*SUM_BITS-1]}}, lanes[2*SUM_BITS +: SUM_BITS]}
                       + {{2{lanes[4*SUM_BITS-1]}}, lanes[3*SUM_BITS +: SUM_BITS]};
        end
    endfunction

    reg [TOTAL_BITS-1:0] sum_a;
    reg [TOTAL_BITS-1:0] sum_b;
    reg [TOTAL_BITS-1:0] sum_c;
    reg [TOTAL_BITS-1:0] sum_p;
    reg [TOTAL_BITS-1:0] sum_q;
    reg                  first;

    always @(posedge clk) begin
        if (sums_valid) begin
            sum_a <= add_unsigned(gxx);
            sum_b <= add_unsigned(gyy);
            sum_c <= add_signed(gxy);
            sum_p <= add_signed(gxd);
            sum_q <= add_signed(gyd);
            first <= frame_first;
        end
    end

    // ------------------------------------------------------------------------
    // Normalization
    // ------------------------------------------------------------------------

    // The normalized values and the multiplier stages run without enables,
    // because the sums above hold until the next frame
    wire [TOTAL_BITS-1:0] sum_ab = sum_a | sum_b;

    reg [COUNT_BITS-1:0] shift_count;
    integer              bit_index;

    always @(*) begin
        shift_count = {COUNT_BITS{1'b0}};
        for (bit_index = 15; bit_index < TOTAL_BITS; bit_index = bit_index + 1) begin
            if (sum_ab[bit_index])
                shift_count = bit_index[COUNT_BITS-1:0] - 14;
        end
    end

    function [17:0] clamp_18;
        input [TOTAL_BITS-1:0] value;
        begin
            if (!value[TOTAL_BITS-1] && (|value[TOTAL_BITS-2:17]))
                clamp_18 = 18'h1FFFF;
            else if (value[TOTAL_BITS-1] && !(&value[TOTAL_BITS-2:17]))
                clamp_18 = 18'h20000;
            else
                clamp_18 = value[17:0];
        end
    endfunction

    wire [TOTAL_BITS:0]   sum_a_wide = {1'b0, sum_a};
    wire [TOTAL_BITS:0]   sum_b_wide = {1'b0, sum_b};
    wire [TOTAL_BITS:0]   sum_c_wide = {sum_c[TOTAL_BITS-1], sum_c};
    wire [14:0]           shifted_a  = sum_a_wide[shift_count +: 15];
    wire [14:0]           shifted_b  = sum_b_wide[shift_count +: 15];
    wire [15:0]           shifted_c  = sum_c_wide[shift_count +: 16];
    wire [TOTAL_BITS-1:0] shifted_p  = $signed(sum_p) >>> shift_count;
    wire [TOTAL_BITS-1:0] shifted_q  = $signed(sum_q) >>> shift_count;

    // c needs only 16 bits, because |C| <= sqrt(A*B) for any real gradient sums
    reg [14:0] norm_a;
    reg [14:0] norm_b;
    reg [15:0] norm_c;
    reg [17:0] norm_p;
    reg [17:0] norm_q;

    always @(posedge clk) begin
        norm_a <= shifted_a;
        norm_b <= shifted_b;
        norm_c <= shifted_c;
        norm_p <= clamp_18(shifted_p);
        norm_q <= clamp_18(shifted_q);
    end

    // ------------------------------------------------------------------------
    // Products and determinant
    // ------------------------------------------------------------------------

    // Two multipliers, three passes. An inverted multiplicand ~c with its
    // correction gives -c times the multiplier.
    //   pass 1 (stage_valid[1])   first: a*b     second: a*q
    //   pass 2 (stage_valid[2])   first: -c*c    second: -c*p    accumulated
    //   pass 3 (stage_valid[3])   first: b*p     second: -c*q    added together
    wire        pass_two    = stage_valid[2];
    wire        pass_three  = stage_valid[3];
    wire [15:0] inverted_c  = ~norm_c;
    wire [17:0] norm_c_wide = {{2{norm_c[15]}}, norm_c};

    reg [15:0] first_multiplicand;
    reg [17:0] first_multiplier;
    reg [15:0] second_multiplicand;
    reg [17:0] second_multiplier;

    always @(*) begin
        if (pass_two) begin
            first_multiplicand  = inverted_c;
            first_multiplier    = norm_c_wide;
            second_multiplicand = inverted_c;
            second_multiplier   = norm_p;
        end else if (pass_three) begin
            first_multiplicand  = {1'b0, norm_b};
            first_multiplier    = norm_p;
            second_multiplicand = inverted_c;
            second_multiplier   = norm_q;
        end else begin
            first_multiplicand  = {1'b0, norm_a};
            first_multiplier    = {3'b000, norm_b};
            second_multiplicand = {1'b0, norm_a};
            second_multiplier   = norm_q;
        end
    end

    wire [33:0] first_part_sum;
    wire [33:0] second_part_sum;
    wire [33:0] det;
    wire [33:0] ny;
    wire        product_enable = stage_valid[3] || stage_valid[4];

    dde_mult_16x18 u_mult_first (
        .clk            (clk),
        .multiplicand   (first_multiplicand),
        .multiplier     (first_multiplier),
        .correct        (pass_two),
        .product_enable (product_enable),
        .accumulate     (stage_valid[4]),
        .part_sum       (first_part_sum),
        .product        (det)
    );

    dde_mult_16x18 u_mult_second (
        .clk            (clk),
        .multiplicand   (second_multiplicand),
        .multiplier     (second_multiplier),
        .correct        (pass_two || pass_three),
        .product_enable (product_enable),
        .accumulate     (stage_valid[4]),
        .part_sum       (second_part_sum),
        .product        (ny)
    );

    // a*b leaves the first multiplier one cycle before the determinant
    reg [29:0] product_ab;
    reg [33:0] nx;

    always @(posedge clk) begin
        if (stage_valid[4])
            product_ab <= det[29:0];
        if (stage_valid[5])
            nx <= first_part_sum + second_part_sum;
    end

    // ------------------------------------------------------------------------
    // Singular test and divisor
    // ------------------------------------------------------------------------

    wire singular_test = $signed({det, 4'd0}) <= $signed({8'd0, product_ab});

    reg        singular_frame;
    reg [29:0] divisor;
    reg [31:0] divisor_triple;

    always @(posedge clk) begin
        if (stage_valid[6]) begin
            singular_frame <= singular_test;
            divisor        <= det[29:0];
            divisor_triple <= det[31:0] + {det[30:0], 1'b0};
        end
    end

    // ------------------------------------------------------------------------
    // Quotients
    // ------------------------------------------------------------------------

    wire       dividing = |stage_valid[9:7];
    wire [6:0] offset_x;
    wire [6:0] offset_y;

    dde_offset_divider u_divide_x (
        .clk            (clk),
        .load           (stage_valid[6]),
        .first_step     (stage_valid[7]),
        .step           (dividing),
        .numerator      (nx),
        .divisor        (divisor),
        .divisor_triple (divisor_triple),
        .offset         (offset_x)
    );

    dde_offset_divider u_divide_y (
        .clk            (clk),
        .load           (stage_valid[6]),
        .first_step     (stage_valid[7]),
        .step           (dividing),
        .numerator      (ny),
        .divisor        (divisor),
        .divisor_triple (divisor_triple),
        .offset         (offset_y)
    );

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    wire zero_shift = first || singular_frame;

    always @(posedge clk) begin
        if (stage_valid[10]) begin
            shift_x <= zero_shift ? 7'd0 : offset_x;
            shift_y <= zero_shift ? 7'd0 : offset_y;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
            singular    <= 1'b0;
        end else begin
            shift_valid <= stage_valid[10];
            singular    <= stage_valid[10] && singular_frame && !first;
        end
    end

endmodule
