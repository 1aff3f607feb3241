// Memory BIST, core clock part

module mbist (
    input  logic             core_clk,
    input  logic             rst_n_bist,

    // Start and its conditions, all from the system domain
    input  logic             bist_start,
    input  logic             core_reset,
    input  logic             fmt_idle,

    // Band store and coefficient buffer macros
    output logic             bist_en,
    output logic             bist_men,
    output logic             bist_wen,
    output logic             bist_ren,
    output logic [8:0]       bist_addr,
    output logic [63:0]      bist_din,
    output logic             band_expect,
    input  logic [9:0]       band_error,
    input  logic [63:0]      cb0_data,
    input  logic [63:0]      cb1_data,

    // Output FIFO port A
    output logic             fifo_bist_men,
    output logic             fifo_bist_wen,
    output logic             fifo_bist_ren,
    output logic [7:0]       fifo_bist_addr,
    output logic [31:0]      fifo_bist_din,
    input  logic [31:0]      fifo_data,

    // Port B sequencer
    output logic             run_b,
    output logic             go_b,
    input  logic             ready_b,
    input  logic             done_b,
    input  logic             fail_b,

    // Ring node, R[95:80]
    input  logic             sys_clk,
    input  logic             rst_n_sys,
    input  logic             ring_en,
    input  logic             ring_shift_in,
    output logic             ring_shift_out
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_PRE,
        STATE_ENTER,
        STATE_MARCH,
        STATE_DRAIN,
        STATE_PORT_B,
        STATE_EXIT,
        STATE_ABORT
    } state_t;

    state_t      state;
    logic [4:0]  status_sync;
    logic        start_sync;
    logic        start_last;
    logic        start_request;
    logic        start_seen;
    logic        allowed;
    logic [1:0]  wait_count;
    logic        wait_over;

    logic [2:0]  element;
    logic        phase;
    logic [8:0]  address;
    logic        op_read;
    logic        op_value;
    logic        last_op;
    logic        last_address;
    logic        descending;
    logic [2:0]  check_valid;
    logic [2:0]  check_fifo;
    logic [2:0]  check_value;
    logic [11:0] macro_error;
    logic        fifo_error;

    logic [12:0] fail;
    logic        done;
    logic        refused;
    logic [1:0]  result_sync;
    logic        done_sys;
    logic        refused_sys;
    logic [15:0] node_capture;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] node_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // Synchronize the start toggle, the core reset, the formatter idle and
    // the port B handshake
    sync_2ff #(
        .WIDTH (5)
    ) u_status_sync (
        .clk   (core_clk),
        .rst_n (rst_n_bist),
        .d     ({done_b, ready_b, fmt_idle, core_reset, bist_start}),
        .q     (status_sync)
    );

    assign start_sync    = status_sync[0];
    assign allowed       = status_sync[1] && status_sync[2];
    assign start_request = start_sync != start_last;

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
    assign last_address = descending ? (address == 9'd0) : (address == 9'h1FF);
    assign wait_over    = wait_count == 2'd1;

    // Sequence; MEN stays low for two cycles on each side of a BIST_EN edge.
    // A start while a run is in progress is ignored. The start is judged one
    // cycle after its toggle arrives, so that a core_reset written in the
    // same frame has passed its own synchronizer. A release of core_reset
    // before the end cuts the run short: MEN falls, BIST_EN falls two cycles
    // later, port B is stopped, and done stays 0.
    always_ff @(posedge core_clk or negedge rst_n_bist) begin
        if (!rst_n_bist) begin
            state      <= STATE_IDLE;
            start_last <= 1'b0;
            start_seen <= 1'b0;
            wait_count <= '0;
            element    <= '0;
            phase      <= 1'b0;
            address    <= '0;
            bist_en    <= 1'b0;
            run_b      <= 1'b0;
            go_b       <= 1'b0;
            done       <= 1'b0;
            refused    <= 1'b0;
        end else begin
            start_last <= start_sync;
            start_seen <= start_request;
            if (wait_count != 2'd0) begin
                wait_count <= wait_count - 2'd1;
            end
            if (!status_sync[1] && (state == STATE_PRE)) begin
                state <= STATE_IDLE;
            end else if (!status_sync[1] && (state != STATE_IDLE) && (state != STATE_EXIT)
                         && (state != STATE_ABORT)) begin
                state      <= STATE_ABORT;
                wait_count <= 2'd3;
            end else begin
                case (state)
                    STATE_IDLE: begin
                        if (start_seen && allowed) begin
                            state      <= STATE_PRE;
                            done       <= 1'b0;
                            wait_count <= 2'd2;
                        end else if (start_seen) begin
                            refused <= 1'b1;
                        end
                    end
                    STATE_PRE: begin
                        if (wait_over) begin
                            state      <= STATE_ENTER;
                            bist_en    <= 1'b1;
                            run_b      <= 1'b1;
                            wait_count <= 2'd2;
                        end
                    end
                    STATE_ENTER: begin
                        if ((wait_count == 2'd0) && status_sync[3]) begin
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
                                address <= descending ? address - 9'd1 : address + 9'd1;
                            end else if (element == 3'd5) begin
                                state      <= STATE_DRAIN;
                                wait_count <= 2'd3;
                            end else begin
                                element <= element + 3'd1;
                                address <= ((element == 3'd2) || (element == 3'd3)) ? 9'h1FF : 9'h000;
                            end
                        end
                    end
                    STATE_DRAIN: begin
                        if (wait_over) begin
                            state <= STATE_PORT_B;
                            go_b  <= 1'b1;
                        end
                    end
                    STATE_PORT_B: begin
                        if (status_sync[4]) begin
                            state      <= STATE_EXIT;
                            bist_en    <= 1'b0;
                            wait_count <= 2'd2;
                        end
                    end
                    STATE_EXIT: begin
                        if (wait_over) begin
                            state <= STATE_IDLE;
                            run_b <= 1'b0;
                            go_b  <= 1'b0;
                            done  <= 1'b1;
                        end
                    end
                    default: begin  // STATE_ABORT
                        if (wait_over && bist_en) begin
                            bist_en    <= 1'b0;
                            run_b      <= 1'b0;
                            go_b       <= 1'b0;
                            wait_count <= 2'd2;
                        end else if (wait_over) begin
                            state <= STATE_IDLE;
                        end
                    end
                endcase
            end
        end
    end

    // Registered macro operations; the FIFO takes the lower 256 addresses
    always_ff @(posedge core_clk or negedge rst_n_bist) begin
        if (!rst_n_bist) begin
            bist_men       <= 1'b0;
            bist_wen       <= 1'b0;
            bist_ren       <= 1'b0;
            bist_addr      <= '0;
            bist_din       <= '0;
            fifo_bist_men  <= 1'b0;
            fifo_bist_wen  <= 1'b0;
            fifo_bist_ren  <= 1'b0;
            fifo_bist_addr <= '0;
            fifo_bist_din  <= '0;
        end else begin
            bist_men       <= state == STATE_MARCH;
            bist_wen       <= (state == STATE_MARCH) && !op_read;
            bist_ren       <= (state == STATE_MARCH) && op_read;
            bist_addr      <= address;
            bist_din       <= {64{op_value}};
            fifo_bist_men  <= (state == STATE_MARCH) && !address[8];
            fifo_bist_wen  <= (state == STATE_MARCH) && !address[8] && !op_read;
            fifo_bist_ren  <= (state == STATE_MARCH) && !address[8] && op_read;
            fifo_bist_addr <= address[7:0];
            fifo_bist_din  <= {32{op_value}};
        end
    end

    // Compare reads three cycles later, at the capture registers. The band
    // store compares its own ten.
    assign band_expect     = check_value[2];
    assign macro_error[9:0] = band_error;

    assign macro_error[10] = cb0_data != {64{check_value[2]}};
    assign macro_error[11] = cb1_data != {64{check_value[2]}};
    assign fifo_error      = fifo_data != {32{check_value[2]}};

    always_ff @(posedge core_clk or negedge rst_n_bist) begin
        if (!rst_n_bist) begin
            check_valid <= '0;
            check_fifo  <= '0;
            check_value <= '0;
            fail        <= '0;
        end else begin
            check_valid <= {check_valid[1:0], (state == STATE_MARCH) && op_read};
            check_fifo  <= {check_fifo[1:0], (state == STATE_MARCH) && op_read && !address[8]};
            check_value <= {check_value[1:0], op_value};
            if ((state == STATE_IDLE) && start_seen && allowed) begin
                fail <= '0;
            end else begin
                if (check_valid[2]) begin
                    fail[11:0] <= fail[11:0] | macro_error;
                end
                if (check_fifo[2]) begin
                    fail[12] <= fail[12] | fifo_error;
                end
            end
        end
    end

    // Ring node; fail bits cross only while the synchronized done is high
    sync_2ff #(
        .WIDTH (2)
    ) u_result_sync (
        .clk   (sys_clk),
        .rst_n (rst_n_sys),
        .d     ({refused, done}),
        .q     (result_sync)
    );

    assign done_sys     = result_sync[0];
    assign refused_sys  = result_sync[1];
    assign node_capture = {refused_sys, done_sys, fail_b && done_sys, fail & {13{done_sys}}};

    ring_node #(
        .WIDTH (16)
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
