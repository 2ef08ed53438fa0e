// ============================================================================
// dde_accumulator.v : running sum read-modify-write over u_sum
// ============================================================================

module dde_accumulator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        slot,

    input  wire        pass_first,
    input  wire        pass_last,

    input  wire        in_valid,
    input  wire        in_first,
    input  wire        in_last,
    input  wire [11:0] in_pixel,

    output reg         sum_ce,
    output reg         sum_we,
    output reg  [7:0]  sum_addr,
    output reg  [63:0] sum_wdata,
    input  wire [63:0] sum_rdata,

    output reg         out_valid,
    output reg         out_first,
    output reg         out_last,
    output reg  [15:0] out_sum
);

    // ------------------------------------------------------------------------
    // Pixel position and frame role
    // ------------------------------------------------------------------------

    reg [9:0] next_position;
    reg       role_first;
    reg       role_last;

    wire [9:0] position     = in_first ? 10'd0 : next_position;
    wire       pixel_first  = in_first ? pass_first : role_first;
    wire       pixel_last   = in_first ? pass_last : role_last;
    wire [1:0] lane         = position[1:0];

    always @(posedge clk) begin
        if (!rst_n)
            next_position <= 10'd0;
        else if (in_valid)
            next_position <= position + 10'd1;
    end

    always @(posedge clk) begin
        if (in_valid && in_first) begin
            role_first <= pass_first;
            role_last  <= pass_last;
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    reg [47:0] pixel_word;
    reg        word_done;
    reg [7:0]  word_addr;
    reg        word_overwrite;
    reg        word_stream;
    reg        word_first;
    reg        word_last;

    always @(posedge clk) begin
        if (in_valid) begin
            case (lane)
                2'd0:    pixel_word[11:0]  <= in_pixel;
                2'd1:    pixel_word[23:12] <= in_pixel;
                2'd2:    pixel_word[35:24] <= in_pixel;
                default: pixel_word[47:36] <= in_pixel;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            word_done <= 1'b0;
        else
            word_done <= in_valid && (lane == 2'd3);
    end

    always @(posedge clk) begin
        if (in_valid && (lane == 2'd3)) begin
            word_addr      <= position[9:2];
            word_overwrite <= pixel_first;
            word_stream    <= pixel_last;
            word_first     <= (position == 10'd3);
            word_last      <= in_last;
        end
    end

    // ------------------------------------------------------------------------
    // Sum reads and writes
    // ------------------------------------------------------------------------

    // The old sum of a word is read in the slot A after its first pixel and
    // is needed only when the fourth pixel has arrived. Frame 0 of a stack
    // reads nothing.
    reg       read_pending;
    reg [7:0] read_addr;
    reg       read_done;
    reg       write_pending;
    reg [7:0] write_addr;

    wire read_request = (in_valid && (lane == 2'd0) && !pixel_first) || read_pending;
    wire read_issue   = read_request && slot;
    wire write_issue  = write_pending && !slot;

    always @(posedge clk) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= read_request && !read_issue;
    end

    always @(posedge clk) begin
        if (in_valid && (lane == 2'd0))
            read_addr <= position[9:2];
    end

    wire [7:0] request_addr = read_pending ? read_addr : position[9:2];

    always @(posedge clk) begin
        if (!rst_n)
            write_pending <= 1'b0;
        else if (word_done)
            write_pending <= 1'b1;
        else if (write_issue)
            write_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (word_done)
            write_addr <= word_addr;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_ce    <= 1'b0;
            sum_we    <= 1'b0;
            read_done <= 1'b0;
        end else begin
            sum_ce    <= read_issue | write_issue;
            sum_we    <= write_issue;
            read_done <= sum_ce & ~sum_we;
        end
    end

    always @(posedge clk) begin
        if (write_issue)
            sum_addr <= write_addr;
        else if (read_issue)
            sum_addr <= request_addr;
    end

    // ------------------------------------------------------------------------
    // Add
    // ------------------------------------------------------------------------

    reg [63:0] old_sum;

    always @(posedge clk) begin
        if (read_done)
            old_sum <= sum_rdata;
    end

    wire [63:0] base = word_overwrite ? 64'd0 : old_sum;

    always @(posedge clk) begin
        if (word_done) begin
            sum_wdata[15:0]  <= base[15:0] + {4'd0, pixel_word[11:0]};
            sum_wdata[31:16] <= base[31:16] + {4'd0, pixel_word[23:12]};
            sum_wdata[47:32] <= base[47:32] + {4'd0, pixel_word[35:24]};
            sum_wdata[63:48] <= base[63:48] + {4'd0, pixel_word[47:36]};
        end
    end

    // ------------------------------------------------------------------------
    // Sum stream to the filter
    // ------------------------------------------------------------------------

    reg [2:0] stream_count;
    reg       stream_first;
    reg       stream_last;

    always @(posedge clk) begin
        if (!rst_n)
            stream_count <= 3'd0;
        else if (word_done && word_stream)
            stream_count <= 3'd4;
        else if (stream_count != 3'd0)
            stream_count <= stream_count - 3'd1;
    end

    always @(posedge clk) begin
        if (word_done) begin
            stream_first <= word_first;
            stream_last  <= word_last;
        end
    end

    reg [15:0] stream_value;

    always @(*) begin
        case (stream_count)
            3'd4:    stream_value = sum_wdata[15:0];
            3'd3:    stream_value = sum_wdata[31:16];
            3'd2:    stream_value = sum_wdata[47:32];
            default: stream_value = sum_wdata[63:48];
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last  <= 1'b0;
        end else begin
            out_valid <= (stream_count != 3'd0);
            out_first <= (stream_count == 3'd4) && stream_first;
            out_last  <= (stream_count == 3'd1) && stream_last;
        end
    end

    always @(posedge clk) begin
        out_sum <= stream_value;
    end

endmodule
