// Output bus monitor

`timescale 1ns / 1ps

module out_monitor
    import venc_tb_pkg::*;
(
    input logic       sys_clk,
    input logic       rst_n,
    input logic [7:0] out_data,
    input logic       out_valid
);

    localparam int MAX_BLOCKS = 1024;
    localparam int SET_BYTES = MAX_BLOCKS * BLOCK_BYTES;

    // Expected sync blocks of up to two configurations, indexed by ID0 and ID1
    logic [8:0] expected [2 * SET_BYTES];
    logic [8:0] loading [SET_BYTES];
    int expected_blocks = 0;
    int sets = 0;
    int index_of [65536];

    // Received sync blocks in order of arrival
    int rx_block[$];
    int rx_set[$];
    realtime rx_time[$];
    logic rx_filled[$];

    // Controls from the test
    logic enable = 1'b0;
    logic formatter_held = 1'b0;
    realtime fill_from[$];
    realtime fill_to[$];

    // Blocks of the short field, learned once and then compared with the first sight
    logic learning = 1'b0;
    logic learn_open = 1'b0;
    logic [7:0] learned [256][BLOCK_BYTES];
    logic learned_valid [256];
    int learned_count = 0;
    int learned_hits = 0;
    int learned_filled = 0;
    int seen_id[$];
    realtime seen_start[$];
    realtime seen_end[$];

    int errors = 0;
    int cut_blocks = 0;
    int bytes_seen = 0;
    logic [7:0] bytes [BLOCK_BYTES];
    int count = 0;
    realtime start_ns = 0.0;

    initial begin
        for (int i = 0; i < BLOCK_BYTES; i++)
            bytes[i] = 8'h00;
        for (int i = 0; i < 256; i++)
            learned_valid[i] = 1'b0;
    end

    // Load a set, the second with the same IDs in the same order as the first.
    // Appending adds a case's blocks to the only set, each under an ID of its own.
    task automatic load(input string path, input logic append = 1'b0);
        int total;
        int first;

        for (int i = 0; i < SET_BYTES; i++)
            loading[i] = 9'h100;
        $readmemh(path, loading);
        total = 0;
        while (total < SET_BYTES && !loading[total][8])
            total++;
        if (total == 0 || total % BLOCK_BYTES != 0 || sets == 2) begin
            $display("BENCH FAIL monitor: %s holds %0d bytes, not whole sync blocks", path, total);
            $finish;
        end
        if (append) begin
            first = expected_blocks;
            if (sets != 1 || first * BLOCK_BYTES + total > SET_BYTES) begin
                $display("BENCH FAIL monitor: %s cannot follow %0d sync blocks in %0d sets", path, first, sets);
                $finish;
            end
            for (int i = 0; i < total; i++)
                expected[first * BLOCK_BYTES + i] = loading[i];
            expected_blocks = first + total / BLOCK_BYTES;
            for (int i = first; i < expected_blocks; i++) begin
                if (index_of[key_of(i)] >= 0) begin
                    $display("BENCH FAIL monitor: %s repeats the ID of sync block %0d", path, i);
                    $finish;
                end
                index_of[key_of(i)] = i;
            end
            $display("monitor: %s, %0d sync blocks, %0d segments, from block %0d", path, total / BLOCK_BYTES,
                     total / BLOCK_BYTES / SEGMENT_BLOCKS, first);
            return;
        end
        for (int i = 0; i < SET_BYTES; i++)
            expected[sets * SET_BYTES + i] = loading[i];
        if (sets == 0) begin
            expected_blocks = total / BLOCK_BYTES;
            for (int i = 0; i < 65536; i++)
                index_of[i] = -1;
            for (int i = 0; i < expected_blocks; i++) begin
                if (index_of[key_of(i)] >= 0) begin
                    $display("BENCH FAIL monitor: %s repeats the ID of sync block %0d", path, i);
                    $finish;
                end
                index_of[key_of(i)] = i;
            end
        end else begin
            for (int i = 0; i < expected_blocks; i++)
                if (total != expected_blocks * BLOCK_BYTES || key_of(i, 1) != key_of(i)) begin
                    $display("BENCH FAIL monitor: %s does not follow the IDs of the first set", path);
                    $finish;
                end
        end
        sets++;
        $display("monitor: %s, %0d sync blocks, %0d segments", path, total / BLOCK_BYTES, total / BLOCK_BYTES / SEGMENT_BLOCKS);
    endtask

    // Fields of expected block i
    function automatic logic [7:0] byte_of(int i, int n, int set = 0);
        return expected[set * SET_BYTES + i * BLOCK_BYTES + n][7:0];
    endfunction

    function automatic int key_of(int i, int set = 0);
        return {byte_of(i, 2, set), byte_of(i, 3, set)};
    endfunction

    function automatic int field_of(int i);
        return byte_of(i, 2) >> 7;
    endfunction

    function automatic int band_of(int i);
        return byte_of(i, 2) & 8'h7F;
    endfunction

    function automatic int segment_of(int i);
        return byte_of(i, 3) >> 4;
    endfunction

    function automatic int sync_block_of(int i);
        return (byte_of(i, 3) >> 1) & 7;
    endfunction

    function automatic int step_of(int i, int set = 0);
        return byte_of(i, 4, set) & 8'h1F;
    endfunction

    function automatic string name_of(int i);
        return $sformatf("F%0d band %0d segment %0d sync block %0d", field_of(i), band_of(i), segment_of(i), sync_block_of(i));
    endfunction

    function automatic void complain(string text);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL [%0.3f us] bus: %s", $realtime / 1000.0, text);
    endfunction

    function automatic logic fill_allowed(realtime from_ns, realtime to_ns);
        foreach (fill_from[w])
            if (to_ns >= fill_from[w] && from_ns <= fill_to[w])
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic int first_difference(int index, int set, int length);
        for (int n = 0; n < length; n++)
            if (bytes[n] != byte_of(index, n, set))
                return n;
        return -1;
    endfunction

    function automatic void accept(int index, int set, logic filled);
        rx_block.push_back(index);
        rx_set.push_back(set);
        rx_time.push_back(start_ns);
        rx_filled.push_back(filled);
    endfunction

    // Judge a block of the short field against the learned blocks
    function automatic void finish_learned(realtime end_ns);
        int id;
        int length;
        logic whole;

        id = bytes[3];
        whole = bytes[0] == 8'hB5 && bytes[1] == 8'h4A && bytes[2] == 8'h80 && bytes[3][0] == 1'b0
             && bytes[3][7:4] < 12 && bytes[3][3:1] < SEGMENT_BLOCKS && bytes[4][7:5] == 3'b000;
        if (whole && learned_valid[id]) begin
            for (int n = 0; n < BLOCK_BYTES; n++)
                if (bytes[n] != learned[id][n])
                    whole = 1'b0;
            if (whole) begin
                learned_hits++;
                seen_id.push_back(id);
                seen_start.push_back(start_ns);
                seen_end.push_back(end_ns);
                return;
            end
        end else if (whole && learn_open) begin
            for (int n = 0; n < BLOCK_BYTES; n++)
                learned[id][n] = bytes[n];
            learned_valid[id] = 1'b1;
            learned_count++;
            seen_id.push_back(id);
            seen_start.push_back(start_ns);
            seen_end.push_back(end_ns);
            return;
        end

        // A core reset completes the block in progress with 00
        if (fill_allowed(start_ns, end_ns) && bytes[0] == 8'hB5) begin
            length = BLOCK_BYTES;
            while (length > 0 && bytes[length - 1] == 8'h00)
                length--;
            whole = length < 4 || learned_valid[bytes[3]];
            for (int n = 0; n < length && whole; n++)
                if (n >= 4 && bytes[n] != learned[bytes[3]][n])
                    whole = 1'b0;
            if (whole && (length < 2 || bytes[1] == 8'h4A) && (length < 3 || bytes[2] == 8'h80)) begin
                learned_filled++;
                return;
            end
        end
        complain($sformatf("short-field sync block starting at %0.3f us is neither whole nor a learned block (ID %h %h %h)",
                           start_ns / 1000.0, bytes[2], bytes[3], bytes[4]));
    endfunction

    // Judge one whole sync block against its expected counterparts
    function automatic void finish_block(realtime end_ns);
        int index;
        int length;
        int first_bad;
        int differing;
        int nonzero;

        if (learning) begin
            finish_learned(end_ns);
            return;
        end

        index = index_of[{bytes[2], bytes[3]}];
        if (bytes[0] == 8'hB5 && bytes[1] == 8'h4A && index >= 0)
            for (int set = 0; set < sets; set++)
                if (first_difference(index, set, BLOCK_BYTES) < 0) begin
                    accept(index, set, 1'b0);
                    return;
                end

        // A core reset completes the block in progress with 00
        if (fill_allowed(start_ns, end_ns)) begin
            length = BLOCK_BYTES;
            while (length > 0 && bytes[length - 1] == 8'h00)
                length--;
            if (length >= 1 && bytes[0] == 8'hB5 && (length < 2 || bytes[1] == 8'h4A)) begin
                if (length < 5) begin
                    $display("monitor: [%0.3f us] sync block filled with 00 from byte %0d", $realtime / 1000.0, length);
                    accept(-1, 0, 1'b1);
                    return;
                end
                if (index >= 0)
                    for (int set = 0; set < sets; set++)
                        if (first_difference(index, set, length) < 0) begin
                            $display("monitor: [%0.3f us] %s filled with 00 from byte %0d", $realtime / 1000.0, name_of(index), length);
                            accept(index, set, 1'b1);
                            return;
                        end
            end
        end

        if (bytes[0] != 8'hB5 || bytes[1] != 8'h4A) begin
            complain($sformatf("sync block starting at %0.3f us has sync bytes %h %h", start_ns / 1000.0, bytes[0], bytes[1]));
        end else if (index < 0) begin
            complain($sformatf("sync block starting at %0.3f us has unexpected ID %h %h %h", start_ns / 1000.0, bytes[2], bytes[3], bytes[4]));
        end else begin
            first_bad = first_difference(index, 0, BLOCK_BYTES);
            differing = 0;
            nonzero = 0;
            for (int n = 0; n < BLOCK_BYTES; n++) begin
                if (bytes[n] != byte_of(index, n))
                    differing++;
                if (n >= 5 && bytes[n] != 8'h00)
                    nonzero++;
            end
            complain($sformatf("%s starting at %0.3f us: %0d bytes differ, the first is byte %0d, got %h, expected %h (step got %0d, expected %0d, %0d data bytes not 00)",
                               name_of(index), start_ns / 1000.0, differing, first_bad, bytes[first_bad], byte_of(index, first_bad),
                               bytes[4] & 8'h1F, step_of(index), nonzero));
        end
        accept(-2, 0, 1'b0);
    endfunction

    // Take each byte between the edges, after the clock-to-out delay
    always @(negedge sys_clk) begin
        if (!enable) begin
            count = 0;
        end else if (!rst_n) begin
            if (out_valid)
                complain("out_valid high while rst_n holds the formatter in reset");
            if (count != 0) begin
                cut_blocks++;
                $display("monitor: [%0.3f us] sync block cut after %0d bytes by rst_n", $realtime / 1000.0, count);
            end
            count = 0;
        end else if (out_valid) begin
            if (count == 0) begin
                start_ns = $realtime;
                if (formatter_held)
                    complain("out_valid high while core_reset holds the formatter");
            end
            bytes[count] = out_data;
            count++;
            bytes_seen++;
            if (count == BLOCK_BYTES) begin
                finish_block($realtime);
                count = 0;
            end
        end
    end

    // Wait until the given number of blocks has arrived
    task automatic wait_blocks(input int target, input realtime limit_ns, input string what);
        realtime deadline;

        deadline = $realtime + limit_ns;
        while (rx_block.size() < target && $realtime < deadline)
            #1000;
        if (rx_block.size() < target)
            complain($sformatf("%s: %0d sync blocks after %0.0f us, %0d expected",
                               what, rx_block.size(), limit_ns / 1000.0, target));
    endtask

endmodule
