// Block former

module block_former (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        band_valid,
    input  logic [3:0]  band_lines,
    input  logic [6:0]  band_number,
    input  logic        band_field,
    output logic        band_release,
    output logic        rd_en,
    output logic [2:0]  rd_fifth,
    output logic [8:0]  rd_addr,
    input  logic [63:0] rd_data,
    output logic        bf_valid,
    output logic [7:0]  bf_sample,
    output logic        bf_block_start,
    output logic        bf_block_last,
    output logic        bf_segment_start,
    output logic        bf_segment_last,
    output logic [15:0] bf_tag
);

    localparam logic [10:0] LAST_SLOT    = 11'd1649;
    localparam logic [10:0] READ_SLOTS   = 11'd1600;
    localparam logic [10:0] RELEASE_SLOT = 11'd1597;
    localparam logic [10:0] FIRST_OUT    = 11'd9;
    localparam logic [10:0] LAST_OUT     = 11'd1608;

    logic        running;
    logic [10:0] slot;
    logic [3:0]  segment;
    logic [2:0]  last_line;
    logic        segment_end;
    logic        next_segment;
    logic        next_band;
    logic        issue;

    logic [2:0]  row;
    logic [2:0]  block;
    logic [2:0]  fifth;
    logic [3:0]  local_macroblock;
    logic [3:0]  next_local;
    logic [5:0]  unit;
    logic [2:0]  line;

    logic        out_active;
    logic [10:0] sample;
    logic [2:0]  column;

    // Pace segments 1,650 cycles apart
    assign segment_end  = running && slot == LAST_SLOT;
    assign next_segment = segment_end && segment != 4'd11;
    assign next_band    = (!running || (segment_end && segment == 4'd11)) && band_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= 1'b0;
            slot      <= '0;
            segment   <= '0;
            last_line <= '0;
            bf_tag    <= '0;
        end else if (next_band) begin
            running   <= 1'b1;
            slot      <= '0;
            segment   <= '0;
            last_line <= 3'(band_lines - 4'd1);
            bf_tag    <= {band_field, band_number, 4'd0, 4'd0};
        end else if (next_segment) begin
            slot          <= '0;
            segment       <= segment + 4'd1;
            bf_tag[7:4]   <= segment + 4'd1;
        end else if (segment_end) begin
            running <= 1'b0;
        end else if (running) begin
            slot <= slot + 11'd1;
        end
    end

    // Release the band after its last read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_release <= 1'b0;
        end else begin
            band_release <= running && segment == 4'd11 && slot == RELEASE_SLOT;
        end
    end

    // Walk rows, blocks and fifths. Fifth i gives local macroblock
    // (s + 5i) mod 12.
    assign issue      = running && slot[2:0] == 3'd0 && slot < READ_SLOTS;
    assign next_local = local_macroblock >= 4'd7 ? local_macroblock - 4'd7 : local_macroblock + 4'd5;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row              <= '0;
            block            <= '0;
            fifth            <= '0;
            local_macroblock <= '0;
        end else if (next_band) begin
            row              <= '0;
            block            <= '0;
            fifth            <= '0;
            local_macroblock <= '0;
        end else if (next_segment) begin
            row              <= '0;
            block            <= '0;
            fifth            <= '0;
            local_macroblock <= segment + 4'd1;
        end else if (issue) begin
            row <= row + 3'd1;
            if (row == 3'd7) begin
                if (block == 3'd4) begin
                    block            <= '0;
                    fifth            <= fifth + 3'd1;
                    local_macroblock <= next_local;
                end else begin
                    block <= block + 3'd1;
                end
            end
        end
    end

    // Read a row, repeating the last line of a short band
    assign unit = {local_macroblock, 2'b00} + {2'b00, local_macroblock} + {3'b000, block};
    assign line = row > last_line ? last_line : row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en    <= 1'b0;
            rd_fifth <= '0;
            rd_addr  <= '0;
        end else begin
            rd_en    <= issue;
            rd_fifth <= fifth;
            rd_addr  <= {unit, line};
        end
    end

    // Send a sample a cycle from the held row
    assign out_active = running && slot >= FIRST_OUT && slot <= LAST_OUT;
    assign sample     = slot - FIRST_OUT;
    assign column     = sample[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bf_valid         <= 1'b0;
            bf_sample        <= '0;
            bf_block_start   <= 1'b0;
            bf_block_last    <= 1'b0;
            bf_segment_start <= 1'b0;
            bf_segment_last  <= 1'b0;
        end else begin
            bf_valid         <= out_active;
            bf_sample        <= rd_data[8 * column +: 8];
            bf_block_start   <= out_active && sample[5:0] == 6'd0;
            bf_block_last    <= out_active && sample[5:0] == 6'd63;
            bf_segment_start <= out_active && sample == 11'd0;
            bf_segment_last  <= out_active && sample == 11'd1599;
        end
    end

endmodule
