// ============================================================================
// dde_apb_port.v : APB slave half of the register crossing
// ============================================================================

module dde_apb_port (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        core_rst_n,

    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:2] paddr,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    output reg         request,
    output reg         command_write,
    output reg  [9:0]  command_addr,
    output reg  [31:0] command_data,
    input  wire        acknowledge,
    input  wire        refusal,
    input  wire        response_error,
    input  wire [31:0] response_data
);

    wire acknowledge_sync;
    wire refusal_sync;
    wire core_running;
    wire setup  = psel & ~penable;
    wire access = psel & penable & ~pready;

    dde_sync u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    dde_sync u_refusal_sync (
        .clk (pclk),
        .d   (refusal),
        .q   (refusal_sync)
    );

    dde_sync u_core_reset_sync (
        .clk (pclk),
        .d   (core_rst_n),
        .q   (core_running)
    );

    // ------------------------------------------------------------------------
    // Command hold
    // ------------------------------------------------------------------------

    // Loaded in every setup phase, in reset too, so that an access whose
    // setup phase falls in the last cycles of presetn still finds its command.
    always @(posedge pclk) begin
        if (setup) begin
            command_write <= pwrite;
            command_addr  <= paddr;
            command_data  <= pwdata;
        end
    end

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // The synchronized core reset shows the state sampled two edges ago. It
    // is trusted only for a sample taken at least one edge after the request
    // rose: a core that was in reset then sees the request on leaving reset
    // and refuses it itself, so both halves decide an access alike. A
    // trusted view of the reset comes before the acknowledge, so that an
    // access acknowledged just before a core reset that this half sees ends
    // with an error.
    reg request_settled;
    reg request_trusted;

    always @(posedge pclk) begin
        if (!presetn) begin
            request         <= 1'b0;
            request_settled <= 1'b0;
            request_trusted <= 1'b0;
            pready          <= 1'b0;
            pslverr         <= 1'b0;
            prdata          <= 32'd0;
        end else begin
            pready          <= 1'b0;
            pslverr         <= 1'b0;
            request_settled <= request;
            request_trusted <= request_settled;

            if (access) begin
                if (request & ((request_trusted & ~core_running) | refusal_sync)) begin
                    request <= 1'b0;
                    pready  <= 1'b1;
                    pslverr <= 1'b1;
                    prdata  <= 32'd0;
                end else if (request & acknowledge_sync) begin
                    request <= 1'b0;
                    pready  <= 1'b1;
                    pslverr <= response_error;
                    prdata  <= response_data;
                end else if (~request & ~acknowledge_sync & ~refusal_sync) begin
                    request <= 1'b1;
                end
            end
        end
    end

endmodule
