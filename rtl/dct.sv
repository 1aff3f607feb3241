// 8x8 forward DCT

module dct (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        class_enable,
    input  logic        bf_valid,
    input  logic [7:0]  bf_sample,
    input  logic        bf_block_start,
    input  logic        bf_block_last,
    input  logic        bf_segment_start,
    input  logic        bf_segment_last,
    input  logic [15:0] bf_tag,
    output logic        dct_valid,
    output logic [11:0] dct_coef,
    output logic [1:0]  dct_class,
    output logic [5:0]  dct_position,
    output logic        dct_block_start,
    output logic        dct_block_last,
    output logic        dct_segment_start,
    output logic        dct_segment_last,
    output logic [15:0] dct_tag
);

    // Transform matrix, row k is the frequency
    localparam int WEIGHT [8][8] = '{
        '{45,  45,  45,  45,  45,  45,  45,  45},
        '{63,  53,  36,  12, -12, -36, -53, -63},
        '{59,  24, -24, -59, -59, -24,  24,  59},
        '{53, -12, -63, -36,  36,  63,  12, -53},
        '{45, -45, -45,  45,  45, -45, -45,  45},
        '{36, -63,  12,  53, -53, -12,  63, -36},
        '{24, -59,  59, -24, -24,  59, -59,  24},
        '{12, -36,  53, -63,  63, -53,  36, -12}
    };

    // Index of a weight magnitude in the shared product set
    function automatic int product_index(input int value);
        case (value < 0 ? -value : value)
            12: return 0;
            24: return 1;
            36: return 2;
            45: return 3;
            53: return 4;
            59: return 5;
            default: return 6;
        endcase
    endfunction

    // Raster index 8v + u of a zig-zag position, JPEG order
    function automatic logic [5:0] zigzag(input logic [5:0] position);
        int count;
        int v;
        logic [5:0] raster;
        count = 0;
        raster = '0;
        for (int diagonal = 0; diagonal < 15; diagonal++) begin
            for (int step = 0; step < 8; step++) begin
                v = diagonal % 2 == 1 ? step : 7 - step;
                if (diagonal - v >= 0 && diagonal - v < 8) begin
                    if (position == 6'(count)) begin
                        raster = 6'(7 * v + diagonal);
                    end
                    count++;
                end
            end
        end
        return raster;
    endfunction

    // Count samples and number blocks
    logic [5:0] input_count;
    logic [1:0] input_block;
    logic [5:0] sample_index;
    logic [1:0] sample_block;

    assign sample_index = bf_block_start ? 6'd0 : input_count;
    assign sample_block = bf_block_start ? input_block + 2'd1 : input_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_count <= '0;
            input_block <= '0;
        end else begin
            // Check that blocks arrive whole, one sample a cycle
            assert (!(bf_valid && bf_block_start) || input_count == 6'd0);
            assert (input_count == 6'd0 || (bf_valid && !bf_block_start));
            if (bf_valid) begin
                input_count <= sample_index + 6'd1;
                input_block <= sample_block;
            end
        end
    end

    // Keep the flags and tag of the four blocks in flight
    logic [11:0] block_tag [4];
    logic [3:0]  block_segment_start;
    logic [3:0]  block_segment_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 4; b++) begin
                block_tag[b] <= '0;
            end
            block_segment_start <= '0;
            block_segment_last  <= '0;
        end else if (bf_valid) begin
            if (bf_block_start) begin
                block_tag[sample_block]           <= bf_tag[15:4];
                block_segment_start[sample_block] <= bf_segment_start;
            end
            if (bf_block_last) begin
                block_segment_last[sample_block] <= bf_segment_last;
            end
        end
    end

    // Level-shift the sample
    logic              shift_valid;
    logic signed [7:0] shift_sample;
    logic [5:0]        shift_index;
    logic [1:0]        shift_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_valid  <= 1'b0;
            shift_sample <= '0;
            shift_index  <= '0;
            shift_block  <= '0;
        end else begin
            shift_valid  <= bf_valid;
            shift_sample <= {!bf_sample[7], bf_sample[6:0]};
            shift_index  <= sample_index;
            shift_block  <= sample_block;
        end
    end

    // Row pass products of the sample with each weight magnitude
    // Row pass products, each column weight picked and signed here so that
    // the sum stage is one add. The pick after the register had left the
    // sums 0.38 ns short after the clock tree.
    logic               row_product_valid;
    logic signed [13:0] row_multiple [7];
    logic signed [14:0] row_term [8];
    logic signed [14:0] row_pick [8];
    logic [5:0]         row_product_index;
    logic               row_product_first;
    logic [1:0]         row_product_block;

    assign row_multiple[0] = shift_sample * 14'sd12;
    assign row_multiple[1] = shift_sample * 14'sd24;
    assign row_multiple[2] = shift_sample * 14'sd36;
    assign row_multiple[3] = shift_sample * 14'sd45;
    assign row_multiple[4] = shift_sample * 14'sd53;
    assign row_multiple[5] = shift_sample * 14'sd59;
    assign row_multiple[6] = shift_sample * 14'sd63;

    always_comb begin
        for (int u = 0; u < 8; u++) begin
            row_pick[u] = '0;
            for (int x = 0; x < 8; x++) begin
                if (shift_index[2:0] == 3'(x)) begin
                    row_pick[u] = WEIGHT[u][x] < 0 ? -15'(row_multiple[product_index(WEIGHT[u][x])])
                                                   : 15'(row_multiple[product_index(WEIGHT[u][x])]);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_product_valid <= 1'b0;
            for (int u = 0; u < 8; u++) begin
                row_term[u] <= '0;
            end
            row_product_index <= '0;
            row_product_first <= 1'b0;
            row_product_block <= '0;
        end else begin
            row_product_valid <= shift_valid;
            row_product_first <= shift_index[2:0] == 3'd0;
            for (int u = 0; u < 8; u++) begin
                row_term[u] <= row_pick[u];
            end
            row_product_index <= shift_index;
            row_product_block <= shift_block;
        end
    end

    // Row pass sums, started at 64 for the rounding
    logic signed [16:0] row_sum [8];
    logic [2:0]         row_column;
    logic               row_done;
    logic [2:0]         row_done_row;
    logic [1:0]         row_done_block;

    assign row_column = row_product_index[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int u = 0; u < 8; u++) begin
                row_sum[u] <= '0;
            end
            row_done       <= 1'b0;
            row_done_row   <= '0;
            row_done_block <= '0;
        end else begin
            if (row_product_valid) begin
                for (int u = 0; u < 8; u++) begin
                    row_sum[u] <= (row_product_first ? 17'sd64 : row_sum[u]) + 17'(row_term[u]);
                end
            end
            row_done       <= row_product_valid && row_column == 3'd7;
            row_done_row   <= row_product_index[5:3];
            row_done_block <= row_product_block;
        end
    end

    // Transpose store, one clock gate a row so that a row loads at once
    logic [79:0] transpose_row [2][8];
    logic [15:0] transpose_clk;

    for (genvar b = 0; b < 2; b++) begin : g_transpose_bank
        for (genvar y = 0; y < 8; y++) begin : g_row
            clk_gate u_gate (
                .clk         (clk),
                .enable      (row_done && row_done_row == 3'(y) && row_done_block[0] == 1'(b)),
                .test_enable (scan_en),
                .gclk        (transpose_clk[8*b+y])
            );

            logic [79:0] stored;

            always_ff @(posedge transpose_clk[8*b+y] or negedge rst_n) begin
                if (!rst_n) begin
                    stored <= '0;
                end else begin
                    for (int u = 0; u < 8; u++) begin
                        stored[10*u +: 10] <= row_sum[u][16:7];
                    end
                end
            end

            assign transpose_row[b][y] = stored;
        end
    end

    // Read a block column by column once its last row is stored
    logic       column_active;
    logic [5:0] column_count;
    logic [1:0] column_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_active <= 1'b0;
            column_count  <= '0;
            column_block  <= '0;
        end else if (row_done && row_done_row == 3'd7) begin
            column_active <= 1'b1;
            column_count  <= '0;
            column_block  <= row_done_block;
        end else if (column_active) begin
            column_count <= column_count + 6'd1;
            if (column_count == 6'd63) begin
                column_active <= 1'b0;
            end
        end
    end

    logic              read_valid;
    logic signed [9:0] read_value;
    logic [5:0]        read_index;
    logic [1:0]        read_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_value <= '0;
            read_index <= '0;
            read_block <= '0;
        end else begin
            read_valid <= column_active;
            read_value <= transpose_row[column_block[0]][column_count[2:0]][10*column_count[5:3] +: 10];
            read_index <= column_count;
            read_block <= column_block;
        end
    end

    // Column pass products, picked and signed as in the row pass
    logic               column_product_valid;
    logic signed [15:0] column_multiple [7];
    logic signed [16:0] column_term [8];
    logic signed [16:0] column_pick [8];
    logic [5:0]         column_product_index;
    logic               column_product_first;
    logic [1:0]         column_product_block;

    assign column_multiple[0] = read_value * 16'sd12;
    assign column_multiple[1] = read_value * 16'sd24;
    assign column_multiple[2] = read_value * 16'sd36;
    assign column_multiple[3] = read_value * 16'sd45;
    assign column_multiple[4] = read_value * 16'sd53;
    assign column_multiple[5] = read_value * 16'sd59;
    assign column_multiple[6] = read_value * 16'sd63;

    always_comb begin
        for (int v = 0; v < 8; v++) begin
            column_pick[v] = '0;
            for (int y = 0; y < 8; y++) begin
                if (read_index[2:0] == 3'(y)) begin
                    column_pick[v] = WEIGHT[v][y] < 0 ? -17'(column_multiple[product_index(WEIGHT[v][y])])
                                                      : 17'(column_multiple[product_index(WEIGHT[v][y])]);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_product_valid <= 1'b0;
            for (int v = 0; v < 8; v++) begin
                column_term[v] <= '0;
            end
            column_product_index <= '0;
            column_product_first <= 1'b0;
            column_product_block <= '0;
        end else begin
            column_product_valid <= read_valid;
            column_product_first <= read_index[2:0] == 3'd0;
            for (int v = 0; v < 8; v++) begin
                column_term[v] <= column_pick[v];
            end
            column_product_index <= read_index;
            column_product_block <= read_block;
        end
    end

    // Column pass sums. The row results are within +-360, so the sum stays
    // within 18 bits and the clip to 12 bits can never act (|F| <= 1013).
    logic signed [17:0] column_sum [8];
    logic [2:0]         column_row;
    logic               column_done;
    logic [2:0]         column_done_column;
    logic [1:0]         column_done_block;

    assign column_row = column_product_index[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int v = 0; v < 8; v++) begin
                column_sum[v] <= '0;
            end
            column_done        <= 1'b0;
            column_done_column <= '0;
            column_done_block  <= '0;
        end else begin
            if (column_product_valid) begin
                for (int v = 0; v < 8; v++) begin
                    column_sum[v] <= (column_product_first ? 18'sd64 : column_sum[v]) + 18'(column_term[v]);
                end
            end
            column_done        <= column_product_valid && column_row == 3'd7;
            column_done_column <= column_product_index[5:3];
            column_done_block  <= column_product_block;
        end
    end

    // Reorder store, one clock gate a column
    logic [87:0] reorder_column [2][8];
    logic [15:0] reorder_clk;

    for (genvar b = 0; b < 2; b++) begin : g_reorder_bank
        for (genvar u = 0; u < 8; u++) begin : g_column
            clk_gate u_gate (
                .clk         (clk),
                .enable      (column_done && column_done_column == 3'(u) && column_done_block[0] == 1'(b)),
                .test_enable (scan_en),
                .gclk        (reorder_clk[8*b+u])
            );

            logic [87:0] stored;

            always_ff @(posedge reorder_clk[8*b+u] or negedge rst_n) begin
                if (!rst_n) begin
                    stored <= '0;
                end else begin
                    for (int v = 0; v < 8; v++) begin
                        stored[11*v +: 11] <= column_sum[v][17:7];
                    end
                end
            end

            assign reorder_column[b][u] = stored;
        end
    end

    // Activity, sum of |F| without the DC, in pairs then per column
    logic [10:0] magnitude [8];
    logic [11:0] pair_sum [4];
    logic        pair_valid;
    logic        pair_last;
    logic        pair_first;
    logic [1:0]  pair_block;

    always_comb begin
        for (int v = 0; v < 8; v++) begin
            magnitude[v] = column_sum[v][17] ? 11'(-column_sum[v][17:7]) : 11'(column_sum[v][17:7]);
        end
        if (column_done_column == 3'd0) begin
            magnitude[0] = '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 4; p++) begin
                pair_sum[p] <= '0;
            end
            pair_valid <= 1'b0;
            pair_last  <= 1'b0;
            pair_first <= 1'b0;
            pair_block <= '0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                pair_sum[p] <= {1'b0, magnitude[2*p]} + {1'b0, magnitude[2*p+1]};
            end
            pair_valid <= column_done;
            pair_last  <= column_done && column_done_column == 3'd7;
            pair_first <= column_done_column == 3'd0;
            pair_block <= column_done_block;
        end
    end

    logic [15:0] activity;
    logic        activity_done;
    logic [1:0]  activity_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            activity       <= '0;
            activity_done  <= 1'b0;
            activity_block <= '0;
        end else begin
            if (pair_valid) begin
                activity <= (pair_first ? 16'd0 : activity) + 16'(pair_sum[0]) + 16'(pair_sum[1])
                          + 16'(pair_sum[2]) + 16'(pair_sum[3]);
            end
            activity_done  <= pair_last;
            activity_block <= pair_block;
        end
    end

    // Class of the block, kept per reorder bank
    logic [1:0] block_class [2];
    logic [1:0] activity_class;

    always_comb begin
        if (!class_enable || activity < 16'd512) begin
            activity_class = 2'd0;
        end else if (activity < 16'd2048) begin
            activity_class = 2'd1;
        end else if (activity < 16'd8192) begin
            activity_class = 2'd2;
        end else begin
            activity_class = 2'd3;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_class[0] <= '0;
            block_class[1] <= '0;
        end else if (activity_done) begin
            block_class[activity_block[0]] <= activity_class;
        end
    end

    // Read the reorder store in zig-zag order
    logic       order_active;
    logic [5:0] order_position;
    logic [1:0] order_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_active   <= 1'b0;
            order_position <= '0;
            order_block    <= '0;
        end else if (activity_done) begin
            order_active   <= 1'b1;
            order_position <= '0;
            order_block    <= activity_block;
        end else if (order_active) begin
            order_position <= order_position + 6'd1;
            if (order_position == 6'd63) begin
                order_active <= 1'b0;
            end
        end
    end

    // Check that the stages never overrun a bank
    assert property (@(posedge clk) disable iff (!rst_n)
        row_done && row_done_row == 3'd7 |-> !column_active || column_count == 6'd63);
    assert property (@(posedge clk) disable iff (!rst_n)
        activity_done |-> !order_active || order_position == 6'd63);

    logic       fetch_valid;
    logic [5:0] fetch_raster;
    logic [5:0] fetch_position;
    logic [1:0] fetch_block;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid    <= 1'b0;
            fetch_raster   <= '0;
            fetch_position <= '0;
            fetch_block    <= '0;
        end else begin
            fetch_valid    <= order_active;
            fetch_raster   <= zigzag(order_position);
            fetch_position <= order_position;
            fetch_block    <= order_block;
        end
    end

    // Output stage, with the 11-bit result sign-extended
    logic [10:0] fetch_coef;

    assign fetch_coef = reorder_column[fetch_block[0]][fetch_raster[2:0]][11*fetch_raster[5:3] +: 11];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dct_valid         <= 1'b0;
            dct_coef          <= '0;
            dct_class         <= '0;
            dct_position      <= '0;
            dct_block_start   <= 1'b0;
            dct_block_last    <= 1'b0;
            dct_segment_start <= 1'b0;
            dct_segment_last  <= 1'b0;
            dct_tag           <= '0;
        end else begin
            dct_valid         <= fetch_valid;
            dct_coef          <= {fetch_coef[10], fetch_coef};
            dct_class         <= block_class[fetch_block[0]];
            dct_position      <= fetch_position;
            dct_block_start   <= fetch_valid && fetch_position == 6'd0;
            dct_block_last    <= fetch_valid && fetch_position == 6'd63;
            dct_segment_start <= fetch_valid && fetch_position == 6'd0 && block_segment_start[fetch_block];
            dct_segment_last  <= fetch_valid && fetch_position == 6'd63 && block_segment_last[fetch_block];
            dct_tag           <= {block_tag[fetch_block], 4'd0};
        end
    end

endmodule
