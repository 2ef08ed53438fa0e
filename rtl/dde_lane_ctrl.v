// ============================================================================
// dde_lane_ctrl.v : lane pixel counters, frame roles and pass control
// ============================================================================

module dde_lane_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pixel_valid,
    input  wire        seq_frame,
    input  wire        seq_first,
    input  wire        seq_last,
    input  wire [3:0]  seq_index,
    input  wire [7:0]  seq_stack,

    output wire [4:0]  pixel_column,
    output wire [4:0]  pixel_row,
    output wire        pixel_reference,
    output wire        pixel_buffer,

    output reg         slot,

    input  wire        reg_shift_valid,
    input  wire [6:0]  reg_shift_x,
    input  wire [6:0]  reg_shift_y,
    input  wire [15:0] cfg_threshold,
    input  wire [71:0] cfg_coef,
    input  wire [1:0]  cfg_edge,

    output reg         pass_start,
    output reg         pass_buffer,
    output reg  [6:0]  pass_shift_x,
    output reg  [6:0]  pass_shift_y,
    output reg         pass_first,
    output reg         pass_last,
    output reg  [7:0]  pass_stack,
    output reg  [4:0]  pass_frames,
    output reg  [15:0] pass_threshold,
    output reg  [71:0] pass_coef,
    output reg  [1:0]  pass_edge
);

    // ------------------------------------------------------------------------
    // Slot toggle
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            slot <= 1'b0;
        else
            slot <= ~slot;
    end

    // ------------------------------------------------------------------------
    // Pixel position and frame parity
    // ------------------------------------------------------------------------

    reg  [9:0] position;
    reg        parity;

    wire frame_end = pixel_valid & (&position);

    always @(posedge clk) begin
        if (!rst_n) begin
            position <= 10'd0;
            parity   <= 1'b0;
        end else if (pixel_valid) begin
            position <= position + 10'd1;
            if (frame_end)
                parity <= ~parity;
        end
    end

    assign pixel_column = position[4:0];
    assign pixel_row    = position[9:5];
    assign pixel_buffer = parity;

    // ------------------------------------------------------------------------
    // Frame roles
    // ------------------------------------------------------------------------

    reg        frame_first;
    reg        frame_last;
    reg  [3:0] frame_index;
    reg  [7:0] frame_stack;

    wire       role_load   = pixel_valid & seq_frame;
    wire       role_first  = role_load ? seq_first : frame_first;
    wire       role_last   = role_load ? seq_last  : frame_last;
    wire [3:0] role_index  = role_load ? seq_index : frame_index;
    wire [7:0] role_stack  = role_load ? seq_stack : frame_stack;

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_first <= 1'b0;
            frame_last  <= 1'b0;
            frame_index <= 4'd0;
            frame_stack <= 8'd0;
        end else if (role_load) begin
            frame_first <= seq_first;
            frame_last  <= seq_last;
            frame_index <= seq_index;
            frame_stack <= seq_stack;
        end
    end

    assign pixel_reference = role_first;

    // Roles of the last completed frame, waiting for its shift
    reg        done_first;
    reg        done_last;
    reg  [3:0] done_index;
    reg  [7:0] done_stack;
    reg        done_buffer;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_first  <= 1'b0;
            done_last   <= 1'b0;
            done_index  <= 4'd0;
            done_stack  <= 8'd0;
            done_buffer <= 1'b0;
        end else if (frame_end) begin
            done_first  <= role_first;
            done_last   <= role_last;
            done_index  <= role_index;
            done_stack  <= role_stack;
            done_buffer <= parity;
        end
    end

    // ------------------------------------------------------------------------
    // Pass start and attributes
    // ------------------------------------------------------------------------

    // The attribute registers load on the port's reg_shift_valid, so that
    // they change in the same edge as pass_start rises.
    always @(posedge clk) begin
        if (!rst_n) begin
            pass_start  <= 1'b0;
            pass_buffer <= 1'b0;
            pass_first  <= 1'b0;
            pass_last   <= 1'b0;
            pass_stack  <= 8'd0;
            pass_frames <= 5'd0;
        end else begin
            pass_start <= reg_shift_valid;
            if (reg_shift_valid) begin
                pass_buffer <= done_buffer;
                pass_first  <= done_first;
                pass_last   <= done_last;
                pass_stack  <= done_stack;
                pass_frames <= {1'b0, done_index} + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reg_shift_valid) begin
            pass_shift_x   <= reg_shift_x;
            pass_shift_y   <= reg_shift_y;
            pass_threshold <= cfg_threshold;
            pass_coef      <= cfg_coef;
            pass_edge      <= cfg_edge;
        end
    end

endmodule
