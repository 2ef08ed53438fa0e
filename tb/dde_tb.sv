`timescale 1ns / 1ps

// ============================================================================
// dde_tb.sv : self-checking top-level testbench
// ============================================================================

module dde_tb;

    // ========================================================================
    // Limits
    // ========================================================================

    localparam int          STIM_DEPTH     = 262144;
    localparam int          EVENT_DEPTH    = 8192;
    localparam int          EXPECT_DEPTH   = 65536;
    localparam int          STACK_DEPTH    = 8192;
    localparam int          LINE_AFTER     = 'hFFFFF;
    localparam int          LAST_REGISTER  = 'h048;
    localparam logic [63:0] FREE_STACK     = 64'hFFFF_FFFF_FFFF_FFFF;
    localparam logic [63:0] LOST_STACK     = 64'hFFFF_FFFF_FFFF_FFFE;
    localparam int          COUNT_MAX      = 1023;
    localparam logic [3:0]  REFUSED_READ   = 4'd7;
    localparam logic [3:0]  TIMED_RESET    = 4'd8;
    localparam logic [3:0]  OUTCOME_READ   = 4'd9;
    localparam real         TIMED_STEP_NS  = 0.01;

    localparam int          START_CLK      = 16;
    localparam int          START_PCLK     = 4;
    localparam int          CORE_RESET_MIN = 8;
    localparam int          APB_RESET_MIN  = 2;
    localparam int          APB_TIMEOUT    = 64;
    localparam int          TIMED_LEAD     = 4;
    localparam int          DRAIN_IDLE     = 4096;
    localparam int          SETTLE_CYCLES  = 64;
    localparam int          TAIL_CYCLES    = 256;
    localparam int          STALL_LIMIT    = 30000;
    localparam int          ERROR_LIMIT    = 5;
    localparam int          TILE_CYCLES    = 1024;

    // ========================================================================
    // Design
    // ========================================================================

    logic        clk         = 1'b0;
    logic        rst_n       = 1'b0;
    logic        tap_valid   = 1'b0;
    logic        tap_first   = 1'b0;
    logic [47:0] tap_data    = 48'd0;
    wire         cand_valid;
    wire  [63:0] cand_data;
    logic        cand_ready  = 1'b0;
    logic        pclk        = 1'b0;
    logic        presetn     = 1'b0;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [11:0] apb_paddr   = 12'd0;
    logic [31:0] apb_pwdata  = 32'd0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    logic        scan_en     = 1'b0;
    logic        test_mode   = 1'b0;
    logic [9:0]  scan_in     = 10'd0;
    wire  [9:0]  scan_out;

    dde_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tap_valid   (tap_valid),
        .tap_first   (tap_first),
        .tap_data    (tap_data),
        .cand_valid  (cand_valid),
        .cand_data   (cand_data),
        .cand_ready  (cand_ready),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Run state
    // ========================================================================

    string       case_name;
    bit          drops_mode     = 1'b0;
    bit          figure_run     = 1'b0;
    real         clk_ns         = 1.25;
    real         pclk_ns        = 10.0;
    real         pclk_phase_ns  = 3.1;
    real         clk_skew       = 0.3;
    real         pclk_skew      = 2.5;
    real         pclk_rise      = 0.0;
    int unsigned random_state   = 32'd1;

    int          errors            = 0;
    bit          finished          = 1'b0;
    longint      cycle             = 0;
    longint      progress_cycle    = 0;
    longint      stream_end        = 0;
    longint      last_transfer     = 0;
    int          stim_line         = -1;
    int          words_received    = 0;
    int          trailers_received = 0;
    int          trailers_merged   = 0;
    int          apb_accesses      = 0;
    int          apb_excused       = 0;

    bit          reset_done     = 1'b0;
    bit          setup_done     = 1'b0;
    bit          stream_done    = 1'b0;
    bit          drained        = 1'b0;
    bit          apb_done       = 1'b0;
    bit          control_done   = 1'b0;
    bit          core_checks    = 1'b0;
    bit          apb_checks     = 1'b0;

    int          core_reset_request = 0;
    int          apb_reset_request  = 0;
    int          core_resets        = 0;
    int          apb_resets         = 0;
    int          core_low_edges     = 0;
    int          apb_low_edges      = 0;
    bit          core_reset_between = 1'b0;
    real         core_reset_from    = 0.0;
    real         core_reset_until   = 0.0;
    logic [1:0]  ready_mode         = 2'd0;
    logic        hold_valid         = 1'b0;
    logic [63:0] hold_data          = 64'd0;

    // ========================================================================
    // Case files
    // ========================================================================

    logic [51:0] stim     [STIM_DEPTH];
    logic [68:0] events   [EVENT_DEPTH];
    logic [64:0] expected [EXPECT_DEPTH];

    int          stim_count     = 0;
    int          event_count    = 0;
    int          expected_count = 0;

    // Expected stacks, one entry per trailer or free marker
    int          stack_count    = 0;
    int          stack_start    [STACK_DEPTH];
    int          stack_end      [STACK_DEPTH];
    bit          stack_free     [STACK_DEPTH];
    bit          stack_lost     [STACK_DEPTH];
    bit          stack_bad      [STACK_DEPTH];
    bit          stack_merged   [STACK_DEPTH];
    int          stack_received [STACK_DEPTH];
    int          stack_resets   [STACK_DEPTH];
    longint      stack_cycle    [STACK_DEPTH];

    // Checker position
    int          current        = 0;
    int          lane_next      [4];
    int          free_raster    [4];
    int          free_ident     = -1;
    int          next_ident     = 0;

    // ========================================================================
    // Reporting
    // ========================================================================

    // Print nothing once the verdict is out, because after $finish the
    // process carries on until it yields.
    task automatic finish_run;
        if (finished)
            return;
        finished = 1'b1;
        if (drops_mode)
            $display("dde_tb: %0d trailers received, %0d of them merged", trailers_received, trailers_merged);
        $display("dde_tb: case %s, %0d of %0d stacks, %0d words, %0d APB accesses (%0d excused), %0d cycles",
                 case_name, current, stack_count, words_received, apb_accesses, apb_excused, cycle);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    endtask

    task automatic fail(input string text);
        if (finished)
            return;
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
        errors++;
        if (current < stack_count)
            stack_bad[current] = 1'b1;
        if (errors >= ERROR_LIMIT)
            finish_run();
    endtask

    task automatic fatal(input string text);
        if (finished)
            return;
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
        finish_run();
    endtask

    task automatic note(input string text);
        if (!finished)
            $display("dde_tb: %s", text);
    endtask

    // ========================================================================
    // Settings and files
    // ========================================================================

    task automatic read_settings;
        bit given;

        if (!$value$plusargs("case=%s", case_name))
            if (!$value$plusargs("test=%s", case_name))
                fatal("no +case=NAME given");
        drops_mode = $test$plusargs("drops");
        figure_run = (case_name == "workload");
        given = $value$plusargs("period_ns=%f", clk_ns);
        given = $value$plusargs("pclk_ns=%f", pclk_ns);
        given = $value$plusargs("pclk_phase_ns=%f", pclk_phase_ns);
        given = $value$plusargs("seed=%d", random_state);
        if (clk_ns <= 0.0 || pclk_ns <= 0.0)
            fatal("clock periods must be positive");
        if (random_state == 0)
            random_state = 32'd1;
        clk_skew  = clk_ns / 4.0;
        pclk_skew = pclk_ns / 4.0;
        note($sformatf("case %s, clk %0.3f ns, pclk %0.3f ns, drops %0d", case_name, clk_ns, pclk_ns,
                       drops_mode));
    endtask

    task automatic require_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            fatal($sformatf("cannot open %s", path));
        $fclose(handle);
    endtask

    task automatic load_case;
        string       folder;
        int          start;
        logic [63:0] word;
        logic [3:0]  kind;
        logic [19:0] line;

        folder = {"tests/cases/", case_name, "/"};

        // Sentinels mark the end of each file
        for (int i = 0; i < STIM_DEPTH; i++)
            stim[i] = {52{1'b1}};
        for (int i = 0; i < EVENT_DEPTH; i++)
            events[i] = {1'b1, 68'd0};
        for (int i = 0; i < EXPECT_DEPTH; i++)
            expected[i] = {1'b1, 64'd0};

        require_file({folder, "stim.hex"});
        require_file({folder, "events.hex"});
        require_file({folder, "expect.hex"});
        $readmemh({folder, "stim.hex"}, stim);
        $readmemh({folder, "events.hex"}, events);
        $readmemh({folder, "expect.hex"}, expected);

        // Stimulus
        while (stim_count < STIM_DEPTH && stim[stim_count] !== {52{1'b1}}) begin
            if (stim[stim_count][51:50] !== 2'b00 || $isunknown(stim[stim_count]))
                fatal($sformatf("stim.hex line %0d cannot be read", stim_count + 1));
            stim_count++;
        end
        if (stim_count == 0)
            fatal("stim.hex is empty");
        if (stim_count == STIM_DEPTH)
            fatal($sformatf("stim.hex has more than %0d lines", STIM_DEPTH - 1));

        // Events, closed by a kind 0 line
        event_count = -1;
        for (int i = 0; i < EVENT_DEPTH && event_count < 0; i++) begin
            if (events[i][68] || $isunknown(events[i]))
                fatal("events.hex has no end line");
            kind = events[i][67:64];
            line = events[i][63:44];
            if (kind == 4'd0)
                event_count = i;
            else if (kind > OUTCOME_READ)
                fatal($sformatf("events.hex line %0d has kind %0d", i + 1, kind));
            else if (kind == REFUSED_READ && line == LINE_AFTER)
                fatal($sformatf("events.hex line %0d: a refused read needs a line inside a core reset", i + 1));
            else if ((kind == TIMED_RESET || kind == OUTCOME_READ) && line != LINE_AFTER)
                fatal($sformatf("events.hex line %0d: kind %0d is made only after the drain", i + 1, kind));
            else if (kind == TIMED_RESET && (i + 1 >= EVENT_DEPTH || events[i + 1][67:64] != 4'd1))
                fatal($sformatf("events.hex line %0d: a timed reset must precede a write", i + 1));
            else if (kind == TIMED_RESET && $signed(events[i][31:16]) - $signed(events[i][15:0])
                     < $rtoi(CORE_RESET_MIN * clk_ns / TIMED_STEP_NS))
                fatal($sformatf("events.hex line %0d: timed reset shorter than %0d clk", i + 1, CORE_RESET_MIN));
            else if (line != LINE_AFTER && line >= stim_count)
                fatal($sformatf("events.hex line %0d waits for stimulus line %0d of %0d", i + 1, line, stim_count));
        end

        // Expected words, grouped into stacks
        start = 0;
        while (expected_count < EXPECT_DEPTH && !expected[expected_count][64]) begin
            word = expected[expected_count][63:0];
            if ($isunknown(word))
                fatal($sformatf("expect.hex line %0d cannot be read", expected_count + 1));
            if (word == FREE_STACK || word == LOST_STACK) begin
                if (expected_count != start)
                    fatal($sformatf("expect.hex line %0d: free stack inside a stack", expected_count + 1));
                if (drops_mode)
                    fatal("a free stack cannot be checked with +drops");
                add_stack(expected_count, expected_count, 1'b1);
                stack_lost[stack_count - 1] = (word == LOST_STACK);
                start = expected_count + 1;
            end else if (word[63:62] == 2'b10) begin
                add_stack(start, expected_count, 1'b0);
                start = expected_count + 1;
            end else if (word[63:62] != 2'b01) begin
                fatal($sformatf("expect.hex line %0d: word %h is neither candidate nor trailer",
                                expected_count + 1, word));
            end
            expected_count++;
        end
        if (expected_count == EXPECT_DEPTH)
            fatal($sformatf("expect.hex has more than %0d lines", EXPECT_DEPTH - 1));
        if (start != expected_count)
            fatal("expect.hex ends inside a stack");

        note($sformatf("%0d stimulus lines, %0d events, %0d expected words in %0d stacks",
                       stim_count, event_count, expected_count, stack_count));
        open_stack(0);
    endtask

    task automatic add_stack(input int first, input int last, input bit free);
        if (stack_count >= STACK_DEPTH)
            fatal("too many stacks in expect.hex");
        stack_start[stack_count]    = first;
        stack_end[stack_count]      = last;
        stack_free[stack_count]     = free;
        stack_lost[stack_count]     = 1'b0;
        stack_bad[stack_count]      = 1'b0;
        stack_merged[stack_count]   = 1'b0;
        stack_received[stack_count] = 0;
        stack_resets[stack_count]   = 0;
        stack_cycle[stack_count]    = 0;
        stack_count++;
    endtask

    // ========================================================================
    // Candidate stream checker
    // ========================================================================

    function automatic int next_in_lane(input int from, input int lane, input int limit);
        for (int i = from; i < limit; i++)
            if (expected[i][53:52] == lane[1:0])
                return i;
        return limit;
    endfunction

    function automatic int stack_ident(input int stack);
        return expected[stack_end[stack]][61:54];
    endfunction

    function automatic int expected_candidates(input int stack);
        return stack_end[stack] - stack_start[stack] + expected[stack_end[stack]][35:26];
    endfunction

    task automatic open_stack(input int stack);
        free_ident = -1;
        for (int lane = 0; lane < 4; lane++) begin
            free_raster[lane] = -1;
            lane_next[lane]   = (stack < stack_count)
                                ? next_in_lane(stack_start[stack], lane, stack_end[stack]) : 0;
        end
    endtask

    task automatic close_stacks(input int last, input logic [63:0] word);
        trailers_received++;
        if (last != current)
            trailers_merged++;
        for (int stack = current; stack <= last; stack++) begin
            stack_cycle[stack]  = cycle;
            stack_resets[stack] = core_resets;
            stack_merged[stack] = (last != current);
            if (word[35:26] != 0)
                stack_bad[stack] = 1'b1;
        end
        next_ident = (word[61:54] + 1) % 256;
        current    = last + 1;
        open_stack(current);
    endtask

    // A lost stack met a core reset before its words could leave. Its
    // candidates and trailer are checked as a free stack's, and a core reset
    // closes it if its trailer has not come.
    task automatic close_lost_stack;
        if (current >= stack_count || !stack_lost[current])
            return;
        note($sformatf("stack %0d lost to a core reset after %0d candidates", next_ident,
                       stack_received[current]));
        current++;
        open_stack(current);
    endtask

    task automatic receive_word(input logic [63:0] word);
        words_received++;
        if (current >= stack_count)
            fail($sformatf("unexpected word %h after the last expected stack", word));
        else if (word[63:62] == 2'b01 && stack_free[current])
            receive_free_candidate(word);
        else if (word[63:62] == 2'b01)
            receive_candidate(word);
        else if (word[63:62] == 2'b10 && drops_mode)
            receive_merged_trailer(word);
        else if (word[63:62] == 2'b10)
            receive_trailer(word);
        else
            fail($sformatf("word %h has kind %b", word, word[63:62]));
    endtask

    task automatic receive_candidate(input logic [63:0] word);
        int lane;
        int index;
        int limit;

        lane  = word[53:52];
        index = lane_next[lane];
        limit = stack_end[current];

        if (drops_mode) begin
            if (word[61:54] != stack_ident(current)) begin
                fail($sformatf("candidate %h of stack %0d arrived while stack %0d is open",
                               word, word[61:54], stack_ident(current)));
                return;
            end
            while (index < limit && expected[index][63:0] != word)
                index++;
            if (index >= limit) begin
                fail($sformatf("stack %0d lane %0d: candidate %h is not among the expected ones after line %0d",
                               stack_ident(current), lane, word, lane_next[lane] + 1));
                return;
            end
        end else if (index >= limit) begin
            fail($sformatf("stack %0d lane %0d: unexpected candidate %h, no more were expected",
                           stack_ident(current), lane, word));
            return;
        end else if (expected[index][63:0] != word) begin
            fail($sformatf("stack %0d lane %0d: expected %h (expect.hex line %0d), received %h",
                           stack_ident(current), lane, expected[index][63:0], index + 1, word));
        end

        lane_next[lane] = next_in_lane(index + 1, lane, limit);
        stack_received[current]++;
    endtask

    // A free stack is checked for form only: one identifier, reporting
    // columns, raster order per lane and a trailer that counts them.
    task automatic receive_free_candidate(input logic [63:0] word);
        int lane;
        int column;
        int raster;

        lane   = word[53:52];
        column = word[51:45] - 28 * lane;
        raster = 32 * word[44:40] + column;

        if (free_ident < 0)
            free_ident = word[61:54];
        if (word[61:54] != free_ident)
            fail($sformatf("free stack: candidate %h has stack %0d, earlier ones %0d",
                           word, word[61:54], free_ident));
        else if (word[39:32] != 0 || column < 0 || column > 31
                 || (column < 2 && lane != 0) || (column > 29 && lane != 3))
            fail($sformatf("free stack: candidate %h is outside the reporting columns of lane %0d", word, lane));
        else if (raster <= free_raster[lane])
            fail($sformatf("free stack: candidate %h is out of raster order in lane %0d", word, lane));
        free_raster[lane] = raster;
        stack_received[current]++;
    endtask

    task automatic receive_trailer(input logic [63:0] word);
        logic [63:0] trailer;

        trailer = expected[stack_end[current]][63:0];

        if (stack_free[current]) begin
            if (word[53:46] != word[61:54] || word[61:54] != next_ident
                || (free_ident >= 0 && word[61:54] != free_ident))
                fail($sformatf("free stack: trailer %h does not close stack %0d alone", word, next_ident));
            else if (word[45:36] != stack_received[current])
                fail($sformatf("free stack %0d: trailer %h counts %0d written, %0d were received",
                               word[61:54], word, word[45:36], stack_received[current]));
            else if (word[25:21] == 0 || word[25:21] > 16 || word[20:0] != 0)
                fail($sformatf("free stack %0d: trailer %h is malformed", word[61:54], word));
        end else begin
            for (int lane = 0; lane < 4; lane++)
                if (lane_next[lane] < stack_end[current])
                    fail($sformatf("stack %0d: trailer %h arrived before candidate %h (lane %0d, expect.hex line %0d)",
                                   stack_ident(current), word, expected[lane_next[lane]][63:0], lane,
                                   lane_next[lane] + 1));
            if (word != trailer)
                fail($sformatf("stack %0d: expected trailer %h (expect.hex line %0d), received %h",
                               stack_ident(current), trailer, stack_end[current] + 1, word));
        end

        close_stacks(current, word);
    endtask

    // With drops a trailer may close several stacks: first..last
    task automatic receive_merged_trailer(input logic [63:0] word);
        int last;
        int received;
        int total;

        if (word[53:46] != stack_ident(current)) begin
            fail($sformatf("trailer %h starts at stack %0d, stack %0d is open",
                           word, word[53:46], stack_ident(current)));
            return;
        end

        last = current;
        while (last < stack_count && last < current + 256 && stack_ident(last) != word[61:54])
            last++;
        if (last >= stack_count || stack_ident(last) != word[61:54]) begin
            fail($sformatf("trailer %h closes stack %0d, which is not expected", word, word[61:54]));
            return;
        end

        note($sformatf("trailer %h closes stacks %0d to %0d, %0d written, %0d dropped",
                       word, word[53:46], word[61:54], word[45:36], word[35:26]));

        received = 0;
        total    = 0;
        for (int stack = current; stack <= last; stack++) begin
            received += stack_received[stack];
            total    += expected_candidates(stack);
        end

        if (word[45:36] != ((received > COUNT_MAX) ? COUNT_MAX : received))
            fail($sformatf("trailer %h for stacks %0d to %0d counts %0d written, %0d were received",
                           word, word[53:46], word[61:54], word[45:36], received));
        else if (word[35:26] != ((total - received > COUNT_MAX) ? COUNT_MAX : total - received))
            fail($sformatf("trailer %h for stacks %0d to %0d: %0d written and %0d dropped, %0d expected",
                           word, word[53:46], word[61:54], word[45:36], word[35:26], total));
        else if (word[25:21] != expected[stack_end[last]][25:21] || word[20:0] != 0)
            fail($sformatf("trailer %h: frames or reserved bits differ from %h",
                           word, expected[stack_end[last]][63:0]));

        close_stacks(last, word);
    endtask

    task automatic report_missing;
        if (current >= stack_count)
            return;
        if (stack_free[current]) begin
            fail($sformatf("free stack %0d: trailer missing", next_ident));
            return;
        end
        for (int lane = 0; lane < 4; lane++)
            if (lane_next[lane] < stack_end[current] && !drops_mode) begin
                fail($sformatf("stack %0d lane %0d: candidate %h missing (expect.hex line %0d)",
                               stack_ident(current), lane, expected[lane_next[lane]][63:0], lane_next[lane] + 1));
                return;
            end
        fail($sformatf("stack %0d: trailer %h missing, %0d of %0d stacks closed",
                       stack_ident(current), expected[stack_end[current]][63:0], current, stack_count));
    endtask

    // ========================================================================
    // Throughput
    // ========================================================================

    function automatic bit stack_good(input int stack);
        return !stack_free[stack] && !stack_bad[stack] && !stack_merged[stack]
               && stack_received[stack] == stack_end[stack] - stack_start[stack];
    endfunction

    task automatic report_figure;
        longint cycles;
        int     frames;
        int     per_tile;

        cycles = 0;
        frames = 0;
        for (int stack = 1; stack < current; stack++)
            if (stack_good(stack - 1) && stack_good(stack) && stack_resets[stack] == stack_resets[stack - 1]) begin
                cycles += stack_cycle[stack] - stack_cycle[stack - 1];
                frames += expected[stack_end[stack]][25:21];
            end

        if (frames == 0) begin
            fail("cycles_per_tile cannot be measured: no two consecutive stacks matched without drops");
            return;
        end
        per_tile = (cycles + frames / 2) / frames;
        note($sformatf("%0d cycles between matched trailers over %0d frames", cycles, frames));
        $display("FIGURE cycles_per_tile %0d", per_tile);
        if (per_tile > TILE_CYCLES)
            fail($sformatf("cycles_per_tile %0d exceeds %0d", per_tile, TILE_CYCLES));
    endtask

    // ========================================================================
    // Core clock domain
    // ========================================================================

    always @(posedge clk) begin
        cycle++;

        // Reset must have cleared the stream after its minimum length
        if (core_low_edges >= CORE_RESET_MIN) begin
            core_checks = 1'b1;
            if (cand_valid !== 1'b0)
                fail($sformatf("cand_valid is %b after %0d cycles of core reset", cand_valid, core_low_edges));
        end
        if (!rst_n)
            core_low_edges++;
        else
            core_low_edges = 0;

        if (core_checks) begin
            if ($isunknown(cand_valid))
                fail("cand_valid is unknown");
            else if (cand_valid && $isunknown(cand_data))
                fail($sformatf("cand_data %h is unknown while valid", cand_data));
        end

        if (hold_valid && rst_n && !core_reset_between)
            if (cand_valid !== 1'b1 || cand_data !== hold_data)
                fail($sformatf("cand_valid/cand_data changed from 1/%h to %b/%h while cand_ready was low",
                               hold_data, cand_valid, cand_data));

        if (core_checks && cand_valid === 1'b1 && cand_ready === 1'b1) begin
            receive_word(cand_data);
            last_transfer  = cycle;
            progress_cycle = cycle;
        end

        hold_valid         = core_checks && rst_n && cand_valid === 1'b1 && cand_ready !== 1'b1;
        hold_data          = cand_data;
        core_reset_between = 1'b0;

        if (reset_done && cycle - progress_cycle > STALL_LIMIT)
            fatal($sformatf("watchdog: no progress for %0d cycles (line %0d of %0d, stack %0d of %0d)",
                            STALL_LIMIT, stim_line, stim_count, current, stack_count));
    end

    // ========================================================================
    // APB clock domain
    // ========================================================================

    always @(posedge pclk) begin
        if (apb_low_edges >= APB_RESET_MIN) begin
            apb_checks = 1'b1;
            if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
                fail($sformatf("apb_pready/apb_pslverr are %b/%b after %0d cycles of APB reset",
                               apb_pready, apb_pslverr, apb_low_edges));
        end
        if (!presetn)
            apb_low_edges++;
        else
            apb_low_edges = 0;

        if (apb_checks && $isunknown(apb_pready))
            fail("apb_pready is unknown");
        else if (apb_checks && apb_pready === 1'b1 && $isunknown(apb_pslverr))
            fail("apb_pslverr is unknown while apb_pready is high");
    end

    // ========================================================================
    // Drivers
    // ========================================================================

    function automatic bit random_bit;
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state[7];
    endfunction

    // Tap stream
    initial begin : stream
        wait (setup_done);
        for (int line = 0; line < stim_count; line++) begin
            @(posedge clk);
            #(clk_skew);
            tap_valid      = stim[line][49];
            tap_first      = stim[line][48];
            tap_data       = stim[line][47:0];
            stim_line      = line;
            progress_cycle = cycle;
        end
        @(posedge clk);
        #(clk_skew);
        tap_valid   = 1'b0;
        tap_first   = 1'b0;
        tap_data    = 48'd0;
        stream_end  = cycle;
        stream_done = 1'b1;
    end

    // Candidate receiver
    initial begin : receiver
        wait (reset_done);
        forever begin
            @(posedge clk);
            #(clk_skew);
            case (ready_mode)
                2'd0:    cand_ready = 1'b1;
                2'd1:    cand_ready = 1'b0;
                default: cand_ready = random_bit();
            endcase
        end
    end

    // Core reset
    initial begin : core_reset_driver
        int length;
        wait (reset_done);
        forever begin
            wait (core_reset_request > 0);
            length             = core_reset_request;
            if (core_reset_from > $realtime)
                #(core_reset_from - $realtime);
            rst_n              = 1'b0;
            core_resets++;
            core_reset_between = 1'b1;
            close_lost_stack();
            next_ident         = 0;
            if (core_reset_until > 0.0) begin
                #(core_reset_until - $realtime);
            end else begin
                repeat (length) @(posedge clk);
                #(clk_skew);
            end
            rst_n              = 1'b1;
            core_reset_request = 0;
            core_reset_from    = 0.0;
            core_reset_until   = 0.0;
        end
    end

    // APB reset
    initial begin : apb_reset_driver
        int length;
        wait (reset_done);
        forever begin
            wait (apb_reset_request > 0);
            length            = apb_reset_request;
            presetn           = 1'b0;
            apb_resets++;
            repeat (length) @(posedge pclk);
            #(pclk_skew);
            presetn           = 1'b1;
            apb_reset_request = 0;
        end
    end

    // ========================================================================
    // APB master
    // ========================================================================

    // Keep input changes clear of the pclk edge, so that an access can start
    // within the first pclk cycle after a reset ends.
    task automatic apb_settle;
        real since;
        since = $realtime - pclk_rise;
        if (since < 0.2 || pclk_ns - since < 0.2) begin
            @(posedge pclk);
            #(pclk_skew);
        end
    endtask

    // Timed reset: the setup phase is sampled at the pclk edge TIMED_LEAD
    // cycles after the next one, and rst_n is scheduled around that edge
    // before the setup phase is driven, so that it may start first.
    task automatic place_timed_reset(input real assertion_offset, input real release_offset);
        real setup_edge;
        if (assertion_offset < -TIMED_LEAD * pclk_ns)
            fatal($sformatf("timed reset at %0.2f ns starts before it can be placed", assertion_offset));
        @(posedge pclk);
        setup_edge         = $realtime + TIMED_LEAD * pclk_ns;
        core_reset_from    = setup_edge + assertion_offset;
        core_reset_until   = setup_edge + release_offset;
        core_reset_request = 1;
        repeat (TIMED_LEAD - 1) @(posedge pclk);
        #(pclk_skew);
    endtask

    task automatic apb_access(input  bit          write,
                              input  logic [11:0] address,
                              input  logic [31:0] wdata,
                              output logic [31:0] rdata,
                              output logic        error,
                              output bit          aborted,
                              output bit          overlapped);
        int waited;
        int apb_resets_start;
        int core_resets_start;
        bit core_low_start;

        rdata   = 32'd0;
        error   = 1'b0;
        aborted = 1'b0;

        // An access never starts while its own reset is asserted
        if (!presetn)
            wait (presetn);
        else
            apb_settle();
        apb_resets_start  = apb_resets;
        core_resets_start = core_resets;
        core_low_start    = !rst_n;

        // Setup phase
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = wdata;
        @(posedge pclk);
        aborted = (apb_resets != apb_resets_start);

        // Access phase
        if (!aborted) begin
            #(pclk_skew);
            apb_penable = 1'b1;
            waited      = 0;
            forever begin
                @(posedge pclk);
                if (apb_resets != apb_resets_start || !presetn) begin
                    aborted = 1'b1;
                    break;
                end
                if (apb_pready === 1'b1) begin
                    rdata = apb_prdata;
                    error = apb_pslverr;
                    break;
                end
                waited++;
                if (waited > APB_TIMEOUT)
                    fatal($sformatf("APB %s of 0x%03h hangs for %0d pclk cycles",
                                    write ? "write" : "read", address, APB_TIMEOUT));
            end
        end

        #(pclk_skew);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        overlapped  = core_low_start || !rst_n || core_resets != core_resets_start;
    endtask

    // ========================================================================
    // Events
    // ========================================================================

    task automatic wait_line(input int line);
        if (line == LINE_AFTER)
            wait (drained);
        else if (line > 0 || setup_done)
            wait (stim_line >= line);
    endtask

    // APB accesses, in file order
    initial begin : apb_thread
        logic [3:0]  kind;
        int          line;
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] rdata;
        logic        error;
        bit          aborted;
        bit          overlapped;
        bit          mapped;
        int          core_resets_start;
        bit          timed          = 1'b0;
        bit          timed_either   = 1'b0;
        real         timed_assert   = 0.0;
        real         timed_release  = 0.0;
        logic        timed_error    = 1'b0;
        logic [31:0] timed_data     = 32'd0;
        logic [31:0] outcome;

        wait (reset_done);
        for (int index = 0; index < event_count; index++) begin
            kind    = events[index][67:64];
            line    = events[index][63:44];
            address = events[index][43:32];
            data    = events[index][31:0];
            if (kind == TIMED_RESET) begin
                timed         = 1'b1;
                timed_either  = address[0];
                timed_assert  = $itor($signed(data[15:0])) * TIMED_STEP_NS;
                timed_release = $itor($signed(data[31:16])) * TIMED_STEP_NS;
            end else if (kind == OUTCOME_READ) begin
                // A write that its reset follows is lost with either pslverr,
                // so the written value is due only after a reset that ended
                // before the write and a pslverr of 0.
                wait_line(line);
                wait (core_reset_request == 0);
                apb_access(1'b0, address, 32'd0, rdata, error, aborted, overlapped);
                apb_accesses++;
                progress_cycle = cycle;
                outcome = (timed_either && timed_error === 1'b0) ? timed_data : data;
                if (aborted || overlapped || error !== 1'b0)
                    fail($sformatf("read of 0x%03h after a timed reset (event %0d) completed with pslverr %b%s",
                                   address, index + 1, error, aborted ? " after an APB reset" : ""));
                else if (rdata !== outcome)
                    fail($sformatf("write of %h to 0x%03h completed with pslverr %b, and the register reads %h, expected %h (event %0d)",
                                   timed_data, address, timed_error, rdata, outcome, index + 1));
            end else if (kind == 4'd1 || kind == 4'd2 || kind == REFUSED_READ) begin
                if (line != 0)
                    setup_done = 1'b1;
                wait_line(line);
                core_resets_start = core_resets;
                if (kind == REFUSED_READ && rst_n !== 1'b0)
                    fail($sformatf("refused read of 0x%03h (event %0d) cannot start, rst_n is not asserted",
                                   address, index + 1));
                if (timed)
                    place_timed_reset(timed_assert, timed_release);
                apb_access(kind == 4'd1, address, data, rdata, error, aborted, overlapped);
                apb_accesses++;
                progress_cycle = cycle;

                // Every error response carries zero read data
                if (!aborted && error === 1'b1 && rdata !== 32'd0)
                    fail($sformatf("APB %s of 0x%03h completed with pslverr 1 and prdata %h (event %0d)",
                                   kind == 4'd1 ? "write" : "read", address, rdata, index + 1));

                mapped = (address[11:2] <= LAST_REGISTER / 4);
                if (timed) begin
                    timed       = 1'b0;
                    timed_error = error;
                    timed_data  = data;
                    note($sformatf("APB write of 0x%03h, rst_n from %0.2f to %0.2f ns after its setup edge: pslverr %b",
                                   address, timed_assert, timed_release, error));
                    if (aborted)
                        fail($sformatf("APB write of 0x%03h (event %0d) met an APB reset", address, index + 1));
                    else if (!timed_either && error !== 1'b1)
                        fail($sformatf("APB write of 0x%03h, rst_n asserted %0.2f ns after its setup edge, completed with pslverr %b, expected 1 (event %0d)",
                                       address, timed_assert, error, index + 1));
                end else if (kind == REFUSED_READ) begin
                    if (aborted || error !== 1'b1)
                        fail($sformatf("refused read of 0x%03h (event %0d) completed with pslverr %b%s",
                                       address, index + 1, error, aborted ? " after an APB reset" : ""));
                    else if (rst_n !== 1'b0 || core_resets != core_resets_start)
                        fail($sformatf("refused read of 0x%03h (event %0d) completed after its core reset ended",
                                       address, index + 1));
                end else if (aborted || overlapped) begin
                    apb_excused++;
                    note($sformatf("APB %s of 0x%03h met %s reset (pslverr %b), not checked",
                                   kind == 4'd1 ? "write" : "read", address, aborted ? "an APB" : "a core", error));
                end else if (!mapped) begin
                    if (error !== 1'b1)
                        fail($sformatf("APB access to unmapped 0x%03h completed with pslverr %b", address, error));
                end else if (error !== 1'b0) begin
                    fail($sformatf("APB %s of 0x%03h completed with pslverr %b (event %0d)",
                                   kind == 4'd1 ? "write" : "read", address, error, index + 1));
                end else if (kind == 4'd2 && rdata !== data) begin
                    fail($sformatf("APB read of 0x%03h: expected %h, received %h (event %0d)",
                                   address, data, rdata, index + 1));
                end
            end
        end
        setup_done = 1'b1;
        apb_done   = 1'b1;
    end

    // Resets and receiver modes, in file order
    initial begin : control_thread
        logic [3:0]  kind;
        int          line;
        logic [31:0] data;

        wait (reset_done);
        for (int index = 0; index < event_count; index++) begin
            kind = events[index][67:64];
            line = events[index][63:44];
            data = events[index][31:0];
            if (kind >= 4'd3 && kind <= 4'd6) begin
                wait_line(line);
                case (kind)
                    4'd3: core_reset_request = data;
                    4'd4: apb_reset_request  = data;
                    4'd5: begin
                        core_reset_request = data[15:0];
                        apb_reset_request  = data[31:16];
                    end
                    default: ready_mode = data[1:0];
                endcase
            end
        end
        control_done = 1'b1;
    end

    // ========================================================================
    // Reset release
    // ========================================================================

    // Separate processes rather than fork/join, because a fork/join does not
    // compile when the simulator splits its C functions.
    reg clocks_running = 1'b0;
    reg core_released  = 1'b0;
    reg apb_released   = 1'b0;

    initial begin : release_core
        wait (clocks_running);
        repeat (START_CLK) @(posedge clk);
        #(clk_skew);
        rst_n         = 1'b1;
        core_released = 1'b1;
    end

    initial begin : release_apb
        wait (clocks_running);
        repeat (START_PCLK) @(posedge pclk);
        #(pclk_skew);
        presetn      = 1'b1;
        apb_released = 1'b1;
    end

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin : main
        read_settings();
        load_case();

        // Clocks
        fork
            forever begin
                #(clk_ns / 2.0);
                clk = ~clk;
            end
            begin
                #(pclk_phase_ns);
                forever begin
                    pclk      = 1'b1;
                    pclk_rise = $realtime;
                    #(pclk_ns / 2.0);
                    pclk      = 1'b0;
                    #(pclk_ns / 2.0);
                end
            end
        join_none

        // Both resets from time zero
        clocks_running = 1'b1;
        wait (core_released && apb_released);
        progress_cycle = cycle;
        reset_done     = 1'b1;

        // Stream, then drain
        wait (stream_done);
        while (current < stack_count
               && cycle - ((last_transfer > stream_end) ? last_transfer : stream_end) < DRAIN_IDLE)
            @(posedge clk);
        repeat (SETTLE_CYCLES) @(posedge clk);
        #(clk_skew);
        drained = 1'b1;

        // Accesses after the drain, then a quiet tail
        wait (apb_done && control_done);
        wait (core_reset_request == 0 && apb_reset_request == 0);
        repeat (TAIL_CYCLES) @(posedge clk);

        report_missing();
        if (figure_run && errors == 0)
            report_figure();
        finish_run();
    end

endmodule
