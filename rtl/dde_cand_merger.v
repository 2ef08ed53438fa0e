// ============================================================================
// dde_cand_merger.v : lane candidate merge, trailers and output queue
// ============================================================================

module dde_cand_merger (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   lane_valid,
    input  wire [203:0] lane_data,
    output reg  [3:0]   lane_ready,
    output reg          cand_valid,
    output reg  [63:0]  cand_data,
    input  wire         cand_ready,
    output reg  [9:0]   queue_level,
    output wire         queue_empty,
    output wire         trailer_pending,
    output reg          trailer_event,
    output reg          drop_valid,
    output reg  [10:0]  drop_amount
);

    localparam [2:0] BUFFER_DEPTH = 3'd5;

    // ------------------------------------------------------------------------
    // Lane arbitration
    // ------------------------------------------------------------------------

    // A lane shows its next head three cycles after it was picked (ready
    // register in the top, ready register in the lane, FIFO pop), so it is
    // skipped for the two cycles in between.
    reg  [3:0] ready_delayed;
    reg  [1:0] next_lane;
    wire [3:0] lane_mark;
    wire [3:0] lane_free = ~(lane_ready | ready_delayed);

    assign lane_mark[0] = lane_data[0*51+50];
    assign lane_mark[1] = lane_data[1*51+50];
    assign lane_mark[2] = lane_data[2*51+50];
    assign lane_mark[3] = lane_data[3*51+50];

    wire [3:0] request   = lane_valid & ~lane_mark & lane_free;
    wire       all_marks = &(lane_valid & lane_mark & lane_free);

    reg [3:0] grant;
    reg [1:0] granted_lane;
    reg [1:0] lane_index;
    integer   offset;

    always @(*) begin
        grant        = 4'd0;
        granted_lane = 2'd0;
        lane_index   = 2'd0;
        for (offset = 3; offset >= 0; offset = offset - 1) begin
            lane_index = next_lane + offset[1:0];
            if (request[lane_index]) begin
                grant        = 4'd1 << lane_index;
                granted_lane = lane_index;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_ready    <= 4'd0;
            ready_delayed <= 4'd0;
            next_lane     <= 2'd0;
        end else begin
            lane_ready    <= all_marks ? 4'b1111 : grant;
            ready_delayed <= lane_ready;
            if (|request)
                next_lane <= granted_lane + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pick register
    // ------------------------------------------------------------------------

    reg        pick_valid;
    reg        pick_trailer;
    reg [1:0]  pick_lane;
    reg [49:0] pick_data;
    reg [29:0] pick_drops;

    // For a trailer the granted lane stays 0, so lane 0's mark gives the
    // stack and frames.
    always @(posedge clk) begin
        if (!rst_n)
            pick_valid <= 1'b0;
        else
            pick_valid <= (|request) || all_marks;
        pick_trailer <= all_marks;
        pick_lane    <= granted_lane;
        pick_data    <= lane_data[granted_lane*51 +: 50];
        pick_drops   <= {lane_data[3*51 +: 10], lane_data[2*51 +: 10], lane_data[1*51 +: 10]};
    end

    // ------------------------------------------------------------------------
    // Word format
    // ------------------------------------------------------------------------

    wire [6:0]  lane_base     = {pick_lane, 5'd0} - {3'd0, pick_lane, 2'd0};
    wire [6:0]  global_column = lane_base + {2'b00, pick_data[36:32]};
    wire [11:0] lane_drop_sum = {2'b00, pick_data[9:0]}
                              + {2'b00, pick_drops[9:0]}
                              + {2'b00, pick_drops[19:10]}
                              + {2'b00, pick_drops[29:20]};

    reg        format_valid;
    reg        format_trailer;
    reg [63:0] format_word;
    reg [7:0]  format_stack;
    reg [4:0]  format_frames;
    reg [9:0]  format_lane_drops;
    reg [10:0] format_drop_amount;

    always @(posedge clk) begin
        if (!rst_n)
            format_valid <= 1'b0;
        else
            format_valid <= pick_valid;
        format_trailer     <= pick_trailer;
        format_word        <= {2'b01, pick_data[49:42], pick_lane, global_column,
                               pick_data[41:37], 8'd0, pick_data[31:0]};
        format_stack       <= pick_data[49:42];
        format_frames      <= pick_data[25:21];
        format_lane_drops  <= (lane_drop_sum > 12'd1023) ? 10'd1023 : lane_drop_sum[9:0];
        format_drop_amount <= (lane_drop_sum > 12'd2047) ? 11'd2047 : lane_drop_sum[10:0];
    end

    // ------------------------------------------------------------------------
    // Queue admission and trailers
    // ------------------------------------------------------------------------

    function [9:0] add_limited;
        input [9:0] left;
        input [9:0] right;
        reg   [10:0] total;
        begin
            total       = {1'b0, left} + {1'b0, right};
            add_limited = total[10] ? 10'd1023 : total[9:0];
        end
    endfunction

    reg        held_valid;
    reg [7:0]  held_first;
    reg [7:0]  held_last;
    reg [9:0]  held_written;
    reg [9:0]  held_dropped;
    reg [4:0]  held_frames;
    reg [9:0]  stack_written;
    reg [9:0]  stack_dropped;
    reg        transfer_done;

    wire incoming_candidate = format_valid && !format_trailer;
    wire incoming_trailer   = format_valid && format_trailer;
    wire room_for_candidate = queue_level < 10'd511;
    wire room_for_trailer   = !queue_level[9];

    // An arriving trailer closes the stack counts and merges into a held one.
    // No candidate is written while a trailer is held, so only the drops add.
    wire [9:0] closing_dropped = add_limited(stack_dropped, format_lane_drops);
    wire [7:0] trailer_first   = held_valid ? held_first : format_stack;
    wire [7:0] trailer_last    = incoming_trailer ? format_stack : held_last;
    wire [4:0] trailer_frames  = incoming_trailer ? format_frames : held_frames;
    wire [9:0] merged_written  = held_valid ? held_written : stack_written;
    wire [9:0] merged_dropped  = held_valid ? add_limited(held_dropped, closing_dropped) : closing_dropped;
    wire [9:0] trailer_written = incoming_trailer ? merged_written : held_written;
    wire [9:0] trailer_dropped = incoming_trailer ? merged_dropped : held_dropped;

    wire [63:0] trailer_word = {2'b10, trailer_last, trailer_first, trailer_written,
                                trailer_dropped, trailer_frames, 21'd0};

    // A trailer is held only at a level of 512 and leaves at 511, so the level
    // test alone drops every candidate behind it
    wire accept_candidate = incoming_candidate && room_for_candidate;
    wire drop_candidate   = incoming_candidate && !accept_candidate;
    wire write_trailer    = (incoming_trailer || held_valid) && room_for_trailer;
    wire queue_push       = accept_candidate || write_trailer;
    wire [63:0] push_word = write_trailer ? trailer_word : format_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            held_valid    <= 1'b0;
            stack_written <= 10'd0;
            stack_dropped <= 10'd0;
        end else begin
            if (write_trailer)
                held_valid <= 1'b0;
            else if (incoming_trailer)
                held_valid <= 1'b1;

            if (incoming_trailer) begin
                stack_written <= 10'd0;
                stack_dropped <= 10'd0;
            end else if (accept_candidate) begin
                stack_written <= add_limited(stack_written, 10'd1);
            end else if (drop_candidate) begin
                stack_dropped <= add_limited(stack_dropped, 10'd1);
            end
        end
    end

    always @(posedge clk) begin
        if (incoming_trailer && !write_trailer) begin
            held_first   <= trailer_first;
            held_last    <= trailer_last;
            held_written <= trailer_written;
            held_dropped <= trailer_dropped;
            held_frames  <= trailer_frames;
        end
    end

    assign trailer_pending = held_valid;

    // ------------------------------------------------------------------------
    // Level and status
    // ------------------------------------------------------------------------

    // The level counts every word from admission until it leaves on the port,
    // output buffer included, so the SRAMs can never overflow. It is lowered
    // one cycle after the transfer, from the registered handshake.
    always @(posedge clk) begin
        if (!rst_n) begin
            queue_level   <= 10'd0;
            transfer_done <= 1'b0;
            trailer_event <= 1'b0;
            drop_valid    <= 1'b0;
        end else begin
            queue_level   <= queue_level + {9'd0, queue_push} - {9'd0, transfer_done};
            transfer_done <= cand_valid && cand_ready;
            trailer_event <= write_trailer;
            drop_valid    <= drop_candidate || (incoming_trailer && (format_drop_amount != 11'd0));
        end
    end

    always @(posedge clk) begin
        drop_amount <= drop_candidate ? 11'd1 : format_drop_amount;
    end

    assign queue_empty = (queue_level == 10'd0) && !pick_valid && !format_valid;

    // ------------------------------------------------------------------------
    // Write staging
    // ------------------------------------------------------------------------

    // Slot A (slot low) writes up to two staged words, slot B reads up to two
    // words. Consecutive entries lie in different macros, so each macro sees
    // at most one access per cycle and both directions reach one word per cycle.
    reg        slot;
    reg [1:0]  staged_count;
    reg [63:0] staged_word0;
    reg [63:0] staged_word1;

    always @(posedge clk) begin
        if (!rst_n)
            slot <= 1'b0;
        else
            slot <= !slot;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            staged_count <= 2'd0;
        end else if (slot) begin
            staged_count <= {1'b0, queue_push};
        end else if (queue_push) begin
            staged_count <= staged_count + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (queue_push && (slot || (staged_count == 2'd0)))
            staged_word0 <= push_word;
        if (queue_push && !slot && (staged_count == 2'd1))
            staged_word1 <= push_word;
    end

    // ------------------------------------------------------------------------
    // Queue SRAMs
    // ------------------------------------------------------------------------

    reg  [9:0] write_pointer;
    reg  [9:0] read_pointer;
    reg  [1:0] read_count;
    reg        read_first;
    reg  [2:0] buffer_count;

    wire [7:0] write_row_next     = write_pointer[8:1] + 8'd1;
    wire [7:0] read_row_next      = read_pointer[8:1] + 8'd1;
    wire [9:0] stored             = write_pointer - read_pointer;
    wire [2:0] buffer_space       = BUFFER_DEPTH - buffer_count - {1'b0, read_count};

    reg [1:0] read_issue;

    always @(*) begin
        if ((stored >= 10'd2) && (buffer_space >= 3'd2))
            read_issue = 2'd2;
        else if ((stored != 10'd0) && (buffer_space != 3'd0))
            read_issue = 2'd1;
        else
            read_issue = 2'd0;
    end

    reg        memory_ce   [0:1];
    reg        memory_we   [0:1];
    reg [7:0]  memory_addr [0:1];
    reg [63:0] memory_wdata[0:1];
    wire [63:0] memory_rdata[0:1];

    // Entry e is in u_queue[e[0]] at address e[8:1]
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire write_own_first = write_pointer[0] == bank;
            wire read_own_first  = read_pointer[0] == bank;

            always @(posedge clk) begin
                if (!rst_n) begin
                    memory_ce[bank] <= 1'b0;
                    memory_we[bank] <= 1'b0;
                end else if (slot) begin
                    memory_ce[bank] <= write_own_first ? (staged_count != 2'd0) : (staged_count == 2'd2);
                    memory_we[bank] <= 1'b1;
                end else begin
                    memory_ce[bank] <= read_own_first ? (read_issue != 2'd0) : (read_issue == 2'd2);
                    memory_we[bank] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (slot) begin
                    memory_addr[bank]  <= write_own_first ? write_pointer[8:1] : (write_pointer[0] ? write_row_next : write_pointer[8:1]);
                    memory_wdata[bank] <= write_own_first ? staged_word0 : staged_word1;
                end else begin
                    memory_addr[bank]  <= read_own_first ? read_pointer[8:1] : (read_pointer[0] ? read_row_next : read_pointer[8:1]);
                end
            end
        end
    endgenerate

    dde_sram_256x64 u_queue0 (
        .clk   (clk),
        .ce    (memory_ce[0]),
        .we    (memory_we[0]),
        .addr  (memory_addr[0]),
        .wdata (memory_wdata[0]),
        .rdata (memory_rdata[0])
    );

    dde_sram_256x64 u_queue1 (
        .clk   (clk),
        .ce    (memory_ce[1]),
        .we    (memory_we[1]),
        .addr  (memory_addr[1]),
        .wdata (memory_wdata[1]),
        .rdata (memory_rdata[1])
    );

    // Pointers move when the access is set up, one cycle ahead of the macro
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 10'd0;
            read_pointer  <= 10'd0;
            read_count    <= 2'd0;
            read_first    <= 1'b0;
        end else if (slot) begin
            write_pointer <= write_pointer + {8'd0, staged_count};
        end else begin
            read_pointer  <= read_pointer + {8'd0, read_issue};
            read_count    <= read_issue;
            read_first    <= read_pointer[0];
        end
    end

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    // Read data arrive in the slot A cycle after the read and are captured in
    // that cycle, in entry order.
    reg  [63:0] buffer_word [0:BUFFER_DEPTH-1];
    reg  [2:0]  buffer_head;
    reg  [2:0]  buffer_tail;

    wire        landing        = !slot && (read_count != 2'd0);
    wire [63:0] landing_first  = read_first ? memory_rdata[1] : memory_rdata[0];
    wire [63:0] landing_second = read_first ? memory_rdata[0] : memory_rdata[1];
    wire [2:0]  tail_next      = (buffer_tail == BUFFER_DEPTH - 1) ? 3'd0 : buffer_tail + 3'd1;
    wire [2:0]  head_next      = (buffer_head == BUFFER_DEPTH - 1) ? 3'd0 : buffer_head + 3'd1;
    wire [2:0]  tail_after     = (read_count == 2'd2) ? ((tail_next == BUFFER_DEPTH - 1) ? 3'd0 : tail_next + 3'd1)
                                                      : tail_next;

    genvar entry;
    generate
        for (entry = 0; entry < BUFFER_DEPTH; entry = entry + 1) begin : g_entry
            always @(posedge clk) begin
                if (landing && (buffer_tail == entry))
                    buffer_word[entry] <= landing_first;
                else if (landing && (read_count == 2'd2) && (tail_next == entry))
                    buffer_word[entry] <= landing_second;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // cand_ready enables the output register directly. A registered copy
    // would tell about a transfer one cycle too late to hold the word and
    // still give one word per cycle.
    wire output_load = !cand_valid || cand_ready;
    wire buffer_pop  = output_load && (buffer_count != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_head  <= 3'd0;
            buffer_tail  <= 3'd0;
            buffer_count <= 3'd0;
            cand_valid   <= 1'b0;
        end else begin
            if (landing)
                buffer_tail <= tail_after;
            if (buffer_pop)
                buffer_head <= head_next;
            buffer_count <= buffer_count + (landing ? {1'b0, read_count} : 3'd0) - {2'd0, buffer_pop};
            if (output_load)
                cand_valid <= buffer_count != 3'd0;
        end
    end

    always @(posedge clk) begin
        if (buffer_pop)
            cand_data <= buffer_word[buffer_head];
    end

endmodule
