// Band store

module band_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             rst_n_bist,
    input  logic             scan_en,
    input  logic             vid_reset_core,
    input  logic             pf_valid,
    input  logic [63:0]      pf_word,
    input  logic [2:0]       pf_block,
    input  logic [5:0]       pf_macroblock,
    input  logic             pf_line,
    input  logic             pf_first,
    input  logic             pf_field,
    input  logic             pf_end,
    output logic             band_valid,
    output logic [3:0]       band_lines,
    output logic [6:0]       band_number,
    output logic             band_field,
    input  logic             band_release,
    input  logic             rd_en,
    input  logic [2:0]       rd_fifth,
    input  logic [8:0]       rd_addr,
    output logic [63:0]      rd_data,
    input  logic             bist_en,
    input  logic             bist_men,
    input  logic             bist_wen,
    input  logic             bist_ren,
    input  logic [8:0]       bist_addr,
    input  logic [63:0]      bist_din,
    input  logic             bist_expect,
    output logic [9:0]       bist_error,
    input  logic             sys_clk,
    input  logic             rst_n_sys,
    input  logic             ring_en,
    input  logic             ring_shift_in,
    output logic             ring_shift_out,
    // verilator lint_off UNUSEDSIGNAL
    input  logic             ring_write
    // verilator lint_on UNUSEDSIGNAL
);

    logic             writing;
    logic [3:0]       line_count;
    logic [8:0]       word_count;
    logic [6:0]       number;
    logic             field;
    logic             write_band;
    logic             dropping;
    logic             read_band;
    logic [1:0]       full;
    logic [3:0]       lines_of [2];
    logic [6:0]       number_of [2];
    logic             field_of [2];
    logic             band_drop;

    logic             start_field;
    logic             new_line;
    logic             band_start;
    logic             word_in;
    logic             last_word;
    logic             end_band;
    logic             complete;
    logic             next_band;
    logic             start_drop;
    logic             write_now;

    logic [2:0]       write_fifth;
    logic [3:0]       write_local;
    logic [5:0]       write_unit;
    logic [2:0]       write_line;
    logic [8:0]       write_address;

    logic [9:0]       write_select;
    logic [9:0]       read_select;
    logic [8:0]       address [10];
    logic [9:0]       macro_men;
    logic [9:0]       macro_wen;
    logic [9:0]       macro_ren;
    logic [63:0]      write_data;
    logic             write_clk;

    logic             request_valid [5];
    logic             request_band [5];
    logic [2:0]       request_fifth [5];
    logic [8:0]       request_addr [5];
    logic [9:0]       read1_pick;
    logic [9:0]       read2_pick;
    logic [63:0]      dout [10];
    logic [9:0][63:0] captured;
    logic [63:0]      stage [5];
    logic [4:0]       stage_valid;
    logic [4:0]       stage_load;
    logic [4:0]       stage_clk;

    logic             drop_sys;

    // Decode writer events
    assign start_field = pf_line && pf_first;
    assign new_line    = pf_line && !pf_first && writing;
    assign band_start  = start_field || (new_line && (line_count == 4'd0 || line_count == 4'd8));
    assign word_in     = pf_valid && writing && line_count != 4'd0 && word_count != 9'd300;
    assign last_word   = word_in && line_count == 4'd8 && word_count == 9'd299;
    assign end_band    = last_word
                      || (new_line && line_count == 4'd8)
                      || (pf_end && writing && line_count != 4'd0);
    assign complete    = end_band && !dropping && !vid_reset_core;
    assign next_band   = complete ? !write_band : write_band;
    assign start_drop  = band_start && full[next_band];
    assign write_now   = word_in && !dropping && !vid_reset_core;

    // Follow lines and bands of the field
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing    <= 1'b0;
            line_count <= '0;
            word_count <= '0;
            number     <= '0;
            field      <= 1'b0;
            dropping   <= 1'b0;
        end else if (vid_reset_core) begin
            writing    <= 1'b0;
            line_count <= '0;
        end else if (start_field) begin
            writing    <= 1'b1;
            line_count <= 4'd1;
            word_count <= '0;
            number     <= '0;
            field      <= pf_field;
            dropping   <= start_drop;
        end else if (new_line) begin
            word_count <= '0;
            if (line_count == 4'd8) begin
                line_count <= 4'd1;
                number     <= number + 7'd1;
            end else begin
                line_count <= line_count + 4'd1;
            end
            if (band_start) begin
                dropping <= start_drop;
            end
        end else if (word_in) begin
            word_count <= word_count + 9'd1;
            if (last_word) begin
                line_count <= '0;
                number     <= number + 7'd1;
            end
        end else if (pf_end) begin
            writing    <= 1'b0;
            line_count <= '0;
        end
    end

    // Hand complete bands to the block former
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_band   <= 1'b0;
            read_band    <= 1'b0;
            full         <= '0;
            lines_of[0]  <= '0;
            lines_of[1]  <= '0;
            number_of[0] <= '0;
            number_of[1] <= '0;
            field_of[0]  <= 1'b0;
            field_of[1]  <= 1'b0;
            band_drop    <= 1'b0;
        end else begin
            if (complete) begin
                write_band            <= !write_band;
                full[write_band]      <= 1'b1;
                lines_of[write_band]  <= line_count;
                number_of[write_band] <= number;
                field_of[write_band]  <= field;
            end
            if (band_release) begin
                read_band       <= !read_band;
                full[read_band] <= 1'b0;
            end
            if (start_drop && !vid_reset_core) begin
                band_drop <= 1'b1;
            end
        end
    end

    assign band_valid  = full[read_band];
    assign band_lines  = lines_of[read_band];
    assign band_number = number_of[read_band];
    assign band_field  = field_of[read_band];

    // Find the fifth and the address 40m + 8b + y
    always_comb begin
        if (pf_macroblock >= 6'd48) begin
            write_fifth = 3'd4;
            write_local = 4'(pf_macroblock - 6'd48);
        end else if (pf_macroblock >= 6'd36) begin
            write_fifth = 3'd3;
            write_local = 4'(pf_macroblock - 6'd36);
        end else if (pf_macroblock >= 6'd24) begin
            write_fifth = 3'd2;
            write_local = 4'(pf_macroblock - 6'd24);
        end else if (pf_macroblock >= 6'd12) begin
            write_fifth = 3'd1;
            write_local = 4'(pf_macroblock - 6'd12);
        end else begin
            write_fifth = 3'd0;
            write_local = 4'(pf_macroblock);
        end
    end

    assign write_unit    = {write_local, 2'b00} + {2'b00, write_local} + {3'b000, pf_block};
    assign write_line    = 3'(line_count - 4'd1);
    assign write_address = {write_unit, write_line};

    // Delay each read by its row's number of cycles. A read of row r
    // reaches its macro r cycles late and passes 4 - r chain stages, so every
    // read returns after the same latency while the read data cross each row
    // of macros as one 64-bit word.
    assign request_valid[0] = rd_en;
    assign request_band[0]  = read_band;
    assign request_fifth[0] = rd_fifth;
    assign request_addr[0]  = rd_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int row = 1; row < 5; row++) begin
                request_valid[row] <= 1'b0;
                request_band[row]  <= 1'b0;
                request_fifth[row] <= '0;
                request_addr[row]  <= '0;
            end
        end else begin
            for (int row = 1; row < 5; row++) begin
                request_valid[row] <= request_valid[row - 1];
                request_band[row]  <= request_band[row - 1];
                request_fifth[row] <= request_fifth[row - 1];
                request_addr[row]  <= request_addr[row - 1];
            end
        end
    end

    // Decode the macro of each access
    always_comb begin
        for (int k = 0; k < 10; k++) begin
            write_select[k] = write_now && write_band == (k >= 5) && write_fifth == 3'(k % 5);
            read_select[k]  = request_valid[k % 5] && request_band[k % 5] == (k >= 5) && request_fifth[k % 5] == 3'(k % 5);
        end
    end

    // Register macro inputs next to the macros
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 10; k++) begin
                address[k] <= '0;
            end
            macro_men <= '0;
            macro_wen <= '0;
            macro_ren <= '0;
        end else begin
            for (int k = 0; k < 10; k++) begin
                address[k] <= write_select[k] ? write_address : request_addr[k % 5];
            end
            macro_men <= write_select | read_select;
            macro_wen <= write_select;
            macro_ren <= read_select;
        end
    end

    // Gate the write data register
    clk_gate u_write_gate (
        .clk         (clk),
        .enable      (write_now),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= '0;
        end else begin
            write_data <= pf_word;
        end
    end

    // Connect band A macros
    sram_1p_512x64 bs_a0 (
        .clk       (clk),
        .men       (macro_men[0]),
        .wen       (macro_wen[0]),
        .ren       (macro_ren[0]),
        .addr      (address[0]),
        .din       (write_data),
        .dout      (dout[0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_1p_512x64 bs_a1 (
        .clk       (clk),
        .men       (macro_men[1]),
        .wen       (macro_wen[1]),
        .ren       (macro_ren[1]),
        .addr      (address[1]),
        .din       (write_data),
        .dout      (dout[1]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_1p_512x64 bs_a2 (
        .clk       (clk),
        .men       (macro_men[2]),
        .wen       (macro_wen[2]),
        .ren       (macro_ren[2]),
        .addr      (address[2]),
        .din       (write_data),
        .dout      (dout[2]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_1p_512x64 bs_a3 (
        .clk       (clk),
        .men       (macro_men[3]),
        .wen       (macro_wen[3]),
        .ren       (macro_ren[3]),
        .addr      (address[3]),
        .din       (write_data),
        .dout      (dout[3]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_1p_512x64 bs_a4 (
        .clk       (clk),
        .men       (macro_men[4]),
        .wen       (macro_wen[4]),
        .ren       (macro_ren[4]),
        .addr      (address[4]),
        .din       (write_data),
        .dout      (dout[4]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // Connect band B macros
    sram_1p_512x64 bs_b0 (
        .clk       (clk),
        .men       (macro_men[5]),
        .wen       (macro_wen[5]),
        .ren       (macro_ren[5]),
        .addr      (address[5]),
        .din       (write_data),
        .dout      (dout[5]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_1p_512x64 bs_b1 (
        .clk       (clk),
        .men       (macro_men[6]),
        .wen       (macro_wen[6]),
        .ren       (macro_ren[6]),
        .addr      (address[6]),
        .din       (write_data),
        .dout      (dout[6]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_1p_512x64 bs_b2 (
        .clk       (clk),
        .men       (macro_men[7]),
        .wen       (macro_wen[7]),
        .ren       (macro_ren[7]),
        .addr      (address[7]),
        .din       (write_data),
        .dout      (dout[7]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_1p_512x64 bs_b3 (
        .clk       (clk),
        .men       (macro_men[8]),
        .wen       (macro_wen[8]),
        .ren       (macro_ren[8]),
        .addr      (address[8]),
        .din       (write_data),
        .dout      (dout[8]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_1p_512x64 bs_b4 (
        .clk       (clk),
        .men       (macro_men[9]),
        .wen       (macro_wen[9]),
        .ren       (macro_ren[9]),
        .addr      (address[9]),
        .din       (write_data),
        .dout      (dout[9]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // Capture DOUT with nothing in between. These registers also return
    // the BIST reads, which run while the core is held in reset, so they
    // take the BIST reset.
    always_ff @(posedge clk or negedge rst_n_bist) begin
        if (!rst_n_bist) begin
            captured <= '0;
        end else begin
            for (int k = 0; k < 10; k++) begin
                captured[k] <= dout[k];
            end
        end
    end

    // Compare BIST reads at the capture registers, so that one fail bit a
    // macro leaves the channel instead of 64 data bits
    for (genvar k = 0; k < 10; k++) begin : g_bist_compare
        assign bist_error[k] = captured[k] != {64{bist_expect}};
    end

    // Follow each macro read to its capture register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read1_pick <= '0;
            read2_pick <= '0;
        end else begin
            read1_pick <= macro_ren;
            read2_pick <= read1_pick;
        end
    end

    // Pass the word up the chain, row 0 first. Stage r takes row r's
    // captured word or the word of stage r - 1, and holds it otherwise.
    for (genvar row = 0; row < 5; row++) begin : g_stage
        logic        picked;
        logic [63:0] next_word;

        assign picked = read2_pick[row] || read2_pick[row + 5];

        if (row == 0) begin : g_first
            assign stage_load[row] = picked;
            assign next_word       = read2_pick[row + 5] ? captured[row + 5] : captured[row];
        end else begin : g_next
            assign stage_load[row] = picked || stage_valid[row - 1];
            assign next_word       = read2_pick[row + 5] ? captured[row + 5]
                                   : read2_pick[row]     ? captured[row]
                                   : stage[row - 1];
        end

        clk_gate u_gate (
            .clk         (clk),
            .enable      (stage_load[row]),
            .test_enable (scan_en),
            .gclk        (stage_clk[row])
        );

        always_ff @(posedge stage_clk[row] or negedge rst_n) begin
            if (!rst_n) begin
                stage[row] <= '0;
            end else begin
                stage[row] <= next_word;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= stage_load;
        end
    end

    assign rd_data = stage[4];

    // Bring band_drop into ring node
    sync_2ff #(
        .WIDTH (1)
    ) u_drop_sync (
        .clk   (sys_clk),
        .rst_n (rst_n_sys),
        .d     (band_drop),
        .q     (drop_sys)
    );

    ring_node #(
        .WIDTH (8)
    ) u_node (
        .clk        (sys_clk),
        .rst_n      (rst_n_sys),
        .ring_en    (ring_en),
        .shift_in   (ring_shift_in),
        .shift_out  (ring_shift_out),
        .capture    ({7'b0000000, drop_sys}),
        .capture_en (1'b1),
        // verilator lint_off PINCONNECTEMPTY
        .data       ()
        // verilator lint_on PINCONNECTEMPTY
    );

endmodule
