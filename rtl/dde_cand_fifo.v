// ============================================================================
// dde_cand_fifo.v : lane candidate FIFO with end-of-stack mark
// ============================================================================

module dde_cand_fifo (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cand_push,
    input  wire [4:0]  cand_row,
    input  wire [4:0]  cand_col,
    input  wire [15:0] cand_score,
    input  wire [15:0] cand_sum,
    input  wire [7:0]  cand_stack,

    input  wire        mark_push,
    input  wire [7:0]  mark_stack,
    input  wire [4:0]  mark_frames,

    output reg         out_valid,
    output reg  [50:0] out_data,
    input  wire        out_ready
);

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // Candidates wait in a 15-entry ring and the head in out_data. The mark
    // has a register of its own and a count of the candidates queued ahead
    // of it. A mark pushed together with a candidate follows that candidate.
    reg [49:0] ring [0:14];
    reg [3:0]  write_ptr;
    reg [3:0]  read_ptr;
    reg [3:0]  ring_count;

    reg        mark_pending;
    reg [3:0]  mark_ahead;
    reg [22:0] mark_word;
    reg [9:0]  drop_count;

    wire [4:0] used      = {1'b0, ring_count} + {4'd0, out_valid} + {4'd0, mark_pending};
    wire       accept    = cand_push && (used < 5'd15);
    wire       drop      = cand_push && !accept;
    wire       pop       = out_valid && out_ready;
    wire       head_free = !out_valid || pop;
    wire       take_mark = head_free && mark_pending && (mark_ahead == 4'd0);
    wire       take_ring = head_free && !take_mark && (ring_count != 4'd0);

    wire [3:0] write_next = (write_ptr == 4'd14) ? 4'd0 : (write_ptr + 4'd1);
    wire [3:0] read_next  = (read_ptr == 4'd14) ? 4'd0 : (read_ptr + 4'd1);

    // ------------------------------------------------------------------------
    // Candidate ring
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (accept)
            ring[write_ptr] <= {cand_stack, cand_row, cand_col, cand_score, cand_sum};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr  <= 4'd0;
            read_ptr   <= 4'd0;
            ring_count <= 4'd0;
        end else begin
            if (accept)
                write_ptr <= write_next;
            if (take_ring)
                read_ptr <= read_next;
            ring_count <= ring_count + {3'd0, accept} - {3'd0, take_ring};
        end
    end

    // ------------------------------------------------------------------------
    // Drops and mark
    // ------------------------------------------------------------------------

    wire [9:0] drops_now = (drop && (drop_count != 10'd1023)) ? (drop_count + 10'd1) : drop_count;

    always @(posedge clk) begin
        if (!rst_n)
            drop_count <= 10'd0;
        else if (mark_push)
            drop_count <= 10'd0;
        else
            drop_count <= drops_now;
    end

    always @(posedge clk) begin
        if (!rst_n)
            mark_pending <= 1'b0;
        else if (mark_push)
            mark_pending <= 1'b1;
        else if (take_mark)
            mark_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (mark_push)
            mark_ahead <= ring_count + {3'd0, accept} - {3'd0, take_ring};
        else if (take_ring && (mark_ahead != 4'd0))
            mark_ahead <= mark_ahead - 4'd1;
    end

    always @(posedge clk) begin
        if (mark_push)
            mark_word <= {mark_stack, mark_frames, drops_now};
    end

    // ------------------------------------------------------------------------
    // Head register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (head_free)
            out_valid <= take_mark || take_ring;
    end

    always @(posedge clk) begin
        if (take_mark)
            out_data <= {1'b1, mark_word[22:15], 16'd0, mark_word[14:10], 11'd0, mark_word[9:0]};
        else if (take_ring)
            out_data <= {1'b0, ring[read_ptr]};
    end

endmodule
