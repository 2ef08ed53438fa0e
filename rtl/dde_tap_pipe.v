// ============================================================================
// dde_tap_pipe.v : input registers of the four tap streams
// ============================================================================

module dde_tap_pipe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tap_valid,
    input  wire        tap_first,
    input  wire [47:0] tap_data,
    output wire        out_valid,
    output wire        out_first,
    output wire [47:0] out_data
);

    reg        valid_stage1;
    reg        first_stage1;
    reg [47:0] data_stage1;
    reg        valid_stage2;
    reg        first_stage2;
    reg [47:0] data_stage2;

    // Valid bits
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_stage1 <= 1'b0;
            valid_stage2 <= 1'b0;
        end else begin
            valid_stage1 <= tap_valid;
            valid_stage2 <= valid_stage1;
        end
    end

    // First flag and pixels
    always @(posedge clk) begin
        first_stage1 <= tap_first;
        data_stage1  <= tap_data;
        first_stage2 <= first_stage1;
        data_stage2  <= data_stage1;
    end

    assign out_valid = valid_stage2;
    assign out_first = first_stage2;
    assign out_data  = data_stage2;

endmodule
