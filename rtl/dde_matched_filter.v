// ============================================================================
// dde_matched_filter.v : 3x3 matched filter, scaling and peak test
// ============================================================================

module dde_matched_filter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire        in_first,
    input  wire        in_last,
    input  wire [15:0] in_sum,

    input  wire [15:0] cfg_threshold,
    input  wire [71:0] cfg_coef,
    input  wire [1:0]  cfg_edge,
    input  wire [7:0]  pass_stack,
    input  wire [4:0]  pass_frames,

    output reg         cand_push,
    output reg  [4:0]  cand_row,
    output reg  [4:0]  cand_col,
    output reg  [15:0] cand_score,
    output reg  [15:0] cand_sum,
    output reg  [7:0]  cand_stack,

    output reg         mark_push,
    output reg  [7:0]  mark_stack,
    output reg  [4:0]  mark_frames
);

    // ------------------------------------------------------------------------
    // Pass configuration
    // ------------------------------------------------------------------------

    reg [15:0] pass_threshold;
    reg [71:0] pass_coef;
    reg [1:0]  pass_edge;
    reg [7:0]  pass_stack_id;
    reg [4:0]  pass_frame_count;

    always @(posedge clk) begin
        if (in_valid && in_first) begin
            pass_threshold   <= cfg_threshold;
            pass_coef        <= cfg_coef;
            pass_edge        <= cfg_edge;
            pass_stack_id    <= pass_stack;
            pass_frame_count <= pass_frames;
        end
    end

    // ------------------------------------------------------------------------
    // Input position
    // ------------------------------------------------------------------------

    reg [9:0] in_next;

    wire [9:0] in_position = in_first ? 10'd0 : in_next;
    wire [4:0] in_row      = in_position[9:5];
    wire [4:0] in_column   = in_position[4:0];

    always @(posedge clk) begin
        if (!rst_n)
            in_next <= 10'd0;
        else if (in_valid)
            in_next <= in_position + 10'd1;
    end

    // ------------------------------------------------------------------------
    // Column steps
    // ------------------------------------------------------------------------

    // Output row y is filtered while input row y + 1 arrives. Row 31 is
    // filtered in the 32 cycles after the last input, with its lower
    // neighbours replicated, and one more step completes pixel (31, 31).
    // The next pass can start in those cycles, so its row 0 goes to a third
    // line buffer.
    reg       virtual_active;
    reg [5:0] virtual_column;

    always @(posedge clk) begin
        if (!rst_n)
            virtual_active <= 1'b0;
        else if (in_valid && in_last)
            virtual_active <= 1'b1;
        else if (virtual_column == 6'd32)
            virtual_active <= 1'b0;
    end

    always @(posedge clk) begin
        if (in_valid && in_last)
            virtual_column <= 6'd0;
        else if (virtual_active)
            virtual_column <= virtual_column + 6'd1;
    end

    wire       input_step    = in_valid && (in_row != 5'd0);
    wire       virtual_step  = virtual_active && !virtual_column[5];
    wire       tail_only     = virtual_active && virtual_column[5];
    wire       column_step   = input_step || virtual_step;
    wire       filter_step   = column_step || tail_only;
    wire [4:0] step_column   = input_step ? in_column : virtual_column[4:0];
    wire [4:0] center_row    = input_step ? (in_row - 5'd1) : 5'd31;
    wire       step_wraps    = !column_step || (step_column == 5'd0);

    // ------------------------------------------------------------------------
    // Line buffers
    // ------------------------------------------------------------------------

    reg [1:0] write_line;
    reg [1:0] center_line;

    wire [1:0] top_line = (center_line == 2'd0) ? 2'd2 : (center_line - 2'd1);
    wire       top_read = column_step && (center_row != 5'd0);

    always @(posedge clk) begin
        if (!rst_n)
            write_line <= 2'd0;
        else if (in_valid && (in_column == 5'd31))
            write_line <= (write_line == 2'd2) ? 2'd0 : (write_line + 2'd1);
    end

    always @(posedge clk) begin
        if (!rst_n)
            center_line <= 2'd0;
        else if (column_step && (step_column == 5'd31))
            center_line <= (center_line == 2'd2) ? 2'd0 : (center_line + 2'd1);
    end

    wire [47:0] line_head;

    genvar line;
    generate
        for (line = 0; line < 3; line = line + 1) begin : g_line
            localparam [1:0] INDEX = line;

            wire line_write = in_valid && (write_line == INDEX);
            wire line_read  = (column_step && (center_line == INDEX)) || (top_read && (top_line == INDEX));
            wire line_clk;

            dde_clock_gate u_gate (
                .clk     (clk),
                .enable  (line_write | line_read | ~rst_n),
                .scan_en (scan_en),
                .gclk    (line_clk)
            );

            reg [511:0] stages;

            wire [15:0] head  = stages[511:496];
            wire [15:0] entry = line_write ? in_sum : head;

            always @(posedge line_clk) begin
                stages <= {stages[495:0], entry};
            end

            assign line_head[16 * line +: 16] = head;
        end
    endgenerate

    wire [15:0] center_head = line_head[16 * center_line +: 16];
    wire [15:0] top_head    = line_head[16 * top_line +: 16];

    wire [15:0] column_top    = (center_row == 5'd0) ? center_head : top_head;
    wire [15:0] column_bottom = input_step ? in_sum : center_head;

    // ------------------------------------------------------------------------
    // Window columns
    // ------------------------------------------------------------------------

    reg       tail_pending;
    reg [4:0] tail_row;

    always @(posedge clk) begin
        if (!rst_n)
            tail_pending <= 1'b0;
        else if (column_step && (step_column == 5'd31))
            tail_pending <= 1'b1;
        else if (filter_step && step_wraps)
            tail_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (column_step && (step_column == 5'd31))
            tail_row <= center_row;
    end

    wire       step_output = filter_step && (!step_wraps || tail_pending);
    wire [4:0] output_row  = step_wraps ? tail_row : center_row;
    wire [4:0] output_col  = step_wraps ? 5'd31 : (step_column - 5'd1);

    reg [47:0] column0;
    reg [47:0] column1;
    reg [47:0] column2;
    reg        window_valid;
    reg        window_first;
    reg        window_last;
    reg        window_new_pass;
    reg [1:0]  window_edge;

    always @(posedge clk) begin
        if (filter_step) begin
            column0 <= {column_bottom, center_head, column_top};
            column1 <= column0;
            column2 <= column1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            window_valid <= 1'b0;
        else
            window_valid <= step_output;
    end

    always @(posedge clk) begin
        window_first    <= (output_row == 5'd0) && (output_col == 5'd0);
        window_last     <= (output_row == 5'd31) && (output_col == 5'd31);
        window_new_pass <= input_step && (in_row == 5'd1) && (in_column == 5'd0);
        window_edge     <= {!step_wraps && (step_column == 5'd1), step_wraps};
    end

    // The coefficients of a pass take effect one cycle after its first
    // column step, because that step still completes the previous pass.
    reg [71:0] coef;

    always @(posedge clk) begin
        if (window_new_pass)
            coef <= pass_coef;
    end

    wire [47:0] window_left   = window_edge[1] ? column1 : column2;
    wire [47:0] window_center = column1;
    wire [47:0] window_right  = window_edge[0] ? column1 : column0;

    wire [143:0] window = {window_right[47:32], window_center[47:32], window_left[47:32],
                           window_right[31:16], window_center[31:16], window_left[31:16],
                           window_right[15:0],  window_center[15:0],  window_left[15:0]};

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    // Each 8 x 16 product is formed as two 4 x 16 halves and added up in the
    // row sums of the next stage.
    reg [179:0] half_low;
    reg [179:0] half_high;
    reg [53:0]  half_background;
    reg         half_valid;
    reg         half_first;
    reg         half_last;
    reg [15:0]  half_center;

    genvar tap;
    generate
        for (tap = 0; tap < 9; tap = tap + 1) begin : g_tap
            wire        [15:0] value     = window[16 * tap +: 16];
            wire        [3:0]  coef_low  = coef[8 * tap +: 4];
            wire signed [3:0]  coef_high = coef[8 * tap + 4 +: 4];
            wire signed [16:0] value_s   = {1'b0, value};
            wire        [19:0] low       = value * coef_low;
            wire signed [19:0] high      = value_s * coef_high;

            always @(posedge clk) begin
                half_low[20 * tap +: 20]  <= low;
                half_high[20 * tap +: 20] <= high;
            end
        end
    endgenerate

    genvar band;
    generate
        for (band = 0; band < 3; band = band + 1) begin : g_band
            always @(posedge clk) begin
                half_background[18 * band +: 18] <= {2'b00, window[48 * band +: 16]}
                                                    + {2'b00, window[48 * band + 16 +: 16]}
                                                    + {2'b00, window[48 * band + 32 +: 16]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            half_valid <= 1'b0;
        else
            half_valid <= window_valid;
    end

    always @(posedge clk) begin
        half_first  <= window_first;
        half_last   <= window_last;
        half_center <= window_center[31:16];
    end

    // ------------------------------------------------------------------------
    // Row sums
    // ------------------------------------------------------------------------

    reg [83:0] band_response;
    reg [19:0] background;
    reg        band_valid;
    reg        band_first;
    reg        band_last;
    reg [15:0] band_center;

    generate
        for (band = 0; band < 3; band = band + 1) begin : g_band_sum
            wire [27:0] term [0:5];
            genvar part;
            for (part = 0; part < 3; part = part + 1) begin : g_part
                wire [19:0] high = half_high[20 * (3 * band + part) +: 20];
                wire [19:0] low  = half_low[20 * (3 * band + part) +: 20];
                assign term[2 * part]     = {{4{high[19]}}, high, 4'b0000};
                assign term[2 * part + 1] = {8'd0, low};
            end

            always @(posedge clk) begin
                band_response[28 * band +: 28] <= term[0] + term[1] + term[2] + term[3] + term[4] + term[5];
            end
        end
    endgenerate

    always @(posedge clk) begin
        background <= {2'b00, half_background[17:0]} + {2'b00, half_background[35:18]}
                      + {2'b00, half_background[53:36]};
    end

    always @(posedge clk) begin
        if (!rst_n)
            band_valid <= 1'b0;
        else
            band_valid <= half_valid;
    end

    always @(posedge clk) begin
        band_first  <= half_first;
        band_last   <= half_last;
        band_center <= half_center;
    end

    // ------------------------------------------------------------------------
    // Normalisation
    // ------------------------------------------------------------------------

    // b = max(s_b, 1) is taken in pairs of bits. With p the number of the
    // highest non-zero pair (1 to 10), e = 2p - 6, m = (b << 6) >> 2p and
    // the score shift 12 + e / 2 = p + 9.
    wire [19:0] bounded = (background == 20'd0) ? 20'd1 : background;

    reg [3:0] top_pair;
    reg [5:0] mantissa;
    integer   pair;

    always @(*) begin
        top_pair = 4'd1;
        mantissa = {bounded[1:0], 4'd0};
        if (bounded[3:2] != 2'b00) begin
            top_pair = 4'd2;
            mantissa = {bounded[3:0], 2'd0};
        end
        for (pair = 2; pair < 10; pair = pair + 1) begin
            if (bounded[2 * pair +: 2] != 2'b00) begin
                top_pair = pair[3:0] + 4'd1;
                mantissa = bounded[2 * pair - 4 +: 6];
            end
        end
    end

    wire [14:0] gain;

    dde_invsqrt_table u_table (
        .mantissa (mantissa),
        .gain     (gain)
    );

    reg signed [27:0] scale_response;
    reg        [14:0] scale_gain;
    reg        [4:0]  scale_shift;
    reg               scale_valid;
    reg               scale_first;
    reg               scale_last;
    reg        [15:0] scale_center;

    always @(posedge clk) begin
        scale_response <= band_response[27:0] + band_response[55:28] + band_response[83:56];
        scale_gain     <= gain;
        scale_shift    <= {1'b0, top_pair} + 5'd9;
    end

    always @(posedge clk) begin
        if (!rst_n)
            scale_valid <= 1'b0;
        else
            scale_valid <= band_valid;
    end

    always @(posedge clk) begin
        scale_first  <= band_first;
        scale_last   <= band_last;
        scale_center <= band_center;
    end

    // ------------------------------------------------------------------------
    // Score multiply
    // ------------------------------------------------------------------------

    wire signed [5:0]  gain_low    = {1'b0, scale_gain[4:0]};
    wire signed [5:0]  gain_middle = {1'b0, scale_gain[9:5]};
    wire signed [5:0]  gain_high   = {1'b0, scale_gain[14:10]};
    wire signed [32:0] part_low    = scale_response * gain_low;
    wire signed [32:0] part_middle = scale_response * gain_middle;
    wire signed [32:0] part_high   = scale_response * gain_high;

    reg [32:0] partial_low;
    reg [32:0] partial_middle;
    reg [32:0] partial_high;
    reg [4:0]  partial_shift;
    reg        partial_valid;
    reg        partial_first;
    reg        partial_last;
    reg [15:0] partial_center;

    always @(posedge clk) begin
        partial_low    <= part_low;
        partial_middle <= part_middle;
        partial_high   <= part_high;
        partial_shift  <= scale_shift;
    end

    always @(posedge clk) begin
        if (!rst_n)
            partial_valid <= 1'b0;
        else
            partial_valid <= scale_valid;
    end

    always @(posedge clk) begin
        partial_first  <= scale_first;
        partial_last   <= scale_last;
        partial_center <= scale_center;
    end

    reg signed [42:0] product;
    reg        [4:0]  product_shift;
    reg               product_valid;
    reg               product_first;
    reg               product_last;
    reg        [15:0] product_center;

    always @(posedge clk) begin
        product       <= {{10{partial_low[32]}}, partial_low}
                         + {{5{partial_middle[32]}}, partial_middle, 5'd0}
                         + {partial_high, 10'd0};
        product_shift <= partial_shift;
    end

    always @(posedge clk) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= partial_valid;
    end

    always @(posedge clk) begin
        product_first  <= partial_first;
        product_last   <= partial_last;
        product_center <= partial_center;
    end

    // ------------------------------------------------------------------------
    // Score clamp
    // ------------------------------------------------------------------------

    wire signed [42:0] quotient  = product >>> product_shift;
    wire               fits      = (quotient[42:15] == 28'd0) || (quotient[42:15] == {28{1'b1}});
    wire        [15:0] clamped   = fits ? quotient[15:0] : (quotient[42] ? 16'h8000 : 16'h7fff);

    reg        score_valid;
    reg        score_first;
    reg        score_last;
    reg [15:0] score;
    reg [15:0] score_sum;

    always @(posedge clk) begin
        if (!rst_n)
            score_valid <= 1'b0;
        else
            score_valid <= product_valid;
    end

    always @(posedge clk) begin
        score_first <= product_first;
        score_last  <= product_last;
        score       <= clamped;
        score_sum   <= product_center;
    end

    // ------------------------------------------------------------------------
    // Peak test control
    // ------------------------------------------------------------------------

    // Each pair of in-tile neighbours is compared once, when the later of the
    // two is tested, and the row above comes from a 31-entry score line.
    // After the last score of a pass, 34 flush steps read out row 31 and
    // bring its last two entries to the test point.
    // The next pass can write its row 0 into the same line during the flush,
    // one entry per shift. Its scores must then arrive in consecutive cycles,
    // as the accumulator delivers them.
    reg [9:0] score_next;

    wire [9:0] score_position = score_first ? 10'd0 : score_next;
    wire [4:0] score_row      = score_position[9:5];
    wire [4:0] score_column   = score_position[4:0];

    always @(posedge clk) begin
        if (!rst_n)
            score_next <= 10'd0;
        else if (score_valid)
            score_next <= score_position + 10'd1;
    end

    reg       flush_active;
    reg [5:0] flush_count;

    always @(posedge clk) begin
        if (!rst_n)
            flush_active <= 1'b0;
        else if (score_valid && score_last)
            flush_active <= 1'b1;
        else if (flush_count == 6'd33)
            flush_active <= 1'b0;
    end

    always @(posedge clk) begin
        if (score_valid && score_last)
            flush_count <= 6'd0;
        else if (flush_active)
            flush_count <= flush_count + 6'd1;
    end

    wire flush_read   = flush_active && (flush_count < 6'd32);
    wire above_pop    = (score_valid && (score_row != 5'd0)) || flush_read;
    wire current_step = score_valid || (flush_active && (flush_count == 6'd0));
    wire line_shift   = score_valid || flush_read;
    wire test_shift   = score_valid || flush_active;

    // ------------------------------------------------------------------------
    // Peak test
    // ------------------------------------------------------------------------

    reg               current_valid;
    reg signed [15:0] current_score;
    reg        [15:0] current_sum;
    reg               current_flag;
    reg        [4:0]  current_row;
    reg        [4:0]  current_column;

    reg               left_valid;
    reg signed [15:0] left_score;
    reg        [15:0] left_sum;
    reg               left_flag;
    reg        [9:0]  left_position;

    reg               mid_valid;
    reg signed [15:0] mid_score;
    reg        [15:0] mid_sum;
    reg               mid_flag;
    reg        [9:0]  mid_position;

    reg        [9:0]  pop_position;
    reg      [1022:0] score_line;

    wire        [32:0] head       = score_line[1022:990];
    wire signed [15:0] head_score = head[32:17];
    wire               head_flag  = head[16];
    wire        [15:0] head_sum   = head[15:0];

    wire signed [15:0] new_score = score;

    wire test_current  = current_step && current_valid;
    wire use_right     = test_current && score_valid && (score_column != 5'd0);
    wire use_up        = test_current && (current_row != 5'd0);
    wire use_up_left   = use_up && (current_column != 5'd0);
    wire use_up_right  = use_up && (current_column != 5'd31);

    wire right_greater = new_score > current_score;
    wire over_left     = current_score > left_score;
    wire over_mid      = current_score > mid_score;
    wire over_right    = current_score > head_score;

    wire current_flag_new = current_flag && (!use_up_left || over_left) && (!use_up || over_mid)
                            && (!use_up_right || over_right) && !(use_right && right_greater);
    wire left_flag_new    = left_flag && !(use_up_left && over_left);
    wire mid_flag_new     = mid_flag && !(use_up && over_mid);
    wire head_flag_new    = head_flag && !(use_up_right && over_right);
    wire new_flag         = !use_right || right_greater;

    // Score line on a gated clock
    wire line_clk;

    dde_clock_gate u_line_gate (
        .clk     (clk),
        .enable  (line_shift | ~rst_n),
        .scan_en (scan_en),
        .gclk    (line_clk)
    );

    always @(posedge line_clk) begin
        score_line <= {score_line[989:0], current_score, current_flag_new, current_sum};
    end

    always @(posedge clk) begin
        if (!rst_n)
            current_valid <= 1'b0;
        else if (current_step)
            current_valid <= score_valid;
    end

    always @(posedge clk) begin
        if (current_step) begin
            current_score  <= new_score;
            current_sum    <= score_sum;
            current_flag   <= new_flag;
            current_row    <= score_row;
            current_column <= score_column;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            left_valid <= 1'b0;
            mid_valid  <= 1'b0;
        end else if (test_shift) begin
            left_valid <= mid_valid;
            mid_valid  <= above_pop;
        end
    end

    always @(posedge clk) begin
        if (test_shift) begin
            left_score    <= mid_score;
            left_sum      <= mid_sum;
            left_flag     <= mid_flag_new;
            left_position <= mid_position;
            mid_score     <= head_score;
            mid_sum       <= head_sum;
            mid_flag      <= head_flag_new;
            mid_position  <= pop_position;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            pop_position <= 10'd0;
        else if (above_pop)
            pop_position <= pop_position + 10'd1;
    end

    // ------------------------------------------------------------------------
    // Candidates and mark
    // ------------------------------------------------------------------------

    reg signed [15:0] test_threshold;
    reg        [1:0]  test_edge;
    reg        [7:0]  test_stack;
    reg        [4:0]  test_frames;

    always @(posedge clk) begin
        if (test_shift && mid_valid && (mid_position == 10'd0)) begin
            test_threshold <= pass_threshold;
            test_edge      <= pass_edge;
            test_stack     <= pass_stack_id;
            test_frames    <= pass_frame_count;
        end
    end

    // The mark is pushed with the test of pixel (31, 31), together with its
    // candidate if it is one. The FIFO then stores the candidate first.
    wire [4:0] left_column = left_position[4:0];
    wire       reporting   = ((left_column >= 5'd2) && (left_column <= 5'd29))
                             || ((left_column < 5'd2) && test_edge[0])
                             || ((left_column > 5'd29) && test_edge[1]);
    wire       peak        = test_shift && left_valid && left_flag_new && reporting
                             && (left_score > test_threshold);
    wire       pass_end    = test_shift && left_valid && (left_position == 10'd1023);

    always @(posedge clk) begin
        if (!rst_n) begin
            cand_push <= 1'b0;
            mark_push <= 1'b0;
        end else begin
            cand_push <= peak;
            mark_push <= pass_end;
        end
    end

    always @(posedge clk) begin
        if (peak) begin
            cand_row   <= left_position[9:5];
            cand_col   <= left_column;
            cand_score <= left_score;
            cand_sum   <= left_sum;
            cand_stack <= test_stack;
        end
    end

    always @(posedge clk) begin
        if (pass_end) begin
            mark_stack  <= test_stack;
            mark_frames <= test_frames;
        end
    end

endmodule
