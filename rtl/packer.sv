// Sync-block packer

module packer (
    input  logic        core_clk,
    input  logic        rst_n_core,

    // Code stream from the VLC
    input  logic        vlc_valid,
    input  logic [35:0] vlc_bits,
    input  logic [5:0]  vlc_length,
    input  logic        vlc_block_last,
    input  logic        vlc_segment_start,
    input  logic        vlc_segment_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] vlc_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [4:0]  vlc_step,

    // Counter snapshot strobe from the rate estimator
    input  logic        snapshot,

    // Output FIFO port A
    output logic        fifo_men,
    output logic        fifo_wen,
    output logic [7:0]  fifo_addr,
    output logic [31:0] fifo_din,

    // Half hand-over toggles, one per half
    output logic [1:0]  half_ready,
    input  logic [1:0]  half_release,

    // Ring node, R[63:40]
    input  logic        sys_clk,
    input  logic        rst_n_sys,
    input  logic        ring_en,
    input  logic        ring_shift_in,
    output logic        ring_shift_out,
    input  logic        cfg_busy
);

    typedef enum logic [1:0] {
        PHASE_IDLE,
        PHASE_FLUSH,
        PHASE_IDENTITY,
        PHASE_HANDOVER
    } phase_t;

    // Input stage
    logic        in_valid;
    logic [35:0] in_bits;
    logic [5:0]  in_length;
    logic        in_block_last;
    logic        in_segment_start;
    logic        in_segment_last;
    logic [11:0] in_tag;
    logic [4:0]  in_step;

    // Segment control
    phase_t      phase;
    logic        active;
    logic        write_half;
    logic [1:0]  release_sync;
    logic [1:0]  settle;
    logic        half_free;
    logic        accept;
    logic        take;
    logic        overrun;
    logic [11:0] segment_tag;
    logic [4:0]  segment_step;

    // Bit accumulator
    logic [35:0] hold;
    logic [5:0]  fill;
    logic [5:0]  add_length;
    logic [35:0] add_bits;
    logic [67:0] wide;
    logic [6:0]  total;
    logic        word_full;
    logic        code_write;
    logic [6:0]  word_index;

    // Block lengths
    logic [11:0] block_bits;
    logic [11:0] block_length;
    logic [4:0]  block_index;
    logic [11:0] even_length;
    logic        pending_valid;
    logic [31:0] pending_word;
    logic [6:0]  pending_index;
    logic        pending_write;
    logic        identity_write;

    // Counters and held snapshot
    logic [15:0] segments;
    logic [4:0]  last_step;
    logic [15:0] snap_segments;
    logic [4:0]  snap_step;
    logic        overrun_sys;
    logic [23:0] node_capture;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] node_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Register the code stream
    always_ff @(posedge core_clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            in_valid         <= 1'b0;
            in_bits          <= '0;
            in_length        <= '0;
            in_block_last    <= 1'b0;
            in_segment_start <= 1'b0;
            in_segment_last  <= 1'b0;
            in_tag           <= '0;
            in_step          <= '0;
        end else begin
            in_valid         <= vlc_valid;
            in_bits          <= vlc_bits;
            in_length        <= vlc_length;
            in_block_last    <= vlc_block_last;
            in_segment_start <= vlc_segment_start;
            in_segment_last  <= vlc_segment_last;
            in_tag           <= vlc_tag[15:4];
            in_step          <= vlc_step;
        end
    end

    // Synchronize the release toggles
    sync_2ff #(
        .WIDTH (2)
    ) u_release_sync (
        .clk   (core_clk),
        .rst_n (rst_n_core),
        .d     (half_release),
        .q     (release_sync)
    );

    // Wait for the synchronizer to settle after reset, so that a half
    // still held from before the reset is never taken as free.
    always_ff @(posedge core_clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            settle <= '0;
        end else if (settle != 2'd3) begin
            settle <= settle + 2'd1;
        end
    end

    // Accept or drop a segment at its first code
    assign half_free = (settle == 2'd3) && (half_ready[write_half] == release_sync[write_half]);
    assign accept    = half_free && (phase == PHASE_IDLE);
    assign take      = in_valid && (in_segment_start ? accept : active);

    always_ff @(posedge core_clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            active       <= 1'b0;
            overrun      <= 1'b0;
            segment_tag  <= '0;
            segment_step <= '0;
        end else begin
            if (in_valid && in_segment_start) begin
                active <= accept;
                if (accept) begin
                    segment_tag  <= in_tag;
                    segment_step <= in_step;
                end else begin
                    overrun <= 1'b1;
                end
            end else if (take && in_segment_last) begin
                active <= 1'b0;
            end
        end
    end

    // Append the new code bits below the held ones
    assign add_length = take ? in_length : 6'd0;
    assign add_bits   = in_bits & ~({36{1'b1}} >> add_length);
    assign wide       = {hold, 32'h0} | ({add_bits, 32'h0} >> fill);
    assign total      = {1'b0, fill} + {1'b0, add_length};
    assign word_full  = total >= 7'd32;
    assign code_write = word_full || ((phase == PHASE_FLUSH) && (fill != 6'd0));

    // At most 35 bits are held after any cycle, so the sum fits 67 bits and
    // one word a cycle drains it. A cycle brings more than 32 bits only when
    // it ends a block (last pair and end of block, 36 at most). With at most
    // 31 bits held that leaves 31 + 36 - 32 = 35, and the next cycle carries
    // a DC code of 11 bits at most, which leaves 35 + 11 - 32 = 14. Every
    // other cycle leaves at most 31 + 32 - 32 = 31.
    always_ff @(posedge core_clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            hold <= '0;
            fill <= '0;
        end else if (word_full) begin
            hold <= wide[35:0];
            fill <= 6'(total - 7'd32);
        end else if (code_write) begin
            hold <= '0;
            fill <= '0;
        end else begin
            hold <= wide[67:32];
            fill <= total[5:0];
        end
    end

    always_ff @(posedge core_clk) begin
        assert (total <= 7'd67);
    end

    // Count each block's length
    assign block_length = block_bits + {6'd0, add_length};

    always_ff @(posedge core_clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            block_bits  <= '0;
            block_index <= '0;
            even_length <= '0;
        end else if (phase == PHASE_HANDOVER) begin
            block_index <= '0;
        end else if (take && in_block_last) begin
            block_bits  <= '0;
            block_index <= block_index + 5'd1;
            if (!block_index[0]) begin
                even_length <= block_length;
            end
        end else if (take) begin
            block_bits <= block_length;
        end
    end

    // Queue a length word when an odd block ends; it is written in the next
    // cycle that carries no code word. Pairs end 128 cycles apart and a
    // segment has at most 113 code words, so the queue never holds two.
    assign pending_write = pending_valid && !code_write;

    always_ff @(posedge core_clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            pending_valid <= 1'b0;
            pending_word  <= '0;
            pending_index <= '0;
        end else if (take && in_block_last && block_index[0]) begin
            pending_valid <= 1'b1;
            pending_word  <= {4'h0, even_length, 4'h0, block_length};
            pending_index <= 7'd113 + {3'd0, block_index[4:1]};
        end else if (pending_write) begin
            pending_valid <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (take && in_block_last && block_index[0]) begin
            assert (!pending_valid || pending_write);
        end
    end

    // Finish the half: remaining code bits, length words, identity word
    assign identity_write = (phase == PHASE_IDENTITY)
                         || ((phase == PHASE_FLUSH) && !code_write && !pending_valid);

    always_ff @(posedge core_clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            phase      <= PHASE_IDLE;
            write_half <= 1'b0;
            half_ready <= '0;
            segments   <= '0;
            last_step  <= '0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (take && in_segment_last) begin
                        phase <= PHASE_FLUSH;
                    end
                end
                PHASE_FLUSH: begin
                    if (identity_write) begin
                        phase <= PHASE_IDENTITY;
                    end
                end
                PHASE_IDENTITY: begin
                    phase <= PHASE_HANDOVER;
                end
                default: begin
                    half_ready[write_half] <= !half_ready[write_half];
                    write_half             <= !write_half;
                    segments               <= segments + 16'd1;
                    last_step              <= segment_step;
                    phase                  <= PHASE_IDLE;
                end
            endcase
        end
    end

    // Drive port A: code words first, then the queued length word
    always_ff @(posedge core_clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            word_index <= '0;
            fifo_men   <= 1'b0;
            fifo_wen   <= 1'b0;
            fifo_addr  <= '0;
            fifo_din   <= '0;
        end else begin
            fifo_men <= 1'b0;
            fifo_wen <= 1'b0;
            if (phase == PHASE_HANDOVER) begin
                word_index <= '0;
            end
            if (code_write) begin
                fifo_men   <= (word_index < 7'd113);
                fifo_wen   <= (word_index < 7'd113);
                fifo_addr  <= {write_half, word_index};
                fifo_din   <= wide[67:36];
                word_index <= word_index + 7'd1;
            end else if (pending_write) begin
                fifo_men  <= 1'b1;
                fifo_wen  <= 1'b1;
                fifo_addr <= {write_half, pending_index};
                fifo_din  <= pending_word;
            end else if (identity_write && (phase == PHASE_FLUSH)) begin
                fifo_men  <= 1'b1;
                fifo_wen  <= 1'b1;
                fifo_addr <= {write_half, 7'd125};
                fifo_din  <= {4'h0, even_length, 16'h0000};
            end else if (phase == PHASE_IDENTITY) begin
                fifo_men  <= 1'b1;
                fifo_wen  <= 1'b1;
                fifo_addr <= {write_half, 7'd126};
                fifo_din  <= {segment_tag, segment_step, 15'h0000};
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (code_write) begin
            assert (word_index < 7'd113);
        end
    end

    // Held snapshot for the ring
    always_ff @(posedge core_clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            snap_segments <= '0;
            snap_step     <= '0;
        end else if (snapshot) begin
            snap_segments <= segments;
            snap_step     <= last_step;
        end
    end

    // Ring node. overrun is captured on every edge; the snapshot only while
    // no hand-over can change it, and segments and last_step read 0 while
    // cfg_busy is set.
    sync_2ff #(
        .WIDTH (1)
    ) u_overrun_sync (
        .clk   (sys_clk),
        .rst_n (rst_n_sys),
        .d     (overrun),
        .q     (overrun_sys)
    );

    assign node_capture = {2'b00, overrun_sys, {21{!cfg_busy}} & {snap_step, snap_segments}};

    ring_node #(
        .WIDTH (24)
    ) u_node (
        .clk        (sys_clk),
        .rst_n      (rst_n_sys),
        .ring_en    (ring_en),
        .shift_in   (ring_shift_in),
        .shift_out  (ring_shift_out),
        .capture    (node_capture),
        .capture_en (1'b1),
        .data       (node_data)
    );

endmodule
