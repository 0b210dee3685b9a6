// Histogram engine unit testbench

module histogram_engine_tb;

    localparam real CLK_PERIOD = 8.316;
    localparam int CLEAR_CYCLES = 384;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic crossing = 1'b0;
    logic [11:0] hit = '0;
    logic [59:0] phase = '0;
    logic run = 1'b0;
    logic clear = 1'b0;
    logic bin_read = 1'b0;
    logic [8:0] bin_addr = '0;
    logic [31:0] bin_data;
    logic clearing;
    logic overflow;
    logic [31:0] dropped;

    // The bench changes rst_n at falling edges only, so it serves as the SRAM reset too
    histogram_engine dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .sync_rst_n (rst_n),
        .scan_en    (1'b0),
        .crossing   (crossing),
        .hit        (hit),
        .phase      (phase),
        .run        (run),
        .clear      (clear),
        .bin_read   (bin_read),
        .bin_addr   (bin_addr),
        .bin_data   (bin_data),
        .clearing   (clearing),
        .overflow   (overflow),
        .dropped    (dropped)
    );

    initial begin
        forever begin
            #(CLK_PERIOD / 2.0);
            clk = ~clk;
        end
    end

    // Expected counts of the words that the cases touch
    longint expected [384];
    int case_errors = 0;
    int cases_passed = 0;
    int cases_failed = 0;

    task automatic fail(input string message);
        case_errors++;
        $display("  mismatch at %0.1f ns: %s", $realtime, message);
    endtask

    task automatic start_case(input string name);
        case_errors = 0;
        $display("CASE %s", name);
    endtask

    task automatic end_case(input string name);
        if (sram_preload_pkg::collisions > 0) begin
            fail($sformatf("%0d read and write collisions on one word", sram_preload_pkg::collisions));
            sram_preload_pkg::collisions = 0;
        end
        if (case_errors == 0) begin
            cases_passed++;
            $display("PASS %s", name);
        end else begin
            cases_failed++;
            $display("FAIL %s (%0d mismatches)", name, case_errors);
        end
    endtask

    function automatic int word_of(input int strip, input int bin);
        return strip * 32 + bin;
    endfunction

    // Drive one crossing from a falling edge and hold its hits until the next one, cycles later
    task automatic drive_crossing(input logic [11:0] hits, input logic [59:0] phases, input int cycles);
        crossing = 1'b1;
        hit = hits;
        phase = phases;
        @(negedge clk);
        crossing = 1'b0;
        repeat (cycles - 1) @(negedge clk);
    endtask

    // One hit on one strip per crossing, a crossing every cycle
    task automatic drive_chain(input int strip, input int bin, input int length);
        logic [11:0] hits = '0;
        logic [59:0] phases = '0;
        hits[strip] = 1'b1;
        phases[5 * strip +: 5] = 5'(bin);
        for (int k = 0; k < length; k++) begin
            crossing = 1'b1;
            hit = hits;
            phase = phases;
            @(negedge clk);
        end
        crossing = 1'b0;
        hit = '0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // Hold a bin read until the data has settled, since the engine's read latency is its own
    task automatic read_bin(input int word, output logic [31:0] data);
        @(negedge clk);
        bin_read = 1'b1;
        bin_addr = 9'(word);
        repeat (8) @(negedge clk);
        data = bin_data;
        bin_read = 1'b0;
        @(negedge clk);
    endtask

    // Expect one count too many everywhere when asked, to show that a wrong count is reported
    bit wrong_expectation = 1'b0;

    task automatic check_bin(input int word);
        logic [31:0] data;
        logic [31:0] wanted;
        read_bin(word, data);
        wanted = 32'(expected[word]) + 32'(wrong_expectation);
        if (data !== wanted) fail($sformatf("word %0d: expected %0d, seen %0d", word, wanted, data));
    endtask

    task automatic check_all_bins();
        for (int word = 0; word < 384; word++) check_bin(word);
    endtask

    task automatic do_clear();
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        wait_clear_end();
    endtask

    // Wait for clearing to rise and then to fall after its 384 cycles
    task automatic wait_clear_end();
        int cycles = 0;
        while (clearing !== 1'b1 && cycles < 8) begin
            @(negedge clk);
            cycles++;
        end
        if (clearing !== 1'b1) fail("clearing never rose after clear");
        cycles = 0;
        while (clearing === 1'b1 && cycles < CLEAR_CYCLES + 40) begin
            @(negedge clk);
            cycles++;
        end
        if (clearing === 1'b1) fail("clear never ended");
        else if (cycles < CLEAR_CYCLES - 8) fail($sformatf("clear lasted %0d cycles, expected %0d", cycles, CLEAR_CYCLES));
        for (int word = 0; word < 384; word++) expected[word] = 0;
    endtask

    task automatic preload(input int word, input logic [31:0] value);
        sram_preload_pkg::address_queue.push_back(word);
        sram_preload_pkg::value_queue.push_back(value);
        idle(3);
        expected[word] = longint'(value);
    endtask

    task automatic main_reset();
        @(negedge clk);
        rst_n = 1'b0;
        run = 1'b0;
        idle(32);
        rst_n = 1'b1;
        idle(8);
    endtask

    // Same-bin chains of every length from 1 to 6, and a long one
    task automatic case_chains();
        int lengths [8] = '{1, 2, 3, 4, 5, 6, 17, 40};
        start_case("same-bin chains in consecutive cycles");
        do_clear();
        run = 1'b1;
        foreach (lengths[k]) begin
            int strip = k % 12;
            int bin = (k * 7 + 3) % 32;
            int word = word_of(strip, bin);
            drive_chain(strip, bin, lengths[k]);
            expected[word] += lengths[k];
            idle(k % 3);
        end
        idle(6);
        run = 1'b0;
        idle(4);
        foreach (lengths[k]) check_bin(word_of(k % 12, (k * 7 + 3) % 32));
        check_bin(word_of(11, 31));
        end_case("same-bin chains in consecutive cycles");
    endtask

    // Two bins interleaved, so that the bypass must not fire across a different address
    task automatic case_interleaved();
        int pattern [12] = '{0, 0, 1, 0, 1, 1, 0, 0, 0, 1, 0, 1};
        start_case("interleaved bins and same strip with other phases");
        do_clear();
        run = 1'b1;
        @(negedge clk);
        foreach (pattern[k]) begin
            logic [11:0] hits = '0;
            logic [59:0] phases = '0;
            int bin = pattern[k] ? 9 : 8;
            int word = word_of(4, bin);
            hits[4] = 1'b1;
            phases[20 +: 5] = 5'(bin);
            crossing = 1'b1;
            hit = hits;
            phase = phases;
            expected[word]++;
            @(negedge clk);
        end
        crossing = 1'b0;
        hit = '0;
        idle(6);
        run = 1'b0;
        idle(4);
        check_bin(word_of(4, 8));
        check_bin(word_of(4, 9));
        check_bin(word_of(4, 10));
        end_case("interleaved bins and same strip with other phases");
    endtask

    // The first update after a clear must start from zero, not from the bypass register
    task automatic case_after_clear();
        start_case("same-bin updates right after a clear");
        do_clear();
        run = 1'b1;
        drive_chain(0, 0, 5);
        drive_chain(6, 17, 3);
        idle(4);
        run = 1'b0;
        idle(2);
        do_clear();
        run = 1'b1;
        drive_chain(6, 17, 2);
        expected[word_of(6, 17)] = 2;
        idle(6);
        run = 1'b0;
        idle(4);
        check_bin(word_of(6, 17));
        check_bin(word_of(0, 0));

        // Clear in the cycle after a chain, with run still high
        run = 1'b1;
        drive_chain(0, 0, 4);
        clear = 1'b1;
        run = 1'b0;
        @(negedge clk);
        clear = 1'b0;
        wait_clear_end();
        run = 1'b1;
        drive_chain(0, 0, 3);
        expected[word_of(0, 0)] = 3;
        idle(6);
        run = 1'b0;
        idle(4);
        check_bin(word_of(0, 0));
        check_bin(word_of(0, 1));
        end_case("same-bin updates right after a clear");
    endtask

    // Counts near 2^31 stop at the bit-31 read, set overflow and never wrap
    task automatic case_overflow();
        logic [31:0] data;
        longint starts [3] = '{64'h7FFF_FFFD, 64'h7FFF_FFFF, 64'hFFFF_FFF0};
        start_case("counts near 2^31 stop with overflow");
        foreach (starts[k]) begin
            int word = word_of(3 + k, 20 + k);
            do_clear();
            if (overflow !== 1'b0) fail("overflow set after a clear");
            preload(word, 32'(starts[k]));
            preload(word_of(9, 1), 32'd1000);
            run = 1'b1;
            if (k == 1) begin
                for (int n = 0; n < 6; n++) begin
                    logic [11:0] hits = '0;
                    logic [59:0] phases = '0;
                    hits[3 + k] = 1'b1;
                    phases[5 * (3 + k) +: 5] = 5'(20 + k);
                    drive_crossing(hits, phases, 3);
                end
            end else begin
                drive_chain(3 + k, 20 + k, 8);
            end
            idle(4);
            if (overflow !== 1'b1) fail($sformatf("start %h: overflow not set", starts[k]));

            // A stopped half ignores further hits
            drive_chain(9, 1, 4);
            idle(6);
            run = 1'b0;
            idle(4);
            read_bin(word, data);
            if (starts[k] < 64'h8000_0000 && (data < 32'h8000_0000 || data > 32'h8000_0002))
                fail($sformatf("start %h: count %h, expected 80000000 to 80000002", starts[k], data));
            if (starts[k] >= 64'h8000_0000 && (data < 32'(starts[k]) || data > 32'(starts[k] + 2)))
                fail($sformatf("start %h: count %h wrapped or moved by more than two", starts[k], data));
            check_bin(word_of(9, 1));
            if (overflow !== 1'b1) fail("overflow flag not sticky");
        end
        do_clear();
        if (overflow !== 1'b0) fail("clear did not remove overflow");
        preload(word_of(2, 2), 32'h7FFF_FFFF);
        run = 1'b1;
        drive_chain(2, 2, 3);
        idle(4);
        run = 1'b0;
        if (overflow !== 1'b1) fail("overflow not set for the reset check");
        main_reset();
        if (overflow !== 1'b0) fail("main reset did not remove overflow");
        end_case("counts near 2^31 stop with overflow");
    endtask

    // Three hits served per crossing, the rest dropped and counted
    task automatic case_dropped();
        logic [31:0] count_before;
        logic [31:0] count_after;
        longint served [12];
        int hits_per_crossing [5] = '{12, 5, 3, 4, 1};
        int gaps [5] = '{3, 3, 3, 2, 1};
        start_case("dropped hits and round-robin service");
        do_clear();
        run = 1'b1;
        foreach (hits_per_crossing[c]) begin
            longint expected_drops = 0;
            count_before = dropped;
            for (int n = 0; n < 40; n++) begin
                logic [11:0] hits = '0;
                logic [59:0] phases = '0;
                for (int s = 0; s < hits_per_crossing[c]; s++) begin
                    hits[(s * 5 + n) % 12] = 1'b1;
                end
                for (int s = 0; s < 12; s++) phases[5 * s +: 5] = 5'(s + 12 * c);
                drive_crossing(hits, phases, gaps[c]);
                expected_drops += (hits_per_crossing[c] > gaps[c]) ? hits_per_crossing[c] - gaps[c] : 0;
            end
            drive_crossing('0, '0, 3);
            idle(4);
            count_after = dropped;
            if (count_after - count_before != 32'(expected_drops))
                fail($sformatf("%0d hits every %0d cycles: %0d dropped, expected %0d", hits_per_crossing[c], gaps[c],
                               count_after - count_before, expected_drops));
        end
        run = 1'b0;
        idle(4);

        // Full load over a multiple of four crossings serves every strip equally
        do_clear();
        run = 1'b1;
        for (int n = 0; n < 40; n++) drive_crossing('1, {12{5'd31}}, 3);
        drive_crossing('0, '0, 3);
        idle(4);
        run = 1'b0;
        idle(4);
        for (int s = 0; s < 12; s++) expected[word_of(s, 31)] = 10;
        for (int s = 0; s < 12; s++) check_bin(word_of(s, 31));
        end_case("dropped hits and round-robin service");
    endtask

    // Hits while run is low change nothing
    task automatic case_stopped();
        start_case("no updates while run is low");
        do_clear();
        drive_chain(5, 5, 6);
        for (int n = 0; n < 4; n++) drive_crossing('1, {12{5'd7}}, 3);
        idle(6);
        check_bin(word_of(5, 5));
        for (int s = 0; s < 12; s++) check_bin(word_of(s, 7));
        end_case("no updates while run is low");
    endtask

    initial begin
        $display("histogram engine unit bench");
        wrong_expectation = $test$plusargs("wrong_expectation");
        for (int word = 0; word < 384; word++) expected[word] = 0;
        idle(40);
        rst_n = 1'b1;
        idle(8);
        case_chains();
        case_interleaved();
        case_after_clear();
        case_overflow();
        case_dropped();
        case_stopped();
        $display("%0d passed, %0d failed", cases_passed, cases_failed);
        $finish;
    end

    // Watchdog
    initial begin
        #(2000000.0);
        $display("watchdog: unit bench did not finish");
        $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
        $finish;
    end

endmodule
