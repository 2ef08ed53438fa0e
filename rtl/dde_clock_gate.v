// ============================================================================
// dde_clock_gate.v : glitch-free clock gate with scan enable
// ============================================================================

// Behavioural form of the kit's integrated clock gate. Synthesis replaces
// this module by one ICGx1_ASAP7_75t_R cell (flow/cells/dde_clock_gate.v).
module dde_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    reg enable_latched;

    always @(*) begin
        if (!clk)
            enable_latched = enable | scan_en;
    end

    assign gclk = clk & enable_latched;

endmodule
