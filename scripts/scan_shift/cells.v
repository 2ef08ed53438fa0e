// ============================================================================
// cells.v : clock gate models for the scan shift simulation
// ============================================================================

// The Liberty models leave out the integrated clock gate, whose function is
// a state table. The enable is latched while CLK is low, so it is stable for
// the whole high phase.

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(*)
        if (!CLK)
            enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(*)
        if (!CLK)
            enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;
    always @(*)
        if (!CLK)
            enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
