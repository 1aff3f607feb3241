// Video word source

`timescale 1ns / 1ps

module video_source
    import venc_tb_pkg::*;
(
    input  logic        vid_clk,
    output logic [19:0] vid_data
);

    localparam int MAX_WORDS = 1 << 18;
    localparam int MAX_FIELDS = 8;
    localparam logic [19:0] IDLE_WORD = {10'h040, 10'h200};

    logic [20:0] words [MAX_WORDS];
    int lines = 0;

    // Fields found from the SAV codes
    int field_count = 0;
    int field_first [MAX_FIELDS];
    int field_active [MAX_FIELDS];
    logic field_bit [MAX_FIELDS];

    // Playback state
    int playlist[$];
    int line = -1;
    int position = 0;
    int last_line = -1;
    int countdown = 0;
    realtime line_start_ns = 0.0;

    initial begin
        vid_data = IDLE_WORD;
        for (int i = 0; i < MAX_FIELDS; i++) begin
            field_first[i] = 0;
            field_active[i] = 0;
            field_bit[i] = 1'b0;
        end
    end

    // Load a case, or add its lines after those already held
    task automatic load(input string path, input logic append = 1'b0);
        int first;
        int count;

        first = append ? lines * LINE_WORDS : 0;
        for (int i = first; i < MAX_WORDS; i++)
            words[i] = 21'h100000;
        $readmemh(path, words, first);
        count = 0;
        while (first + count < MAX_WORDS && !words[first + count][20])
            count++;
        if (count == 0 || count % LINE_WORDS != 0) begin
            $display("BENCH FAIL video: %s holds %0d words, not whole lines", path, count);
            $finish;
        end
        lines = (first + count) / LINE_WORDS;
        find_fields();
        $display("video: %s, %0d lines, %0d fields", path, lines, field_count);
        for (int i = 0; i < field_count; i++)
            $display("video: field %0d (F=%0d) first active line %0d, %0d active lines",
                     i, field_bit[i], field_first[i], field_active[i]);
    endtask

    // Map the fields of a clean stream from its SAV codes
    function automatic void find_fields();
        logic previous_v;
        logic previous_f;
        logic [9:0] xyz;

        previous_v = 1'b1;
        previous_f = 1'b0;
        field_count = 0;
        for (int n = 0; n < lines; n++) begin
            xyz = words[n * LINE_WORDS + SAV_OFFSET + 3][19:10];
            if (words[n * LINE_WORDS + SAV_OFFSET][19:10] != 10'h3FF || xyz[9] != 1'b1 || xyz[6] != 1'b0)
                continue;
            if (!xyz[7]) begin
                if ((previous_v || previous_f != xyz[8]) && field_count < MAX_FIELDS) begin
                    field_first[field_count] = n;
                    field_active[field_count] = 0;
                    field_bit[field_count] = xyz[8];
                    field_count++;
                end
                if (field_count > 0)
                    field_active[field_count - 1]++;
            end
            previous_v = xyz[7];
            previous_f = xyz[8];
        end
    endfunction

    // Append lines after those already queued
    task automatic play(input int first, input int count);
        for (int n = first; n < first + count && n < lines; n++)
            playlist.push_back(n);
    endtask

    // Replace the queue from the next line boundary on
    task automatic jump(input int first, input int count);
        playlist.delete();
        play(first, count);
    endtask

    // Go idle now, then start a line with its first word taken on the edges-th edge
    task automatic restart(input int edges, input int first, input int count);
        playlist.delete();
        line = -1;
        position = 0;
        last_line = -1;
        countdown = edges;
        play(first, count);
    endtask

    // Wait until the given line has started
    task automatic wait_line(input int target);
        while (line != target)
            @(posedge vid_clk);
    endtask

    function automatic logic [19:0] next_word();
        if (position == 0) begin
            if (countdown > 0)
                return IDLE_WORD;
            if (playlist.size() > 0)
                line = playlist.pop_front();
            else if (last_line >= 0)
                line = last_line;
            else
                line = -1;
            if (line >= 0) begin
                last_line = line;
                line_start_ns = $realtime;
            end
        end
        if (line < 0)
            return IDLE_WORD;
        next_word = words[line * LINE_WORDS + position][19:0];
        position = (position + 1) % LINE_WORDS;
    endfunction

    // Drive each word after the vid_clk edge, at the input delay
    initial begin
        logic [19:0] word;

        forever begin
            @(posedge vid_clk);
            if (countdown > 0)
                countdown--;
            word = next_word();
            #(VID_INPUT_DELAY);
            vid_data = word;
        end
    end

endmodule
