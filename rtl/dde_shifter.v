// ============================================================================
// dde_shifter.v : bilinear shift pass over one raw frame
// ============================================================================

module dde_shifter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        slot,

    input  wire        pass_start,
    input  wire        pass_buffer,
    input  wire [6:0]  shift_x,
    input  wire [6:0]  shift_y,

    output reg         raw_read,
    output reg  [7:0]  raw_addr,
    input  wire [63:0] raw0_rdata,
    input  wire [63:0] raw1_rdata,

    output reg         out_valid,
    output reg         out_first,
    output reg         out_last,
    output reg  [11:0] out_pixel
);

    // ------------------------------------------------------------------------
    // Pass timer
    // ------------------------------------------------------------------------

    // Cycle c of a pass counts from pass_start (c = 0). Source row reads fall
    // on c = 4m + 1 or 4m + 2, and step m (one word of each row) on c = 4m + 4.
    reg        active;
    reg [10:0] pass_cycle;
    reg        buffer_sel;
    reg [6:0]  offset_x;
    reg [2:0]  row_offset;

    wire [10:0] cycle_now  = pass_start ? 11'd0 : pass_cycle;
    wire [10:0] cycle_next = cycle_now + 11'd1;
    wire        running    = pass_start | active;

    always @(posedge clk) begin
        if (!rst_n)
            active <= 1'b0;
        else if (pass_start)
            active <= 1'b1;
        else if (pass_cycle == 11'd1024)
            active <= 1'b0;
    end

    always @(posedge clk) begin
        if (running)
            pass_cycle <= cycle_next;
    end

    always @(posedge clk) begin
        if (pass_start) begin
            buffer_sel <= pass_buffer;
            offset_x   <= shift_x;
            row_offset <= shift_y[6:4];
        end
    end

    reg [3:0] fraction_y;

    always @(posedge clk) begin
        if (pass_start)
            fraction_y <= shift_y[3:0];
    end

    // ------------------------------------------------------------------------
    // Source row reads
    // ------------------------------------------------------------------------

    // Output row y takes source rows clamp(y + iy) (upper) and
    // clamp(y + iy + 1) (lower). The upper row of output row 0 is read in
    // slot A during the first 32 cycles, and every lower row in slot B. A
    // lower row is kept and used again as the next upper row.
    wire [8:0] read_index = cycle_next[10:2];
    wire       read_phase = (cycle_next[1:0] == 2'd1) || (cycle_next[1:0] == 2'd2);
    wire [2:0] iy         = pass_start ? shift_y[6:4] : row_offset;

    wire lower_read = running && read_phase && !slot && !read_index[8];
    wire upper_read = running && read_phase && slot && (read_index[8:3] == 6'd0);

    wire [6:0] lower_sum   = {2'b00, read_index[7:3]} + {{4{iy[2]}}, iy} + 7'd1;
    wire [4:0] lower_row   = lower_sum[6] ? 5'd0 : (lower_sum[5] ? 5'd31 : lower_sum[4:0]);
    wire [4:0] upper_row   = iy[2] ? 5'd0 : {3'b000, iy[1:0]};

    reg read_upper;
    reg read_done;
    reg read_done_upper;

    always @(posedge clk) begin
        if (!rst_n) begin
            raw_read        <= 1'b0;
            read_upper      <= 1'b0;
            read_done       <= 1'b0;
            read_done_upper <= 1'b0;
        end else begin
            raw_read        <= lower_read | upper_read;
            read_upper      <= upper_read;
            read_done       <= raw_read;
            read_done_upper <= read_upper;
        end
    end

    always @(posedge clk) begin
        if (lower_read | upper_read)
            raw_addr <= {(upper_read ? upper_row : lower_row), read_index[2:0]};
    end

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    // Bits 15:12 of each entry (the saturation flag and spare bits) are not
    // needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] raw_word   = buffer_sel ? raw1_rdata : raw0_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [47:0] raw_pixels = {raw_word[59:48], raw_word[43:32], raw_word[27:16], raw_word[11:0]};

    reg [47:0] lower_capture;
    reg [47:0] upper_capture;

    always @(posedge clk) begin
        if (read_done && !read_done_upper)
            lower_capture <= raw_pixels;
    end

    always @(posedge clk) begin
        if (read_done && read_done_upper)
            upper_capture <= raw_pixels;
    end

    // ------------------------------------------------------------------------
    // Word steps
    // ------------------------------------------------------------------------

    // Word 7 of each row completes four cycles after step k = 7 of that row.
    // This tail step is timed apart from the steps, so that the last word of a
    // pass is not delayed when the next pass starts one to three cycles late.
    reg       step;
    reg       step_regular;
    reg       step_tail;
    reg [2:0] tail_wait;
    reg [8:0] step_index;

    wire regular_next = running && (cycle_next[1:0] == 2'd0) && (cycle_next >= 11'd4)
                        && (cycle_next <= 11'd1024);
    wire [2:0] word_step = step_index[2:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            step         <= 1'b0;
            step_regular <= 1'b0;
            step_tail    <= 1'b0;
            tail_wait    <= 3'd0;
        end else begin
            step         <= regular_next | tail_wait[2];
            step_regular <= regular_next;
            step_tail    <= tail_wait[2];
            tail_wait    <= {tail_wait[1:0], step_regular && (word_step == 3'd7)};
        end
    end

    always @(posedge clk) begin
        if (pass_start)
            step_index <= 9'd0;
        else if (step_regular)
            step_index <= step_index + 9'd1;
    end

    // ------------------------------------------------------------------------
    // Row delay and word window
    // ------------------------------------------------------------------------

    // Eight words of the lower row are held for one row (eight steps), after
    // which they are the upper row. The bank is clocked only on steps.
    wire bank_clk;

    dde_clock_gate u_bank_gate (
        .clk     (clk),
        .enable  (step | ~rst_n),
        .scan_en (scan_en),
        .gclk    (bank_clk)
    );

    reg [383:0] row_delay;
    reg [47:0]  upper_hold1;
    reg [47:0]  upper_hold2;
    reg [47:0]  lower_hold1;
    reg [47:0]  lower_hold2;

    wire        first_period = (step_index[8:3] == 6'd0);
    wire [47:0] upper_word   = first_period ? upper_capture : row_delay[383:336];
    wire [47:0] lower_word   = lower_capture;

    always @(posedge bank_clk) begin
        row_delay   <= {row_delay[335:0], lower_word};
        upper_hold1 <= upper_word;
        upper_hold2 <= upper_hold1;
        lower_hold1 <= lower_word;
        lower_hold2 <= lower_hold1;
    end

    // ------------------------------------------------------------------------
    // Output word selection
    // ------------------------------------------------------------------------

    // Step k (k = 1..7) completes output word k - 1 from source words k - 2,
    // k - 1 and k, and the tail step completes word 7. The tail step can fall
    // in the next pass, so its offsets are kept apart from the pass registers.
    reg       tail_last;
    reg [6:0] tail_offset_x;
    reg [3:0] tail_fraction_y;

    wire tail_step  = step_tail;
    wire left_edge  = step_regular && (word_step == 3'd1);
    wire word_ready = tail_step || (step_regular && (word_step != 3'd0));

    always @(posedge clk) begin
        if (step_regular && (word_step == 3'd7)) begin
            tail_last       <= (step_index[7:3] == 5'd31);
            tail_offset_x   <= offset_x;
            tail_fraction_y <= fraction_y;
        end
    end

    wire [6:0] word_offset_x   = tail_step ? tail_offset_x : offset_x;
    wire [3:0] word_fraction_y = tail_step ? tail_fraction_y : fraction_y;
    wire [2:0] window_start    = {~word_offset_x[6], word_offset_x[5:4]};

    wire [47:0] upper_left  = left_edge ? {4{upper_hold1[11:0]}} : upper_hold2;
    wire [47:0] upper_right = tail_step ? {4{upper_hold1[47:36]}} : upper_word;
    wire [47:0] lower_left  = left_edge ? {4{lower_hold1[11:0]}} : lower_hold2;
    wire [47:0] lower_right = tail_step ? {4{lower_hold1[47:36]}} : lower_word;

    wire [143:0] upper_window = {upper_right, upper_hold1, upper_left};
    wire [143:0] lower_window = {lower_right, lower_hold1, lower_left};

    wire [59:0] upper_span = upper_window[12 * window_start +: 60];
    wire [59:0] lower_span = lower_window[12 * window_start +: 60];

    // ------------------------------------------------------------------------
    // Pixel stream
    // ------------------------------------------------------------------------

    reg [59:0] upper_pixels;
    reg [59:0] lower_pixels;
    reg [2:0]  pixel_count;
    reg        pixel_first;
    reg        pixel_last;
    reg [3:0]  pixel_fraction_x;
    reg [3:0]  pixel_fraction_y;

    wire word_first = left_edge && (step_index[7:3] == 5'd0);
    wire word_last  = tail_step && tail_last;

    always @(posedge clk) begin
        if (!rst_n)
            pixel_count <= 3'd0;
        else if (word_ready)
            pixel_count <= 3'd4;
        else if (pixel_count != 3'd0)
            pixel_count <= pixel_count - 3'd1;
    end

    always @(posedge clk) begin
        if (word_ready) begin
            upper_pixels     <= upper_span;
            lower_pixels     <= lower_span;
            pixel_first      <= word_first;
            pixel_last       <= word_last;
            pixel_fraction_x <= word_offset_x[3:0];
            pixel_fraction_y <= word_fraction_y;
        end else begin
            upper_pixels <= {12'd0, upper_pixels[59:12]};
            lower_pixels <= {12'd0, lower_pixels[59:12]};
        end
    end

    // ------------------------------------------------------------------------
    // Interpolation
    // ------------------------------------------------------------------------

    // Horizontal then vertical, each as 16 a + u (b - a), which equals the
    // four-weight form exactly because nothing is rounded in between.
    reg               stage1_valid;
    reg               stage1_first;
    reg               stage1_last;
    reg        [11:0] stage1_upper;
    reg        [11:0] stage1_lower;
    reg signed [12:0] stage1_upper_step;
    reg signed [12:0] stage1_lower_step;
    reg        [3:0]  stage1_fraction_x;
    reg        [3:0]  stage1_fraction_y;

    wire pixel_valid = (pixel_count != 3'd0);

    always @(posedge clk) begin
        if (!rst_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= pixel_valid;
    end

    always @(posedge clk) begin
        stage1_first      <= pixel_first && (pixel_count == 3'd4);
        stage1_last       <= pixel_last && (pixel_count == 3'd1);
        stage1_upper      <= upper_pixels[11:0];
        stage1_lower      <= lower_pixels[11:0];
        stage1_upper_step <= {1'b0, upper_pixels[23:12]} - {1'b0, upper_pixels[11:0]};
        stage1_lower_step <= {1'b0, lower_pixels[23:12]} - {1'b0, lower_pixels[11:0]};
        stage1_fraction_x <= pixel_fraction_x;
        stage1_fraction_y <= pixel_fraction_y;
    end

    reg               stage2_valid;
    reg               stage2_first;
    reg               stage2_last;
    reg signed [17:0] stage2_upper;
    reg signed [17:0] stage2_lower;
    reg        [3:0]  stage2_fraction_y;

    wire signed [4:0]  weight_x      = {1'b0, stage1_fraction_x};
    wire signed [17:0] upper_product = weight_x * stage1_upper_step;
    wire signed [17:0] lower_product = weight_x * stage1_lower_step;

    always @(posedge clk) begin
        if (!rst_n)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
    end

    always @(posedge clk) begin
        stage2_first      <= stage1_first;
        stage2_last       <= stage1_last;
        stage2_upper      <= {2'b00, stage1_upper, 4'b0000} + upper_product;
        stage2_lower      <= {2'b00, stage1_lower, 4'b0000} + lower_product;
        stage2_fraction_y <= stage1_fraction_y;
    end

    reg               stage3_valid;
    reg               stage3_first;
    reg               stage3_last;
    reg signed [17:0] stage3_upper;
    reg signed [17:0] stage3_step;
    reg        [3:0]  stage3_fraction_y;

    always @(posedge clk) begin
        if (!rst_n)
            stage3_valid <= 1'b0;
        else
            stage3_valid <= stage2_valid;
    end

    always @(posedge clk) begin
        stage3_first      <= stage2_first;
        stage3_last       <= stage2_last;
        stage3_upper      <= stage2_upper;
        stage3_step       <= stage2_lower - stage2_upper;
        stage3_fraction_y <= stage2_fraction_y;
    end

    wire signed [4:0]  weight_y         = {1'b0, stage3_fraction_y};
    wire signed [21:0] vertical_product = weight_y * stage3_step;

    // The rounded sum lies below 2^20, and its low byte is the remainder.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [21:0] blend_sum        = {stage3_upper[17:0], 4'b0000} + vertical_product + 22'd128;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        [11:0] blend            = blend_sum[19:8];

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last  <= 1'b0;
        end else begin
            out_valid <= stage3_valid;
            out_first <= stage3_valid && stage3_first;
            out_last  <= stage3_valid && stage3_last;
        end
    end

    always @(posedge clk) begin
        out_pixel <= blend;
    end

endmodule
