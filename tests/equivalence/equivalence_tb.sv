`timescale 1ns / 1ps

// ============================================================================
// equivalence_tb.sv : conditions under which surviving mutants are equivalent
// ============================================================================

module equivalence_tb;

    dde_tb bench ();

    wire clk = bench.clk;

    // Values are sampled on the falling edge, where every register of the
    // cycle has settled.
    int errors = 0;

    task automatic miss(input string text);
        errors++;
        if (errors <= 10)
            $display("EQUIV FAIL time %0t: %s", $realtime, text);
    endtask

    final begin
        if (errors == 0)
            $display("EQUIV PASS");
        else
            $display("EQUIV FAIL %0d misses", errors);
    end

    // ========================================================================
    // Frame index and pass start, lane 0
    // ========================================================================

    wire        role_load   = bench.dut.u_lane0.u_ctrl.role_load;
    wire        frame_end   = bench.dut.u_lane0.u_ctrl.frame_end;
    wire [3:0]  seq_index   = bench.dut.u_lane0.u_ctrl.seq_index;
    wire        lane_rst_n  = bench.dut.u_lane0.lane_rst_n;
    wire        shift_valid = bench.dut.u_lane0.u_ctrl.reg_shift_valid;
    wire        done_first  = bench.dut.u_lane0.u_ctrl.done_first;
    wire        sum_first   = bench.dut.u_lane0.u_accumulator.in_valid
                              && bench.dut.u_lane0.u_accumulator.in_first;

    logic [3:0] mark_index      = 4'd0;
    logic [3:0] previous_index  = 4'd0;
    logic       previous_load   = 1'b0;
    logic       shift_first     = 1'b0;
    logic       previous_done   = 1'b0;
    bit         shift_seen      = 1'b0;

    always @(negedge clk) begin
        // seq_index holds from a frame's mark to its last pixel
        if (bench.reset_done && lane_rst_n && frame_end && !role_load && (previous_load || previous_index !== mark_index))
            miss($sformatf("lane 0 frame end: seq_index %0d in the cycle before, %0d at the mark",
                           previous_index, mark_index));
        if (role_load)
            mark_index = seq_index;
        previous_index = seq_index;
        previous_load  = role_load;

        // done_first holds from reg_shift_valid to the pass's first sum
        if (bench.reset_done && lane_rst_n && sum_first && shift_seen && previous_done !== shift_first)
            miss($sformatf("lane 0 pass start: done_first %b before the first sum, %b at reg_shift_valid",
                           previous_done, shift_first));
        if (!lane_rst_n)
            shift_seen = 1'b0;
        else if (shift_valid) begin
            shift_first = done_first;
            shift_seen  = 1'b1;
        end
        previous_done = done_first;
    end

    // ========================================================================
    // Shifter pixel count, lane 2
    // ========================================================================

    wire [2:0] pixel_count = bench.dut.u_lane2.u_shifter.pixel_count;
    wire       word_ready  = bench.dut.u_lane2.u_shifter.word_ready;
    int        since_ready = 0;

    always @(negedge clk) begin
        // pixel_last is read four cycles after its load, never earlier
        if (bench.reset_done && pixel_count == 3'd1 && since_ready != 3)
            miss($sformatf("lane 2 shifter: pixel_count 1 at %0d cycles after word_ready", since_ready + 1));
        since_ready = word_ready ? 0 : since_ready + 1;
    end

    // ========================================================================
    // Peak test, lanes 0 to 2
    // ========================================================================

    wire       test_shift0  = bench.dut.u_lane0.u_filter.test_shift;
    wire       test_load0   = test_shift0 && bench.dut.u_lane0.u_filter.mid_valid
                              && bench.dut.u_lane0.u_filter.mid_position == 10'd0;
    wire       pass_end0    = bench.dut.u_lane0.u_filter.pass_end;
    longint    cycle        = 0;
    longint    load_cycle   = -1;

    always @(negedge clk) begin
        cycle++;

        // test_frames is read an even number of cycles after its load
        if (pass_end0 && load_cycle >= 0 && (cycle - load_cycle) % 2 != 0)
            miss($sformatf("lane 0 peak test: pass_end %0d cycles after the load of test_frames",
                           cycle - load_cycle));
        if (test_load0)
            load_cycle = cycle;
        if (!bench.dut.u_lane0.lane_rst_n)
            load_cycle = -1;
    end

    wire test_shift1 = bench.dut.u_lane1.u_filter.test_shift;
    wire left_valid1 = bench.dut.u_lane1.u_filter.left_valid;
    wire left_peak1  = bench.dut.u_lane1.u_filter.left_flag_new && bench.dut.u_lane1.u_filter.reporting
                       && (bench.dut.u_lane1.u_filter.left_score > bench.dut.u_lane1.u_filter.test_threshold);
    wire left_end1   = bench.dut.u_lane1.u_filter.left_position == 10'd1023;

    always @(negedge clk) begin
        // An entry that mid_valid marked empty would be neither a peak nor
        // the pass end if it were taken as valid
        if (bench.reset_done && bench.dut.u_lane1.lane_rst_n && test_shift1 && !left_valid1 && (left_peak1 || left_end1))
            miss($sformatf("lane 1 peak test: empty entry at position %0d would be a %s",
                           bench.dut.u_lane1.u_filter.left_position, left_end1 ? string'("pass end") : string'("peak")));
    end

    wire current_step2  = bench.dut.u_lane2.u_filter.current_step;
    wire current_valid2 = bench.dut.u_lane2.u_filter.current_valid;

    always @(negedge clk) begin
        // A valid current entry is replaced or tested in every cycle
        if (bench.reset_done && bench.dut.u_lane2.lane_rst_n && current_valid2 && !current_step2)
            miss("lane 2 peak test: current_valid high in a cycle without current_step");
    end

    // ========================================================================
    // Tail output, lane 0
    // ========================================================================

    // mutant_pending follows tail_pending with the set term of mutant 92,
    // which drops column_step. Where it is high and tail_pending is low, a
    // wrapping step gives the mutant one extra output, and that output must
    // be one that no later stage can use.
    wire        filter_rst_n  = bench.dut.u_lane0.u_filter.rst_n;
    wire        filter_step   = bench.dut.u_lane0.u_filter.filter_step;
    wire        step_wraps    = bench.dut.u_lane0.u_filter.step_wraps;
    wire [4:0]  step_column   = bench.dut.u_lane0.u_filter.step_column;
    wire        tail_pending  = bench.dut.u_lane0.u_filter.tail_pending;
    wire        step_output   = bench.dut.u_lane0.u_filter.step_output;
    wire [4:0]  output_row    = bench.dut.u_lane0.u_filter.output_row;
    wire [4:0]  output_col    = bench.dut.u_lane0.u_filter.output_col;
    wire [9:0]  score_next    = bench.dut.u_lane0.u_filter.score_next;
    wire        scores_busy   = bench.dut.u_lane0.u_filter.window_valid || bench.dut.u_lane0.u_filter.half_valid
                                || bench.dut.u_lane0.u_filter.band_valid || bench.dut.u_lane0.u_filter.scale_valid
                                || bench.dut.u_lane0.u_filter.partial_valid || bench.dut.u_lane0.u_filter.product_valid
                                || bench.dut.u_lane0.u_filter.score_valid || bench.dut.u_lane0.u_filter.flush_active
                                || bench.dut.u_lane0.u_filter.current_valid || bench.dut.u_lane0.u_filter.mid_valid
                                || bench.dut.u_lane0.u_filter.left_valid;

    logic       mutant_pending = 1'b0;
    bit         origin_due     = 1'b0;
    int         extra_outputs  = 0;

    always @(negedge clk) begin
        // The extra output is an empty score of row 0, just before pixel (0, 0)
        if (bench.reset_done && filter_rst_n && filter_step && step_wraps && mutant_pending && !tail_pending) begin
            extra_outputs++;
            if (output_row == 5'd31)
                miss("lane 0 tail output: the extra output would be pixel (31, 31), the pass's last");
            if (scores_busy)
                miss("lane 0 tail output: the extra output would meet scores still in the filter");
            if (score_next[9:5] != 5'd0)
                miss($sformatf("lane 0 tail output: the extra output would take score position %0d", score_next));
            origin_due = 1'b1;
        end else if (origin_due && step_output) begin
            if (output_row != 5'd0 || output_col != 5'd0)
                miss($sformatf("lane 0 tail output: pixel (%0d, %0d) follows the extra output, not (0, 0)",
                               output_row, output_col));
            origin_due = 1'b0;
        end

        if (!filter_rst_n) begin
            mutant_pending = 1'b0;
            origin_due     = 1'b0;
        end else if (step_column == 5'd31)
            mutant_pending = 1'b1;
        else if (filter_step && step_wraps)
            mutant_pending = 1'b0;
    end

    final begin
        if (extra_outputs > 0)
            $display("EQUIV NOTE lane 0 tail output: %0d extra outputs of mutant 92 checked", extra_outputs);
    end

endmodule
