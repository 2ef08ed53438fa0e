`timescale 1ns / 1ps

// ============================================================================
// loop_latency_tb.sv : registration loop latency at lane 0
// ============================================================================

module loop_latency_tb;

    localparam int FRAME_PIXELS = 1024;
    localparam int SHIFT_LIMIT  = 2048;

    dde_tb bench ();

    // ========================================================================
    // Lane 0 probes
    // ========================================================================

    wire       clk         = bench.clk;
    wire       pix_valid   = bench.dut.u_lane0.pix_valid;
    wire       seq_frame   = bench.dut.u_lane0.seq_frame;
    wire [3:0] seq_index   = bench.dut.u_lane0.seq_index;
    wire [7:0] seq_stack   = bench.dut.u_lane0.seq_stack;
    wire       shift_valid = bench.dut.u_lane0.reg_shift_valid;
    wire       raw0_ce     = bench.dut.u_lane0.u_raw0.u_macro.ce_in;
    wire       raw0_we     = bench.dut.u_lane0.u_raw0.u_macro.we_in;
    wire       raw1_ce     = bench.dut.u_lane0.u_raw1.u_macro.ce_in;
    wire       raw1_we     = bench.dut.u_lane0.u_raw1.u_macro.we_in;

    // ========================================================================
    // Measurement
    // ========================================================================

    longint cycle        = 0;
    int     pixel        = -1;
    int     frame_stack  = 0;
    int     frame_index  = 0;
    int     loop_stack   = 0;
    int     loop_index   = 0;
    int     last_written = -1;
    int     buffer       = -1;
    longint last_pixel   = -1;
    longint shift_cycle  = -1;
    int     measured     = 0;
    int     missed       = 0;
    int     worst        = -1;

    always @(posedge clk) begin
        cycle++;

        // Frame role is sampled with the first pixel
        if (pix_valid === 1'b1) begin
            if (seq_frame === 1'b1) begin
                pixel       = 0;
                frame_stack = seq_stack;
                frame_index = seq_index;
            end else if (pixel >= 0) begin
                pixel++;
            end
        end

        // Only reads of the buffer that holds the frame count, because the
        // previous pass may still read the other buffer after the new shift.
        if (last_pixel >= 0 && shift_cycle >= 0
            && ((buffer == 0 && raw0_ce === 1'b1 && raw0_we === 1'b0)
                || (buffer == 1 && raw1_ce === 1'b1 && raw1_we === 1'b0))) begin
            $display("LOOP stack %0d frame %0d cycles %0d", loop_stack, loop_index, cycle - last_pixel);
            if (cycle - last_pixel > worst)
                worst = cycle - last_pixel;
            measured++;
            last_pixel = -1;
        end

        if (last_pixel >= 0 && shift_cycle < 0 && shift_valid === 1'b1)
            shift_cycle = cycle;

        if (last_pixel >= 0 && cycle - last_pixel > SHIFT_LIMIT) begin
            $display("LOOP stack %0d frame %0d unmeasured", loop_stack, loop_index);
            missed++;
            last_pixel = -1;
        end

        if (raw0_ce === 1'b1 && raw0_we === 1'b1)
            last_written = 0;
        if (raw1_ce === 1'b1 && raw1_we === 1'b1)
            last_written = 1;

        if (pix_valid === 1'b1 && pixel == FRAME_PIXELS - 1) begin
            if (last_pixel >= 0) begin
                $display("LOOP stack %0d frame %0d unmeasured", loop_stack, loop_index);
                missed++;
            end
            loop_stack  = frame_stack;
            loop_index  = frame_index;
            last_pixel  = cycle;
            shift_cycle = -1;
            buffer      = last_written;
            pixel       = -1;
        end
    end

    final
        $display("LOOP summary frames %0d unmeasured %0d worst %0d", measured, missed, worst);

endmodule
