// ============================================================================
// dde_flatfield.v : flat-field correction and saturation count
// ============================================================================

module dde_flatfield (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        slot,

    input  wire        in_valid,
    input  wire [11:0] in_pixel,
    input  wire [4:0]  in_column,
    input  wire [4:0]  in_row,
    input  wire        in_reference,
    input  wire        in_buffer,

    output wire        table_read,
    output wire [7:0]  table_address,
    input  wire [63:0] table_rdata,
    input  wire        table_write,
    input  wire [7:0]  table_write_address,
    input  wire [63:0] table_write_data,

    input  wire        stat_clear,
    output reg  [15:0] stat_saturated,

    output reg         out_valid,
    output reg  [11:0] out_pixel,
    output reg         out_saturated,
    output reg  [4:0]  out_column,
    output reg  [4:0]  out_row,
    output reg         out_reference,
    output reg         out_buffer
);

    // ------------------------------------------------------------------------
    // Table prefetch
    // ------------------------------------------------------------------------

    // Two words are held ahead of the pixel, head and tail. A table write
    // to a held or returning word is copied into it, so that a frame that
    // starts after the write never sees the old entry.
    reg        head_valid;
    reg [7:0]  head_address;
    reg [63:0] head_data;
    reg        tail_valid;
    reg [7:0]  tail_address;
    reg [63:0] tail_data;

    reg        fetch_pending;
    reg [7:0]  fetch_address;
    reg [7:0]  fetch_next;

    wire fetch_full = (head_valid & tail_valid) | (fetch_pending & (head_valid | tail_valid));

    assign table_read    = rst_n & ~slot & ~fetch_full;
    assign table_address = fetch_next;

    wire        pop = in_valid & (&in_column[1:0]);

    wire [63:0] fetch_data  = (table_write & (table_write_address == fetch_address)) ? table_write_data : table_rdata;
    wire        head_bypass = table_write & (table_write_address == head_address);
    wire        tail_bypass = table_write & (table_write_address == tail_address);
    wire [63:0] head_fresh  = head_bypass ? table_write_data : head_data;
    wire [63:0] tail_fresh  = tail_bypass ? table_write_data : tail_data;

    wire        kept_valid   = pop ? tail_valid   : head_valid;
    wire [7:0]  kept_address = pop ? tail_address : head_address;
    wire [63:0] kept_data    = pop ? tail_fresh   : head_fresh;
    wire        back_valid   = pop ? 1'b0         : tail_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid    <= 1'b0;
            tail_valid    <= 1'b0;
            fetch_pending <= 1'b0;
            fetch_next    <= 8'd0;
        end else begin
            fetch_pending <= table_read;
            if (table_read)
                fetch_next <= fetch_next + 8'd1;
            head_valid <= kept_valid | fetch_pending;
            tail_valid <= back_valid | (fetch_pending & kept_valid);
        end
    end

    always @(posedge clk) begin
        if (table_read)
            fetch_address <= fetch_next;

        if (fetch_pending & ~kept_valid) begin
            head_address <= fetch_address;
            head_data    <= fetch_data;
        end else begin
            head_address <= kept_address;
            head_data    <= kept_data;
        end

        if (fetch_pending & kept_valid) begin
            tail_address <= fetch_address;
            tail_data    <= fetch_data;
        end else begin
            tail_data    <= tail_fresh;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: offset
    // ------------------------------------------------------------------------

    wire [15:0] entry  = head_data[16*in_column[1:0] +: 16];
    wire [9:0]  gain   = entry[15:6];
    wire [5:0]  offset = entry[5:0];
    wire [12:0] excess = {1'b0, in_pixel} - {7'd0, offset};

    reg         valid1;
    reg  [11:0] level1;
    reg  [9:0]  gain1;
    reg         saturated1;
    reg  [4:0]  column1;
    reg  [4:0]  row1;
    reg         reference1;
    reg         buffer1;

    always @(posedge clk) begin
        if (!rst_n)
            valid1 <= 1'b0;
        else
            valid1 <= in_valid;
    end

    always @(posedge clk) begin
        level1     <= excess[12] ? 12'd0 : excess[11:0];
        gain1      <= gain;
        saturated1 <= &in_pixel;
        column1    <= in_column;
        row1       <= in_row;
        reference1 <= in_reference;
        buffer1    <= in_buffer;
    end

    // ------------------------------------------------------------------------
    // Stage 2: partial products
    // ------------------------------------------------------------------------

    reg         valid2;
    reg  [16:0] product_low;
    reg  [16:0] product_high;
    reg         saturated2;
    reg  [4:0]  column2;
    reg  [4:0]  row2;
    reg         reference2;
    reg         buffer2;

    always @(posedge clk) begin
        if (!rst_n)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;
    end

    always @(posedge clk) begin
        product_low  <= level1 * gain1[4:0];
        product_high <= level1 * gain1[9:5];
        saturated2   <= saturated1;
        column2      <= column1;
        row2         <= row1;
        reference2   <= reference1;
        buffer2      <= buffer1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: sum, round and clamp
    // ------------------------------------------------------------------------

    // Bits below 2^9 only carry into the rounded result
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21:0] scaled = {5'd0, product_low} + {product_high, 5'd0} + 22'd256;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= valid2;
    end

    always @(posedge clk) begin
        out_pixel     <= scaled[21] ? 12'hFFF : scaled[20:9];
        out_saturated <= saturated2;
        out_column    <= column2;
        out_row       <= row2;
        out_reference <= reference2;
        out_buffer    <= buffer2;
    end

    // ------------------------------------------------------------------------
    // Saturated pixel count
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            stat_saturated <= 16'd0;
        else if (stat_clear)
            stat_saturated <= 16'd0;
        else if (valid1 & saturated1 & ~(&stat_saturated))
            stat_saturated <= stat_saturated + 16'd1;
    end

endmodule
