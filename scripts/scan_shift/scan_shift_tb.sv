// ============================================================================
// scan_shift_tb.sv : shifts random bits through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CORE_CHAINS = 9;

    reg         clk = 1'b0;
    reg         pclk = 1'b0;
    reg         rst_n = 1'b0;
    reg         presetn = 1'b0;
    reg         scan_en = 1'b1;
    reg         test_mode = 1'b1;
    reg  [9:0]  scan_in = 10'd0;
    wire [9:0]  scan_out;

    wire        cand_valid;
    wire [63:0] cand_data;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;

    dde_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tap_valid   (1'b0),
        .tap_first   (1'b0),
        .tap_data    (48'd0),
        .cand_valid  (cand_valid),
        .cand_data   (cand_data),
        .cand_ready  (1'b0),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Both clocks run at the 100 MHz shift rate. pclk lags by 3 ns so that
    // the two domains never share an edge.
    always #5 clk = ~clk;

    initial begin
        #3;
        forever #5 pclk = ~pclk;
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    integer cycles;
    integer trace;
    integer core_count = 0;
    integer apb_count = 0;
    reg [CORE_CHAINS-1:0] core_next;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $display("SCAN error no +cycles");
            $finish;
        end
        trace = $fopen("trace.txt", "w");
        if (trace == 0) begin
            $display("SCAN error cannot open trace.txt");
            $finish;
        end
    end

    // Line k holds the bits that the posedge after it shifts in, and what
    // scan_out showed after posedge k, so a chain of L flops repeats line
    // k's input at line k + L.
    always @(negedge clk) begin
        if (core_count == 8)
            rst_n <= 1'b1;
        core_next = CORE_CHAINS'($urandom);
        $fwrite(trace, "C %03x %03x\n", core_next, scan_out[8:0]);
        scan_in[8:0] <= core_next;
        core_count = core_count + 1;
    end

    always @(negedge pclk) begin
        reg apb_next;
        if (apb_count == 2)
            presetn <= 1'b1;
        apb_next = $urandom % 2;
        $fwrite(trace, "P %01x %01x\n", apb_next, scan_out[9]);
        scan_in[9] <= apb_next;
        apb_count = apb_count + 1;
        if (apb_count >= cycles && core_count >= cycles) begin
            $fclose(trace);
            $display("SCAN done core %0d apb %0d", core_count, apb_count);
            $finish;
        end
    end

endmodule
