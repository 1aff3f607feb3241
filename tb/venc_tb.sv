// Top-level testbench of venc_chip

`timescale 1ns / 1ps

module venc_tb;
    import venc_tb_pkg::*;

    logic        vid_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        sys_clk = 1'b0;
    logic [19:0] vid_data;
    logic [7:0]  out_data;
    logic        out_valid;
    logic        ring_in;
    logic        ring_en;
    logic        ring_out;
    logic        rst_n = 1'b1;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [4:0]  scan_in = 5'd0;
    logic [4:0]  scan_out;

    venc_chip dut (
        .vid_clk   (vid_clk),
        .vid_data  (vid_data),
        .core_clk  (core_clk),
        .sys_clk   (sys_clk),
        .out_data  (out_data),
        .out_valid (out_valid),
        .ring_in   (ring_in),
        .ring_en   (ring_en),
        .ring_out  (ring_out),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    ring_host ring (
        .sys_clk  (sys_clk),
        .ring_out (ring_out),
        .ring_in  (ring_in),
        .ring_en  (ring_en)
    );

    video_source video (
        .vid_clk  (vid_clk),
        .vid_data (vid_data)
    );

    out_monitor monitor (
        .sys_clk   (sys_clk),
        .rst_n     (rst_n),
        .out_data  (out_data),
        .out_valid (out_valid)
    );

    // Run settings
    string test = "workload";
    int seed = 1;
    real core_period = 8.6957;
    logic core_run = 1'b1;
    logic sys_run = 1'b1;
    realtime sys_shift = 0.0;
    int unsigned random_state = 1;
    longint unsigned core_cycles = 0;
    logic counting = 1'b0;
    int errors = 0;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic real random_fraction();
        return real'(random_next() % 10000) / 10000.0;
    endfunction

    function automatic void complain(string text);
        errors++;
        if (errors <= 30)
            $display("BENCH FAIL [%0.3f us] %s: %s", $realtime / 1000.0, test, text);
    endfunction

    function automatic void expect_value(string what, longint got, longint want);
        if (got != want)
            complain($sformatf("%s is %0d, expected %0d", what, got, want));
    endfunction

    function automatic void note(string text);
        $display("[%9.3f us] %s", $realtime / 1000.0, text);
    endfunction

    // Clocks
    task automatic run_core_clock(input real phase);
        #(phase);
        forever begin
            #(core_period / 2.0);
            if (core_run || core_clk)
                core_clk = ~core_clk;
        end
    endtask

    task automatic run_vid_clock(input real phase);
        #(phase);
        forever begin
            #(VID_PERIOD / 2.0);
            vid_clk = ~vid_clk;
        end
    endtask

    task automatic run_sys_clock(input real phase);
        #(phase);
        forever begin
            #(SYS_PERIOD / 2.0);

            // Delay one rising edge, and every later one, to aim a ring frame
            if (!sys_clk && sys_shift > 0.0) begin
                #(sys_shift);
                sys_shift = 0.0;
            end
            if (sys_run || sys_clk)
                sys_clk = ~sys_clk;
        end
    endtask

    always @(posedge core_clk)
        if (counting)
            core_cycles <= core_cycles + 1;

    // Scan outputs stay low outside shift
    always @(negedge sys_clk)
        if (counting && scan_out != 5'd0)
            complain($sformatf("scan_out is %b while scan_en is low", scan_out));

    // Watchdog
    task automatic watchdog(input real limit_ns);
        #(limit_ns);
        complain($sformatf("watchdog after %0.0f us", limit_ns / 1000.0));
        finish_run();
    endtask

    function automatic void finish_run();
        int total;

        total = errors + ring.errors + monitor.errors;
        $display("FIGURE cycles %0d", core_cycles);
        note($sformatf("%0d sync blocks received, %0d bytes, %0d failures", monitor.rx_block.size(), monitor.bytes_seen, total));
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures in %s", total, test);
        $finish;
    endfunction

    // Case files
    task automatic load_case(input string name, input string alternative = "");
        video.load({"tests/cases/", name, "/video.hex"});
        monitor.load({"tests/cases/", name, "/expected.hex"});
        if (alternative != "")
            monitor.load({"tests/cases/", alternative, "/expected.hex"});
    endtask

    // Power-on reset, longer than the minimum, at a phase that follows the seed
    task automatic power_on();

        // From a random start, show the ports' values and then let rst_n fall, so
        // that every rst_sync asserts before the first clock edge as in silicon
        if ($test$plusargs("verilator+rand+reset+")) begin
            #(0.2);
            note($sformatf("before reset: ring_out %b out_valid %b out_data %h", ring_out, out_valid, out_data));
            #(0.3);
        end
        rst_n = 1'b0;
        #(2.0 * RST_MIN_NS + random_fraction() * SYS_PERIOD);
        rst_n = 1'b1;
        monitor.enable = 1'b1;
        counting = 1'b1;
        note("rst_n released");
    endtask

    // rst_n at its minimum length
    task automatic pulse_rst_n();
        rst_n = 1'b0;
        ring.reset_fields();
        note("rst_n low for 100 ns");
        #(RST_MIN_NS);
        rst_n = 1'b1;
    endtask

    // Checks on the received blocks
    function automatic int blocks_of_field(int field);
        int count;

        count = 0;
        for (int i = 0; i < monitor.expected_blocks; i++)
            if (monitor.field_of(i) == field)
                count++;
        return count;
    endfunction

    function automatic int first_block_of_field(int field);
        for (int i = 0; i < monitor.expected_blocks; i++)
            if (monitor.field_of(i) == field)
                return i;
        return -1;
    endfunction

    // Blocks from arrival position from on must be expected blocks first to first + count - 1 of the set
    function automatic void check_arrival(int from, int first, int count, int set, string what);
        int position;

        for (int n = 0; n < count; n++) begin
            position = from + n;
            if (position >= monitor.rx_block.size()) begin
                complain($sformatf("%s: %s missing, %0d of %0d sync blocks arrived",
                                   what, monitor.name_of(first + n), n, count));
                return;
            end
            if (monitor.rx_block[position] != first + n || monitor.rx_set[position] != set || monitor.rx_filled[position]) begin
                complain($sformatf("%s: arrival %0d is block %0d (set %0d, filled %0d), expected %s of set %0d",
                                   what, n, monitor.rx_block[position], monitor.rx_set[position],
                                   monitor.rx_filled[position], monitor.name_of(first + n), set));
                return;
            end
        end
        note($sformatf("%s: %0d sync blocks exact and in order", what, count));
    endfunction

    function automatic void check_idle_after(int from, string what);
        if (monitor.rx_block.size() > from)
            complain($sformatf("%s: %0d sync blocks more than expected arrived", what, monitor.rx_block.size() - from));
    endfunction

    // Ring checks after an undisturbed encode
    task automatic check_status(input int segments, input int last_block, input logic code_error, input logic field);
        ring_t r;

        ring.snapshot(r);
        note($sformatf("ring: %s", ring_text(r)));
        expect_value("segments", r.segments, segments);
        expect_value("last_step", r.last_step, monitor.step_of(last_block));
        expect_value("overrun", r.overrun, 0);
        expect_value("overflow", r.overflow, 0);
        expect_value("band_drop", r.band_drop, 0);
        expect_value("code_error", r.code_error, code_error);
        expect_value("locked", r.locked, 1);
        expect_value("field", r.field, field);
        expect_value("cfg_rejected", r.cfg_rejected, 0);
    endtask

    // Snapshot in band 0, held while encoding goes on
    task automatic check_snapshot();
        ring_t r;
        ring_t held;
        int sent;

        monitor.wait_blocks(6 * SEGMENT_BLOCKS, 1.0e6, "band 0");
        sent = monitor.rx_block.size() / SEGMENT_BLOCKS;
        ring.snapshot(r);
        note($sformatf("snapshot with %0d segments on the bus: %s", sent, ring_text(r)));
        if (r.segments < sent || r.segments == 0)
            complain($sformatf("snapshot counts %0d segments, %0d were on the bus before it", r.segments, sent));
        else
            expect_value("last_step of the snapshot", r.last_step, monitor.step_of((r.segments - 1) * SEGMENT_BLOCKS));
        #(40.0e3);
        ring.read(held);
        expect_value("segments held", held.segments, r.segments);
        expect_value("last_step held", held.last_step, r.last_step);
    endtask

    // Workload: noise at full field rate
    task automatic run_workload();
        int worst;
        int cycles;
        int previous;
        int block;
        real from_ns;
        real to_ns;

        load_case("noise");
        power_on();
        video.play(0, video.lines);

        check_snapshot();
        monitor.wait_blocks(monitor.expected_blocks, 2.0e6, "workload");
        check_arrival(0, 0, monitor.expected_blocks, 0, "noise field");

        // Segment spacing on the bus within each band
        worst = 0;
        previous = -1;
        from_ns = -1.0;
        to_ns = -1.0;
        for (int n = 0; n < monitor.rx_block.size(); n++) begin
            block = monitor.rx_block[n];
            if (block < 0 || monitor.sync_block_of(block) != 0)
                continue;
            if (monitor.band_of(block) == 1 && monitor.segment_of(block) == 0)
                from_ns = monitor.rx_time[n];
            if (monitor.band_of(block) == 1 && monitor.segment_of(block) == 10)
                to_ns = monitor.rx_time[n];
            if (previous >= 0 && monitor.band_of(block) == monitor.band_of(monitor.rx_block[previous])
                && monitor.segment_of(block) == monitor.segment_of(monitor.rx_block[previous]) + 1) begin
                cycles = int'($ceil((monitor.rx_time[n] - monitor.rx_time[previous]) / core_period - 1.0e-6));
                if (cycles > worst)
                    worst = cycles;
            end
            previous = n;
        end
        $display("FIGURE segment_cycles %0d", worst);
        if (from_ns < 0.0 || to_ns < 0.0)
            complain("band 1 segments 0 and 10 not seen, no power window");
        $display("FIGURE power_from_ns %0d", longint'($floor(from_ns)));
        $display("FIGURE power_to_ns %0d", longint'($ceil(to_ns)));
        if (worst > 1700)
            note($sformatf("segment spacing %0d core cycles is over the 1,700 budget", worst));

        check_status(monitor.expected_blocks / SEGMENT_BLOCKS, monitor.expected_blocks - 1, 1'b0, 1'b0);
        expect_value("sync_blocks", ring.last_read.sync_blocks, monitor.expected_blocks % 65536);
    endtask

    // Cases played whole and compared exactly
    task automatic run_whole(input string name, input logic code_error);
        int last_field;

        load_case(name);
        power_on();
        video.play(0, video.lines);
        check_snapshot();
        monitor.wait_blocks(monitor.expected_blocks, 1.0e3 * (30.0 * video.lines + 400.0), name);
        check_arrival(0, 0, monitor.expected_blocks, 0, name);
        last_field = monitor.field_of(monitor.expected_blocks - 1);
        check_status(monitor.expected_blocks / SEGMENT_BLOCKS, monitor.expected_blocks - 1, code_error, last_field[0]);
        check_idle_after(monitor.expected_blocks, name);
    endtask

    // Rate: budget edges at min_step 0, then a field of full segments at min_step 1
    task automatic run_rate();
        ring_t r;
        int rate_lines;
        int rate_blocks;
        int spill_lines;

        load_case("rate");
        rate_lines = video.lines;
        rate_blocks = monitor.expected_blocks;
        video.load("tests/cases/spill/video.hex", 1'b1);
        monitor.load("tests/cases/spill/expected.hex", 1'b1);
        spill_lines = video.lines - rate_lines;
        expect_value("spill sync blocks", monitor.expected_blocks - rate_blocks, 2 * BAND_BLOCKS);
        power_on();

        // Play the rate field, whole and exact
        video.play(0, rate_lines);
        check_snapshot();
        monitor.wait_blocks(rate_blocks, 1.0e3 * (30.0 * rate_lines + 400.0), "rate");
        check_arrival(0, 0, rate_blocks, 0, "rate");
        check_status(rate_blocks / SEGMENT_BLOCKS, rate_blocks - 1, 1'b0, 1'b0);
        check_idle_after(rate_blocks, "rate");

        // Set min_step 1 and class_enable 1 in the blanking between the fields
        ring.set_config(5'd1, 1'b1);
        ring.wait_not_busy(r);
        note($sformatf("ring before the spill field: %s", ring_text(r)));
        expect_value("min_step", r.min_step, 1);
        expect_value("class_enable", r.class_enable, 1);
        expect_value("cfg_rejected", r.cfg_rejected, 0);

        // Play the spill field, band 0 of full segments and the short gap band
        video.play(rate_lines, spill_lines);
        monitor.wait_blocks(monitor.expected_blocks, 1.0e3 * (30.0 * spill_lines + 400.0), "spill");
        check_arrival(rate_blocks, rate_blocks, 2 * BAND_BLOCKS, 0, "spill");
        check_status(monitor.expected_blocks / SEGMENT_BLOCKS, monitor.expected_blocks - 1, 1'b0, 1'b1);
        expect_value("sync_blocks", ring.last_read.sync_blocks, rate_blocks + 2 * BAND_BLOCKS);
        check_idle_after(monitor.expected_blocks, "rate");
    endtask

    // Configuration: hand-over, rejected write, write at a field start, core reset
    task automatic run_config();
        ring_t r;
        ring_t ones;
        int offsets [6] = '{-12, -3, 0, 2, 5, 12};
        int offset;
        int first_line;
        int field1_first;
        int field1_blocks;
        int set;
        int from;
        int before_reset;
        realtime first_word_ns;
        realtime target_ns;
        realtime reset_ns;

        load_case("config", "mixed");
        power_on();

        // Configuration before the video
        ring.set_config(5'd5, 1'b0);
        ring.wait_not_busy(r);
        note($sformatf("ring: %s", ring_text(r)));
        expect_value("min_step", r.min_step, 5);
        expect_value("class_enable", r.class_enable, 0);
        expect_value("cfg_rejected", r.cfg_rejected, 0);

        // Hold core_clk, then write twice. The acknowledge otherwise returns a few
        // sys cycles after a write, long before a second frame can end.
        core_run = 1'b0;
        note("core_clk held");
        ring.set_config(5'd0, 1'b1);
        ring.read(r);
        expect_value("cfg_busy after an accepted write", r.cfg_busy, 1);
        expect_value("min_step after an accepted write", r.min_step, 0);
        expect_value("class_enable after an accepted write", r.class_enable, 1);
        ring.set_config(5'd2, 1'b0);
        ring.read(r);
        note($sformatf("ring after a write while busy: %s", ring_text(r)));
        expect_value("cfg_rejected after a write while busy", r.cfg_rejected, 1);
        expect_value("min_step after a rejected write", r.min_step, 0);
        expect_value("class_enable after a rejected write", r.class_enable, 1);
        ring.min_step = 5'd0;
        ring.class_enable = 1'b1;
        core_run = 1'b1;
        note("core_clk running");
        ring.wait_not_busy(r);
        expect_value("cfg_rejected after the acknowledge", r.cfg_rejected, 1);
        ring.write(1'b0, 1'b1);
        ring.wait_not_busy(r);
        expect_value("cfg_rejected after writing 1", r.cfg_rejected, 0);
        expect_value("min_step", r.min_step, 0);

        // Write min_step 5 and class_enable 0 offset sys cycles from the first active word of field 0
        offset = offsets[seed % 6];
        first_line = video.field_first[0];
        video.play(0, video.lines);
        video.wait_line(first_line);
        first_word_ns = video.line_start_ns + (ACTIVE_OFFSET + 1) * VID_PERIOD;
        target_ns = first_word_ns + (offset - 98) * SYS_PERIOD;
        if (target_ns > $realtime)
            #(target_ns - $realtime);
        ring.min_step = 5'd5;
        ring.class_enable = 1'b0;
        ring.write(1'b0, 1'b0, 1);
        note($sformatf("configuration written %0.1f sys cycles from the first active word of field 0",
                       (ring.last_write_ns - first_word_ns) / SYS_PERIOD));
        ring.wait_not_busy(r);
        expect_value("cfg_rejected", r.cfg_rejected, 0);
        expect_value("min_step", r.min_step, 5);

        // Core reset in mid-field
        before_reset = 3 + seed % 5;
        monitor.wait_blocks(before_reset, 800.0e3, "field 0 before the core reset");
        #(random_fraction() * SYS_PERIOD);
        ring.core_reset = 1'b1;
        ring.write();
        reset_ns = ring.last_write_ns;
        monitor.fill_from.push_back(reset_ns);
        monitor.fill_to.push_back(reset_ns + 6.0 * SYS_PERIOD);
        note("core_reset set");
        #(6.0 * SYS_PERIOD);
        monitor.formatter_held = 1'b1;

        // A configuration write while the core is in reset is taken without a hand-over
        ring.write();
        ring.read(r);
        expect_value("cfg_busy after a write in core reset", r.cfg_busy, 0);
        expect_value("cfg_rejected after a write in core reset", r.cfg_rejected, 0);
        ring.core_reset = 1'b0;
        ring.write();
        monitor.formatter_held = 1'b0;
        note("core_reset cleared");
        ring.read(r);
        note($sformatf("ring after the core reset: %s", ring_text(r)));
        expect_value("core_reset", r.core_reset, 0);
        expect_value("segments after a core reset", r.segments, 0);
        expect_value("last_step after a core reset", r.last_step, 0);
        expect_value("min_step held through a core reset", r.min_step, 5);
        expect_value("class_enable held through a core reset", r.class_enable, 0);

        // Field 0 took one configuration, the new one when written well before its first active line
        from = monitor.rx_block.size();
        set = -1;
        for (int n = 0; n < from; n++) begin
            if (monitor.rx_block[n] < 0)
                continue;
            if (set < 0)
                set = monitor.rx_set[n];
            if (monitor.rx_set[n] != set || monitor.field_of(monitor.rx_block[n]) != 0)
                complain($sformatf("field 0 arrival %0d is %s of set %0d, after set %0d",
                                   n, monitor.name_of(monitor.rx_block[n]), monitor.rx_set[n], set));
        end
        if (set < 0)
            complain($sformatf("none of the %0d sync blocks of field 0 matched either configuration", from));
        else
            note($sformatf("field 0: %0d sync blocks before the core reset, all with %s", from,
                           set == 0 ? "min_step 5 and class_enable 0" : "min_step 0 and class_enable 1"));
        if (offset <= -12 && set == 1)
            complain("field 0 did not take the configuration written well before it");
        if (offset >= 12 && set == 0)
            complain("field 0 took a configuration written well after its first active line");

        // Field 1 whole, with the configuration held through the core reset
        field1_first = first_block_of_field(1);
        field1_blocks = blocks_of_field(1);
        monitor.wait_blocks(from + field1_blocks, 900.0e3, "field 1");
        check_arrival(from, field1_first, field1_blocks, 0, "field 1 after the core reset");
        check_status(field1_blocks / SEGMENT_BLOCKS, monitor.expected_blocks - 1, 1'b0, 1'b1);

        // Read while busy. With core_clk held the hand-over stays open, and the
        // packer's node must capture again after a frame of ones in R[63:40].
        core_run = 1'b0;
        note("core_clk held for reads while busy");
        ring.set_config(5'd3, 1'b0);
        ones = '0;
        ones.segments = '1;
        ones.last_step = '1;
        ones.overrun = 1'b1;
        ones.zero_62 = '1;
        ring.frame(ones, 5, r);
        expect_value("cfg_busy at a read while busy", r.cfg_busy, 1);
        ring.read(r);
        note($sformatf("ring after a read of ones in R[63:40] while busy: %s", ring_text(r)));
        expect_value("cfg_busy at the next read", r.cfg_busy, 1);
        expect_value("overrun while busy", r.overrun, 0);
        expect_value("R[63:62] while busy", r.zero_62, 0);
        expect_value("segments while busy", r.segments, 0);
        expect_value("last_step while busy", r.last_step, 0);

        // Let the hand-over end, and the snapshot read again
        core_run = 1'b1;
        note("core_clk running");
        ring.wait_not_busy(r);
        note($sformatf("ring after the hand-over: %s", ring_text(r)));
        expect_value("segments after the hand-over", r.segments, field1_blocks / SEGMENT_BLOCKS);
        expect_value("last_step after the hand-over", r.last_step, monitor.step_of(monitor.expected_blocks - 1));
        expect_value("overrun after the hand-over", r.overrun, 0);
        expect_value("min_step after the hand-over", r.min_step, 3);
        expect_value("class_enable after the hand-over", r.class_enable, 0);
        expect_value("cfg_rejected after the hand-over", r.cfg_rejected, 0);
        check_idle_after(from + field1_blocks, "config");
    endtask

    // System clock stopped long enough for the packer to drop segments
    task automatic run_sysstop();
        ring_t r;
        int first_line;
        int field1_first;
        int field1_blocks;
        int block;
        int previous;
        int segments_seen;
        int segments_sent;
        int last_count;
        realtime quiet_ns;
        int counts [int];

        load_case("sysstop");
        power_on();

        // Two bands of field 0, then its end and field 1
        first_line = video.field_first[0];
        video.play(0, first_line + 2 * BAND_LINES);
        video.play(first_line + video.field_active[0], video.lines);

        monitor.wait_blocks(5 + seed % 5, 800.0e3, "field 0 before the stop");
        #(random_fraction() * SYS_PERIOD);
        sys_run = 1'b0;
        note("sys_clk stopped for 50 us");
        #(50.0e3);
        sys_run = 1'b1;
        note("sys_clk running");

        field1_first = first_block_of_field(1);
        field1_blocks = blocks_of_field(1);
        last_count = 0;
        quiet_ns = 0.0;
        while (monitor.rx_block.size() == 0 || monitor.rx_block[monitor.rx_block.size() - 1] != monitor.expected_blocks - 1) begin
            #(10.0e3);
            quiet_ns = monitor.rx_block.size() == last_count ? quiet_ns + 10.0e3 : 0.0;
            last_count = monitor.rx_block.size();
            if (video.playlist.size() == 0 && quiet_ns > 300.0e3) begin
                complain("the bus has been idle for 300 us and the last block of field 1 has not arrived");
                break;
            end
        end

        // Whole segments in order, field 1 complete
        previous = -1;
        for (int n = 0; n < monitor.rx_block.size(); n++) begin
            block = monitor.rx_block[n];
            if (block < 0 || monitor.rx_filled[n]) begin
                complain($sformatf("arrival %0d is not a whole expected sync block", n));
                continue;
            end
            if (block <= previous)
                complain($sformatf("%s arrived after %s", monitor.name_of(block), monitor.name_of(previous)));
            previous = block;
            counts[block / SEGMENT_BLOCKS]++;
        end
        segments_seen = 0;
        foreach (counts[segment]) begin
            segments_seen++;
            if (counts[segment] != SEGMENT_BLOCKS)
                complain($sformatf("segment of %s arrived with %0d sync blocks",
                                   monitor.name_of(segment * SEGMENT_BLOCKS), counts[segment]));
        end
        segments_sent = (2 * BAND_BLOCKS + field1_blocks) / SEGMENT_BLOCKS;
        note($sformatf("%0d whole segments arrived, %0d of field 0 dropped", segments_seen, segments_sent - segments_seen));
        if (segments_seen >= segments_sent)
            complain("no segment was dropped while sys_clk stood");
        check_arrival(monitor.rx_block.size() - field1_blocks, field1_first, field1_blocks, 0, "field 1 after the stop");

        ring.read(r);
        note($sformatf("ring: %s", ring_text(r)));
        expect_value("overrun", r.overrun, 1);
        expect_value("overflow", r.overflow, 0);
        expect_value("band_drop", r.band_drop, 0);
        expect_value("code_error", r.code_error, 0);

        check_band_drops();
    endtask

    // Field 0 again with core_clk at 12.8 ns (78.1 MHz). The band writer then
    // completes a band of 1080i lines faster than the block former reads one, so
    // a band that finds its buffer still held is dropped, while the video FIFO,
    // read at one word a core cycle, keeps up with the 74.25 MHz words. Band 2
    // is dropped, and band 3 then arrives only if the drop left the alternation
    // where it was: the other buffer still holds band 1 when band 3 starts.
    localparam real DROP_PERIOD = 12.8;

    task automatic check_band_drops();
        ring_t r;
        int from;
        int first;
        int field_blocks;
        int bands;
        int block;
        int previous;
        int dropped;
        int last_count;
        realtime quiet_ns;
        int counts [int];

        first = first_block_of_field(0);
        field_blocks = blocks_of_field(0);
        bands = field_blocks / BAND_BLOCKS;
        from = monitor.rx_block.size();
        core_period = DROP_PERIOD;
        note($sformatf("core_clk period %0.1f ns, field 0 again", core_period));
        video.play(0, video.field_first[0] + video.field_active[0] + 1);

        // Until the last block of the field arrives, or the bus stays idle once
        // the video has ended
        last_count = from;
        quiet_ns = 0.0;
        while (monitor.rx_block.size() == from || monitor.rx_block[monitor.rx_block.size() - 1] != first + field_blocks - 1) begin
            #(10.0e3);
            quiet_ns = monitor.rx_block.size() == last_count && video.playlist.size() == 0 ? quiet_ns + 10.0e3 : 0.0;
            last_count = monitor.rx_block.size();
            if (quiet_ns > 300.0e3) begin
                complain("the bus has been idle for 300 us and the last block of field 0 has not arrived at 12.8 ns");
                break;
            end
        end

        // Each band whole or dropped, in order, the first and the last whole
        previous = -1;
        for (int n = from; n < monitor.rx_block.size(); n++) begin
            block = monitor.rx_block[n];
            if (block < 0 || monitor.rx_filled[n] || monitor.field_of(block) != 0) begin
                complain($sformatf("arrival %0d at 12.8 ns is not a whole sync block of field 0", n - from));
                continue;
            end
            if (block <= previous)
                complain($sformatf("%s arrived after %s at 12.8 ns", monitor.name_of(block), monitor.name_of(previous)));
            previous = block;
            counts[monitor.band_of(block)]++;
        end
        dropped = 0;
        for (int band = 0; band < bands; band++) begin
            if (!counts.exists(band)) begin
                dropped++;
                note($sformatf("band %0d of field 0 dropped at 12.8 ns", band));
            end else if (counts[band] != BAND_BLOCKS) begin
                complain($sformatf("band %0d of field 0 arrived with %0d sync blocks at 12.8 ns", band, counts[band]));
            end
        end
        if (dropped == 0)
            complain("no band of field 0 was dropped at 12.8 ns");
        check_arrival(from, first, BAND_BLOCKS, 0, "band 0 at 12.8 ns");
        check_arrival(monitor.rx_block.size() - BAND_BLOCKS, first + field_blocks - BAND_BLOCKS, BAND_BLOCKS, 0,
                      $sformatf("band %0d at 12.8 ns", bands - 1));

        ring.read(r);
        note($sformatf("ring: %s", ring_text(r)));
        expect_value("band_drop at 12.8 ns", r.band_drop, 1);
        expect_value("overflow at 12.8 ns", r.overflow, 0);
        expect_value("code_error at 12.8 ns", r.code_error, 0);
        expect_value("locked at 12.8 ns", r.locked, 1);
    endtask

    // Check the ring after a reset of the video domain
    task automatic check_after_vid_reset(input ring_t r, input string what);
        note($sformatf("ring %s: %s", what, ring_text(r)));
        expect_value({"locked ", what}, r.locked, 1);
        expect_value({"code_error ", what}, r.code_error, 0);
        expect_value({"overflow ", what}, r.overflow, 0);
        expect_value({"vid_reset ", what}, r.vid_reset, 0);
    endtask

    // Reset kinds of the sweeps
    localparam int RESET_RST_N = 0;
    localparam int RESET_CORE = 1;
    localparam int RESET_VID = 2;
    localparam int RESET_ALL = 3;
    localparam real SWEEP_STEP = 8.0;
    localparam real HOLD_STEP = 4.0;

    // First and last sync byte of each segment of the short field, on a clean pass
    realtime first_byte_ns [12];
    realtime last_byte_ns [12];

    function automatic string reset_name(int kind);
        case (kind)
            RESET_RST_N: return "rst_n";
            RESET_CORE:  return "core_reset";
            RESET_VID:   return "vid_reset";
            default:     return "all three";
        endcase
    endfunction

    function automatic void sweep_report(string kind, string handshake, int count, real from_ns, real to_ns, real step_ns);
        note($sformatf("SWEEP %s, %s: %0d offsets in %0.1f to %0.1f ns, step %0.1f ns",
                       kind, handshake, count, from_ns, to_ns, step_ns));
    endfunction

    // Start a ring write whose write edge falls at target_ns, shifting sys_clk by less than a period
    task automatic write_at(input realtime target_ns);
        realtime base;
        int edges;

        @(posedge sys_clk);
        base = $realtime;
        #1;
        edges = int'($floor((target_ns - base) / SYS_PERIOD));
        if (edges < 99) begin
            complain($sformatf("reset aimed at %0.3f us is too close for a ring frame", target_ns / 1000.0));
            edges = 99;
            sys_shift = 0.0;
        end else begin
            sys_shift = target_ns - base - edges * SYS_PERIOD;
        end
        ring.write(1'b0, 1'b0, edges - 98);
    endtask

    // Stop core_clk after its last rising edge before at_ns
    task automatic hold_core_at(input realtime at_ns);
        if (at_ns > $realtime)
            #(at_ns - $realtime);
        core_run = 1'b0;
    endtask

    // Apply one reset at its minimum length; a ring reset starts on the write edge at target_ns, or at once
    task automatic reset_at(input int kind, input realtime target_ns);
        realtime write_ns;

        if (kind == RESET_RST_N) begin
            if (target_ns > $realtime)
                #(target_ns - $realtime);
            pulse_rst_n();
            return;
        end

        ring.core_reset = kind != RESET_VID;
        ring.vid_reset = kind != RESET_CORE;
        if (target_ns > $realtime)
            write_at(target_ns);
        else
            ring.write(1'b0, 1'b0, 1);
        write_ns = ring.last_write_ns;
        core_run = 1'b1;
        if (kind != RESET_VID) begin
            monitor.fill_from.push_back(write_ns);
            monitor.fill_to.push_back(write_ns + 6.0 * SYS_PERIOD);
        end

        // All three: rst_n follows the ring write and clears both ring bits
        if (kind == RESET_ALL) begin
            #(0.5);
            pulse_rst_n();
            return;
        end

        // Release with the next frame, back to back
        fork
            begin
                #(6.0 * SYS_PERIOD);
                monitor.formatter_held = kind == RESET_CORE;
            end
        join_none
        ring.core_reset = 1'b0;
        ring.vid_reset = 1'b0;
        ring.write(1'b0, 1'b0, 1);
        monitor.formatter_held = 1'b0;
    endtask

    // Short field: a blanking line, the first active line of field 1, then blanking.
    // While the receiver holds lock the field starts at a line boundary, since a
    // restart at another word would put its timing codes out of place.
    task automatic play_short_field(input logic locked);
        if (locked && video.line >= video.field_first[1] + video.field_active[1])
            video.jump(video.field_first[1], 1);
        else if (locked)
            video.jump(video.field_first[1] - 1, 2);
        else
            video.restart(2, video.field_first[1] - 1, 2);
        video.play(video.field_first[1] + video.field_active[1], 2);
    endtask

    // Wait for sync block 0 or 4 of a segment of the short field, seen from arrival from on
    task automatic wait_seen(input int from, input int segment, input int sync_block, output int position);
        realtime deadline;

        deadline = $realtime + 400.0e3;
        position = -1;
        while (position < 0 && $realtime < deadline) begin
            for (int n = from; n < monitor.seen_id.size(); n++)
                if (monitor.seen_id[n] == (segment << 4 | sync_block << 1))
                    position = n;
            if (position < 0)
                #(500.0);
        end
        if (position < 0)
            complain($sformatf("segment %0d sync block %0d of the short field did not arrive", segment, sync_block));
    endtask

    // Learn the short field's 60 sync blocks and their timing from a clean pass
    task automatic learn_short_field();
        int position;

        monitor.learning = 1'b1;
        monitor.learn_open = 1'b1;
        play_short_field(1'b1);
        for (int segment = 0; segment < 12; segment++) begin
            wait_seen(0, segment, 0, position);
            first_byte_ns[segment] = position >= 0 ? monitor.seen_start[position] - SYS_PERIOD / 2.0 : 0.0;
            wait_seen(0, segment, 4, position);
            last_byte_ns[segment] = position >= 0 ? monitor.seen_end[position] - SYS_PERIOD / 2.0 : 0.0;
        end
        monitor.learn_open = 1'b0;
        note($sformatf("short field learned: %0d sync blocks, segment spacing %0.1f ns, segment 1 on the bus for %0.1f ns",
                       monitor.learned_count, first_byte_ns[2] - first_byte_ns[1], last_byte_ns[1] - first_byte_ns[1]));
        expect_value("sync blocks learned from the short field", monitor.learned_count, 12 * SEGMENT_BLOCKS);
    endtask

    // Configuration request and acknowledge, both toggle directions. Ring resets
    // freeze the core side with core_clk held, since their frame comes at least
    // 99 sys_clk cycles after the write that starts the hand-over.
    task automatic sweep_config(input int kind);
        ring_t r;
        int count [2];
        int rejected;
        real from_ns;
        real to_ns;
        real step_ns;
        realtime base;
        realtime write_ns;
        logic [4:0] value;
        logic classes;
        logic level;

        from_ns = kind == RESET_RST_N ? -SYS_PERIOD : -core_period;
        to_ns = kind == RESET_RST_N ? 5.0 * SYS_PERIOD : 4.0 * core_period;
        step_ns = kind == RESET_RST_N ? SWEEP_STEP : HOLD_STEP;
        count = '{0, 0};
        rejected = 0;

        // Request level, toggled by every accepted write outside a core reset
        pulse_rst_n();
        level = 1'b0;
        for (real offset = from_ns; offset <= to_ns; offset += step_ns) begin
            for (int rising = 1; rising >= 0; rising--) begin
                if (level == rising) begin
                    ring.set_config(5'd0, 1'b1);
                    ring.wait_not_busy(r);
                    level = !level;
                end

                // Write, and reset at the offset from its write edge
                value = 5'(1 + (count[0] + count[1]) % 9);
                classes = count[1] % 2 == 0;
                @(posedge sys_clk);
                base = $realtime;
                #1;
                write_ns = base + 99.0 * SYS_PERIOD;
                fork
                    ring.set_config(value, classes, 1);
                    begin
                        #(write_ns + offset - $realtime);
                        if (kind == RESET_RST_N)
                            pulse_rst_n();
                        else
                            core_run = 1'b0;
                    end
                join
                level = !level;
                if (kind != RESET_RST_N)
                    reset_at(kind, 0.0);

                // The hand-over ends, and the shadow holds the write unless rst_n came
                ring.wait_not_busy(r);
                if (kind == RESET_RST_N || kind == RESET_ALL) begin
                    level = 1'b0;
                    expect_value("min_step after rst_n in a hand-over", r.min_step, 0);
                    expect_value("class_enable after rst_n in a hand-over", r.class_enable, 1);
                end else begin
                    expect_value("min_step after a reset in a hand-over", r.min_step, value);
                    expect_value("class_enable after a reset in a hand-over", r.class_enable, classes);
                end

                // Both vid_reset frames carry the configuration, and the first is rejected while the hand-over is busy
                if (kind == RESET_VID) begin
                    level = r.cfg_rejected ? !level : level;
                    if (r.cfg_rejected) begin
                        rejected++;
                        ring.write(1'b0, 1'b1);
                        ring.wait_not_busy(r);
                        level = !level;
                    end
                end
                expect_value("cfg_rejected after a reset in a hand-over", r.cfg_rejected, 0);

                // A new hand-over completes
                ring.set_config(5'(value + 1), !classes);
                ring.wait_not_busy(r);
                level = !level;
                expect_value("min_step of the next hand-over", r.min_step, value + 1);
                expect_value("cfg_rejected of the next hand-over", r.cfg_rejected, 0);
                count[rising]++;
            end
        end
        ring.set_config(5'd0, 1'b1);
        ring.wait_not_busy(r);
        sweep_report(reset_name(kind), kind == RESET_RST_N ? "configuration request and acknowledge, rising"
                                                           : "configuration request, rising, core_clk held",
                     count[1], from_ns, to_ns, step_ns);
        sweep_report(reset_name(kind), kind == RESET_RST_N ? "configuration request and acknowledge, falling"
                                                           : "configuration request, falling, core_clk held",
                     count[0], from_ns, to_ns, step_ns);
        if (kind == RESET_VID)
            note($sformatf("%0d vid_reset frames came while the hand-over was busy and set cfg_rejected", rejected));
    endtask

    // Run BIST with core_reset held until done reads 1
    task automatic run_bist_to_done(output ring_t r, output realtime start_ns);
        ring.core_reset = 1'b1;
        ring.write();
        ring.write(1'b1);
        start_ns = ring.last_write_ns;
        #(80.0e3);
        do begin
            ring.read(r);
        end while (!r.done && $realtime - start_ns < 400.0e3);
        expect_value("done", r.done, 1);
        expect_value("fail", r.fail, 0);
        expect_value("fail_b", r.fail_b, 0);
    endtask

    // BIST start toggle, both directions. Before a falling start, rst_n sweeps run BIST
    // to its end, so that the swept start also clears done; the others let a start be refused.
    task automatic sweep_bist_start(input int kind);
        ring_t r;
        int count [2];
        real falling_from_ns;
        real from_ns;
        real to_ns;
        real step_ns;
        realtime base;
        realtime write_ns;
        realtime start_ns;

        from_ns = kind == RESET_RST_N ? -SYS_PERIOD : -core_period;
        to_ns = kind == RESET_RST_N ? 5.0 * SYS_PERIOD : 6.0 * core_period;
        step_ns = kind == RESET_RST_N ? SWEEP_STEP : HOLD_STEP;
        count = '{0, 0};
        pulse_rst_n();
        for (real offset = from_ns; offset <= to_ns; offset += step_ns) begin
            for (int rising = 1; rising >= 0; rising--) begin

                // A falling start after a whole run need not begin before the cycle of its toggle
                if (!rising && kind == RESET_RST_N && offset < -core_period)
                    continue;
                if (!rising && count[0] == 0)
                    falling_from_ns = offset;
                if (!rising && kind == RESET_RST_N) begin
                    run_bist_to_done(r, start_ns);
                end else if (!rising) begin
                    ring.write(1'b1);
                    ring.read(r);
                    expect_value("refused after a start without core_reset", r.refused, 1);
                end
                ring.core_reset = 1'b1;
                ring.write();

                // Start, and reset at the offset from its write edge
                @(posedge sys_clk);
                base = $realtime;
                #1;
                write_ns = base + 99.0 * SYS_PERIOD;
                fork
                    ring.write(1'b1, 1'b0, 1);
                    begin
                        #(write_ns + offset - $realtime);
                        if (kind == RESET_RST_N)
                            pulse_rst_n();
                        else
                            core_run = 1'b0;
                    end
                join
                if (kind != RESET_RST_N)
                    reset_at(kind, 0.0);
                ring.read(r);
                expect_value("done after rst_n in a BIST start", r.done, 0);
                expect_value("refused after rst_n in a BIST start", r.refused, 0);
                expect_value("core_reset after rst_n in a BIST start", r.core_reset, 0);
                expect_value("fail after rst_n in a BIST start", r.fail, 0);
                count[rising]++;
            end
        end
        sweep_report(reset_name(kind), kind == RESET_RST_N ? "BIST start, rising" : "BIST start, rising, core_clk held",
                     count[1], from_ns, to_ns, step_ns);
        sweep_report(reset_name(kind), kind == RESET_RST_N ? "BIST start, falling, and done falling" : "BIST start, falling, core_clk held",
                     count[0], falling_from_ns, to_ns, step_ns);

        // A whole run still passes
        run_bist_to_done(r, start_ns);
        note($sformatf("BIST after the sweep: %s", ring_text(r)));
        expect_value("refused after the sweep", r.refused, 0);
        ring.core_reset = 1'b0;
        ring.write();
    endtask

    // Read the ring with its capture on the sys_clk edge at edge_ns or the one after
    task automatic read_at(input realtime edge_ns, output ring_t r);
        realtime base;
        int edges;

        @(posedge sys_clk);
        base = $realtime;
        #1;
        edges = int'($ceil((edge_ns - base) / SYS_PERIOD - 0.01));
        ring.read(r, edges < 2 ? 1 : edges - 1);
    endtask

    // BIST done rising. Its edge after the start is found by halving over whole
    // runs, one read each, then rst_n is swept around it.
    task automatic sweep_bist_done();
        ring_t r;
        int low;
        int high;
        int middle;
        int count;
        real from_ns;
        real to_ns;
        realtime start_ns;

        // Bracket the edge that first reads done 1
        run_bist_to_done(r, start_ns);
        high = int'($ceil(($realtime - start_ns) / SYS_PERIOD));
        low = high - 3 * RING_BITS;
        while (high - low > 2) begin
            middle = (low + high) / 2;
            ring.core_reset = 1'b1;
            ring.write();
            ring.write(1'b1);
            start_ns = ring.last_write_ns;
            #(middle * SYS_PERIOD - 4.0 * RING_BITS * SYS_PERIOD);
            read_at(start_ns + middle * SYS_PERIOD, r);
            if (r.done)
                high = middle;
            else
                low = middle;
            pulse_rst_n();
        end
        note($sformatf("BIST done first reads 1 on sys_clk edge %0d after the start", high));

        // rst_n around the done crossing
        from_ns = -6.0 * SYS_PERIOD;
        to_ns = 3.0 * SYS_PERIOD;
        count = 0;
        for (real offset = from_ns; offset <= to_ns; offset += SWEEP_STEP) begin
            ring.core_reset = 1'b1;
            ring.write();
            ring.write(1'b1);
            start_ns = ring.last_write_ns;
            reset_at(RESET_RST_N, start_ns + high * SYS_PERIOD + offset);
            ring.read(r);
            expect_value("done after rst_n at the end of BIST", r.done, 0);
            expect_value("fail after rst_n at the end of BIST", r.fail, 0);
            expect_value("core_reset after rst_n at the end of BIST", r.core_reset, 0);
            count++;
        end
        sweep_report("rst_n", "BIST done rising", count, from_ns, to_ns, SWEEP_STEP);
    endtask

    // First write of the video FIFO in a field, and the read pointer that follows it
    task automatic sweep_fifo(input int kind);
        int count;
        real from_ns;
        real to_ns;
        realtime first_word_ns;
        realtime previous_ns;

        from_ns = -VID_PERIOD;
        to_ns = 8.0 * VID_PERIOD;
        count = 0;
        for (real offset = from_ns; offset <= to_ns; offset += SWEEP_STEP) begin
            previous_ns = video.line_start_ns;
            play_short_field(count == 0 || kind == RESET_CORE);
            while (video.line != video.field_first[1] || video.line_start_ns == previous_ns)
                @(posedge vid_clk);
            first_word_ns = video.line_start_ns + (ACTIVE_OFFSET + 1) * VID_PERIOD;
            reset_at(kind, first_word_ns + offset);
            count++;
        end
        sweep_report(reset_name(kind), "video FIFO pointers at the first word of a field", count, from_ns, to_ns, SWEEP_STEP);
    endtask

    // One reset at the hand-over of segment, the ready toggle from the core or the release toggle from the formatter
    task automatic handover_point(input int kind, input int segment, input logic returning, input real offset, input int from);
        int position;
        realtime target_ns;

        if (returning) begin
            wait_seen(from, segment, 0, position);
            if (position < 0)
                return;
            target_ns = monitor.seen_start[position] - SYS_PERIOD / 2.0 + last_byte_ns[segment] - first_byte_ns[segment] + offset;
            if (kind == RESET_RST_N) begin
                reset_at(kind, target_ns);
            end else begin
                hold_core_at(target_ns);
                reset_at(kind, 0.0);
            end
        end else begin
            wait_seen(from, segment - 1, 0, position);
            if (position < 0)
                return;
            target_ns = monitor.seen_start[position] - SYS_PERIOD / 2.0 + first_byte_ns[segment] - first_byte_ns[segment - 1] + offset;
            reset_at(kind, target_ns);
        end
    endtask

    // Half hand-over: ready and release toggles, rising (segment 1) and falling (segment 2)
    task automatic sweep_handover(input int kind);
        int count [2][2];
        int hits;
        int low;
        int high;
        int from;
        int segment;
        real ready_from;
        real ready_to;
        real release_from;
        real release_to;
        real release_step;
        real offset;

        ready_from = -5.0 * SYS_PERIOD;
        ready_to = 2.0 * SYS_PERIOD;
        release_from = -core_period;
        release_to = 3.0 * core_period;
        release_step = kind == RESET_RST_N ? SWEEP_STEP : HOLD_STEP;
        count = '{'{0, 0}, '{0, 0}};
        hits = monitor.learned_hits;
        low = 0;
        high = 0;
        for (int back = 0; back < 2; back++) begin
            offset = back ? release_from : ready_from;
            while (offset <= (back ? release_to : ready_to)) begin
                for (int rising = 1; rising >= 0; rising--) begin

                    // vid_reset leaves the band on the bus, so a field takes a point on each odd segment
                    segment = kind == RESET_VID ? 1 + 2 * ((count[back][0] + count[back][1]) % 6) : (rising ? 1 : 2);
                    if (kind != RESET_VID || segment == 1) begin
                        check_short_field(kind, hits, low, high);
                        from = monitor.seen_id.size();
                        hits = monitor.learned_hits;
                        low = kind == RESET_VID ? 12 * SEGMENT_BLOCKS : SEGMENT_BLOCKS * segment + (back ? 4 : 0);
                        high = kind == RESET_VID ? 12 * SEGMENT_BLOCKS : SEGMENT_BLOCKS * (segment + 1);
                        play_short_field(count[0][0] + count[0][1] == 0 || kind == RESET_CORE || kind == RESET_VID);
                    end
                    handover_point(kind, segment, back, offset, from);
                    count[back][rising]++;
                end
                offset += back ? release_step : SWEEP_STEP;
            end
        end
        check_short_field(kind, hits, low, high);
        sweep_report(reset_name(kind), "half ready, rising", count[0][1], ready_from, ready_to, SWEEP_STEP);
        sweep_report(reset_name(kind), "half ready, falling", count[0][0], ready_from, ready_to, SWEEP_STEP);
        sweep_report(reset_name(kind), kind == RESET_RST_N ? "half release, rising" : "half release, rising, core_clk held",
                     count[1][1], release_from, release_to, release_step);
        sweep_report(reset_name(kind), kind == RESET_RST_N ? "half release, falling" : "half release, falling, core_clk held",
                     count[1][0], release_from, release_to, release_step);
    endtask

    // Whole learned sync blocks of the last short field: those before the reset, or all of them across vid_reset
    task automatic check_short_field(input int kind, input int hits, input int low, input int high);
        realtime deadline;

        if (high == 0)
            return;
        deadline = $realtime + 300.0e3;
        while (kind == RESET_VID && monitor.learned_hits - hits < low && $realtime < deadline)
            #(1000.0);
        if (monitor.learned_hits - hits < low || monitor.learned_hits - hits > high)
            complain($sformatf("%0d whole sync blocks of a short field cut by %s, %0d to %0d expected",
                               monitor.learned_hits - hits, reset_name(kind), low, high));
    endtask

    // Accesses one edge before the first one allowed must be ignored
    task automatic check_early_access();
        ring_t r;
        ring_t early;

        // After rst_n, a ring frame from the second sys_clk edge and a line from the second vid_clk edge
        pulse_rst_n();
        early = '0;
        early.key = RING_KEY;
        early.update = 1'b1;
        early.min_step = 5'd7;
        early.class_enable = 1'b0;
        ring.unchecked = 1'b1;
        fork
            ring.frame(early, 1, r);
            video.restart(1, 0, 1);
        join
        ring.unchecked = 1'b0;
        #(5.0e3);
        ring.read(r);
        note($sformatf("ring after a frame and a line begun one edge early after rst_n: %s", ring_text(r)));
        expect_value("min_step after a frame begun on the second sys_clk edge", r.min_step, 0);
        expect_value("class_enable after a frame begun on the second sys_clk edge", r.class_enable, 1);
        expect_value("locked after a line begun on the second vid_clk edge", r.locked, 0);
        #(LINE_WORDS * VID_PERIOD);
        ring.read(r);
        expect_value("locked at the next line", r.locked, 1);

        // After vid_reset, a line from the second vid_clk edge
        ring.vid_reset = 1'b1;
        ring.write();
        ring.vid_reset = 1'b0;
        ring.write();
        video.restart(1, 0, 1);
        #(5.0e3);
        ring.read(r);
        note($sformatf("ring after a line begun one edge early after vid_reset: %s", ring_text(r)));
        expect_value("locked after a line begun on the second vid_clk edge after vid_reset", r.locked, 0);
        #(LINE_WORDS * VID_PERIOD);
        ring.read(r);
        expect_value("locked at the next line after vid_reset", r.locked, 1);
    endtask

    // Sweeps of the run's reset kinds through every transfer between clocks
    task automatic run_sweeps();
        learn_short_field();
        case (seed % 3)
            1: begin
                sweep_fifo(RESET_RST_N);
                sweep_handover(RESET_RST_N);
                sweep_config(RESET_RST_N);
                sweep_bist_start(RESET_RST_N);
                sweep_bist_done();
            end
            2: begin
                sweep_fifo(RESET_CORE);
                sweep_handover(RESET_CORE);
                sweep_config(RESET_CORE);
                sweep_fifo(RESET_VID);
                sweep_handover(RESET_VID);
                sweep_config(RESET_VID);
            end
            default: begin
                sweep_fifo(RESET_ALL);
                sweep_handover(RESET_ALL);
                sweep_config(RESET_ALL);
                sweep_bist_start(RESET_ALL);
            end
        endcase
        monitor.learning = 1'b0;
        note($sformatf("sweeps done: %0d learned sync blocks seen again whole, %0d completed with 00, %0d cut by rst_n",
                       monitor.learned_hits, monitor.learned_filled, monitor.cut_blocks));
    endtask

    // Resets in mid-traffic, each followed by an access on the first edge allowed
    task automatic run_resets();
        ring_t r;
        int pass_from;
        int band_from;
        int field1_first;
        int field1_blocks;
        realtime write_ns;

        load_case("resets");
        power_on();
        field1_first = first_block_of_field(1);
        field1_blocks = blocks_of_field(1);
        check_early_access();
        run_sweeps();

        // Start again from rst_n with the whole case
        pulse_rst_n();
        video.restart(2, 0, video.lines);

        // rst_n alone
        pass_from = monitor.rx_block.size();
        monitor.wait_blocks(pass_from + 2 + seed % 4, 800.0e3, "field before rst_n");
        #(random_fraction() * 2.0 * SYS_PERIOD);
        pulse_rst_n();
        video.restart(2, 0, video.lines);
        ring.min_step = 5'd3;
        ring.write(1'b0, 1'b0, 2);
        note("ring frame from the third sys_clk edge after rst_n");
        ring.read(r);
        check_after_vid_reset(r, "after rst_n");
        expect_value("min_step written in the first frame", r.min_step, 3);
        expect_value("segments after rst_n", r.segments, 0);
        expect_value("sync_blocks after rst_n", r.sync_blocks, 0);
        expect_value("overrun after rst_n", r.overrun, 0);
        expect_value("band_drop after rst_n", r.band_drop, 0);
        expect_value("core_reset after rst_n", r.core_reset, 0);
        ring.wait_not_busy(r);
        ring.set_config(5'd0, 1'b1);
        ring.wait_not_busy(r);

        // core_reset alone
        pass_from = monitor.rx_block.size();
        monitor.wait_blocks(pass_from + 2 + (seed + 1) % 4, 800.0e3, "field before core_reset");
        #(random_fraction() * 2.0 * SYS_PERIOD);
        ring.core_reset = 1'b1;
        ring.write();
        write_ns = ring.last_write_ns;
        monitor.fill_from.push_back(write_ns);
        monitor.fill_to.push_back(write_ns + 6.0 * SYS_PERIOD);
        note("core_reset set");
        #(6.0 * SYS_PERIOD);
        monitor.formatter_held = 1'b1;
        ring.core_reset = 1'b0;
        ring.write();
        monitor.formatter_held = 1'b0;
        note("core_reset cleared");
        ring.read(r);
        note($sformatf("ring after core_reset: %s", ring_text(r)));
        expect_value("core_reset", r.core_reset, 0);
        expect_value("segments after core_reset", r.segments, 0);
        expect_value("last_step after core_reset", r.last_step, 0);
        expect_value("overrun after core_reset", r.overrun, 0);
        expect_value("band_drop after core_reset", r.band_drop, 0);
        video.jump(0, video.lines);

        // vid_reset alone, while band 0 of the field is on the bus
        band_from = monitor.rx_block.size();
        monitor.wait_blocks(band_from + 2 + seed % 3, 800.0e3, "field before vid_reset");
        #(random_fraction() * 2.0 * SYS_PERIOD);
        ring.vid_reset = 1'b1;
        ring.write();
        note("vid_reset set");
        ring.vid_reset = 1'b0;
        ring.write();
        video.restart(2, 0, video.lines);
        note("vid_reset cleared, video from the third vid_clk edge");
        ring.read(r, 16);
        check_after_vid_reset(r, "after vid_reset");

        // All three together, in the field after the video reset
        pass_from = band_from + BAND_BLOCKS;
        monitor.wait_blocks(pass_from + 2 + (seed + 2) % 4, 800.0e3, "field before the three resets");
        check_arrival(band_from, 0, BAND_BLOCKS, 0, "band 0 across vid_reset");
        check_arrival(pass_from, 0, 2 + (seed + 2) % 4, 0, "field after vid_reset");
        ring.core_reset = 1'b1;
        ring.vid_reset = 1'b1;
        ring.write();
        write_ns = ring.last_write_ns;
        monitor.fill_from.push_back(write_ns);
        monitor.fill_to.push_back(write_ns + 6.0 * SYS_PERIOD);
        note("core_reset and vid_reset set");
        #(random_fraction() * SYS_PERIOD);
        pulse_rst_n();
        video.restart(2, video.field_first[1] - 2, video.lines);
        ring.read(r, 2);
        note($sformatf("ring from the third sys_clk edge after rst_n: %s", ring_text(r)));
        expect_value("core_reset after rst_n", r.core_reset, 0);
        expect_value("vid_reset after rst_n", r.vid_reset, 0);
        expect_value("min_step after rst_n", r.min_step, 0);
        expect_value("class_enable after rst_n", r.class_enable, 1);
        expect_value("cfg_rejected after rst_n", r.cfg_rejected, 0);
        ring.read(r);
        check_after_vid_reset(r, "after the three resets");

        // Pulse test_mode with rst_n high in mid-field, which resets nothing
        video.wait_line(video.field_first[1] + 3);
        test_mode = 1'b1;
        #(20.0 * SYS_PERIOD);
        test_mode = 1'b0;
        note("test_mode pulsed in mid-field");

        // Field 1 whole and exact
        pass_from = monitor.rx_block.size();
        monitor.wait_blocks(pass_from + field1_blocks, 900.0e3, "field 1");
        check_arrival(pass_from, field1_first, field1_blocks, 0, "field 1 after the resets");
        check_status(field1_blocks / SEGMENT_BLOCKS, monitor.expected_blocks - 1, 1'b0, 1'b1);
        check_idle_after(pass_from + field1_blocks, "resets");
        note($sformatf("%0d sync blocks cut by rst_n", monitor.cut_blocks));
    endtask

    // Poll the ring until the receiver holds lock
    task automatic wait_locked(output ring_t r);
        for (int attempt = 0; attempt < 30; attempt++) begin
            ring.read(r);
            if (r.locked) return;
        end
        complain($sformatf("locked still 0 after 30 reads: %s", ring_text(r)));
    endtask

    // Start BIST, release core_reset with its write edge after_ns from the start's, and encode field 1 at once
    task automatic bist_cut_short(input realtime after_ns, input string part, input int field1_first, input int field1_blocks);
        ring_t r;
        realtime start_ns;
        int from;

        ring.core_reset = 1'b1;
        ring.write();
        #(6.0 * SYS_PERIOD);
        monitor.formatter_held = 1'b1;
        ring.write(1'b1);
        start_ns = ring.last_write_ns;

        // Release core_reset, then field 1 from the next line boundary
        ring.core_reset = 1'b0;
        ring.write(1'b0, 1'b0, int'(after_ns / SYS_PERIOD) - 98);
        monitor.formatter_held = 1'b0;
        video.jump(video.field_first[1], video.lines);
        from = monitor.rx_block.size();
        note($sformatf("core_reset released %0.3f us after bist_start, in %s's part", (ring.last_write_ns - start_ns) / 1000.0, part));

        // Check the field and the ring after it
        monitor.wait_blocks(from + field1_blocks, 900.0e3, {"field 1 after BIST cut short in ", part, "'s part"});
        check_arrival(from, field1_first, field1_blocks, 0, {"field 1 after BIST cut short in ", part, "'s part"});
        check_status(field1_blocks / SEGMENT_BLOCKS, monitor.expected_blocks - 1, 1'b0, 1'b1);
        r = ring.last_read;
        expect_value({"done after BIST cut short in ", part, "'s part"}, r.done, 0);
        expect_value({"fail after BIST cut short in ", part, "'s part"}, r.fail, 0);
        expect_value({"fail_b after BIST cut short in ", part, "'s part"}, r.fail_b, 0);
        expect_value({"refused after BIST cut short in ", part, "'s part"}, r.refused, 0);
    endtask

    // Memory BIST through the ring, then encoding again
    task automatic run_bist();
        ring_t r;
        logic [12:0] stuck_fail;
        logic        stuck_fail_b;
        string       spec;
        int field1_first;
        int field1_blocks;
        realtime start_ns;

        // Fail bits that the armed stuck cells must set (bs_a0 is bit 0)
        stuck_fail = '0;
        if ($value$plusargs("stuck_bs_a3=%s", spec))
            stuck_fail[3] = 1'b1;
        if ($value$plusargs("stuck_cb1=%s", spec))
            stuck_fail[11] = 1'b1;
        if ($value$plusargs("stuck_ofifo=%s", spec))
            stuck_fail[12] = 1'b1;
        stuck_fail_b = stuck_fail[12];

        load_case("mixed");
        power_on();

        ring.core_reset = 1'b1;
        ring.write();
        #(6.0 * SYS_PERIOD);
        monitor.formatter_held = 1'b1;
        ring.write(1'b1);
        start_ns = ring.last_write_ns;
        note("bist_start with core_reset held");
        ring.read(r, 20);
        expect_value("done while BIST runs", r.done, 0);
        expect_value("refused", r.refused, 0);
        ring.write(1'b1);
        note("second bist_start while BIST runs");

        // Poll for done
        #(80.0e3);
        do begin
            ring.read(r);
        end while (!r.done && $realtime - start_ns < 400.0e3);
        note($sformatf("BIST done after %0.1f us: %s", ($realtime - start_ns) / 1000.0, ring_text(r)));
        expect_value("done", r.done, 1);
        expect_value("fail", r.fail, 0);
        expect_value("fail_b", r.fail_b, 0);
        expect_value("refused", r.refused, 0);

        // Run again with the stuck cells that the plusargs arm from the
        // second BIST on, at addresses that function never uses
        ring.write(1'b1);
        start_ns = ring.last_write_ns;
        note("second BIST run, stuck cells armed");
        #(80.0e3);
        do begin
            ring.read(r);
        end while (!r.done && $realtime - start_ns < 400.0e3);
        note($sformatf("BIST done after %0.1f us: %s", ($realtime - start_ns) / 1000.0, ring_text(r)));
        expect_value("done", r.done, 1);
        expect_value("fail", r.fail, stuck_fail);
        expect_value("fail_b", r.fail_b, stuck_fail_b);
        expect_value("refused", r.refused, 0);

        ring.core_reset = 1'b0;
        ring.write();
        monitor.formatter_held = 1'b0;
        ring.write(1'b1);
        ring.read(r);
        note($sformatf("ring after bist_start without core_reset: %s", ring_text(r)));
        expect_value("refused", r.refused, 1);

        // Field 1 of mixed
        field1_first = first_block_of_field(1);
        field1_blocks = blocks_of_field(1);
        video.play(video.field_first[1] - 2, video.lines);
        monitor.wait_blocks(field1_blocks, 900.0e3, "field 1 after BIST");
        check_arrival(0, field1_first, field1_blocks, 0, "field 1 after BIST");
        check_status(field1_blocks / SEGMENT_BLOCKS, monitor.expected_blocks - 1, 1'b0, 1'b1);
        check_idle_after(field1_blocks, "bist");

        // Cut BIST short after rst_n, once in port A's part and once in port B's.
        // Port B's part starts after the 5,120 core cycles of port A's and lasts
        // 2,560 sys cycles, so the second release falls well inside it.
        pulse_rst_n();
        wait_locked(r);
        note($sformatf("ring after rst_n: %s", ring_text(r)));
        bist_cut_short(4.0e3 + 8.0e3 * random_fraction(), "port A", field1_first, field1_blocks);
        bist_cut_short(5120.0 * core_period + 2.0e3 + 24.0e3 * random_fraction(), "port B", field1_first, field1_blocks);
        check_idle_after(3 * field1_blocks, "bist");
    endtask

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
        void'(random_next());
        $display("venc_tb: test %s, seed %0d, core_clk period %0.4f ns", test, seed, core_period);
        if (core_period < 5.0 || core_period > 20.0) begin
            complain("core_clk period out of range");
            finish_run();
        end

        fork
            run_core_clock(random_fraction() * core_period);
            run_vid_clock(random_fraction() * VID_PERIOD);
            run_sys_clock(random_fraction() * SYS_PERIOD);
            watchdog(test == "resets" ? 20.0e6 : 3.0e6);
        join_none

        case (test)
            "workload": run_workload();
            "mixed":    run_whole("mixed", 1'b0);
            "errors":   run_whole("errors", 1'b1);
            "lockloss": run_whole("lockloss", 1'b1);
            "rate":     run_rate();
            "config":   run_config();
            "sysstop":  run_sysstop();
            "resets":   run_resets();
            "bist":     run_bist();
            default:    complain("unknown test");
        endcase
        finish_run();
    end

endmodule
