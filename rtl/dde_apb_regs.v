// ============================================================================
// dde_apb_regs.v : register bank, table writes and APB crossing
// ============================================================================

module dde_apb_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        presetn,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:2] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    output reg         cfg_enable,
    output reg  [3:0]  cfg_frames,
    output reg  [15:0] cfg_threshold,
    output wire [71:0] cfg_coef,

    output reg  [3:0]  ff_valid,
    output reg  [7:0]  ff_addr,
    output reg  [63:0] ff_data,

    output reg  [3:0]  stat_clear,
    input  wire [63:0] stat_saturated,

    input  wire        stack_busy,
    input  wire        sync_error,
    input  wire        singular,
    input  wire        trailer_event,
    input  wire        drop_valid,
    input  wire [10:0] drop_amount,
    input  wire [9:0]  queue_level,
    input  wire        queue_empty,
    input  wire        trailer_pending
);

    // ------------------------------------------------------------------------
    // Register map (word addresses)
    // ------------------------------------------------------------------------

    localparam [9:0] ADDR_CTRL        = 10'h000;
    localparam [9:0] ADDR_FRAMES      = 10'h001;
    localparam [9:0] ADDR_THRESHOLD   = 10'h002;
    localparam [9:0] ADDR_COEF0       = 10'h003;
    localparam [9:0] ADDR_COEF1       = 10'h004;
    localparam [9:0] ADDR_COEF2       = 10'h005;
    localparam [9:0] ADDR_FF_ADDR     = 10'h006;
    localparam [9:0] ADDR_FF_DATA_LO  = 10'h007;
    localparam [9:0] ADDR_FF_DATA_HI  = 10'h008;
    localparam [9:0] ADDR_STATUS      = 10'h009;
    localparam [9:0] ADDR_QUEUE_LEVEL = 10'h00A;
    localparam [9:0] ADDR_STACKS      = 10'h00B;
    localparam [9:0] ADDR_SINGULAR    = 10'h00C;
    localparam [9:0] ADDR_DROPPED     = 10'h00D;
    localparam [9:0] ADDR_SYNC_ERRORS = 10'h00E;
    localparam [9:0] ADDR_SATURATED0  = 10'h00F;
    localparam [9:0] ADDR_SATURATED1  = 10'h010;
    localparam [9:0] ADDR_SATURATED2  = 10'h011;
    localparam [9:0] ADDR_SATURATED3  = 10'h012;

    // ------------------------------------------------------------------------
    // APB side
    // ------------------------------------------------------------------------

    wire        request;
    wire        command_write;
    wire [9:0]  command_addr;
    wire [31:0] command_data;
    reg         acknowledge;
    reg         refusal;
    reg         response_error;
    reg  [31:0] response_data;

    dde_apb_port u_apb_port (
        .pclk           (pclk),
        .presetn        (presetn),
        .core_rst_n     (rst_n),
        .psel           (apb_psel),
        .penable        (apb_penable),
        .pwrite         (apb_pwrite),
        .paddr          (apb_paddr),
        .pwdata         (apb_pwdata),
        .prdata         (apb_prdata),
        .pready         (apb_pready),
        .pslverr        (apb_pslverr),
        .request        (request),
        .command_write  (command_write),
        .command_addr   (command_addr),
        .command_data   (command_data),
        .acknowledge    (acknowledge),
        .refusal        (refusal),
        .response_error (response_error),
        .response_data  (response_data)
    );

    // ------------------------------------------------------------------------
    // Core side of the handshake
    // ------------------------------------------------------------------------

    wire request_sync;

    dde_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // After a core reset the request may already be up, and its command may
    // belong to an access that the core half never saw start. Such a request
    // is refused, and only a request seen rising after a low level is served.
    // The refusal has its own level rather than a response bit, because the
    // APB side may still be sampling the response of the access before reset.
    reg        armed;
    reg        access_valid;
    reg        access_refused;
    reg        access_write;
    reg [9:0]  access_addr;
    reg [31:0] access_data;

    wire start = request_sync & ~acknowledge & ~refusal & ~access_valid & ~access_refused;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed          <= 1'b0;
            access_valid   <= 1'b0;
            access_refused <= 1'b0;
            acknowledge    <= 1'b0;
            refusal        <= 1'b0;
        end else begin
            if (!request_sync)
                armed <= 1'b1;

            access_valid   <= start & armed;
            access_refused <= start & ~armed;

            if (access_valid)
                acknowledge <= 1'b1;
            else if (!request_sync)
                acknowledge <= 1'b0;

            if (access_refused)
                refusal <= 1'b1;
            else if (!request_sync)
                refusal <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            access_write <= command_write;
            access_addr  <= command_addr;
            access_data  <= command_data;
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    wire write_strobe = access_valid & access_write;

    wire mapped = access_addr <= ADDR_SATURATED3;

    wire write_ctrl        = write_strobe & (access_addr == ADDR_CTRL);
    wire write_frames      = write_strobe & (access_addr == ADDR_FRAMES);
    wire write_threshold   = write_strobe & (access_addr == ADDR_THRESHOLD);
    wire write_coef0       = write_strobe & (access_addr == ADDR_COEF0);
    wire write_coef1       = write_strobe & (access_addr == ADDR_COEF1);
    wire write_coef2       = write_strobe & (access_addr == ADDR_COEF2);
    wire write_ff_addr     = write_strobe & (access_addr == ADDR_FF_ADDR);
    wire write_ff_data_lo  = write_strobe & (access_addr == ADDR_FF_DATA_LO);
    wire write_ff_data_hi  = write_strobe & (access_addr == ADDR_FF_DATA_HI);
    wire clear_stacks      = write_strobe & (access_addr == ADDR_STACKS);
    wire clear_singular    = write_strobe & (access_addr == ADDR_SINGULAR);
    wire clear_dropped     = write_strobe & (access_addr == ADDR_DROPPED);
    wire clear_sync_errors = write_strobe & (access_addr == ADDR_SYNC_ERRORS);
    wire clear_saturated0  = write_strobe & (access_addr == ADDR_SATURATED0);
    wire clear_saturated1  = write_strobe & (access_addr == ADDR_SATURATED1);
    wire clear_saturated2  = write_strobe & (access_addr == ADDR_SATURATED2);
    wire clear_saturated3  = write_strobe & (access_addr == ADDR_SATURATED3);

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    reg [31:0] coef_low;
    reg [31:0] coef_high;
    reg [7:0]  coef_last;
    reg [7:0]  ff_word;
    reg [3:0]  ff_lane_mask;
    reg [31:0] ff_data_low;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable    <= 1'b0;
            cfg_frames    <= 4'hF;
            cfg_threshold <= 16'h7FFF;
            coef_low      <= 32'd0;
            coef_high     <= 32'd0;
            coef_last     <= 8'd0;
            ff_word       <= 8'd0;
            ff_lane_mask  <= 4'd0;
            ff_data_low   <= 32'd0;
        end else begin
            if (write_ctrl)
                cfg_enable <= access_data[0];

            if (write_frames)
                cfg_frames <= access_data[3:0];

            if (write_threshold)
                cfg_threshold <= access_data[15:0];

            if (write_coef0)
                coef_low <= access_data;

            if (write_coef1)
                coef_high <= access_data;

            if (write_coef2)
                coef_last <= access_data[7:0];

            if (write_ff_addr) begin
                ff_word      <= access_data[7:0];
                ff_lane_mask <= access_data[11:8];
            end else if (write_ff_data_hi) begin
                ff_word <= ff_word + 8'd1;
            end

            if (write_ff_data_lo)
                ff_data_low <= access_data;
        end
    end

    assign cfg_coef = {coef_last, coef_high, coef_low};

    // ------------------------------------------------------------------------
    // Table write and counter clears towards the lanes
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            ff_valid   <= 4'd0;
            stat_clear <= 4'd0;
        end else begin
            ff_valid   <= {4{write_ff_data_hi}} & ff_lane_mask;
            stat_clear <= {clear_saturated3, clear_saturated2, clear_saturated1, clear_saturated0};
        end
    end

    always @(posedge clk) begin
        if (write_ff_data_hi) begin
            ff_addr <= ff_word;
            ff_data <= {access_data, ff_data_low};
        end
    end

    // ------------------------------------------------------------------------
    // Status and event inputs
    // ------------------------------------------------------------------------

    // Registered on arrival because the sources lie at the die centre.
    reg        sync_error_seen;
    reg        singular_seen;
    reg        trailer_seen;
    reg        drop_seen;
    reg [10:0] drop_seen_amount;
    reg [2:0]  status_seen;
    reg [9:0]  level_seen;
    reg [63:0] saturated_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            sync_error_seen <= 1'b0;
            singular_seen   <= 1'b0;
            trailer_seen    <= 1'b0;
            drop_seen       <= 1'b0;
        end else begin
            sync_error_seen <= sync_error;
            singular_seen   <= singular;
            trailer_seen    <= trailer_event;
            drop_seen       <= drop_valid;
        end
    end

    always @(posedge clk) begin
        drop_seen_amount <= drop_amount;
        status_seen      <= {trailer_pending, queue_empty, stack_busy};
        level_seen       <= queue_level;
        saturated_seen   <= stat_saturated;
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    reg  [15:0] stacks_count;
    reg  [15:0] singular_count;
    reg  [15:0] dropped_count;
    reg  [15:0] sync_error_count;

    wire [16:0] dropped_sum = {1'b0, dropped_count} + {6'd0, drop_seen_amount};

    always @(posedge clk) begin
        if (!rst_n) begin
            stacks_count     <= 16'd0;
            singular_count   <= 16'd0;
            dropped_count    <= 16'd0;
            sync_error_count <= 16'd0;
        end else begin
            if (clear_stacks)
                stacks_count <= 16'd0;
            else if (trailer_seen & (stacks_count != 16'hFFFF))
                stacks_count <= stacks_count + 16'd1;

            if (clear_singular)
                singular_count <= 16'd0;
            else if (singular_seen & (singular_count != 16'hFFFF))
                singular_count <= singular_count + 16'd1;

            if (clear_dropped)
                dropped_count <= 16'd0;
            else if (drop_seen & dropped_sum[16])
                dropped_count <= 16'hFFFF;
            else if (drop_seen)
                dropped_count <= dropped_sum[15:0];

            if (clear_sync_errors)
                sync_error_count <= 16'd0;
            else if (sync_error_seen & (sync_error_count != 16'hFFFF))
                sync_error_count <= sync_error_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data and response
    // ------------------------------------------------------------------------

    reg [31:0] read_data;

    always @(*) begin
        case (access_addr)
            ADDR_CTRL:        read_data = {31'd0, cfg_enable};
            ADDR_FRAMES:      read_data = {28'd0, cfg_frames};
            ADDR_THRESHOLD:   read_data = {16'd0, cfg_threshold};
            ADDR_COEF0:       read_data = coef_low;
            ADDR_COEF1:       read_data = coef_high;
            ADDR_COEF2:       read_data = {24'd0, coef_last};
            ADDR_FF_ADDR:     read_data = {20'd0, ff_lane_mask, ff_word};
            ADDR_FF_DATA_LO:  read_data = ff_data_low;
            ADDR_STATUS:      read_data = {29'd0, status_seen};
            ADDR_QUEUE_LEVEL: read_data = {22'd0, level_seen};
            ADDR_STACKS:      read_data = {16'd0, stacks_count};
            ADDR_SINGULAR:    read_data = {16'd0, singular_count};
            ADDR_DROPPED:     read_data = {16'd0, dropped_count};
            ADDR_SYNC_ERRORS: read_data = {16'd0, sync_error_count};
            ADDR_SATURATED0:  read_data = {16'd0, saturated_seen[15:0]};
            ADDR_SATURATED1:  read_data = {16'd0, saturated_seen[31:16]};
            ADDR_SATURATED2:  read_data = {16'd0, saturated_seen[47:32]};
            ADDR_SATURATED3:  read_data = {16'd0, saturated_seen[63:48]};
            default:          read_data = 32'd0;
        endcase
    end

    // No reset, so that a core reset never changes the response while the
    // APB side may be sampling it.
    always @(posedge clk) begin
        if (access_valid) begin
            response_error <= ~mapped;
            response_data  <= access_write ? 32'd0 : read_data;
        end
    end

endmodule
