// ============================================================================
// dde_mult_16x18.v : three-stage signed multiply with accumulate
// ============================================================================

module dde_mult_16x18 (
    input  wire        clk,
    input  wire [15:0] multiplicand,
    input  wire [17:0] multiplier,
    input  wire        correct,
    input  wire        product_enable,
    input  wire        accumulate,
    output reg  [33:0] part_sum,
    output reg  [33:0] product
);

    // ------------------------------------------------------------------------
    // Stage 1: partial products by 6-bit digit
    // ------------------------------------------------------------------------

    wire signed [21:0] multiplicand_wide = {{6{multiplicand[15]}}, multiplicand};
    wire signed [21:0] digit_low         = {16'd0, multiplier[5:0]};
    wire signed [21:0] digit_middle      = {16'd0, multiplier[11:6]};
    wire signed [21:0] digit_high        = {{16{multiplier[17]}}, multiplier[17:12]};

    reg [21:0] part_low;
    reg [21:0] part_middle;
    reg [21:0] part_high;
    reg [17:0] correction;

    // With correct set, the multiplier is added once more, so that an inverted
    // multiplicand (~c) gives the product of its negation (-c) without an adder
    always @(posedge clk) begin
        part_low    <= multiplicand_wide * digit_low;
        part_middle <= multiplicand_wide * digit_middle;
        part_high   <= multiplicand_wide * digit_high;
        correction  <= correct ? multiplier : 18'd0;
    end

    // ------------------------------------------------------------------------
    // Stage 2: sum of the parts
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        part_sum <= {{12{part_low[21]}}, part_low}
                  + {{6{part_middle[21]}}, part_middle, 6'd0}
                  + {part_high, 12'd0}
                  + {{16{correction[17]}}, correction};
    end

    // ------------------------------------------------------------------------
    // Stage 3: accumulate
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (product_enable)
            product <= part_sum + (accumulate ? product : 34'd0);
    end

endmodule
