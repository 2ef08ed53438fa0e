// ============================================================================
// dde_offset_divider.v : radix-4 quotient and rounding of one offset
// ============================================================================

module dde_offset_divider (
    input  wire        clk,
    input  wire        load,
    input  wire        first_step,
    input  wire        step,
    input  wire [33:0] numerator,
    input  wire [29:0] divisor,
    input  wire [31:0] divisor_triple,
    output wire [6:0]  offset
);

    // ------------------------------------------------------------------------
    // Magnitude and sign
    // ------------------------------------------------------------------------

    wire [33:0] magnitude = numerator[33] ? (34'd0 - numerator) : numerator;

    reg        negative;
    reg [3:0]  magnitude_high;
    reg [29:0] remainder;
    reg [5:0]  quotient;
    reg        saturated;

    // ------------------------------------------------------------------------
    // Quotient digit
    // ------------------------------------------------------------------------

    // Bits 31:30 of a difference are zero whenever it is selected, because
    // the remainder stays below the divisor
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] scaled     = {1'b0, remainder, 2'b00};
    wire [32:0] less_one   = scaled - {3'b000, divisor};
    wire [32:0] less_two   = scaled - {2'b00, divisor, 1'b0};
    wire [32:0] less_three = scaled - {1'b0, divisor_triple};
    /* verilator lint_on UNUSEDSIGNAL */

    reg [1:0]  digit;
    reg [29:0] remainder_next;

    always @(*) begin
        if (!less_three[32]) begin
            digit          = 2'd3;
            remainder_next = less_three[29:0];
        end else if (!less_two[32]) begin
            digit          = 2'd2;
            remainder_next = less_two[29:0];
        end else if (!less_one[32]) begin
            digit          = 2'd1;
            remainder_next = less_one[29:0];
        end else begin
            digit          = 2'd0;
            remainder_next = scaled[29:0];
        end
    end

    // ------------------------------------------------------------------------
    // Iteration
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (load) begin
            negative       <= !numerator[33] && (numerator != 34'd0);
            magnitude_high <= magnitude[33:30];
            remainder      <= magnitude[29:0];
        end else if (step) begin
            remainder      <= remainder_next;
            quotient       <= {quotient[3:0], digit};
        end
    end

    // The full magnitude is compared once, before the first step overwrites
    // the remainder, because only its low 30 bits enter the iteration
    always @(posedge clk) begin
        if (first_step)
            saturated <= {magnitude_high, remainder} >= {4'd0, divisor};
    end

    // ------------------------------------------------------------------------
    // Round, clamp and sign
    // ------------------------------------------------------------------------

    wire [5:0] rounded          = {1'b0, quotient[5:1]} + {5'd0, quotient[0]};
    wire [6:0] offset_magnitude = saturated ? 7'd32 : {1'b0, rounded};

    assign offset = negative ? (7'd0 - offset_magnitude) : offset_magnitude;

endmodule
