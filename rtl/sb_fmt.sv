// Sync-block formatter

module sb_fmt (
    input  logic        sys_clk,
    input  logic        rst_n_sys,
    input  logic        core_reset_sys,

    // Half hand-over toggles, one per half
    input  logic [1:0]  half_ready,
    output logic [1:0]  half_release,

    // Output FIFO port B, data from the capture register
    output logic        fifo_men,
    output logic [7:0]  fifo_addr,
    input  logic [31:0] fifo_data,

    // Output bus
    output logic [7:0]  out_data,
    output logic        out_valid,

    // Idle for the BIST start check
    output logic        fmt_idle,

    // Ring node, R[79:64]
    input  logic        ring_en,
    input  logic        ring_shift_in,
    output logic        ring_shift_out
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_SEND,
        STATE_FILL
    } state_t;

    typedef enum logic [1:0] {
        FETCH_NONE,
        FETCH_HEADER,
        FETCH_OWN,
        FETCH_OVERFLOW
    } fetch_t;

    state_t      state;
    logic        read_half;
    logic [1:0]  ready_sync;
    logic        start;

    // Word fetches
    logic [3:0]  header_next;
    logic        header_request;
    logic [6:0]  header_word;
    logic        own_request;
    logic        overflow_request;
    logic        own_low;
    logic        overflow_low;
    logic        own_urgent;
    logic        overflow_urgent;
    logic        own_grant;
    logic        overflow_grant;
    logic        header_grant;
    logic        last_overflow;
    fetch_t      issue_kind;
    logic [10:0] issue_tag;
    fetch_t      kind_1;
    fetch_t      kind_2;
    fetch_t      kind_3;
    logic [10:0] tag_1;
    logic [10:0] tag_2;
    logic [10:0] tag_3;

    // Segment header
    logic [16:0] identity;
    logic        identity_valid;
    logic [3:0]  loaded;
    logic [11:0] lengths [25];
    logic        long_any;
    logic [4:0]  long_last;

    // Readers
    logic [4:0]  own_index;
    logic [6:0]  own_word;
    logic [4:0]  own_offset;
    logic [5:0]  own_bits;
    logic [7:0]  own_top;
    logic [6:0]  own_count;
    logic [3:0]  own_pop;
    logic [4:0]  overflow_index;
    logic [6:0]  overflow_word;
    logic [4:0]  overflow_offset;
    logic [5:0]  overflow_bits;
    logic [7:0]  overflow_top;
    logic [6:0]  overflow_count;
    logic [3:0]  overflow_pop;
    logic        overflow_done;
    logic        overflow_rest_empty;
    logic        reader_clear;
    logic [4:0]  overflow_next;
    logic        own_done;

    // Byte sequence
    logic [2:0]  block;
    logic [6:0]  byte_index;
    logic [4:0]  area;
    logic [4:0]  area_byte;
    logic [7:0]  own_left;
    logic [7:0]  own_left_now;
    logic [11:0] area_length;
    logic [3:0]  own_need;
    logic [3:0]  overflow_need;
    logic        area_ready;
    logic        byte_ready;
    logic [7:0]  byte_value;
    logic        byte_send;
    logic        block_end;
    logic [15:0] sync_blocks;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] node_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Synchronize the ready toggles
    sync_2ff #(
        .WIDTH (2)
    ) u_ready_sync (
        .clk   (sys_clk),
        .rst_n (rst_n_sys),
        .d     (half_ready),
        .q     (ready_sync)
    );

    assign start    = (state == STATE_IDLE) && !core_reset_sys
                   && (ready_sync[read_half] != half_release[read_half]);
    assign fmt_idle = state == STATE_IDLE;

    // Fetch requests: the own reader when it runs low, the header words, the
    // overflow reader when it runs low, then either reader in turn. The
    // header goes before the overflow reader, which needs the lengths.
    assign header_request = (state == STATE_SEND) && (header_next != 4'd14);
    assign header_word    = 7'd112 + {3'd0, header_next};

    always_comb begin
        own_grant      = 1'b0;
        overflow_grant = 1'b0;
        header_grant   = 1'b0;
        if (state == STATE_SEND) begin
            if (own_urgent) begin
                own_grant = 1'b1;
            end else if (header_request) begin
                header_grant = 1'b1;
            end else if (overflow_urgent) begin
                overflow_grant = 1'b1;
            end else if (own_request && (!overflow_request || last_overflow)) begin
                own_grant = 1'b1;
            end else if (overflow_request) begin
                overflow_grant = 1'b1;
            end
        end
    end

    always_comb begin
        issue_kind = FETCH_NONE;
        issue_tag  = '0;
        if (start) begin
            issue_kind = FETCH_HEADER;
        end else if (own_grant) begin
            issue_kind = FETCH_OWN;
            issue_tag  = {own_offset, own_bits};
        end else if (overflow_grant) begin
            issue_kind = FETCH_OVERFLOW;
            issue_tag  = {overflow_offset, overflow_bits};
        end else if (header_grant) begin
            issue_kind = FETCH_HEADER;
            issue_tag  = {7'd0, header_next};
        end
    end

    // Address register and the tag pipeline that meets the captured word
    always_ff @(posedge sys_clk or negedge rst_n_sys) begin
        if (!rst_n_sys) begin
            fifo_men      <= 1'b0;
            fifo_addr     <= '0;
            header_next   <= '0;
            last_overflow <= 1'b0;
            kind_1        <= FETCH_NONE;
            kind_2        <= FETCH_NONE;
            kind_3        <= FETCH_NONE;
            tag_1         <= '0;
            tag_2         <= '0;
            tag_3         <= '0;
        end else begin
            fifo_men <= issue_kind != FETCH_NONE;
            if (start) begin
                fifo_addr   <= {read_half, 7'd126};
                header_next <= 4'd1;
            end else if (own_grant) begin
                fifo_addr <= {read_half, own_word};
            end else if (overflow_grant) begin
                fifo_addr <= {read_half, overflow_word};
            end else if (header_grant) begin
                fifo_addr   <= {read_half, header_word};
                header_next <= header_next + 4'd1;
            end
            if (own_grant || overflow_grant) begin
                last_overflow <= overflow_grant;
            end
            kind_1 <= issue_kind;
            kind_2 <= kind_1;
            kind_3 <= kind_2;
            tag_1  <= issue_tag;
            tag_2  <= tag_1;
            tag_3  <= tag_2;
        end
    end

    // Header words: identity (word 126) and block lengths (113 to 125). The
    // length words load in block order, so long_last ends as the last block
    // longer than its 144-bit area, the last with an overflow part.
    always_ff @(posedge sys_clk or negedge rst_n_sys) begin
        if (!rst_n_sys) begin
            identity       <= '0;
            identity_valid <= 1'b0;
            loaded         <= '0;
            long_any       <= 1'b0;
            long_last      <= '0;
            for (int i = 0; i < 25; i++) begin
                lengths[i] <= '0;
            end
        end else if (state == STATE_IDLE) begin
            identity_valid <= 1'b0;
            loaded         <= '0;
            long_any       <= 1'b0;
            long_last      <= '0;
        end else if (kind_3 == FETCH_HEADER) begin
            if (tag_3[3:0] == 4'd0) begin
                identity       <= fifo_data[31:15];
                identity_valid <= 1'b1;
            end else begin
                loaded <= loaded + 4'd1;
                for (int i = 0; i < 13; i++) begin
                    if (tag_3[3:0] == 4'(i + 1)) begin
                        lengths[2 * i] <= fifo_data[27:16];
                        if (i < 12) begin
                            lengths[2 * i + 1] <= fifo_data[11:0];
                        end
                        if ((i < 12) && (fifo_data[11:0] > 12'd144)) begin
                            long_any  <= 1'b1;
                            long_last <= 5'(2 * i + 1);
                        end else if (fifo_data[27:16] > 12'd144) begin
                            long_any  <= 1'b1;
                            long_last <= 5'(2 * i);
                        end
                    end
                end
            end
        end
    end

    // Own parts and the overflow stream
    assign reader_clear    = state == STATE_IDLE;
    assign overflow_next   = (overflow_index < 5'd24) ? overflow_index + 5'd1 : 5'd24;
    // The overflow reader has passed the last block with an overflow part;
    // it may still be stepping over the short blocks after it
    assign overflow_rest_empty = (loaded == 4'd13) && (!long_any || (overflow_index > long_last));
    assign own_urgent      = own_request && own_low;
    assign overflow_urgent = overflow_request && overflow_low;

    bit_reader #(
        .OVERFLOW (1'b0)
    ) u_own (
        .clk           (sys_clk),
        .rst_n         (rst_n_sys),
        .clear         (reader_clear),
        .index         (own_index),
        .length        (lengths[own_index]),
        .length_known  (own_index[4:1] < loaded),
        .length_next       (12'd0),
        .length_next_known (1'b0),
        .rest_empty        (1'b0),
        .request       (own_request),
        .word          (own_word),
        .offset        (own_offset),
        .bits          (own_bits),
        .grant         (own_grant),
        .return_valid  (kind_3 == FETCH_OWN),
        .return_offset (tag_3[10:6]),
        .return_bits   (tag_3[5:0]),
        .return_data   (fifo_data),
        .pop           (own_pop),
        .top           (own_top),
        .count         (own_count),
        .low           (own_low),
        .done          (own_done)
    );

    bit_reader #(
        .OVERFLOW (1'b1)
    ) u_overflow (
        .clk           (sys_clk),
        .rst_n         (rst_n_sys),
        .clear         (reader_clear),
        .index         (overflow_index),
        .length        (lengths[overflow_index]),
        .length_known  (overflow_index[4:1] < loaded),
        .length_next       (lengths[overflow_next]),
        .length_next_known (overflow_next[4:1] < loaded),
        .rest_empty        (overflow_rest_empty),
        .request       (overflow_request),
        .word          (overflow_word),
        .offset        (overflow_offset),
        .bits          (overflow_bits),
        .grant         (overflow_grant),
        .return_valid  (kind_3 == FETCH_OVERFLOW),
        .return_offset (tag_3[10:6]),
        .return_bits   (tag_3[5:0]),
        .return_data   (fifo_data),
        .pop           (overflow_pop),
        .top           (overflow_top),
        .count         (overflow_count),
        .low           (overflow_low),
        .done          (overflow_done)
    );

    // Area byte: own bits first, then overflow bits, then zeros
    assign area_length   = lengths[area];
    assign own_left_now  = (area_byte != 5'd0) ? own_left
                         : (area_length > 12'd144) ? 8'd144 : area_length[7:0];
    assign own_need      = (own_left_now > 8'd8) ? 4'd8 : own_left_now[3:0];
    assign overflow_need = 4'd8 - own_need;
    assign area_ready    = ((area_byte != 5'd0) || (area[4:1] < loaded))
                        && (own_count >= {3'd0, own_need})
                        && ((overflow_count >= {3'd0, overflow_need}) || overflow_done);

    // Byte of the sync block
    always_comb begin
        byte_ready = 1'b1;
        byte_value = 8'h00;
        case (byte_index)
            7'd0: begin
                byte_value = 8'hB5;
            end
            7'd1: begin
                byte_value = 8'h4A;
            end
            7'd2: begin
                byte_ready = identity_valid;
                byte_value = identity[16:9];
            end
            7'd3: begin
                byte_ready = identity_valid;
                byte_value = {identity[8:5], block, 1'b0};
            end
            7'd4: begin
                byte_ready = identity_valid;
                byte_value = {3'b000, identity[4:0]};
            end
            default: begin
                byte_ready = area_ready;
                byte_value = (own_top & ~(8'hFF >> own_need)) | (overflow_top >> own_need);
            end
        endcase
    end

    // The first sync byte goes out in the cycle that takes the half
    assign byte_send    = start || ((state == STATE_SEND) && byte_ready && !(core_reset_sys && (byte_index == 7'd0)));
    assign own_pop      = (byte_send && (byte_index >= 7'd5)) ? own_need : 4'd0;
    assign overflow_pop = (!byte_send || (byte_index < 7'd5)) ? 4'd0
                        : ({3'd0, overflow_need} <= overflow_count) ? overflow_need
                        : overflow_count[3:0];
    assign block_end    = byte_index == 7'd94;

    // Output register
    always_ff @(posedge sys_clk or negedge rst_n_sys) begin
        if (!rst_n_sys) begin
            out_valid <= 1'b0;
            out_data  <= '0;
        end else begin
            out_valid <= byte_send || (state == STATE_FILL);
            out_data  <= byte_send ? byte_value : 8'h00;
        end
    end

    // Byte, area and sync block counters
    always_ff @(posedge sys_clk or negedge rst_n_sys) begin
        if (!rst_n_sys) begin
            block      <= '0;
            byte_index <= '0;
            area       <= '0;
            area_byte  <= '0;
            own_left   <= '0;
        end else if (state == STATE_IDLE) begin
            block      <= '0;
            byte_index <= start ? 7'd1 : 7'd0;
            area       <= '0;
            area_byte  <= '0;
            own_left   <= '0;
        end else if (byte_send || (state == STATE_FILL)) begin
            byte_index <= block_end ? 7'd0 : byte_index + 7'd1;
            if (block_end) begin
                block <= block + 3'd1;
            end
            if (byte_index >= 7'd5) begin
                own_left <= own_left_now - {4'd0, own_need};
                if (area_byte == 5'd17) begin
                    area_byte <= '0;
                    area      <= area + 5'd1;
                end else begin
                    area_byte <= area_byte + 5'd1;
                end
            end
        end
    end

    // Half sequence; a core reset completes the sync block in progress
    // with zero bytes and then clears the half state
    always_ff @(posedge sys_clk or negedge rst_n_sys) begin
        if (!rst_n_sys) begin
            state        <= STATE_IDLE;
            read_half    <= 1'b0;
            half_release <= '0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (core_reset_sys) begin
                        read_half    <= 1'b0;
                        half_release <= '0;
                    end else if (start) begin
                        state <= STATE_SEND;
                    end
                end
                STATE_SEND: begin
                    if (core_reset_sys && ((byte_index == 7'd0) || (byte_send && block_end))) begin
                        state        <= STATE_IDLE;
                        read_half    <= 1'b0;
                        half_release <= '0;
                    end else if (core_reset_sys) begin
                        state <= STATE_FILL;
                    end else if (byte_send && block_end && (block == 3'd4)) begin
                        assert (own_done && overflow_done);
                        state                   <= STATE_IDLE;
                        half_release[read_half] <= !half_release[read_half];
                        read_half               <= !read_half;
                    end
                end
                default: begin
                    if (block_end) begin
                        state        <= STATE_IDLE;
                        read_half    <= 1'b0;
                        half_release <= '0;
                    end
                end
            endcase
        end
    end

    // Ring node: sync blocks sent since the core reset
    always_ff @(posedge sys_clk or negedge rst_n_sys) begin
        if (!rst_n_sys) begin
            sync_blocks <= '0;
        end else if (core_reset_sys) begin
            sync_blocks <= '0;
        end else if ((byte_send || (state == STATE_FILL)) && block_end) begin
            sync_blocks <= sync_blocks + 16'd1;
        end
    end

    ring_node #(
        .WIDTH (16)
    ) u_node (
        .clk        (sys_clk),
        .rst_n      (rst_n_sys),
        .ring_en    (ring_en),
        .shift_in   (ring_shift_in),
        .shift_out  (ring_shift_out),
        .capture    (sync_blocks),
        .capture_en (1'b1),
        .data       (node_data)
    );

endmodule
