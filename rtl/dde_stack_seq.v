// ============================================================================
// dde_stack_seq.v : stack start, frame roles and configuration snapshot
// ============================================================================

module dde_stack_seq (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        tap_valid,
    input  wire        tap_first,
    input  wire [47:0] tap_data,

    input  wire        cfg_enable,
    input  wire [3:0]  cfg_frames,
    input  wire [15:0] cfg_threshold,
    input  wire [71:0] cfg_coef,

    output reg         pix_valid,
    output reg  [47:0] pix_data,
    output reg         seq_frame,
    output reg         seq_first,
    output reg         seq_last,
    output reg  [3:0]  seq_index,
    output reg  [7:0]  seq_stack,

    output reg         frame_first,
    output reg  [15:0] lane_threshold,
    output reg  [71:0] lane_coef,

    output wire        stack_busy,
    output reg         sync_error
);

    // ------------------------------------------------------------------------
    // Stack state
    // ------------------------------------------------------------------------

    reg        in_stack;
    reg        expect_first;
    reg [9:0]  pixel_count;
    reg [3:0]  frame_index;
    reg [7:0]  stack_id;
    reg [3:0]  stack_frames;
    reg [15:0] stack_threshold;
    reg [71:0] stack_coef;

    // Pixel count and frame index are both zero whenever no stack is in
    // progress, so a stack start needs no load of either.
    wire       start         = tap_valid & tap_first & cfg_enable & ~in_stack;
    wire       accept        = start | (tap_valid & in_stack);
    wire       frame_end     = accept & (pixel_count == 10'd1023);
    wire       stack_end     = frame_end & (frame_index == stack_frames);
    wire [3:0] frames        = start ? cfg_frames : stack_frames;
    wire       stray_first   = tap_valid & tap_first & in_stack;
    wire       missing_first = tap_valid & ~tap_first & expect_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_stack     <= 1'b0;
            expect_first <= 1'b0;
            pixel_count  <= 10'd0;
            frame_index  <= 4'd0;
            stack_id     <= 8'd0;
            stack_frames <= 4'd0;
        end else begin
            if (accept)
                pixel_count <= pixel_count + 10'd1;

            if (start)
                in_stack <= 1'b1;
            else if (stack_end)
                in_stack <= 1'b0;

            if (stack_end)
                frame_index <= 4'd0;
            else if (frame_end)
                frame_index <= frame_index + 4'd1;

            if (stack_end)
                stack_id <= stack_id + 8'd1;

            if (stack_end)
                expect_first <= 1'b1;
            else if (tap_valid)
                expect_first <= 1'b0;

            if (start)
                stack_frames <= cfg_frames;
        end
    end

    // Snapshot for the stack's filter pass
    always @(posedge clk) begin
        if (start) begin
            stack_threshold <= cfg_threshold;
            stack_coef      <= cfg_coef;
        end
    end

    // ------------------------------------------------------------------------
    // Lane stream
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            pix_valid  <= 1'b0;
            seq_frame  <= 1'b0;
            sync_error <= 1'b0;
        end else begin
            pix_valid  <= accept;
            seq_frame  <= accept & (pixel_count == 10'd0);
            sync_error <= stray_first | missing_first;
        end
    end

    always @(posedge clk) begin
        pix_data  <= tap_data;
        seq_first <= frame_index == 4'd0;
        seq_last  <= frame_index == frames;
        seq_index <= frame_index;
        seq_stack <= stack_id;
    end

    // ------------------------------------------------------------------------
    // Registration loop
    // ------------------------------------------------------------------------

    // The solver and the lanes' filter settings follow the last completed
    // frame. Its sums and its shift return long before the next frame ends.
    always @(posedge clk) begin
        if (!rst_n)
            frame_first <= 1'b0;
        else if (frame_end)
            frame_first <= frame_index == 4'd0;
    end

    always @(posedge clk) begin
        if (frame_end) begin
            lane_threshold <= stack_threshold;
            lane_coef      <= stack_coef;
        end
    end

    assign stack_busy = in_stack;

endmodule
