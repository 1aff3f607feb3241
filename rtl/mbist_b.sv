// Memory BIST, output FIFO port B

module mbist_b (
    input  logic        sys_clk,
    input  logic        rst_n_sys,

    // Run control from u_mbist
    input  logic        run,
    input  logic        go,
    output logic        ready,
    output logic        done,
    output logic        fail,

    // Port B BIST pins and the captured read data
    output logic        bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [7:0]  bist_addr,
    output logic [31:0] bist_din,
    input  logic [31:0] read_data
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_PRE,
        STATE_ENTER,
        STATE_READY,
        STATE_MARCH,
        STATE_DRAIN,
        STATE_EXIT,
        STATE_DONE
    } state_t;

    state_t     state;
    logic [1:0] control_sync;
    logic       run_sync;
    logic       go_sync;
    logic [1:0] wait_count;
    logic       wait_over;

    logic [2:0] element;
    logic       phase;
    logic [7:0] address;
    logic       op_read;
    logic       op_value;
    logic       last_op;
    logic       last_address;
    logic       descending;
    logic [2:0] check_valid;
    logic [2:0] check_value;

    // Synchronize the run and go levels
    sync_2ff #(
        .WIDTH (2)
    ) u_control_sync (
        .clk   (sys_clk),
        .rst_n (rst_n_sys),
        .d     ({go, run}),
        .q     (control_sync)
    );

    assign run_sync = control_sync[0];
    assign go_sync  = control_sync[1];

    // March C-: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
    always_comb begin
        op_read  = 1'b0;
        op_value = 1'b0;
        last_op  = 1'b1;
        case (element)
            3'd0: begin
                op_value = 1'b0;
            end
            3'd1, 3'd3: begin
                op_read  = !phase;
                op_value = phase;
                last_op  = phase;
            end
            3'd2, 3'd4: begin
                op_read  = !phase;
                op_value = !phase;
                last_op  = phase;
            end
            default: begin
                op_read  = 1'b1;
                op_value = 1'b0;
            end
        endcase
    end

    assign descending   = (element == 3'd3) || (element == 3'd4);
    assign last_address = descending ? (address == 8'd0) : (address == 8'hFF);
    assign wait_over    = wait_count == 2'd1;

    // Sequence; MEN stays low for two cycles on each side of a BIST_EN edge.
    // A run that u_mbist stops early (run falls before done) leaves through
    // the drain and exit states, so that the edge keeps the same margins.
    always_ff @(posedge sys_clk or negedge rst_n_sys) begin
        if (!rst_n_sys) begin
            state      <= STATE_IDLE;
            wait_count <= '0;
            element    <= '0;
            phase      <= 1'b0;
            address    <= '0;
            bist_en    <= 1'b0;
            ready      <= 1'b0;
            done       <= 1'b0;
        end else begin
            if (wait_count != 2'd0) begin
                wait_count <= wait_count - 2'd1;
            end
            if (!run_sync && (state == STATE_PRE)) begin
                state <= STATE_IDLE;
            end else if (!run_sync && ((state == STATE_ENTER) || (state == STATE_READY)
                                       || (state == STATE_MARCH))) begin
                state      <= STATE_DRAIN;
                wait_count <= 2'd3;
            end else begin
                case (state)
                    STATE_IDLE: begin
                        if (run_sync) begin
                            state      <= STATE_PRE;
                            wait_count <= 2'd2;
                        end
                    end
                    STATE_PRE: begin
                        if (wait_over) begin
                            state      <= STATE_ENTER;
                            bist_en    <= 1'b1;
                            wait_count <= 2'd2;
                        end
                    end
                    STATE_ENTER: begin
                        if (wait_over) begin
                            state <= STATE_READY;
                            ready <= 1'b1;
                        end
                    end
                    STATE_READY: begin
                        if (go_sync) begin
                            state   <= STATE_MARCH;
                            element <= '0;
                            phase   <= 1'b0;
                            address <= '0;
                        end
                    end
                    STATE_MARCH: begin
                        if (!last_op) begin
                            phase <= 1'b1;
                        end else begin
                            phase <= 1'b0;
                            if (!last_address) begin
                                address <= descending ? address - 8'd1 : address + 8'd1;
                            end else if (element == 3'd5) begin
                                state      <= STATE_DRAIN;
                                wait_count <= 2'd3;
                            end else begin
                                element <= element + 3'd1;
                                address <= ((element == 3'd2) || (element == 3'd3)) ? 8'hFF : 8'h00;
                            end
                        end
                    end
                    STATE_DRAIN: begin
                        if (wait_over) begin
                            state      <= STATE_EXIT;
                            bist_en    <= 1'b0;
                            wait_count <= 2'd2;
                        end
                    end
                    STATE_EXIT: begin
                        if (wait_over) begin
                            state <= STATE_DONE;
                            done  <= 1'b1;
                        end
                    end
                    default: begin
                        if (!run_sync) begin
                            state <= STATE_IDLE;
                            ready <= 1'b0;
                            done  <= 1'b0;
                        end
                    end
                endcase
            end
        end
    end

    // Registered port operations
    always_ff @(posedge sys_clk or negedge rst_n_sys) begin
        if (!rst_n_sys) begin
            bist_men  <= 1'b0;
            bist_wen  <= 1'b0;
            bist_ren  <= 1'b0;
            bist_addr <= '0;
            bist_din  <= '0;
        end else begin
            bist_men  <= state == STATE_MARCH;
            bist_wen  <= (state == STATE_MARCH) && !op_read;
            bist_ren  <= (state == STATE_MARCH) && op_read;
            bist_addr <= address;
            bist_din  <= {32{op_value}};
        end
    end

    // Compare reads three cycles later, at the capture register
    always_ff @(posedge sys_clk or negedge rst_n_sys) begin
        if (!rst_n_sys) begin
            check_valid <= '0;
            check_value <= '0;
            fail        <= 1'b0;
        end else begin
            check_valid <= {check_valid[1:0], (state == STATE_MARCH) && op_read};
            check_value <= {check_value[1:0], op_value};
            if ((state == STATE_IDLE) && run_sync) begin
                fail <= 1'b0;
            end else if (check_valid[2] && (read_data != {32{check_value[2]}})) begin
                fail <= 1'b1;
            end
        end
    end

endmodule
