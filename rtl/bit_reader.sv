// Sync-block bit reader

module bit_reader #(
    parameter bit OVERFLOW = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // Length of the block at index
    output logic [4:0]  index,
    input  logic [11:0] length,
    input  logic        length_known,
    // Used by the overflow side only
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] length_next,
    input  logic        length_next_known,
    /* verilator lint_on UNUSEDSIGNAL */
    // No block from index on has bits left for this reader
    input  logic        rest_empty,

    // Word fetch
    output logic        request,
    output logic [6:0]  word,
    output logic [4:0]  offset,
    output logic [5:0]  bits,
    input  logic        grant,

    // Returned word
    input  logic        return_valid,
    input  logic [4:0]  return_offset,
    input  logic [5:0]  return_bits,
    input  logic [31:0] return_data,

    // Compacted bits, first bit in top[7]
    input  logic [3:0]  pop,
    output logic [7:0]  top,
    output logic [6:0]  count,
    output logic        low,
    output logic        done
);

    logic [11:0] block_position;
    logic [11:0] cursor;
    logic [11:0] remaining;
    logic [6:0]  in_flight;
    logic [63:0] buffer;

    logic        have_range;
    logic        next_ready;
    logic [11:0] next_start;
    logic [11:0] next_length;
    logic [11:0] range_start;
    logic [11:0] range_length;
    logic [5:0]  word_room;
    logic [7:0]  space;
    logic        advance;
    logic        skip_pair;
    logic [31:0] aligned;
    logic [6:0]  kept;
    logic [63:0] appended;

    // Next range from the block lengths: own part or excess part
    assign next_ready = (index < 5'd25) && length_known;

    // The overflow side passes two short blocks a cycle, so that it keeps up
    // with the length words and reaches a late long block in time.
    generate
        if (OVERFLOW) begin : g_overflow
            assign next_start  = block_position + 12'd144;
            assign next_length = (length > 12'd144) ? length - 12'd144 : 12'd0;
            assign skip_pair   = (next_length == 12'd0) && (index < 5'd24)
                              && length_next_known && (length_next <= 12'd144);
        end else begin : g_own
            assign next_start  = block_position;
            assign next_length = (length > 12'd144) ? 12'd144 : length;
            assign skip_pair   = 1'b0;
        end
    endgenerate

    assign have_range   = remaining != 12'd0;
    assign range_start  = have_range ? cursor : next_start;
    assign range_length = have_range ? remaining : next_length;

    // Fetch the rest of the current word, if the buffer has room for it
    assign word_room = 6'd32 - {1'b0, range_start[4:0]};
    assign bits      = (range_length < {6'd0, word_room}) ? range_length[5:0] : word_room;
    assign word      = range_start[11:5];
    assign offset    = range_start[4:0];
    assign space     = 8'd64 - {1'b0, kept} - {1'b0, in_flight};
    assign request   = (have_range || (next_ready && (next_length != 12'd0))) && ({2'b00, bits} <= space);

    assign advance = !have_range && next_ready && ((next_length == 12'd0) || grant);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index          <= '0;
            block_position <= '0;
            cursor         <= '0;
            remaining      <= '0;
        end else if (clear) begin
            index          <= '0;
            block_position <= '0;
            cursor         <= '0;
            remaining      <= '0;
        end else begin
            if (advance && skip_pair) begin
                index          <= index + 5'd2;
                block_position <= block_position + length + length_next;
            end else if (advance) begin
                index          <= index + 5'd1;
                block_position <= block_position + length;
            end
            if (grant) begin
                cursor    <= range_start + {6'd0, bits};
                remaining <= range_length - {6'd0, bits};
            end
        end
    end

    // Append returned bits below the held ones and pop from the top
    assign aligned  = (return_data << return_offset) & ~({32{1'b1}} >> return_bits);
    assign kept     = count - {3'd0, pop};
    assign appended = return_valid ? ({aligned, 32'h0} >> kept) : 64'h0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer    <= '0;
            count     <= '0;
            in_flight <= '0;
        end else if (clear) begin
            buffer    <= '0;
            count     <= '0;
            in_flight <= '0;
        end else begin
            buffer    <= (buffer << pop) | appended;
            count     <= kept + (return_valid ? {1'b0, return_bits} : 7'd0);
            in_flight <= in_flight + (grant ? {1'b0, bits} : 7'd0) - (return_valid ? {1'b0, return_bits} : 7'd0);
        end
    end

    assign top  = buffer[63:56];

    // Running low: less than three bytes held or on the way
    assign low  = ({1'b0, count} + {1'b0, in_flight}) < 8'd24;
    // Done: every bit of the segment for this reader is held or popped
    assign done = ((index == 5'd25) || rest_empty) && !have_range && (in_flight == 7'd0);

endmodule
