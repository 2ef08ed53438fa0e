`timescale 1ns / 1ps

// ============================================================================
// reset_xcheck_tb.sv : four-state reset simulation of dde_top
// ============================================================================

module reset_xcheck_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    localparam real CLK_NS         = 1.25;
    localparam real PCLK_NS        = 10.0;
    localparam real PCLK_PHASE_NS  = 10.0;
    localparam real RESET_START_NS = 0.1;
    localparam real CLK_SKEW       = 0.3;
    localparam real PCLK_SKEW      = 2.5;

    localparam CORE_RESET_MIN = 8;
    localparam APB_RESET_MIN  = 2;

    // The window opens 5 clk edges after rst_n rises and 3 pclk edges after
    // presetn rises, whichever is later. On the core side rst_n passes the
    // two-stage synchronizer, the top's core_rst_n register and the lane's
    // lane_rst_n register, and the lane registers leave reset on the edge
    // after that. On the APB side presetn passes its two-stage synchronizer,
    // and the port registers leave reset on the following edge.
    localparam CORE_SETTLE    = 5;
    localparam APB_SETTLE     = 3;
    localparam IDLE_CLK       = 400;
    localparam APB_TIMEOUT    = 64;
    localparam REPORT_LIMIT   = 10;

    localparam [11:0] ADDR_CTRL      = 12'h000;
    localparam [11:0] ADDR_THRESHOLD = 12'h008;
    localparam [11:0] ADDR_STATUS    = 12'h024;

    localparam [31:0] THRESHOLD_VALUE = 32'h0000_0456;

    // ========================================================================
    // Design
    // ========================================================================

    reg         clk         = 1'b0;
    reg         rst_n       = 1'bx;
    reg         tap_valid   = 1'bx;
    reg         tap_first   = 1'bx;
    reg  [47:0] tap_data    = {48{1'bx}};
    wire        cand_valid;
    wire [63:0] cand_data;
    reg         cand_ready  = 1'bx;
    reg         pclk        = 1'b0;
    reg         presetn     = 1'bx;
    reg         apb_psel    = 1'bx;
    reg         apb_penable = 1'bx;
    reg         apb_pwrite  = 1'bx;
    reg  [11:0] apb_paddr   = {12{1'bx}};
    reg  [31:0] apb_pwdata  = {32{1'bx}};
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    reg         scan_en     = 1'bx;
    reg         test_mode   = 1'bx;
    reg  [9:0]  scan_in     = {10{1'bx}};
    wire [9:0]  scan_out;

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

    integer core_reset_length = CORE_RESET_MIN;
    integer apb_reset_length  = APB_RESET_MIN;
    reg     snapshot          = 1'b0;

    reg     core_asserted = 1'b0;
    reg     apb_asserted  = 1'b0;
    reg     core_settled  = 1'b0;
    reg     apb_settled   = 1'b0;
    reg     checking      = 1'b0;
    reg     finished      = 1'b0;

    integer core_edges    = 0;
    integer apb_edges     = 0;
    integer core_checked  = 0;
    integer apb_checked   = 0;
    integer unknown_count = 0;
    integer error_count   = 0;
    integer reported      = 0;

    // Edge, counted from each reset's assertion, after which an output was
    // last seen unknown
    integer cand_valid_known  = 0;
    integer apb_pready_known  = 0;
    integer apb_pslverr_known = 0;

    // The core half of the APB crossing must not leave reset while its
    // request synchronizer still holds the unknown power-up level.
    integer request_known     = 0;
    integer core_half_running = 0;

    // ========================================================================
    // Clocks
    // ========================================================================

    always #(CLK_NS / 2.0) clk = ~clk;

    initial begin
        #(PCLK_PHASE_NS);
        forever begin
            pclk = 1'b1;
            #(PCLK_NS / 2.0);
            pclk = 1'b0;
            #(PCLK_NS / 2.0);
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Control outputs are checked for X in every cycle of the window:
    // cand_valid on clk, apb_pready and apb_pslverr on pclk. Data outputs
    // are checked only while qualified, cand_data with cand_valid and
    // apb_prdata with apb_pready.

    task automatic report_unknown;
        input [8*12-1:0] name;
        input [63:0]     value;
        input integer    cycle;
        begin
            unknown_count = unknown_count + 1;
            if (reported < REPORT_LIMIT)
                $display("XCHECK unknown %0s cycle %0d time %0.3f value %h", name, cycle, $realtime, value);
            reported = reported + 1;
        end
    endtask

    always @(posedge clk) begin
        if (core_asserted)
            core_edges = core_edges + 1;
        if (core_asserted && cand_valid === 1'bx)
            cand_valid_known = core_edges;
        if (core_asserted && dut.u_apb_regs.request_sync === 1'bx)
            request_known = core_edges;
        if (core_asserted && core_half_running == 0 && dut.core_rst_n === 1'b1)
            core_half_running = core_edges;

        if (checking && !finished) begin
            core_checked = core_checked + 1;
            if (cand_valid !== 1'b0 && cand_valid !== 1'b1)
                report_unknown("cand_valid", {63'd0, cand_valid}, core_checked);
            else if (cand_valid && ^cand_data === 1'bx)
                report_unknown("cand_data", cand_data, core_checked);
        end
    end

    always @(posedge pclk) begin
        if (apb_asserted)
            apb_edges = apb_edges + 1;
        if (apb_asserted && apb_pready === 1'bx)
            apb_pready_known = apb_edges;
        if (apb_asserted && apb_pslverr === 1'bx)
            apb_pslverr_known = apb_edges;

        if (checking && !finished) begin
            apb_checked = apb_checked + 1;
            if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
                report_unknown("apb_pready", {63'd0, apb_pready}, apb_checked);
            if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
                report_unknown("apb_pslverr", {63'd0, apb_pslverr}, apb_checked);
            if (apb_pready === 1'b1 && ^apb_prdata === 1'bx)
                report_unknown("apb_prdata", {32'd0, apb_prdata}, apb_checked);
        end
    end

    // ========================================================================
    // APB master
    // ========================================================================

    // Outside an access only apb_psel is driven, because the protocol leaves
    // the other inputs free while it is low.
    task apb_access;
        input        write;
        input [11:0] address;
        input [31:0] wdata;
        input [31:0] expected;
        integer      waited;
        reg   [31:0] rdata;
        reg          error;
        reg          done;
        begin
            @(posedge pclk);
            #(PCLK_SKEW);
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = write;
            apb_paddr   = address;
            apb_pwdata  = write ? wdata : {32{1'bx}};

            @(posedge pclk);
            #(PCLK_SKEW);
            apb_penable = 1'b1;

            done   = 1'b0;
            waited = 0;
            rdata  = {32{1'bx}};
            error  = 1'bx;
            while (!done && waited < APB_TIMEOUT) begin
                @(posedge pclk);
                if (apb_pready === 1'b1) begin
                    rdata = apb_prdata;
                    error = apb_pslverr;
                    done  = 1'b1;
                end
                waited = waited + 1;
            end

            #(PCLK_SKEW);
            apb_psel    = 1'b0;
            apb_penable = 1'bx;
            apb_pwrite  = 1'bx;
            apb_paddr   = {12{1'bx}};
            apb_pwdata  = {32{1'bx}};

            if (!done) begin
                $display("XCHECK error APB %0s of 0x%03h got no apb_pready in %0d pclk cycles",
                         write ? "write" : "read", address, APB_TIMEOUT);
                error_count = error_count + 1;
            end else if (write) begin
                $display("XCHECK write 0x%03h data 0x%08h error %b", address, wdata, error);
                if (error !== 1'b0)
                    error_count = error_count + 1;
            end else begin
                $display("XCHECK read 0x%03h data 0x%08h error %b expect 0x%08h",
                         address, rdata, error, expected);
                if (error !== 1'b0 || rdata !== expected)
                    error_count = error_count + 1;
            end
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Both resets fall together at power-up, with every register unknown.
    // The first pclk edge comes almost a full period later, so the APB
    // request register is known as late as it can be when the core half
    // leaves reset and samples it through its synchronizer.
    initial begin : core_reset
        #(RESET_START_NS);
        rst_n         = 1'b0;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
        core_asserted = 1'b1;

        // tap_first and tap_data stay unknown, since the engine ignores them
        // while tap_valid is low.
        repeat (core_reset_length) @(posedge clk);
        #(CLK_SKEW);
        rst_n      = 1'b1;
        tap_valid  = 1'b0;
        cand_ready = 1'b1;

        repeat (CORE_SETTLE) @(posedge clk);
        core_settled = 1'b1;
    end

    initial begin : apb_reset
        #(RESET_START_NS);
        presetn      = 1'b0;
        apb_asserted = 1'b1;

        repeat (apb_reset_length) @(posedge pclk);
        #(PCLK_SKEW);
        presetn  = 1'b1;
        apb_psel = 1'b0;

        repeat (APB_SETTLE) @(posedge pclk);
        apb_settled = 1'b1;
    end

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin : main
        if ($value$plusargs("core_reset=%d", core_reset_length) == 0)
            core_reset_length = CORE_RESET_MIN;
        if ($value$plusargs("apb_reset=%d", apb_reset_length) == 0)
            apb_reset_length = APB_RESET_MIN;
        snapshot = $test$plusargs("snapshot");
        $display("XCHECK reset core %0d clk apb %0d pclk settle core %0d clk apb %0d pclk",
                 core_reset_length, apb_reset_length, CORE_SETTLE, APB_SETTLE);

        wait (core_settled && apb_settled);
        @(posedge clk);
        checking = 1'b1;
        $display("XCHECK window opens at %0.3f ns", $realtime);

        // Idle after reset
        repeat (IDLE_CLK) @(posedge clk);

        // Threshold write and read
        apb_access(1'b1, ADDR_THRESHOLD, THRESHOLD_VALUE, 32'd0);
        apb_access(1'b0, ADDR_THRESHOLD, 32'd0, THRESHOLD_VALUE);
        repeat (IDLE_CLK) @(posedge clk);

        // Enable with no stream
        apb_access(1'b1, ADDR_CTRL, 32'h0000_0001, 32'd0);
        apb_access(1'b0, ADDR_CTRL, 32'd0, 32'h0000_0001);
        apb_access(1'b0, ADDR_STATUS, 32'd0, 32'h0000_0002);
        repeat (IDLE_CLK) @(posedge clk);

        // Let the checks of the last edge finish before the counts are read
        finished = 1'b1;
        #(CLK_SKEW);
        $display("XCHECK known cand_valid %0d apb_pready %0d apb_pslverr %0d",
                 cand_valid_known, apb_pready_known, apb_pslverr_known);
        $display("XCHECK crossing request_sync %0d core_half %0d", request_known, core_half_running);
        $display("XCHECK end core_cycles %0d apb_cycles %0d unknown %0d errors %0d",
                 core_checked, apb_checked, unknown_count, error_count);

        // Register snapshot for the list of state that is still unknown
        if (snapshot) begin
            $dumpfile("snapshot.vcd");
            $dumpvars(0, dut);
            #0.001;
            $dumpflush;
        end
        $finish(0);
    end

endmodule
