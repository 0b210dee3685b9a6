// Knifefish top-level testbench

module knifefish_tb;

    // Sizes
    localparam int STRIPS = 96;
    localparam int PARTITIONS = 4;
    localparam int PART_STRIPS = 24;
    localparam int HALF_STRIPS = 12;
    localparam int EXPECT_DEPTH = 256;

    // Clock settings
    localparam real HCLK_PERIOD = 20.0;
    localparam real HCLK_START = 3.7;
    localparam int MAIN_RESET_CYCLES = 32;
    localparam int AHB_RESET_CYCLES = 8;

    // Fixed values from the interface
    localparam logic [31:0] ID_VALUE = 32'h4B46_4C42;
    localparam logic [31:0] STRIP_CFG_RESET = 32'h0000_7C00;
    localparam logic [31:0] MASK_BIT = 32'h0000_8000;
    localparam logic [3:0] MARKER = 4'hA;
    localparam int CLEAR_CYCLES = 384;

    // Top register offsets
    localparam logic [31:0] A_ID = 32'h000;
    localparam logic [31:0] A_HIST_CTRL = 32'h004;
    localparam logic [31:0] A_CAL_CTRL = 32'h008;
    localparam logic [31:0] A_L1_LATENCY = 32'h00C;
    localparam logic [31:0] A_DAQ_DROPPED = 32'h010;
    localparam logic [31:0] A_BX_ERRORS = 32'h014;
    localparam logic [31:0] A_BX_COUNT = 32'h018;
    localparam logic [31:0] A_EVENT_COUNT = 32'h01C;
    localparam logic [31:0] A_CAL_RESULT = 32'h400;

    // Partition word addresses
    localparam int W_STRIP_CFG = 'h300;
    localparam int W_CUT = 'h318;
    localparam int W_RATE_GATE = 'h319;
    localparam int W_HIST_CTRL = 'h31A;
    localparam int W_HIST_STATUS = 'h31B;
    localparam int W_HIST_DROPPED0 = 'h31C;
    localparam int W_HIST_DROPPED1 = 'h31D;
    localparam int W_RATE = 'h320;

    // Strip patterns
    localparam int PAT_QUIET = 0;
    localparam int PAT_RANDOM = 1;
    localparam int PAT_FULL = 2;
    localparam int PAT_RATE = 3;
    localparam int PAT_SPARSE = 4;

    // Clocks and resets
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b1;
    logic hresetn = 1'b1;

    // Assert both resets with an edge just after time zero, so that every flop with an asynchronous reset
    // enters reset before the first clock edge, also in a netlist that starts from random values
    initial begin
        #0.1;
        rst_n = 1'b0;
        hresetn = 1'b0;
    end

    // Crossing and strip inputs
    logic bx_strobe = 1'b0;
    logic l1a = 1'b0;
    logic [95:0] strip_hit = '0;
    logic [479:0] strip_phase = '0;

    // Trigger and DAQ outputs
    logic [31:0] trig_data;
    logic trig_valid;
    logic trig_first;
    logic [15:0] daq_data;
    logic daq_valid;
    logic daq_last;
    logic daq_ready = 1'b1;

    // AHB
    logic hsel = 1'b0;
    logic [31:0] haddr = '0;
    logic [1:0] htrans = 2'b00;
    logic hwrite = 1'b0;
    logic [2:0] hsize = 3'd2;
    logic [2:0] hburst = 3'd0;
    logic [3:0] hprot = 4'd3;
    logic hmastlock = 1'b0;
    logic [31:0] hwdata = '0;
    logic hready;
    logic [31:0] hrdata;
    logic hreadyout;
    logic hresp;
    logic hready_independent = 1'b0;
    logic hready_drive = 1'b1;

    // Scan held off
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [18:0] scan_in = '0;
    logic [18:0] scan_out;

    // A fabric with one slave returns the slave's own hreadyout as hready
    assign hready = hready_independent ? hready_drive : hreadyout;

    knifefish dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .bx_strobe   (bx_strobe),
        .l1a         (l1a),
        .strip_hit   (strip_hit),
        .strip_phase (strip_phase),
        .trig_data   (trig_data),
        .trig_valid  (trig_valid),
        .trig_first  (trig_first),
        .daq_data    (daq_data),
        .daq_valid   (daq_valid),
        .daq_last    (daq_last),
        .daq_ready   (daq_ready),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (hsize),
        .hburst      (hburst),
        .hprot       (hprot),
        .hmastlock   (hmastlock),
        .hwdata      (hwdata),
        .hready      (hready),
        .hrdata      (hrdata),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Clock generation

    real clk_period = 8.316;
    string test_name = "workload";

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($value$plusargs("test=%s", test_name));
        debug_frames = $test$plusargs("debug_frames");
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    // Start hclk at a phase that is no multiple of the clk period
    initial begin
        #(HCLK_START);
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD / 2.0);
            hclk = 1'b0;
            #(HCLK_PERIOD / 2.0);
        end
    end

    // Reporting

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        if (errors >= 25) begin
            $display("BENCH FAIL stopping after %0d mismatches", errors);
            $finish;
        end
    endtask

    task automatic progress(input string message);
        $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
    endtask

    function automatic string pick(input bit select, input string when_true, input string when_false);
        if (select) return when_true;
        return when_false;
    endfunction

    function automatic int popcount24(input logic [23:0] bits);
        int count = 0;
        for (int i = 0; i < 24; i++) count += int'(bits[i]);
        return count;
    endfunction

    // Reference model state

    // Plans that tests fill before programming strips or building histograms
    logic [31:0] strip_plan [STRIPS];
    int hist_plan [STRIPS][32];

    // Hardware constant found at run time
    int delay_max = -1;

    // Configuration as stored
    logic [21:0] cfg_strip [STRIPS];
    logic [1:0] cfg_cut [PARTITIONS];
    logic [4:0] cfg_rate_gate [PARTITIONS];
    bit hist_run;
    logic [5:0] cal_width;
    logic [8:0] l1_latency;

    // Activity counters
    bit model_active;
    longint crossing_total;
    bit any_accepted;
    longint last_accepted_cycle;
    int bx_errors;
    int event_count;
    int daq_dropped;
    bit dropped_flag;

    // Alignment and ring
    bit [95:0] aligned_history [64];
    bit [95:0] carry_pending;
    bit [127:0] ring_word [512];

    // Events waiting or on the way out
    bit [159:0] event_words [$];
    bit event_not_written [$];

    // Histogram counts and drop counts
    longint hist_expect [PARTITIONS][PART_STRIPS][32];
    bit hist_known [PARTITIONS][2];
    bit hist_generic;
    longint drop_expect [PARTITIONS][2];
    bit drop_known [PARTITIONS][2];
    int pending_hits [PARTITIONS][2];
    longint pending_cycle;
    bit clear_busy;
    bit cal_busy;
    logic [5:0] cal_result [STRIPS];
    bit rate_gate_written;

    // Expected trigger output, indexed by cycle
    bit [31:0] expect_trig_data [EXPECT_DEPTH];
    bit expect_trig_valid [EXPECT_DEPTH];
    bit expect_trig_first [EXPECT_DEPTH];
    longint expect_trig_crossing [EXPECT_DEPTH];
    int expect_trig_beat [EXPECT_DEPTH];

    // The same beat cut with the MASK of a write still landing, and the frame's E4 edge
    bit [31:0] expect_trig_other [EXPECT_DEPTH];
    longint expect_trig_e4 [EXPECT_DEPTH];
    bit [95:0] frame_after [64];

    // MASK write in traffic. No edge up to switch_first_edge can store it, and switch_last_edge stores it at the
    // latest, so a frame whose E4 edge lies between may be cut with either value.
    bit switch_on = 1'b0;
    bit switch_waiting = 1'b0;
    bit [95:0] switch_old = '0;
    bit [95:0] switch_new = '0;
    longint switch_first_edge = 0;
    longint switch_last_edge = 0;
    longint switch_first_new_e4 = -1;
    longint switch_last_old_e4 = -1;
    longint switch_first_new_frame = -1;
    longint switch_last_old_frame = -1;
    longint switch_armed_crossing = 0;
    int switch_new_frames = 0;
    int frame_choice = 0;

    // Trigger measurement
    bit measure_trigger;
    longint measure_first;
    longint measure_last;
    longint measured_bits;
    longint measured_frames;
    longint strip_seen_cycle [STRIPS];

    // Strobe cycle of each strip's latest hit, and the cycle of the last beat of the first frame that carries it
    longint strip_strobe_cycle [STRIPS];
    longint strip_frame_end_cycle [STRIPS];
    bit [STRIPS-1:0] strip_awaiting_end = '0;

    // Cycle counters
    int unsigned clk_cycle = 0;
    int unsigned hclk_cycle = 0;

    // Clear all state that a main reset clears
    task automatic model_main_reset();
        for (int i = 0; i < STRIPS; i++) cfg_strip[i] = STRIP_CFG_RESET[21:0];
        for (int p = 0; p < PARTITIONS; p++) begin
            cfg_cut[p] = 2'd0;
            cfg_rate_gate[p] = 5'd10;
        end
        if (hist_run || clear_busy) begin
            for (int p = 0; p < PARTITIONS; p++) begin
                hist_known[p][0] = 1'b0;
                hist_known[p][1] = 1'b0;
            end
        end
        hist_run = 1'b0;
        clear_busy = 1'b0;
        cal_busy = 1'b0;
        rate_gate_written = 1'b0;
        cal_width = 6'd32;
        l1_latency = 9'd4;
        model_active = 1'b0;
        crossing_total = 0;
        any_accepted = 1'b0;
        last_accepted_cycle = 0;
        bx_errors = 0;
        event_count = 0;
        daq_dropped = 0;
        dropped_flag = 1'b0;
        carry_pending = '0;
        aligned_history = '{default: '0};
        event_words.delete();
        event_not_written.delete();
        for (int p = 0; p < PARTITIONS; p++) begin
            for (int h = 0; h < 2; h++) begin
                drop_expect[p][h] = 0;
                drop_known[p][h] = 1'b1;
                pending_hits[p][h] = 0;
            end
        end
        for (int c = 0; c < STRIPS; c++) cal_result[c] = 6'd0;
        for (int i = 0; i < EXPECT_DEPTH; i++) begin
            expect_trig_data[i] = '0;
            expect_trig_other[i] = '0;
            expect_trig_valid[i] = 1'b0;
            expect_trig_first[i] = 1'b0;
        end
    endtask

    // Mark all histogram words as unknown, as after power-up
    task automatic model_power_up();
        hist_run = 1'b0;
        clear_busy = 1'b0;
        for (int p = 0; p < PARTITIONS; p++) begin
            hist_known[p][0] = 1'b0;
            hist_known[p][1] = 1'b0;
        end
        model_main_reset();
    endtask

    // MASK of every strip as stored
    function automatic bit [95:0] mask_bits();
        bit [95:0] bits;
        for (int i = 0; i < STRIPS; i++) bits[i] = cfg_strip[i][15];
        return bits;
    endfunction

    function automatic bit [127:0] ring_entry(input bit [95:0] frame, input longint n);
        return {5'(popcount24(frame[95:72])), 5'(popcount24(frame[71:48])), 5'(popcount24(frame[47:24])),
                5'(popcount24(frame[23:0])), 12'(n % 4096), frame};
    endfunction

    // Apply the cluster cut of each strip's own partition across all 96 strips
    function automatic bit [95:0] cluster_cut(input bit [95:0] bits);
        bit [95:0] result;
        for (int i = 0; i < STRIPS; i++) begin
            int cut;
            int low;
            int high;
            result[i] = 1'b0;
            if (bits[i]) begin
                cut = int'(cfg_cut[i / PART_STRIPS]);
                if (cut == 0 || cut == 3) begin
                    result[i] = 1'b1;
                end else begin
                    low = i;
                    high = i;
                    while (low > 0 && bits[low - 1]) low--;
                    while (high < STRIPS - 1 && bits[high + 1]) high++;
                    result[i] = (high - low + 1) <= cut;
                end
            end
        end
        return result;
    endfunction

    // Queue one event for a trigger in crossing n
    task automatic model_trigger(input longint n);
        longint frame;
        bit not_written;
        bit [159:0] words;
        bit [127:0] payload;
        frame = n - longint'(l1_latency);
        not_written = frame < 0;
        payload = ring_word[int'(((frame % 512) + 512) % 512)];
        if (event_words.size() >= 8) begin
            if (daq_dropped < 16'hFFFF) daq_dropped++;
            dropped_flag = 1'b1;
            return;
        end
        words[15:0] = {MARKER, not_written, dropped_flag, 10'(event_count)};
        words[31:16] = {4'h0, 12'(((frame % 4096) + 4096) % 4096)};
        words[159:32] = payload;
        event_words.push_back(words);
        event_not_written.push_back(not_written);
        event_count = (event_count + 1) % 1024;
        dropped_flag = 1'b0;
    endtask

    // Process a strobe driven in this cycle
    task automatic model_strobe(input longint cycle, input bit [95:0] hits, input bit [479:0] phases, input bit trigger);
        bit [95:0] aligned;
        bit [95:0] carries;
        bit [95:0] delayed;
        bit [95:0] frame;
        bit [95:0] other;
        longint n;
        if (!model_active) return;
        if (any_accepted && cycle - last_accepted_cycle < 3) begin
            if (bx_errors < 16'hFFFF) bx_errors++;
            return;
        end

        // Resolve the hits left from the previous crossing
        for (int p = 0; p < PARTITIONS; p++) begin
            for (int h = 0; h < 2; h++) begin
                if (pending_hits[p][h] > 0) begin
                    longint served = cycle - pending_cycle;
                    if (served > pending_hits[p][h]) served = pending_hits[p][h];
                    drop_expect[p][h] += pending_hits[p][h] - served;
                    pending_hits[p][h] = 0;
                end
            end
        end
        any_accepted = 1'b1;
        last_accepted_cycle = cycle;
        n = crossing_total;
        for (int i = 0; i < STRIPS; i++)
            if (hits[i]) strip_strobe_cycle[i] = cycle;

        // Align with offset, carry and acceptance window
        for (int i = 0; i < STRIPS; i++) begin
            logic [4:0] phase;
            logic [4:0] offset;
            logic [4:0] start;
            logic [4:0] width_m1;
            logic [4:0] distance;
            logic [5:0] sum;
            bit in_window;
            phase = phases[5 * i +: 5];
            offset = cfg_strip[i][4:0];
            start = cfg_strip[i][9:5];
            width_m1 = cfg_strip[i][14:10];
            distance = phase - start;
            in_window = distance <= width_m1;
            sum = {1'b0, phase} + {1'b0, offset};
            aligned[i] = (hits[i] && in_window && !sum[5]) || carry_pending[i];
            carries[i] = hits[i] && in_window && sum[5];
        end
        carry_pending = carries;
        aligned_history[int'(n % 64)] = aligned;

        // Delay, mask, then cut. The delay line and the carry don't see MASK.
        for (int i = 0; i < STRIPS; i++) begin
            longint delay = longint'(cfg_strip[i][21:16]);
            delayed[i] = (n >= delay) ? aligned_history[int'((n - delay) % 64)][i] : 1'b0;
        end
        if (switch_on) begin
            frame = cluster_cut(delayed & ~switch_old);
            other = cluster_cut(delayed & ~switch_new);
        end else begin
            frame = cluster_cut(delayed & ~mask_bits());
            other = frame;
        end
        frame_after[int'(n % 64)] = other;

        // Schedule the three beats
        for (int b = 0; b < 3; b++) begin
            int index = int'((cycle + 7 + b) % EXPECT_DEPTH);
            expect_trig_valid[index] = 1'b1;
            expect_trig_first[index] = (b == 0);
            expect_trig_data[index] = frame[32 * b +: 32];
            expect_trig_other[index] = other[32 * b +: 32];
            expect_trig_e4[index] = cycle + 4;
            expect_trig_crossing[index] = n;
            expect_trig_beat[index] = b;
        end

        // Store the ring word, replaced by the monitor if the frame turns out cut with the new MASK
        ring_word[int'(n % 512)] = ring_entry(frame, n);

        // Count histogram hits, or note what is no longer predictable
        for (int p = 0; p < PARTITIONS; p++) begin
            for (int h = 0; h < 2; h++) begin
                int count = 0;
                for (int s = 0; s < HALF_STRIPS; s++) count += int'(hits[p * PART_STRIPS + h * HALF_STRIPS + s]);
                if (hist_run && !clear_busy) begin
                    pending_hits[p][h] = count;
                    if (hist_generic) begin
                        if (count > 3) begin
                            hist_known[p][h] = 1'b0;
                        end else begin
                            for (int s = 0; s < HALF_STRIPS; s++) begin
                                int strip = h * HALF_STRIPS + s;
                                if (hits[p * PART_STRIPS + strip])
                                    hist_expect[p][strip][phases[5 * (p * PART_STRIPS + strip) +: 5]]++;
                            end
                        end
                    end
                end else if (count > 3) begin
                    drop_known[p][h] = 1'b0;
                end
            end
        end
        pending_cycle = cycle;

        if (trigger) model_trigger(n);
        crossing_total++;
    endtask

    // Calibration reference for one channel
    function automatic logic [5:0] cal_reference(input int channel, input int width);
        longint best = -1;
        int best_start = 0;
        int p = channel / PART_STRIPS;
        int s = channel % PART_STRIPS;
        for (int start = 0; start < 32; start++) begin
            longint sum = 0;
            for (int j = 0; j < width; j++) sum += hist_expect[p][s][(start + j) % 32];
            if (sum > best) begin
                best = sum;
                best_start = start;
            end
        end
        return {best == 0, 5'(best_start)};
    endfunction

    // Trigger monitor

    int main_low_edges = 0;
    int beat_index = 0;
    bit frame_measured = 1'b0;

    // History of one strip's aligned bits, newest first, for mismatch reports
    bit debug_frames = 1'b0;

    function automatic bit [63:0] debug_history(input int strip);
        bit [63:0] bits;
        for (int k = 0; k < 64; k++) bits[k] = aligned_history[int'((crossing_total - 1 - k + 6400) % 64)][strip];
        return bits;
    endfunction

    // Outputs are judged only once a reset has been applied and released
    bit model_active_seen = 1'b0;

    // Tell from a frame's E4 edge and its first differing beat which MASK value it was cut with: 1 old, 2 new
    task automatic switch_choice(input int index, output int choice);
        longint e4 = expect_trig_e4[index];
        longint crossing = expect_trig_crossing[index];
        if (e4 <= switch_first_edge) choice = 1;
        else if (e4 > switch_last_edge) choice = 2;
        else choice = (trig_data === expect_trig_other[index]) ? 2 : 1;
        if (choice == 2) begin
            switch_new_frames++;
            if (switch_first_new_e4 < 0) begin
                switch_first_new_e4 = e4;
                switch_first_new_frame = crossing;
            end
        end else begin
            if (switch_first_new_e4 >= 0)
                fail($sformatf("frame of crossing %0d cut with the MASK from before the write, after frame %0d had the new one",
                               crossing, switch_first_new_frame));
            switch_last_old_e4 = e4;
            switch_last_old_frame = crossing;
        end
    endtask

    always @(posedge clk) begin
        int index;
        int seen_strip;
        bit [31:0] expected;
        clk_cycle++;
        index = int'(clk_cycle % EXPECT_DEPTH);
        if (!rst_n) begin
            main_low_edges++;
            if (main_low_edges >= 2 && (trig_valid !== 1'b0 || trig_first !== 1'b0 || trig_data !== 32'd0))
                fail($sformatf("trigger output not 0 in main reset: valid %b first %b data %h", trig_valid, trig_first, trig_data));
        end else if (main_low_edges > 0) begin
            main_low_edges = 0;
        end
        if (rst_n && model_active_seen) begin
            // Judge a frame cut while a MASK write may land against the value it shows
            if (expect_trig_first[index]) frame_choice = 0;
            if (expect_trig_valid[index] && frame_choice == 0 && expect_trig_other[index] != expect_trig_data[index])
                switch_choice(index, frame_choice);
            expected = (frame_choice == 2) ? expect_trig_other[index] : expect_trig_data[index];
            if (expect_trig_valid[index] && expect_trig_beat[index] == 2 && frame_choice == 2)
                ring_word[int'(expect_trig_crossing[index] % 512)] = ring_entry(frame_after[int'(expect_trig_crossing[index] % 64)],
                                                                                expect_trig_crossing[index]);

            if (trig_valid !== expect_trig_valid[index] || trig_first !== expect_trig_first[index] || trig_data !== expected) begin
                string frame;
                frame = "outside a frame";
                if (expect_trig_valid[index])
                    frame = $sformatf("crossing %0d beat %0d", expect_trig_crossing[index], expect_trig_beat[index]);
                fail($sformatf("cycle %0d trigger, %s: expected valid %b first %b data %h, seen valid %b first %b data %h",
                               clk_cycle, frame, expect_trig_valid[index], expect_trig_first[index], expected,
                               trig_valid, trig_first, trig_data));
                if (debug_frames && expect_trig_valid[index]) begin
                    for (int bit_index = 0; bit_index < 32; bit_index++) begin
                        int strip;
                        strip = 32 * expect_trig_beat[index] + bit_index;
                        if (expected[bit_index] !== trig_data[bit_index])
                            $display("  strip %0d cfg %h cut %0d aligned history %b", strip, cfg_strip[strip], cfg_cut[strip / PART_STRIPS],
                                     debug_history(strip));
                    end
                end
            end
            if (trig_valid === 1'b1) begin
                beat_index = (trig_first === 1'b1) ? 0 : beat_index + 1;
                for (int bit_index = 0; bit_index < 32; bit_index++) begin
                    if (trig_data[bit_index] === 1'b1 && beat_index < 3) begin
                        seen_strip = 32 * beat_index + bit_index;
                        strip_seen_cycle[seen_strip] = clk_cycle;
                        if (strip_frame_end_cycle[seen_strip] < 0) strip_awaiting_end[seen_strip] = 1'b1;
                    end
                end

                // Time each waiting strip to the last beat of its frame
                if (beat_index == 2) begin
                    for (int strip = 0; strip < STRIPS; strip++) begin
                        if (strip_awaiting_end[strip]) strip_frame_end_cycle[strip] = clk_cycle;
                    end
                    strip_awaiting_end = '0;
                end
                if (expect_trig_first[index]) begin
                    frame_measured = measure_trigger && expect_trig_crossing[index] >= measure_first
                                     && expect_trig_crossing[index] <= measure_last;
                    if (frame_measured) measured_frames++;
                end
                if (frame_measured && expect_trig_valid[index]) begin
                    for (int bit_index = 0; bit_index < 32; bit_index++)
                        measured_bits += longint'(expected[bit_index] && trig_data[bit_index] === 1'b1);
                end
            end
        end
        expect_trig_valid[index] = 1'b0;
        expect_trig_first[index] = 1'b0;
        expect_trig_data[index] = '0;
        expect_trig_other[index] = '0;
    end

    // DAQ monitor

    int daq_word_index = 0;
    bit daq_held = 1'b0;
    logic [15:0] daq_held_data;
    logic daq_held_last;
    int daq_wait_cycles = 0;
    longint events_received = 0;
    longint events_cut = 0;

    // Events as received, for the directed checks
    bit [159:0] received_events [$];
    bit [159:0] received_words;

    always @(posedge clk) begin
        if (!rst_n) begin
            if (main_low_edges >= 2 && (daq_valid !== 1'b0 || daq_last !== 1'b0 || daq_data !== 16'd0))
                fail($sformatf("DAQ output not 0 in main reset: valid %b last %b data %h", daq_valid, daq_last, daq_data));
            if (daq_word_index != 0) events_cut++;
            daq_word_index = 0;
            daq_held = 1'b0;
            daq_wait_cycles = 0;
        end else if (model_active_seen) begin
            if (daq_held && (daq_valid !== 1'b1 || daq_data !== daq_held_data || daq_last !== daq_held_last))
                fail($sformatf("DAQ word not held under backpressure: expected valid 1 data %h last %b, seen valid %b data %h last %b",
                               daq_held_data, daq_held_last, daq_valid, daq_data, daq_last));
            daq_held = 1'b0;
            if (daq_valid === 1'b1) begin
                daq_wait_cycles = 0;
                if (event_words.size() == 0) begin
                    fail($sformatf("daq_valid with no event expected, data %h", daq_data));
                end else begin
                    logic [15:0] expected;
                    bit defined;
                    expected = event_words[0][16 * daq_word_index +: 16];
                    defined = !(event_not_written[0] && daq_word_index >= 2);
                    if (defined && daq_data !== expected)
                        fail($sformatf("DAQ event %0d word %0d: expected %h, seen %h", events_received, daq_word_index, expected, daq_data));
                    if (daq_last !== (daq_word_index == 9))
                        fail($sformatf("DAQ event %0d word %0d: expected daq_last %b, seen %b", events_received, daq_word_index,
                                       daq_word_index == 9, daq_last));
                    if (daq_ready) begin
                        received_words[16 * daq_word_index +: 16] = daq_data;
                        daq_word_index++;
                        if (daq_word_index == 10) begin
                            daq_word_index = 0;
                            void'(event_words.pop_front());
                            void'(event_not_written.pop_front());
                            received_events.push_back(received_words);
                            events_received++;
                        end
                    end else begin
                        daq_held = 1'b1;
                        daq_held_data = daq_data;
                        daq_held_last = daq_last;
                    end
                end
            end else if (daq_valid !== 1'b0) begin
                fail($sformatf("daq_valid is %b", daq_valid));
            end else if (event_words.size() > 0) begin
                daq_wait_cycles++;
                if (daq_wait_cycles == 200) fail("event waiting for 200 cycles without daq_valid");
            end
        end
    end

    // Strip and crossing driver

    bit gen_on = 1'b0;
    int gen_pattern = PAT_QUIET;
    bit [95:0] gen_always = '0;
    bit [479:0] gen_always_phase = '0;
    int gen_density = 30;
    int gen_l1a_every = 0;
    int gen_index = 0;
    int gen_rate_period = 8;
    bit strobe_hold = 1'b0;
    int strobe_countdown = 0;
    int daq_ready_percent = 100;
    bit daq_ready_manual = 1'b0;

    // Samplers hold their outputs between strobes; other runs drive noise there instead
    bit hold_between_strobes = 1'b0;

    bit [95:0] queue_hit [$];
    bit [479:0] queue_phase [$];
    bit queue_l1a [$];
    int queue_gap [$];

    function automatic bit [479:0] random_phases();
        bit [479:0] phases;
        for (int i = 0; i < 15; i++) phases[32 * i +: 32] = $urandom();
        return phases;
    endfunction

    function automatic bit [95:0] random_hits();
        return {$urandom(), $urandom(), $urandom()};
    endfunction

    // Four bins a strip, eight apart, so that a few reads cover every count
    function automatic logic [4:0] block_phase(input int strip, input int block);
        return 5'(strip * 11 + (block % 4) * 8);
    endfunction

    // Eight phases in which every bit takes both values
    function automatic logic [4:0] set_phase(input int k);
        logic [4:0] phases [8] = '{5'd0, 5'd31, 5'd5, 5'd26, 5'd10, 5'd21, 5'd15, 5'd16};
        return phases[k % 8];
    endfunction

    // Fill the hits and phases of one pattern crossing
    task automatic pattern_values(input int index, output bit [95:0] hits, output bit [479:0] phases);
        for (int i = 0; i < STRIPS; i++) begin
            phases[5 * i +: 5] = 5'($urandom());
            hits[i] = 1'b0;
            case (gen_pattern)
                PAT_RANDOM: hits[i] = $urandom_range(99) < gen_density;
                PAT_FULL: begin
                    hits[i] = 1'b1;
                    phases[5 * i +: 5] = block_phase(i, index / 4);
                end
                PAT_RATE: hits[i] = (index % gen_rate_period) < (i % (gen_rate_period + 1));
                default: hits[i] = 1'b0;
            endcase
        end
        if (gen_pattern == PAT_SPARSE) begin
            for (int half = 0; half < 8; half++) begin
                int count = $urandom_range(3);
                for (int k = 0; k < count; k++) hits[half * HALF_STRIPS + $urandom_range(HALF_STRIPS - 1)] = 1'b1;
            end
            for (int i = 0; i < STRIPS; i++) phases[5 * i +: 5] = set_phase($urandom_range(7));
        end

        // Hit the watched strips in every crossing on their own phase
        for (int i = 0; i < STRIPS; i++) begin
            if (gen_always[i]) begin
                hits[i] = 1'b1;
                phases[5 * i +: 5] = gen_always_phase[5 * i +: 5];
            end
        end
    endtask

    // Queue one crossing of given hits, to be followed by the next strobe after gap cycles
    task automatic queue_crossing(input bit [95:0] hits, input bit [479:0] phases, input bit trigger, input int gap);
        queue_hit.push_back(hits);
        queue_phase.push_back(phases);
        queue_l1a.push_back(trigger);
        queue_gap.push_back(gap);
    endtask

    task automatic wait_queue_empty();
        while (queue_hit.size() > 0) @(negedge clk);
    endtask

    // Directed cases drive the crossing inputs themselves, cycle by cycle
    bit drive_manual = 1'b0;

    task automatic drive_generated();
        bit strobe;
        bit trigger;
        bit [95:0] hits;
        bit [479:0] phases;
        longint cycle;
        strobe = 1'b0;
        trigger = $urandom_range(1);
        cycle = longint'(clk_cycle) + 1;
        hits = strip_hit;
        phases = strip_phase;
        if (!hold_between_strobes) begin
            for (int i = 0; i < STRIPS; i++) begin
                hits[i] = $urandom_range(1);
                phases[5 * i +: 5] = 5'($urandom());
            end
        end
        if (strobe_countdown > 0) strobe_countdown--;
        if (strobe_countdown == 0 && !strobe_hold) begin
            if (queue_hit.size() > 0) begin
                bit [95:0] queued_hits;
                bit [479:0] queued_phases;
                queued_hits = queue_hit.pop_front();
                queued_phases = queue_phase.pop_front();
                strobe = 1'b1;
                trigger = queue_l1a.pop_front();
                strobe_countdown = queue_gap.pop_front();
                hits = queued_hits;
                for (int i = 0; i < STRIPS; i++)
                    if (hits[i]) phases[5 * i +: 5] = queued_phases[5 * i +: 5];
            end else if (gen_on) begin
                strobe = 1'b1;
                pattern_values(gen_index, hits, phases);
                trigger = gen_l1a_every > 0 && (gen_index % gen_l1a_every) == gen_l1a_every - 1;
                strobe_countdown = 3;
                gen_index++;
            end
        end
        bx_strobe = strobe;
        l1a = trigger;
        strip_hit = hits;
        strip_phase = phases;
        if (strobe) model_strobe(cycle, hits, phases, trigger);
    endtask

    always @(negedge clk) begin
        if (!drive_manual) drive_generated();
        if (!daq_ready_manual) daq_ready = $urandom_range(99) < daq_ready_percent;
    end

    // Drive one cycle by hand from the next falling edge
    task automatic drive_cycle(input bit strobe, input bit trigger, input bit [95:0] hits, input bit [479:0] phases);
        @(negedge clk);
        bx_strobe = strobe;
        l1a = trigger;
        strip_hit = hits;
        strip_phase = phases;
        if (strobe) model_strobe(longint'(clk_cycle) + 1, hits, phases, trigger);
    endtask

    // AHB protocol monitor

    bit ahb_data_phase = 1'b0;
    bit ahb_error_first = 1'b0;
    int ahb_wait = 0;
    int ahb_wait_max = 0;
    int ahb_low_edges = 0;

    always @(posedge hclk) begin
        hclk_cycle++;
        if (!hresetn) begin
            ahb_low_edges++;
            if (ahb_low_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
                fail($sformatf("AHB reset: expected hreadyout 1 hresp 0, seen %b %b", hreadyout, hresp));
            ahb_data_phase = 1'b0;
            ahb_error_first = 1'b0;
            ahb_wait = 0;
        end else begin
            if (ahb_error_first && (hresp !== 1'b1 || hreadyout !== 1'b1))
                fail($sformatf("ERROR response not two cycles: second cycle hresp %b hreadyout %b", hresp, hreadyout));
            if (!ahb_data_phase) begin
                if (hreadyout !== 1'b1 || hresp !== 1'b0)
                    fail($sformatf("no transfer in data phase, seen hreadyout %b hresp %b", hreadyout, hresp));
            end else if (!ahb_error_first) begin
                if (hresp === 1'b1 && hreadyout === 1'b1) fail("one-cycle ERROR response");
            end
            if (ahb_data_phase && hreadyout === 1'b0) begin
                ahb_wait++;
                if (ahb_wait > ahb_wait_max) ahb_wait_max = ahb_wait;
                if (ahb_wait == 40) fail("AHB data phase longer than 40 hclk cycles");
            end
            ahb_error_first = ahb_data_phase && hresp === 1'b1 && hreadyout === 1'b0;
            if (hready) begin
                ahb_data_phase = hsel && htrans[1];
                ahb_wait = 0;
            end
            ahb_low_edges = 0;
        end
    end

    // AHB master

    bit x_write [16];
    logic [31:0] x_addr [16];
    logic [31:0] x_wdata [16];
    logic [2:0] x_size [16];
    logic [31:0] x_rdata [16];
    bit x_error [16];
    bit x_done [16];
    longint x_end_cycle [16];
    longint x_start_cycle [16];
    longint x_data_cycle [16];
    bit x_check [16];
    int x_count = 0;
    bit x_go = 1'b0;
    bit ahb_start_now = 1'b0;

    // Idle with random controls, selected or not, which the slave must ignore
    task automatic ahb_drive_idle();
        hsel = $urandom_range(1);
        htrans = 2'b00;
        haddr = $urandom();
        hwrite = $urandom_range(1);
        hsize = 3'($urandom());
        hburst = 3'($urandom());
        hprot = 4'($urandom());
        hmastlock = $urandom_range(1);
        hwdata = $urandom();
    endtask

    // Run count transfers from the x_ arrays, pipelined
    task automatic ahb_execute(input int count);
        int issue = 0;
        int data = -1;
        int waits = 0;
        bit driven;
        for (int i = 0; i < count; i++) begin
            x_done[i] = 1'b0;
            x_error[i] = 1'b0;
            x_data_cycle[i] = -1;
        end
        if (ahb_start_now) ahb_start_now = 1'b0;
        else @(negedge hclk);
        while (issue < count || data >= 0) begin
            driven = issue < count && hresetn;
            if (driven) begin
                hsel = 1'b1;
                htrans = 2'b10;
                haddr = x_addr[issue];
                hwrite = x_write[issue];
                hsize = x_size[issue];
                hburst = 3'($urandom());
                hprot = 4'($urandom());
                hmastlock = $urandom_range(1);
                x_start_cycle[issue] = longint'(clk_cycle);
            end else begin
                ahb_drive_idle();
            end
            hwdata = (data >= 0 && x_write[data]) ? x_wdata[data] : $urandom();
            @(posedge hclk);
            if (!hresetn) begin
                @(negedge hclk);
                ahb_drive_idle();
                return;
            end

            // Open the landing window of a MASK write at the first edge of its data phase
            if (data >= 0 && x_data_cycle[data] < 0) begin
                x_data_cycle[data] = longint'(clk_cycle);
                if (switch_waiting) begin
                    switch_first_edge = x_data_cycle[data] + 3;
                    switch_last_edge = x_data_cycle[data] + 16;
                    switch_waiting = 1'b0;
                end
            end
            if (hready) begin
                if (data >= 0) begin
                    x_error[data] = hresp;
                    x_rdata[data] = hrdata;
                    x_done[data] = 1'b1;
                    x_end_cycle[data] = longint'(clk_cycle);
                end
                if (driven) begin
                    data = issue;
                    issue++;
                end else begin
                    data = -1;
                end
                waits = 0;
            end else begin
                waits++;
                if (waits > 60) begin
                    fail("AHB transfer hung");
                    @(negedge hclk);
                    ahb_drive_idle();
                    return;
                end
            end
            @(negedge hclk);
        end
        ahb_drive_idle();
    endtask

    task automatic ahb_single(input bit write, input logic [31:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output bit error, output bit done);
        x_write[0] = write;
        x_addr[0] = addr;
        x_wdata[0] = wdata;
        x_size[0] = size;
        x_check[0] = 1'b0;
        ahb_run(1);
        rdata = x_rdata[0];
        error = x_error[0];
        done = x_done[0];
    endtask

    // Register model

    function automatic logic [31:0] part_addr(input int p, input int word);
        return 32'h1000 * (p + 1) + 32'(word * 4);
    endfunction

    function automatic logic [31:0] broadcast_addr(input int word);
        return 32'h5000 + 32'(word * 4);
    endfunction

    // Region of an address: 0 top, 1 to 4 a partition, 5 broadcast, -1 none
    function automatic int region_of(input logic [31:0] addr);
        int block = int'(addr[15:12]);
        if (block <= 5) return block;
        return -1;
    endfunction

    // Response that the access rules give to an access
    function automatic bit expect_error(input bit write, input logic [31:0] addr, input logic [31:0] data, input logic [2:0] size);
        int region = region_of(addr);
        int word = int'(addr[11:2]);
        if (size != 3'd2 || addr[1:0] != 2'b00) return 1'b1;
        if (region < 0) return 1'b1;
        if (region == 5 && !write) return 1'b1;
        if (region >= 1 && word < 'h300) begin
            if (write) return 1'b1;
            if (region <= 4 && (hist_run || clear_busy)) return 1'b1;
        end
        if (region == 0 && write) begin
            if (addr[11:0] == A_CAL_CTRL[11:0]) begin
                if (data[5:0] == 6'd0 || data[5:0] > 6'd32) return 1'b1;
                if (data[8] && (hist_run || clear_busy || cal_busy)) return 1'b1;
            end
            if (addr[11:0] == A_L1_LATENCY[11:0] && (data[8:0] < 9'd4 || data[8:0] > 9'd500)) return 1'b1;
            if (addr[11:0] == A_HIST_CTRL[11:0] && data[1:0] != 2'b00 && cal_busy) return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic model_part_write(input int p, input int word, input logic [31:0] data);
        if (word >= W_STRIP_CFG && word < W_STRIP_CFG + PART_STRIPS) begin
            logic [5:0] delay = data[21:16];
            if (int'(delay) > delay_max) delay = 6'(delay_max);
            cfg_strip[p * PART_STRIPS + word - W_STRIP_CFG] = {delay, data[15:0]};
        end else if (word == W_CUT) begin
            cfg_cut[p] = data[1:0];
        end else if (word == W_RATE_GATE) begin
            cfg_rate_gate[p] = (data[4:0] > 5'd20) ? 5'd20 : data[4:0];
            rate_gate_written = 1'b1;
        end
    endtask

    // Apply a write that got OKAY
    task automatic model_write(input logic [31:0] addr, input logic [31:0] data);
        int region = region_of(addr);
        int word = int'(addr[11:2]);
        if (region == 0) begin
            case (addr[11:0])
                A_HIST_CTRL[11:0]: begin
                    hist_run = data[0];
                    if (data[1] && !clear_busy) begin
                        clear_busy = 1'b1;
                        for (int k = 0; k < PARTITIONS * PART_STRIPS * 32; k++) hist_expect[k / 768][(k / 32) % 24][k % 32] = 0;
                    end
                end
                A_CAL_CTRL[11:0]: begin
                    cal_width = data[5:0];
                    if (data[8]) cal_busy = 1'b1;
                end
                A_L1_LATENCY[11:0]: l1_latency = data[8:0];
                default: ;
            endcase
        end else if (region >= 1 && region <= 4) begin
            model_part_write(region - 1, word, data);
        end else if (region == 5) begin
            for (int p = 0; p < PARTITIONS; p++) model_part_write(p, word, data);
        end
    endtask

    // Expected read value; known is 0 where the model can't tell
    task automatic model_read(input logic [31:0] addr, output logic [31:0] value, output bit known);
        int region = region_of(addr);
        int word = int'(addr[11:2]);
        value = '0;
        known = 1'b1;

        // Hits left pending with no later crossing are all served
        if (longint'(clk_cycle) > pending_cycle + 16) begin
            for (int p = 0; p < PARTITIONS; p++) begin
                pending_hits[p][0] = 0;
                pending_hits[p][1] = 0;
            end
        end
        if (region == 0) begin
            if (addr[11:0] >= A_CAL_RESULT[11:0] && addr[11:0] < A_CAL_RESULT[11:0] + 12'd384) begin
                value = {26'd0, cal_result[(addr[11:0] - A_CAL_RESULT[11:0]) / 4]};
                known = !cal_busy;
            end else begin
                case (addr[11:0])
                    A_ID[11:0]: value = ID_VALUE;
                    A_HIST_CTRL[11:0]: value = {30'd0, clear_busy, hist_run};
                    A_CAL_CTRL[11:0]: value = {23'd0, cal_busy, 2'b00, cal_width};
                    A_L1_LATENCY[11:0]: value = {23'd0, l1_latency};
                    A_DAQ_DROPPED[11:0]: value = 32'(daq_dropped);
                    A_BX_ERRORS[11:0]: value = 32'(bx_errors);
                    A_BX_COUNT[11:0]: value = any_accepted ? 32'((crossing_total - 1) % 4096) : 32'd0;
                    A_EVENT_COUNT[11:0]: value = 32'(event_count);
                    default: known = 1'b0;
                endcase
            end
        end else if (region >= 1 && region <= 4) begin
            int p = region - 1;
            if (word < 'h300) begin
                value = 32'(hist_expect[p][word / 32][word % 32]);
                known = hist_known[p][(word / 32) / HALF_STRIPS];
            end else if (word < W_STRIP_CFG + PART_STRIPS) begin
                value = {10'd0, cfg_strip[p * PART_STRIPS + word - W_STRIP_CFG]};
            end else if (word == W_CUT) begin
                value = {30'd0, cfg_cut[p]};
            end else if (word == W_RATE_GATE) begin
                value = {27'd0, cfg_rate_gate[p]};
            end else if (word == W_HIST_CTRL) begin
                value = {30'd0, clear_busy, hist_run};
            end else if (word == W_HIST_STATUS) begin
                value = {28'd0, 2'b00, hist_run || clear_busy, hist_run || clear_busy};
            end else if (word == W_HIST_DROPPED0 || word == W_HIST_DROPPED1) begin
                int h = word - W_HIST_DROPPED0;
                value = (drop_expect[p][h] > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(drop_expect[p][h]);
                known = drop_known[p][h] && pending_hits[p][h] == 0;
            end else if (word >= W_RATE && word < W_RATE + PART_STRIPS) begin
                known = !rate_gate_written && crossing_total < 1024;
            end
        end else begin
            known = 1'b0;
        end
    endtask

    // Register access tasks

    // Hand a batch to the master and wait for it
    task automatic ahb_run(input int count);
        x_count = count;
        x_go = 1'b1;
        wait (!x_go);
    endtask

    longint read_sum = 0;

    // Judge each checked transfer against the access rules and the register model, in order
    task automatic ahb_judge(input int count);
        for (int i = 0; i < count; i++) begin
            string name = $sformatf("%s %h%s size %0d", pick(x_write[i], "write", "read"), x_addr[i],
                                    x_write[i] ? $sformatf(" data %h", x_wdata[i]) : "", x_size[i]);
            if (x_check[i]) begin
                bit expected_error = expect_error(x_write[i], x_addr[i], x_wdata[i], x_size[i]);
                if (!x_done[i]) begin
                    fail($sformatf("%s: transfer not completed", name));
                end else if (x_error[i] != expected_error) begin
                    fail($sformatf("%s: expected %s, seen %s", name, pick(expected_error, "ERROR", "OKAY"), pick(x_error[i], "ERROR", "OKAY")));
                end else if (!x_error[i]) begin
                    if (x_write[i]) begin
                        model_write(x_addr[i], x_wdata[i]);
                    end else begin
                        logic [31:0] expected;
                        bit known;
                        model_read(x_addr[i], expected, known);
                        if (!known) fail($sformatf("%s: bench has no expected value", name));
                        else if (x_rdata[i] !== expected) fail($sformatf("%s: expected %h, seen %h", name, expected, x_rdata[i]));
                    end
                end
            end
            if (x_done[i] && !x_error[i] && !x_write[i]) read_sum += longint'(x_rdata[i]);
        end
    endtask

    // Serve batches one at a time
    initial begin
        forever begin
            wait (x_go);
            ahb_execute(x_count);
            ahb_judge(x_count);
            x_go = 1'b0;
        end
    end

    // One checked access, with the response that the access rules give
    task automatic reg_access(input bit write, input logic [31:0] addr, input logic [31:0] data, input logic [2:0] size);
        x_write[0] = write;
        x_addr[0] = addr;
        x_wdata[0] = data;
        x_size[0] = size;
        x_check[0] = 1'b1;
        ahb_run(1);
    endtask

    task automatic reg_write(input logic [31:0] addr, input logic [31:0] data);
        reg_access(1'b1, addr, data, 3'd2);
    endtask

    task automatic reg_check(input logic [31:0] addr);
        reg_access(1'b0, addr, 32'd0, 3'd2);
    endtask

    task automatic reg_check_size(input bit write, input logic [31:0] addr, input logic [31:0] wdata, input logic [2:0] size);
        reg_access(write, addr, wdata, size);
    endtask

    // Read without a model value, for polling
    task automatic reg_read(input logic [31:0] addr, output logic [31:0] data);
        bit error;
        bit done;
        ahb_single(1'b0, addr, 32'd0, 3'd2, data, error, done);
        if (!done) fail($sformatf("read %h: transfer not completed", addr));
        else if (error) fail($sformatf("read %h: expected OKAY, seen ERROR", addr));
    endtask

    // Checked accesses to a list of registers, pipelined in batches
    task automatic batch_access(input bit write, input logic [31:0] addrs [$], input logic [31:0] values [$]);
        int total = addrs.size();
        int first = 0;
        while (first < total) begin
            int count = (total - first > 16) ? 16 : total - first;
            for (int i = 0; i < count; i++) begin
                x_write[i] = write;
                x_addr[i] = addrs[first + i];
                x_wdata[i] = write ? values[first + i] : 32'd0;
                x_size[i] = 3'd2;
                x_check[i] = 1'b1;
            end
            ahb_run(count);
            first += count;
        end
    endtask

    task automatic check_registers(input logic [31:0] addrs [$]);
        logic [31:0] none [$];
        batch_access(1'b0, addrs, none);
    endtask

    task automatic write_registers(input logic [31:0] addrs [$], input logic [31:0] values [$]);
        batch_access(1'b1, addrs, values);
    endtask

    // Every configuration and status register of the chip
    task automatic all_register_addresses(output logic [31:0] addrs [$]);
        addrs.delete();
        addrs.push_back(A_ID);
        addrs.push_back(A_HIST_CTRL);
        addrs.push_back(A_CAL_CTRL);
        addrs.push_back(A_L1_LATENCY);
        addrs.push_back(A_DAQ_DROPPED);
        addrs.push_back(A_BX_ERRORS);
        addrs.push_back(A_BX_COUNT);
        addrs.push_back(A_EVENT_COUNT);
        for (int c = 0; c < STRIPS; c++) addrs.push_back(A_CAL_RESULT + 32'(4 * c));
        for (int p = 0; p < PARTITIONS; p++) begin
            for (int s = 0; s < PART_STRIPS; s++) addrs.push_back(part_addr(p, W_STRIP_CFG + s));
            addrs.push_back(part_addr(p, W_CUT));
            addrs.push_back(part_addr(p, W_RATE_GATE));
            addrs.push_back(part_addr(p, W_HIST_CTRL));
            addrs.push_back(part_addr(p, W_HIST_STATUS));
            addrs.push_back(part_addr(p, W_HIST_DROPPED0));
            addrs.push_back(part_addr(p, W_HIST_DROPPED1));
            addrs.push_back(part_addr(p, 'h31E));
            addrs.push_back(part_addr(p, 'h340));
        end
    endtask

    // Reset and setup tasks

    task automatic main_reset_assert();
        rst_n = 1'b0;
        model_main_reset();
    endtask

    // Release rst_n and hold strobes until the synchronized reset has surely ended
    task automatic main_reset_release();
        rst_n = 1'b1;
        strobe_hold = 1'b1;
        strobe_countdown = 0;
        repeat (12) @(negedge clk);
        model_active = 1'b1;
        model_active_seen = 1'b1;
        strobe_hold = 1'b0;
    endtask

    // Poll ID until the hclk side has seen the main reset end
    task automatic wait_main_ready();
        logic [31:0] rdata;
        bit error = 1'b1;
        bit done;
        int tries = 0;
        while (error && tries < 20) begin
            ahb_single(1'b0, A_ID, 32'd0, 3'd2, rdata, error, done);
            if (!done) fail("ID read after main reset not completed");
            else if (!error && rdata !== ID_VALUE) fail($sformatf("ID read %h", rdata));
            tries++;
        end
        if (error) fail("AHB still refused 20 transfers after the main reset ended");
    endtask

    task automatic main_reset_pulse(input int cycles);
        @(negedge clk);
        main_reset_assert();
        repeat (cycles) @(negedge clk);
        main_reset_release();
        wait_main_ready();
    endtask

    // Find DELAY_DEPTH from the clamp of a DELAY of 63
    task automatic discover_delay_depth();
        logic [31:0] data;
        reg_write(part_addr(0, W_STRIP_CFG), 32'h003F_7C00);
        reg_read(part_addr(0, W_STRIP_CFG), data);
        delay_max = int'(data[21:16]);
        progress($sformatf("DELAY_DEPTH read back as %0d", delay_max + 1));
        if (delay_max < 15 || delay_max > 47) begin
            fail($sformatf("DELAY of 63 stored as %0d, outside DELAY_DEPTH-1 of 15 to 47", delay_max));
            delay_max = 15;
        end
        if (data !== {10'd0, 6'(delay_max), 16'h7C00}) fail($sformatf("STRIP_CFG read back %h", data));
        cfg_strip[0] = {6'(delay_max), 16'h7C00};
        reg_write(part_addr(0, W_STRIP_CFG), STRIP_CFG_RESET);
    endtask

    // Power-up: both resets from time 0
    task automatic power_up();
        model_power_up();
        ahb_drive_idle();
        repeat (AHB_RESET_CYCLES + 2) @(negedge hclk);
        hresetn = 1'b1;
        while (clk_cycle < MAIN_RESET_CYCLES + 8) @(negedge clk);
        main_reset_release();
        wait_main_ready();
        discover_delay_depth();
    endtask

    // Run CLEAR and check its length from the write
    task automatic hist_clear();
        logic [31:0] data;
        longint written;
        bit done_seen = 1'b0;
        reg_write(A_HIST_CTRL, 32'h2);
        written = longint'(clk_cycle);
        while (!done_seen) begin
            longint started = longint'(clk_cycle);
            reg_read(A_HIST_CTRL, data);
            if (data[1] === 1'b0) begin
                done_seen = 1'b1;
                if (longint'(clk_cycle) < written + CLEAR_CYCLES - 24)
                    fail($sformatf("clear ended %0d cycles after its write, expected about %0d", clk_cycle - written, CLEAR_CYCLES));
            end else if (started > written + CLEAR_CYCLES + 24) begin
                fail($sformatf("clear still running %0d cycles after its write", started - written));
                done_seen = 1'b1;
            end
            if (data[0] !== 1'b0 || data[31:2] !== '0) fail($sformatf("HIST_CTRL during clear read %h", data));
        end
        clear_busy = 1'b0;
        for (int p = 0; p < PARTITIONS; p++) begin
            hist_known[p][0] = 1'b1;
            hist_known[p][1] = 1'b1;
        end
    endtask

    // Let frames and events drain
    task automatic drain(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic stop_traffic();
        gen_on = 1'b0;
        wait_queue_empty();
        drain(16);
    endtask

    // Wait for all expected events with daq_ready high
    task automatic drain_events();
        int guard = 0;
        daq_ready_percent = 100;
        while ((event_words.size() > 0 || daq_word_index != 0) && guard < 4000) begin
            @(negedge clk);
            guard++;
        end
        if (event_words.size() > 0) fail($sformatf("%0d events never came out", event_words.size()));
    endtask

    // Program every strip with one value pattern
    task automatic program_strips();
        logic [31:0] addrs [$];
        logic [31:0] data [$];
        for (int i = 0; i < STRIPS; i++) begin
            addrs.push_back(part_addr(i / PART_STRIPS, W_STRIP_CFG + i % PART_STRIPS));
            data.push_back(strip_plan[i]);
        end
        write_registers(addrs, data);
    endtask

    function automatic logic [31:0] strip_value(input int offset, input int start, input int width_m1, input int delay);
        return {10'd0, 6'(delay), 1'b0, 5'(width_m1), 5'(start), 5'(offset)};
    endfunction

    // Write a STRIP_CFG in traffic and judge the frames around the edge that stores its MASK.
    // The landing window counts clk edges from n, the last one at or before the first hclk edge of the data phase.
    // No edge up to n+3 can store the write, which is held from that hclk edge, passes the two-stage clk
    // synchronizer and is captured at the partition pins first. The request is seen by n+3 at the latest, the
    // clk-side access ends within 12 cycles, and one more edge covers a tie of the two clocks, so n+16 stores it
    // at the latest. Eight idle hclk cycles before the write let the previous handshake return to idle.
    task automatic mask_write(input logic [31:0] addr, input logic [31:0] data);
        int region = region_of(addr);
        int strip = int'(addr[11:2]) - W_STRIP_CFG;
        repeat (8) @(negedge hclk);
        switch_old = mask_bits();
        switch_new = switch_old;
        for (int p = 0; p < PARTITIONS; p++)
            if (region == 5 || region == p + 1) switch_new[p * PART_STRIPS + strip] = data[15];
        switch_first_edge = longint'(clk_cycle);
        switch_last_edge = longint'(clk_cycle) + 1000;
        switch_first_new_e4 = -1;
        switch_last_old_e4 = -1;
        switch_first_new_frame = -1;
        switch_last_old_frame = -1;
        switch_new_frames = 0;
        switch_armed_crossing = crossing_total;
        switch_waiting = 1'b1;
        switch_on = 1'b1;
        reg_write(addr, data);
        if (switch_waiting) fail($sformatf("MASK write %h: no data phase seen", addr));
        while (longint'(clk_cycle) <= switch_last_edge + 12) @(negedge clk);
        switch_on = 1'b0;
        drain(12);

        // The change must show, and no earlier than the window allows
        if (switch_new != switch_old) begin
            if (switch_new_frames == 0)
                fail($sformatf("MASK write %h data %h: no frame changed", addr, data));
            else if (switch_first_new_e4 <= switch_first_edge)
                fail($sformatf("MASK write %h: frame of crossing %0d with E4 at edge %0d already changed, window from edge %0d",
                               addr, switch_first_new_frame, switch_first_new_e4, switch_first_edge + 1));
        end
    endtask

    // Set or clear MASK of a list of strips, keeping their other fields
    task automatic set_masks(input int strips [8], input bit mask);
        logic [31:0] addrs [$];
        logic [31:0] values [$];
        foreach (strips[k]) begin
            addrs.push_back(part_addr(strips[k] / PART_STRIPS, W_STRIP_CFG + strips[k] % PART_STRIPS));
            values.push_back({10'd0, cfg_strip[strips[k]][21:16], mask, cfg_strip[strips[k]][14:0]});
        end
        write_registers(addrs, values);
    endtask

    // Wait for calibration to finish
    task automatic wait_calibration();
        logic [31:0] data;
        int polls = 0;
        data = 32'h100;
        while (data[8] === 1'b1 && polls < 400) begin
            repeat (40) @(negedge hclk);
            reg_read(A_CAL_CTRL, data);
            polls++;
        end
        if (data[8] !== 1'b0) fail("calibration never finished");
        cal_busy = 1'b0;
        for (int c = 0; c < STRIPS; c++) cal_result[c] = cal_reference(c, int'(cal_width));
    endtask

    // Check the whole calibration table
    task automatic check_calibration();
        logic [31:0] addrs [$];
        for (int c = 0; c < STRIPS; c++) addrs.push_back(A_CAL_RESULT + 32'(4 * c));
        check_registers(addrs);
    endtask

    task automatic check_bins(input int p, input int first_strip, input int strips);
        logic [31:0] addrs [$];
        for (int word = first_strip * 32; word < (first_strip + strips) * 32; word++) addrs.push_back(part_addr(p, word));
        check_registers(addrs);
    endtask

    // Tests

    // Every strip hit in every crossing
    task automatic test_workload();
        localparam int CROSSINGS = 400;
        logic [31:0] addrs [$];
        longint total = 0;
        longint seen_total;
        int max_delay = 0;
        progress("programming random delays, offset 0, full window");
        for (int i = 0; i < STRIPS; i++) begin
            int delay = $urandom_range(delay_max < 7 ? delay_max : 7);
            if (delay > max_delay) max_delay = delay;
            strip_plan[i] = strip_value(0, $urandom_range(31), 31, delay);
        end
        program_strips();
        hist_clear();
        addrs.delete();
        for (int p = 0; p < PARTITIONS; p++) begin
            addrs.push_back(part_addr(p, W_HIST_DROPPED0));
            addrs.push_back(part_addr(p, W_HIST_DROPPED1));
        end
        check_registers(addrs);
        reg_write(A_HIST_CTRL, 32'h1);
        reg_write(A_L1_LATENCY, 32'd20);

        // Set up the block-wise histogram expectation
        hist_generic = 1'b0;
        gen_index = 0;
        for (int p = 0; p < PARTITIONS; p++)
            for (int s = 0; s < PART_STRIPS; s++)
                for (int block = 0; block < CROSSINGS / 4; block++)
                    hist_expect[p][s][block_phase(p * PART_STRIPS + s, block)]++;

        progress($sformatf("running %0d crossings of full load", CROSSINGS));
        measure_first = crossing_total + max_delay;
        measure_last = crossing_total + CROSSINGS - 1;
        measure_trigger = 1'b1;
        daq_ready_percent = 80;
        gen_l1a_every = 8;
        gen_pattern = PAT_FULL;
        hold_between_strobes = 1'b1;
        gen_on = 1'b1;
        $display("FIGURE full_load_start_ns %0.0f", $realtime);
        wait (gen_index == CROSSINGS);
        $display("FIGURE full_load_end_ns %0.0f", $realtime + 3.0 * clk_period);
        @(negedge clk);
        hold_between_strobes = 1'b0;
        gen_pattern = PAT_QUIET;
        gen_l1a_every = 0;
        drain(60);
        gen_on = 1'b0;
        drain(20);
        measure_trigger = 1'b0;
        reg_write(A_HIST_CTRL, 32'h0);
        hist_generic = 1'b1;
        drain_events();

        progress("reading partition 0 histogram");
        read_sum = 0;
        check_bins(0, 0, PART_STRIPS);
        seen_total = read_sum;
        for (int k = 0; k < PART_STRIPS * 32; k++) total += hist_expect[0][k / 32][k % 32];
        addrs.delete();
        for (int p = 0; p < PARTITIONS; p++) begin
            addrs.push_back(part_addr(p, W_HIST_DROPPED0));
            addrs.push_back(part_addr(p, W_HIST_DROPPED1));
            if (p > 0) begin
                for (int s = 0; s < PART_STRIPS; s++)
                    for (int block = 0; block < 4; block++) addrs.push_back(part_addr(p, s * 32 + block_phase(p * PART_STRIPS + s, block)));
            end
        end
        addrs.push_back(A_BX_COUNT);
        addrs.push_back(A_EVENT_COUNT);
        addrs.push_back(A_DAQ_DROPPED);
        addrs.push_back(A_BX_ERRORS);
        check_registers(addrs);

        // Figures from the values seen
        if (measured_frames != measure_last - measure_first + 1)
            fail($sformatf("%0d frames measured, expected %0d", measured_frames, measure_last - measure_first + 1));
        if (measured_frames > 0)
            $display("FIGURE trigger_strips_per_crossing %0.2f", real'(measured_bits) / real'(measured_frames));
        $display("FIGURE histogram_updates_per_crossing %0.2f", real'(seen_total) / real'(CROSSINGS));
        if (seen_total != total) fail($sformatf("partition 0 histogram total %0d, expected %0d", seen_total, total));
        progress($sformatf("%0d trigger bits in %0d frames, %0d histogram updates in %0d crossings",
                           measured_bits, measured_frames, seen_total, CROSSINGS));
    endtask

    // Same channel and phase in the last slot of one crossing and the first of the next
    task automatic test_histogram_same_bin();
        bit [95:0] hits;
        bit [479:0] phases;
        bit touched [STRIPS][32];
        for (int i = 0; i < STRIPS; i++)
            for (int k = 0; k < 8; k++) touched[i][set_phase(k)] = 1'b1;

        // Mask the same-bin strips of partition 0 and strip 4 of every partition, whose bins must count as before
        progress("strips 2, 4, 14, 16 and 23 of partition 0 and strip 4 of every partition masked");
        begin
            logic [31:0] addrs [$];
            logic [31:0] values [$];
            int masked [5] = '{2, 4, 14, 16, 23};
            foreach (masked[k]) begin
                addrs.push_back(part_addr(0, W_STRIP_CFG + masked[k]));
                values.push_back(STRIP_CFG_RESET | MASK_BIT);
            end
            addrs.push_back(broadcast_addr(W_STRIP_CFG + 4));
            values.push_back(STRIP_CFG_RESET | MASK_BIT);
            write_registers(addrs, values);
        end

        // Count on the SRAM contents left from power-up. A count with bit 31 set there stops its half and raises
        // the overflow flag, which the clear must remove.
        progress("counting on the power-up contents, then a clear");
        reg_write(A_HIST_CTRL, 32'h1);
        for (int n = 0; n < 6; n++) begin
            hits = '0;
            phases = random_phases();
            for (int half = 0; half < 8; half++)
                for (int k = 0; k < 3; k++) hits[half * HALF_STRIPS + $urandom_range(HALF_STRIPS - 1)] = 1'b1;
            queue_crossing(hits, phases, 1'b0, 3);
        end
        wait_queue_empty();
        drain(8);
        reg_write(A_HIST_CTRL, 32'h0);
        hist_clear();
        begin
            logic [31:0] addrs [$];
            for (int p = 0; p < PARTITIONS; p++) addrs.push_back(part_addr(p, W_HIST_STATUS));
            check_registers(addrs);
        end
        reg_write(A_HIST_CTRL, 32'h1);
        for (int round = 0; round < 3; round++) begin
            progress($sformatf("same-bin round %0d", round));
            for (int rep = 0; rep < 24; rep++) begin
                int choice = $urandom_range(7);
                logic [4:0] phase = set_phase(choice);
                bit same = rep % 3 != 2;
                // Point every half's round robin at its last strip
                hits = '0;
                phases = '0;
                for (int half = 0; half < 8; half++) begin
                    hits[half * HALF_STRIPS + 11] = 1'b1;
                    phases[5 * (half * HALF_STRIPS + 11) +: 5] = set_phase($urandom_range(7));
                end
                queue_crossing(hits, phases, 1'b0, 3);

                // Serve strips 0, 1, 2, so that 2 is in the last slot
                hits = '0;
                for (int half = 0; half < 8; half++) begin
                    for (int s = 0; s < 3; s++) begin
                        hits[half * HALF_STRIPS + s] = 1'b1;
                        phases[5 * (half * HALF_STRIPS + s) +: 5] = (s == 2) ? phase : set_phase($urandom_range(7));
                    end
                end
                queue_crossing(hits, phases, 1'b0, 3);

                // Strip 2 alone in the first slot of the next crossing, on the same word or one that differs in one phase bit
                hits = '0;
                for (int half = 0; half < 8; half++) begin
                    int strip = half * HALF_STRIPS + 2;
                    logic [4:0] next_phase = same ? phase : phase ^ (5'd1 << $urandom_range(4));
                    hits[strip] = 1'b1;
                    phases[5 * strip +: 5] = next_phase;
                    touched[strip][next_phase] = 1'b1;
                end
                queue_crossing(hits, phases, 1'b0, 3);
                wait_queue_empty();
            end

            // Serve two strips that differ in one address bit on one phase in consecutive cycles
            for (int rep = 0; rep < 16; rep++) begin
                hits = '0;
                phases = random_phases();
                for (int half = 0; half < 8; half++) begin
                    int bit_index = (rep + half) % 4;
                    int low = (bit_index == 3) ? $urandom_range(3) : $urandom_range(7) & ~(1 << bit_index);
                    logic [4:0] phase = 5'($urandom());
                    for (int k = 0; k < 2; k++) begin
                        int strip = half * HALF_STRIPS + low + k * (1 << bit_index);
                        hits[strip] = 1'b1;
                        phases[5 * strip +: 5] = phase;
                        touched[strip][phase] = 1'b1;
                    end
                end
                queue_crossing(hits, phases, 1'b0, 3);
            end
            wait_queue_empty();

            // Random sparse traffic
            gen_pattern = PAT_SPARSE;
            gen_on = 1'b1;
            drain(300);
            stop_traffic();
            if (round == 1) begin
                reg_write(A_HIST_CTRL, 32'h0);
                drain(10);
                hist_clear();
                reg_write(A_HIST_CTRL, 32'h1);
            end
        end

        // Long runs on one bin a half carry through the upper count bits
        progress("600 updates on one bin in every half, one hit per crossing");
        hits = '0;
        phases = '0;
        for (int half = 0; half < 8; half++) begin
            hits[half * HALF_STRIPS + 4] = 1'b1;
            phases[5 * (half * HALF_STRIPS + 4) +: 5] = set_phase(half);
        end
        for (int n = 0; n < 600; n++) begin
            queue_crossing(hits, phases, 1'b0, 3);
            if (queue_hit.size() > 8) wait (queue_hit.size() <= 4);
        end
        wait_queue_empty();

        // Strip 4 last in one crossing and first in the next, so that half of its updates take the bypass at counts
        // from 600 to 1,200
        progress("600 more updates on the same bins, every second one a same-bin bypass");
        for (int n = 0; n < 600; n++) begin
            hits = '0;
            for (int half = 0; half < 8; half++) begin
                int strip = half * HALF_STRIPS + 4;
                hits[strip] = 1'b1;
                if (n % 2 == 0) begin
                    hits[strip - 3] = 1'b1;
                    hits[strip - 2] = 1'b1;
                    phases[5 * (strip - 3) +: 5] = set_phase($urandom_range(7));
                    phases[5 * (strip - 2) +: 5] = set_phase($urandom_range(7));
                end
            end
            queue_crossing(hits, phases, 1'b0, 3);
            if (queue_hit.size() > 8) wait (queue_hit.size() <= 4);
        end
        wait_queue_empty();
        drain(10);
        reg_write(A_HIST_CTRL, 32'h0);

        progress("reading partition 0 bins, the used bins of the others and the drop counters");
        check_bins(0, 0, PART_STRIPS);
        begin
            logic [31:0] addrs [$];
            for (int p = 0; p < PARTITIONS; p++) begin
                addrs.push_back(part_addr(p, W_HIST_DROPPED0));
                addrs.push_back(part_addr(p, W_HIST_DROPPED1));
                addrs.push_back(part_addr(p, W_HIST_STATUS));
                if (p > 0) begin
                    for (int s = 0; s < PART_STRIPS; s++)
                        for (int b = 0; b < 32; b++)
                            if (touched[p * PART_STRIPS + s][b]) addrs.push_back(part_addr(p, s * 32 + b));
                end
            end
            check_registers(addrs);
        end

        // Hits of masked strips that are not served must still be counted as dropped
        progress("dense traffic with strip 9 of every partition and strips 0, 13 and 20 of partition 0 masked: drop counters");
        begin
            logic [31:0] addrs [$];
            logic [31:0] values [$];
            int masked [3] = '{0, 13, 20};
            foreach (masked[k]) begin
                addrs.push_back(part_addr(0, W_STRIP_CFG + masked[k]));
                values.push_back(STRIP_CFG_RESET | MASK_BIT);
            end
            addrs.push_back(broadcast_addr(W_STRIP_CFG + 9));
            values.push_back(STRIP_CFG_RESET | MASK_BIT);
            write_registers(addrs, values);
            reg_write(A_HIST_CTRL, 32'h1);
            gen_pattern = PAT_RANDOM;
            gen_density = 80;
            gen_on = 1'b1;
            drain(3 * 30);
            stop_traffic();
            reg_write(A_HIST_CTRL, 32'h0);
            addrs.delete();
            for (int p = 0; p < PARTITIONS; p++) begin
                addrs.push_back(part_addr(p, W_HIST_DROPPED0));
                addrs.push_back(part_addr(p, W_HIST_DROPPED1));
                addrs.push_back(part_addr(p, W_HIST_STATUS));
            end
            check_registers(addrs);
        end
    endtask

    // Build histograms with up to three hits a half per crossing from per-channel bin counts
    task automatic build_histograms();
        int remaining = 0;
        for (int k = 0; k < STRIPS * 32; k++) remaining += hist_plan[k / 32][k % 32];
        while (remaining > 0) begin
            bit [95:0] hits = '0;
            bit [479:0] phases = random_phases();
            for (int half = 0; half < 8; half++) begin
                int used = 0;
                int s = 0;
                while (used < 3 && s < HALF_STRIPS) begin
                    int strip = half * HALF_STRIPS + s;
                    int b = 0;
                    while (b < 32 && hist_plan[strip][b] == 0) b++;
                    if (b < 32) begin
                        hits[strip] = 1'b1;
                        phases[5 * strip +: 5] = 5'(b);
                        hist_plan[strip][b]--;
                        remaining--;
                        used++;
                    end
                    s++;
                end
            end
            queue_crossing(hits, phases, 1'b0, 3);
            if (queue_hit.size() > 8) wait (queue_hit.size() <= 4);
        end
        wait_queue_empty();
        drain(12);
    endtask

    // Access rules for the shared histogram SRAMs and the AHB error cases
    task automatic test_access_rules();
        logic [31:0] addrs [$];
        logic [31:0] data;
        longint written;

        progress("reset values");
        all_register_addresses(addrs);
        check_registers(addrs);

        progress("DELAY clamp in every partition");
        reg_write(broadcast_addr(W_STRIP_CFG + 5), 32'h003F_7C00);
        addrs.delete();
        for (int p = 0; p < PARTITIONS; p++) addrs.push_back(part_addr(p, W_STRIP_CFG + 5));
        check_registers(addrs);

        progress("field widths and clamps");
        reg_write(part_addr(1, W_STRIP_CFG + 7), 32'hFFFF_FFFF);
        reg_write(part_addr(2, W_CUT), 32'hFFFF_FFFF);
        reg_write(part_addr(3, W_CUT), 32'h0000_0002);
        reg_write(part_addr(0, W_RATE_GATE), 32'd21);
        reg_write(part_addr(1, W_RATE_GATE), 32'hFFFF_FFFF);
        reg_write(part_addr(2, W_RATE_GATE), 32'd20);
        reg_write(part_addr(3, W_RATE_GATE), 32'd3);
        reg_write(part_addr(0, 'h340), 32'hFFFF_FFFF);
        reg_write(part_addr(0, 'h31E), 32'hFFFF_FFFF);
        addrs.delete();
        addrs.push_back(part_addr(1, W_STRIP_CFG + 7));
        addrs.push_back(part_addr(1, W_STRIP_CFG + 6));
        addrs.push_back(part_addr(1, W_STRIP_CFG + 8));
        for (int p = 0; p < PARTITIONS; p++) begin
            addrs.push_back(part_addr(p, W_CUT));
            addrs.push_back(part_addr(p, W_RATE_GATE));
        end
        addrs.push_back(part_addr(0, 'h340));
        addrs.push_back(part_addr(0, 'h31E));
        check_registers(addrs);

        // Partition 1 strip 7 keeps the all-ones value, MASK included, for the rest of the run
        progress("MASK with every other STRIP_CFG field, then traffic on masked strips");
        begin
            logic [31:0] values [$];
            logic [31:0] patterns [6] = '{32'h0000_8000, 32'h003F_FFFF, 32'hFFC0_8000, 32'h0000_7FFF, 32'h002A_D555, 32'h0015_AAAA};

            // Read every strip before they are overwritten, so that a store from the writes to unused words shows
            addrs.delete();
            for (int i = 0; i < STRIPS; i++) addrs.push_back(part_addr(i / PART_STRIPS, W_STRIP_CFG + i % PART_STRIPS));
            check_registers(addrs);
            addrs.delete();
            for (int i = 0; i < STRIPS; i++) begin
                if (i == PART_STRIPS + 7) continue;
                addrs.push_back(part_addr(i / PART_STRIPS, W_STRIP_CFG + i % PART_STRIPS));
                values.push_back((i < 6) ? patterns[i] : random_strip_cfg() | MASK_BIT);
            end
            write_registers(addrs, values);
            check_registers(addrs);
            reg_write(broadcast_addr(W_STRIP_CFG + 13), 32'h0025_B9C7);
            reg_write(broadcast_addr(W_STRIP_CFG + 14), 32'h0025_39C7);
            for (int p = 0; p < PARTITIONS; p++) begin
                addrs.push_back(part_addr(p, W_STRIP_CFG + 13));
                addrs.push_back(part_addr(p, W_STRIP_CFG + 14));
            end
            addrs.push_back(part_addr(1, W_STRIP_CFG + 7));
            check_registers(addrs);

            // Traffic with every strip masked but strip 3 and strip 14 of each partition, then with masks at random
            gen_pattern = PAT_RANDOM;
            gen_density = 50;
            gen_on = 1'b1;
            drain(3 * 30);
            stop_traffic();
            addrs.delete();
            values.delete();
            for (int i = 0; i < STRIPS; i++) begin
                if (i == PART_STRIPS + 7) continue;
                addrs.push_back(part_addr(i / PART_STRIPS, W_STRIP_CFG + i % PART_STRIPS));
                values.push_back(random_strip_cfg());
            end
            write_registers(addrs, values);
            check_registers(addrs);
            gen_on = 1'b1;
            drain(3 * 60);
            stop_traffic();
        end

        progress("size, alignment and range errors");
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                reg_check_size(1'b1, part_addr(1, W_STRIP_CFG + 3), 32'h0001_2345, 3'(size));
                reg_check_size(1'b0, A_ID, 32'd0, 3'(size));
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            reg_check_size(1'b1, part_addr(1, W_STRIP_CFG + 3) + 32'(offset), 32'h0001_2345, 3'd2);
            reg_check_size(1'b0, A_ID + 32'(offset), 32'd0, 3'd2);
        end
        reg_check_size(1'b1, 32'h0000_6000 + part_addr(0, W_STRIP_CFG + 3), 32'h0001_2345, 3'd2);
        reg_check_size(1'b1, 32'h0000_F000 + 32'(4 * (W_STRIP_CFG + 3)), 32'h0001_2345, 3'd2);
        reg_check_size(1'b0, 32'h0000_7000, 32'd0, 3'd2);
        reg_check_size(1'b0, 32'hABCD_9000, 32'd0, 3'd2);
        reg_check_size(1'b0, broadcast_addr(W_STRIP_CFG + 3), 32'd0, 3'd2);
        reg_check_size(1'b0, broadcast_addr(W_CUT), 32'd0, 3'd2);
        for (int p = 0; p < PARTITIONS; p++) begin
            reg_check_size(1'b1, part_addr(p, 0), 32'h1234_5678, 3'd2);
            reg_check_size(1'b1, part_addr(p, 'h2FF), 32'h1234_5678, 3'd2);
        end
        reg_check_size(1'b1, broadcast_addr('h17), 32'h1234_5678, 3'd2);

        // Upper address bits are not decoded
        reg_check_size(1'b1, 32'h7E5A_0000 | part_addr(2, W_STRIP_CFG + 9), 32'h0002_1234, 3'd2);
        reg_check_size(1'b1, 32'hFFFF_0000 | A_L1_LATENCY, 32'd77, 3'd2);
        addrs.delete();
        addrs.push_back(part_addr(2, W_STRIP_CFG + 9));
        addrs.push_back(32'h0001_0000 | part_addr(2, W_STRIP_CFG + 9));
        addrs.push_back(A_L1_LATENCY);
        addrs.push_back(part_addr(1, W_STRIP_CFG + 3));
        addrs.push_back(A_ID);
        check_registers(addrs);

        progress("WIDTH and L range");
        begin
            int width_values [4] = '{0, 33, 40, 63};
            int latency_values [4] = '{0, 3, 501, 511};
            foreach (width_values[i]) reg_check_size(1'b1, A_CAL_CTRL, 32'(width_values[i]), 3'd2);
            foreach (latency_values[i]) reg_check_size(1'b1, A_L1_LATENCY, 32'(latency_values[i]), 3'd2);
        end
        reg_check_size(1'b1, A_CAL_CTRL, 32'd7, 3'd2);
        reg_check(A_CAL_CTRL);
        reg_check_size(1'b1, A_L1_LATENCY, 32'd4, 3'd2);
        reg_check_size(1'b1, A_L1_LATENCY, 32'd500, 3'd2);
        reg_check(A_L1_LATENCY);
        reg_check_size(1'b1, A_CAL_CTRL, 32'd33, 3'd2);
        reg_check_size(1'b1, A_L1_LATENCY, 32'd501, 3'd2);
        reg_check(A_CAL_CTRL);
        reg_check(A_L1_LATENCY);
        reg_check_size(1'b1, A_CAL_CTRL, 32'd32, 3'd2);
        reg_check_size(1'b1, A_CAL_CTRL, 32'd1, 3'd2);
        reg_check(A_CAL_CTRL);

        progress("IDLE and unselected transfers");
        begin
            @(negedge hclk);
            hsel = 1'b1;
            htrans = 2'b00;
            hwrite = 1'b1;
            hsize = 3'd2;
            haddr = part_addr(1, W_STRIP_CFG + 3);
            @(negedge hclk);
            hsel = 1'b0;
            htrans = 2'b10;
            hwdata = 32'h0000_1111;
            @(negedge hclk);
            htrans = 2'b01;
            hsel = 1'b1;
            hwdata = 32'h0000_2222;
            @(negedge hclk);
            ahb_drive_idle();
            hwdata = 32'h0000_3333;
            repeat (30) @(negedge hclk);
            reg_check(part_addr(1, W_STRIP_CFG + 3));
        end

        progress("building known histograms");
        hist_clear();
        reg_write(A_HIST_CTRL, 32'h1);
        hist_plan = '{default: '{default: 0}};
        for (int i = 0; i < STRIPS; i++) begin
            hist_plan[i][(i * 5) % 32] = 1 + i % 3;
            hist_plan[i][(i * 5 + 1) % 32] = i % 2;
        end
        build_histograms();

        progress("RUN set: bin reads and START refused");
        reg_check(part_addr(0, 5));
        reg_check(part_addr(3, 700));
        reg_check(A_HIST_CTRL);
        reg_check_size(1'b1, A_CAL_CTRL, 32'h104, 3'd2);
        reg_check(A_CAL_CTRL);
        addrs.delete();
        for (int p = 0; p < PARTITIONS; p++) addrs.push_back(part_addr(p, W_HIST_STATUS));
        check_registers(addrs);
        reg_write(A_HIST_CTRL, 32'h0);
        drain(8);
        for (int p = 0; p < PARTITIONS; p++) addrs.push_back(part_addr(p, W_HIST_STATUS));
        check_registers(addrs);
        check_bins(0, 0, 2);
        check_bins(2, 22, 2);

        progress("calibration running: RUN, CLEAR and START refused, bin reads served");
        reg_write(A_CAL_CTRL, 32'h103);
        reg_check(A_CAL_CTRL);
        reg_check_size(1'b1, A_HIST_CTRL, 32'h1, 3'd2);
        reg_check_size(1'b1, A_HIST_CTRL, 32'h2, 3'd2);
        reg_check_size(1'b1, A_HIST_CTRL, 32'h3, 3'd2);
        reg_check_size(1'b1, A_CAL_CTRL, 32'h105, 3'd2);
        reg_check_size(1'b1, A_HIST_CTRL, 32'h0, 3'd2);
        reg_check(A_HIST_CTRL);
        reg_check(A_CAL_CTRL);
        check_bins(1, 4, 1);
        reg_check(part_addr(3, 0));
        begin
            logic [31:0] result;
            logic [5:0] expected = cal_reference(0, 3);
            reg_read(A_CAL_RESULT, result);
            if (result !== 32'd0 && result !== {26'd0, expected})
                fail($sformatf("CAL_RESULT 0 during calibration: expected 0 or %h, seen %h", {26'd0, expected}, result));
        end
        wait_calibration();
        check_calibration();
        reg_check(A_HIST_CTRL);
        reg_check(A_CAL_CTRL);
        check_bins(1, 0, 1);

        progress("clear running: bin reads and START refused, second CLEAR ignored");
        reg_write(A_HIST_CTRL, 32'h2);
        written = longint'(clk_cycle);
        reg_check_size(1'b0, part_addr(0, 37), 32'd0, 3'd2);
        reg_check_size(1'b0, part_addr(3, 767), 32'd0, 3'd2);
        reg_check_size(1'b1, A_CAL_CTRL, 32'h110, 3'd2);
        reg_check(A_CAL_CTRL);
        reg_read(A_HIST_CTRL, data);
        if (data !== 32'h2) fail($sformatf("HIST_CTRL during clear: expected 2, seen %h", data));
        reg_read(part_addr(2, W_HIST_CTRL), data);
        if (data !== 32'h2) fail($sformatf("partition 2 HIST_CTRL during clear: expected 2, seen %h", data));
        reg_read(part_addr(2, W_HIST_STATUS), data);
        if (data !== 32'h3) fail($sformatf("partition 2 HIST_STATUS during clear: expected 3, seen %h", data));
        while (longint'(clk_cycle) < written + 200) @(negedge clk);
        reg_write(A_HIST_CTRL, 32'h2);
        while (longint'(clk_cycle) < written + CLEAR_CYCLES + 40) @(negedge clk);
        clear_busy = 1'b0;
        reg_check(A_HIST_CTRL);
        for (int p = 0; p < PARTITIONS; p++) begin
            hist_known[p][0] = 1'b1;
            hist_known[p][1] = 1'b1;
        end
        check_bins(0, 0, 1);
        check_bins(3, 23, 1);
        addrs.delete();
        for (int p = 0; p < PARTITIONS; p++) addrs.push_back(part_addr(p, W_HIST_STATUS));
        check_registers(addrs);
        reg_check(A_CAL_CTRL);
        check_calibration();
    endtask

    // Strip-to-trigger latency of every strip, carried and staying hits, at D = 0 and D = DELAY_DEPTH-1
    task automatic test_latency_carry();
        int phase_values [4] = '{15, 5, 12, 11};
        int delays [2];
        int limit_base = 12;

        // A tighter limit is only for showing that the check fails
        if ($value$plusargs("latency_limit=%d", limit_base)) progress($sformatf("latency limit set to %0d cycles plus 3D", limit_base));
        delays[0] = 0;
        delays[1] = delay_max;
        foreach (delays[k]) begin
            for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value(20, 0, 31, delays[k]);
            program_strips();
            foreach (phase_values[c]) begin
                int phase = phase_values[c];
                bit carried = phase + 20 >= 32;
                longint expected = 9 + 3 * (delays[k] + int'(carried));
                longint limit = limit_base + 3 * delays[k];
                longint shortest = -1;
                longint longest = -1;
                int missing = 0;
                progress($sformatf("D = %0d, phase %0d, offset 20 (%s): one strip a crossing, strips 0 to 95", delays[k], phase,
                                   pick(carried, "carried", "in crossing")));

                // Flush the delay lines with quiet crossings, since hits from before a change of D come out at the new tap
                gen_pattern = PAT_QUIET;
                gen_on = 1'b1;
                drain(3 * (delays[k] + 2) + 15);
                for (int i = 0; i < STRIPS; i++) begin
                    strip_strobe_cycle[i] = -1;
                    strip_frame_end_cycle[i] = -1;
                end
                strip_awaiting_end = '0;

                // Hit each strip alone in its own crossing, with quiet crossings to move the delay lines on
                for (int i = 0; i < STRIPS; i++) begin
                    bit [95:0] hits = '0;
                    bit [479:0] phases = '0;
                    hits[i] = 1'b1;
                    phases[5 * i +: 5] = 5'(phase);
                    queue_crossing(hits, phases, 1'b0, 3);
                    if (queue_hit.size() > 8) wait (queue_hit.size() <= 4);
                end
                wait_queue_empty();
                drain(3 * (delays[k] + 2) + 15);
                gen_on = 1'b0;
                drain(6);

                // Judge each strip against the rule and the limit, then all strips against each other
                for (int i = 0; i < STRIPS; i++) begin
                    longint latency;
                    if (strip_strobe_cycle[i] < 0 || strip_frame_end_cycle[i] < 0) begin
                        fail($sformatf("strip %0d hit never seen on trig_data", i));
                        missing++;
                        continue;
                    end
                    latency = strip_frame_end_cycle[i] - strip_strobe_cycle[i];
                    if (latency != expected) fail($sformatf("strip %0d latency %0d cycles, expected %0d", i, latency, expected));
                    if (latency > limit) fail($sformatf("strip %0d latency %0d cycles, over the limit of %0d", i, latency, limit));
                    if (shortest < 0 || latency < shortest) shortest = latency;
                    if (latency > longest) longest = latency;
                end
                if (missing > 0) begin
                    fail($sformatf("%0d of %0d strips not measured", missing, STRIPS));
                end else if (shortest != longest) begin
                    fail($sformatf("latency differs between strips: %0d to %0d cycles", shortest, longest));
                end
                if (missing == 0 && shortest == longest)
                    $display("strip-to-trigger latency, D = %0d, %s hit: %0d cycles on all %0d strips, limit %0d",
                             delays[k], pick(carried, "carried", "staying"), longest, STRIPS, limit);
                else
                    $display("strip-to-trigger latency, D = %0d, %s hit: %0d to %0d cycles on %0d of %0d strips, limit %0d",
                             delays[k], pick(carried, "carried", "staying"), shortest, longest, STRIPS - missing, STRIPS, limit);
            end
        end
        progress("random traffic with offsets and all delays");
        begin
            for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value($urandom_range(31), 0, 31, $urandom_range(delay_max));
            strip_plan[3] = strip_value(20, 0, 31, delay_max);
            strip_plan[4] = strip_value(31, 0, 31, 0);
            program_strips();
        end
        gen_pattern = PAT_RANDOM;
        gen_density = 20;
        gen_on = 1'b1;
        drain(3 * (delay_max + 40));
        stop_traffic();

        // Strips hit in every crossing at offset 20, half of them carried, so that the frames after a MASK write
        // hold hits that were already in the delay line or carried when it landed
        begin
            int mask_delays [2];
            int watched [8] = '{7, 31, 55, 79, 12, 23, 24, 25};
            int watched_phase [8] = '{5, 15, 11, 12, 3, 13, 20, 9};
            mask_delays[0] = 12;
            mask_delays[1] = delay_max;
            foreach (mask_delays[k]) begin
                int delay = mask_delays[k];
                logic [31:0] value = strip_value(20, 0, 31, delay);
                progress($sformatf("MASK set and cleared in traffic at D = %0d, strips 7, 31, 55, 79 by broadcast, 12, 23, 24 alone",
                                   delay));
                for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value($urandom_range(31), 0, 31, $urandom_range(delay_max));
                foreach (watched[w]) begin
                    strip_plan[watched[w]] = value;
                    gen_always[watched[w]] = 1'b1;
                    gen_always_phase[5 * watched[w] +: 5] = 5'(watched_phase[w]);
                end
                program_strips();
                gen_pattern = PAT_RANDOM;
                gen_density = 20;
                gen_on = 1'b1;
                drain(3 * (delay + 4));
                mask_step("strips 7, 31, 55 and 79 masked", broadcast_addr(W_STRIP_CFG + 7), value | MASK_BIT, delay);
                mask_step("strip 12 masked", part_addr(0, W_STRIP_CFG + 12), value | MASK_BIT, delay);
                mask_step("strip 23 masked", part_addr(0, W_STRIP_CFG + 23), value | MASK_BIT, delay);
                mask_step("strip 24 masked", part_addr(1, W_STRIP_CFG + 0), value | MASK_BIT, delay);
                drain(3 * delay);
                mask_step("strips 7, 31, 55 and 79 restored", broadcast_addr(W_STRIP_CFG + 7), value, delay);
                mask_step("strip 24 restored", part_addr(1, W_STRIP_CFG + 0), value, delay);
                mask_step("strip 23 restored", part_addr(0, W_STRIP_CFG + 23), value, delay);
                mask_step("strip 12 restored", part_addr(0, W_STRIP_CFG + 12), value, delay);
                stop_traffic();
                gen_always = '0;
            end
        end
    endtask

    // MASK write in traffic on strips hit in every crossing, with the frames that saw it change
    task automatic mask_step(input string name, input logic [31:0] addr, input logic [31:0] data, input int delay);
        longint armed;
        mask_write(addr, data);
        armed = switch_armed_crossing;
        progress($sformatf("%s: frames up to %0d unchanged, from %0d changed, E4 at edges %0d and %0d, stored between edges %0d and %0d",
                           name, switch_last_old_frame, switch_first_new_frame, switch_last_old_e4, switch_first_new_e4,
                           switch_first_edge + 1, switch_last_edge));

        // The first changed frame must hold hits made before the write began, so that the delay line is covered
        if (switch_first_new_frame >= 0 && switch_first_new_frame - delay >= armed)
            fail($sformatf("%s: first changed frame %0d holds hits of crossing %0d, after the write began at crossing %0d",
                           name, switch_first_new_frame, switch_first_new_frame - delay, armed));
    endtask

    // Neighbours of the bridge target in address bits, and the target itself
    function automatic void bridge_addresses(output logic [31:0] addrs [$]);
        addrs.delete();
        addrs.push_back(part_addr(1, W_STRIP_CFG + 10));
        addrs.push_back(part_addr(1, W_STRIP_CFG + 11));
        addrs.push_back(part_addr(1, W_STRIP_CFG + 8));
        addrs.push_back(part_addr(1, W_STRIP_CFG + 14));
        addrs.push_back(part_addr(1, W_STRIP_CFG + 2));
        addrs.push_back(part_addr(0, W_STRIP_CFG + 10));
        addrs.push_back(part_addr(2, W_STRIP_CFG + 10));
        addrs.push_back(part_addr(3, W_STRIP_CFG + 10));
        addrs.push_back(A_L1_LATENCY);
    endfunction

    function automatic logic [31:0] random_strip_cfg();
        return strip_value($urandom_range(31), $urandom_range(31), $urandom_range(31), $urandom_range(delay_max))
               | ($urandom_range(1) ? MASK_BIT : 32'd0);
    endfunction

    // Configuration registers of one partition and the top, with one strip's STRIP_CFG first
    function automatic void partition_config_addresses(input int p, input int first_strip, output logic [31:0] addrs [$]);
        addrs.delete();
        addrs.push_back(part_addr(p, W_STRIP_CFG + first_strip));
        for (int s = 0; s < PART_STRIPS; s++)
            if (s != first_strip) addrs.push_back(part_addr(p, W_STRIP_CFG + s));
        addrs.push_back(part_addr(p, W_CUT));
        addrs.push_back(part_addr(p, W_RATE_GATE));
        addrs.push_back(part_addr(p, W_HIST_CTRL));
        addrs.push_back(A_HIST_CTRL);
        addrs.push_back(A_CAL_CTRL);
        addrs.push_back(A_L1_LATENCY);
    endfunction

    // One reset in one cycle of a bridge transfer to the first address of the list. The whole list is written
    // beforehand, or only the target, and read back afterwards.
    task automatic bridge_case(input bit main_reset, input bit hclk_steps, input int offset, input bit write,
                               input logic [31:0] addrs [$], input bit write_all);
        logic [31:0] written [$];
        logic [31:0] values [$];
        logic [31:0] target = addrs[0];
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] rdata;
        logic [31:0] seen;
        bit error;
        bit done;
        if (write_all) written = addrs;
        else written.push_back(target);
        foreach (written[i]) values.push_back((written[i] == A_L1_LATENCY) ? 32'($urandom_range(500, 4)) : random_strip_cfg());
        write_registers(written, values);
        old_value = values[0];
        new_value = random_strip_cfg();
        if (new_value == old_value) new_value = new_value ^ 32'h1;

        // Start the transfer, then apply the reset at its offset
        x_write[0] = write;
        x_addr[0] = target;
        x_wdata[0] = new_value;
        x_size[0] = 3'd2;
        x_check[0] = 1'b0;
        x_count = 1;
        x_go = 1'b1;
        @(negedge hclk);
        if (hclk_steps) begin
            repeat (offset) @(negedge hclk);
            #(1.3);
        end else begin
            repeat (offset) @(negedge clk);
        end
        if (main_reset) begin
            main_reset_assert();
            repeat (MAIN_RESET_CYCLES) @(negedge clk);
            main_reset_release();
        end else begin
            hresetn = 1'b0;
            repeat (AHB_RESET_CYCLES) @(negedge hclk);
            hresetn = 1'b1;
        end
        wait (!x_go);
        rdata = x_rdata[0];
        error = x_error[0];
        done = x_done[0];
        repeat (6) @(negedge hclk);
        if (main_reset) wait_main_ready();

        if (main_reset) begin
            // Everything is back at its reset value, and the write must not land after the reset
            if (write && done && !error) model_write(target, new_value);
            model_main_reset();
            model_active = 1'b1;
            if (!write && done && !error && rdata !== old_value)
                fail($sformatf("read in main reset at offset %0d ended OKAY with %h, expected %h", offset, rdata, old_value));
            check_registers(addrs);
        end else begin
            if (write && done && !error) model_write(target, new_value);
            if (!write && done && !error && rdata !== old_value)
                fail($sformatf("read in AHB reset at offset %0d ended OKAY with %h, expected %h", offset, rdata, old_value));
            reg_read(target, seen);
            if (write && seen !== old_value && seen !== new_value)
                fail($sformatf("write in AHB reset at offset %0d: target holds %h, expected %h or %h", offset, seen, old_value, new_value));
            if (write && done && !error && seen !== new_value)
                fail($sformatf("write in AHB reset at offset %0d ended OKAY but target holds %h", offset, seen));
            model_write(target, seen);
            if (seen !== old_value && seen !== new_value) model_write(target, old_value);
            check_registers(addrs);
        end
    endtask

    // Each reset in each hclk and clk cycle of a bridge transfer
    task automatic test_bridge_resets();
        logic [31:0] addrs [$];
        logic [31:0] rdata;
        bit error;
        bit done;
        longint start_cycle;
        int start_hclk;
        int hclk_length;
        int clk_length;
        start_hclk = int'(hclk_cycle);
        ahb_single(1'b1, part_addr(1, W_STRIP_CFG + 10), 32'h0000_1234, 3'd2, rdata, error, done);
        hclk_length = int'(hclk_cycle) - start_hclk;
        clk_length = int'(x_end_cycle[0] - x_start_cycle[0]);
        progress($sformatf("undisturbed write takes %0d hclk and %0d clk cycles", hclk_length, clk_length));
        model_write(part_addr(1, W_STRIP_CFG + 10), 32'h0000_1234);

        // List the cases as reset, step clock, offset and direction, then run them from one place
        begin
            int cases [$];
            for (int kind = 0; kind < 2; kind++) begin
                for (int offset = 0; offset <= hclk_length + 1; offset++) cases.push_back(kind * 8 + 4 + 1 + offset * 16);
                for (int offset = 0; offset <= clk_length + 2; offset++) cases.push_back(kind * 8 + 1 + offset * 16);
                for (int offset = 0; offset <= hclk_length + 1; offset++) cases.push_back(kind * 8 + 4 + offset * 16);
            end
            foreach (cases[c]) begin
                bit main_reset = cases[c][3];
                bit hclk_steps = cases[c][2];
                bit write = cases[c][0];
                int offset = cases[c] >> 4;
                if (c == 0 || cases[c][3:0] != cases[c - 1][3:0])
                    progress($sformatf("%s in each %s cycle of a %s", pick(main_reset, "rst_n", "hresetn"), pick(hclk_steps, "hclk", "clk"),
                                       pick(write, "write", "read")));
                bridge_addresses(addrs);
                bridge_case(main_reset, hclk_steps, offset, write, addrs, 1'b1);
            end
        end

        // A write to the last partition, with every configuration register of that partition and the top read back
        partition_config_addresses(3, 17, addrs);
        progress("rst_n in each clk cycle of a partition 3 STRIP_CFG write");
        for (int offset = 0; offset <= clk_length + 2; offset++) bridge_case(1'b1, 1'b0, offset, 1'b1, addrs, 1'b0);
        progress("hresetn in each hclk cycle of a partition 3 STRIP_CFG write");
        for (int offset = 0; offset <= hclk_length + 1; offset++) bridge_case(1'b0, 1'b1, offset, 1'b1, addrs, 1'b0);
        progress("every register after the partition 3 cases");
        all_register_addresses(addrs);
        check_registers(addrs);
    endtask

    // Triggers at L = 4 and L = 500, right after reset and with mixed delays
    task automatic test_l1_latency();
        logic [31:0] addrs [$];
        bit [95:0] hits;
        bit [479:0] phases;
        progress("L = 4 right after reset");
        for (int c = 0; c < 8; c++) begin
            hits = {$urandom(), $urandom(), $urandom()};
            for (int i = 0; i < STRIPS; i++) phases[5 * i +: 5] = 5'($urandom());
            queue_crossing(hits, phases, c != 1 && c != 5, 3);
        end
        wait_queue_empty();
        drain_events();
        reg_check(A_EVENT_COUNT);

        progress("l1a held for a whole crossing, then pulses between strobes");
        begin
            longint received_before = events_received;
            drain(6);
            drive_manual = 1'b1;
            for (int c = 0; c < 8; c++) begin
                bit [1:0] between;
                case (c)
                    0: between = 2'b11;
                    1: between = 2'b01;
                    2: between = 2'b10;
                    default: between = 2'b00;
                endcase
                drive_cycle(1'b1, c == 0, random_hits(), random_phases());
                drive_cycle(1'b0, between[0], random_hits(), random_phases());
                drive_cycle(1'b0, between[1], random_hits(), random_phases());
            end
            drive_cycle(1'b0, 1'b0, '0, '0);
            #1;
            drive_manual = 1'b0;
            drain(30);
            drain_events();
            if (events_received - received_before != 1)
                fail($sformatf("%0d events from one l1a with its strobe and two between strobes, expected 1",
                               events_received - received_before));
            reg_check(A_EVENT_COUNT);
        end

        progress("mixed delays and offsets, every seventh strip masked");
        for (int i = 0; i < STRIPS; i++)
            strip_plan[i] = strip_value($urandom_range(31), 0, 31, $urandom_range(delay_max)) | ((i % 7 == 3) ? MASK_BIT : 32'd0);
        program_strips();
        gen_pattern = PAT_RANDOM;
        gen_density = 15;
        gen_l1a_every = 7;
        gen_on = 1'b1;
        drain(3 * 60);

        // Events of the frames around a MASK write in traffic hold the frame as cut
        progress("strip 53 masked and restored in traffic, a trigger every second crossing");
        gen_always[53] = 1'b1;
        gen_always_phase[5 * 53 +: 5] = 5'($urandom());
        gen_l1a_every = 2;
        drain(3 * 4);
        mask_write(part_addr(2, W_STRIP_CFG + 5), {10'd0, cfg_strip[53]} | MASK_BIT);
        mask_write(part_addr(2, W_STRIP_CFG + 5), {10'd0, cfg_strip[53]} & ~MASK_BIT);
        gen_always = '0;
        gen_l1a_every = 7;
        drain(3 * 40);
        stop_traffic();
        drain_events();

        // Strip 5 at D = 0 and strip 40 at D = 10 both land in the frame of crossing 200, and the event of an l1a
        // at crossing 300 with L = 100 holds that frame
        progress("L = 100 with mixed delays from 0 to DELAY_DEPTH-1, triggers at crossings 300 and 310");
        main_reset_pulse(MAIN_RESET_CYCLES);
        reg_write(A_L1_LATENCY, 32'd100);
        begin
            int delays [6] = '{10, 0, 3, 10, 27, 0};
            int first_event = received_events.size();
            delays[5] = delay_max;
            for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value($urandom_range(31), 0, 31, delays[i % 6]);
            strip_plan[5] = strip_value(0, 0, 31, 0);
            strip_plan[40] = strip_value(0, 0, 31, 10);
            program_strips();
            for (int c = 0; c <= 310; c++) begin
                bit [95:0] hits;
                for (int i = 0; i < STRIPS; i++) hits[i] = $urandom_range(99) < 10;
                hits[5] = c == 200;
                hits[40] = c == 190 || c == 200;
                queue_crossing(hits, random_phases(), c == 300 || c == 310, 3);
                if (queue_hit.size() > 8) wait (queue_hit.size() <= 4);
            end
            wait_queue_empty();
            drain(40);
            drain_events();
            if (received_events.size() != first_event + 2) begin
                fail($sformatf("%0d events for the triggers at crossings 300 and 310, expected 2",
                               received_events.size() - first_event));
            end else begin
                check_frame_event(received_events[first_event], 200, 1'b1, 1'b1);
                check_frame_event(received_events[first_event + 1], 210, 1'b0, 1'b1);
            end
        end

        progress("L = 500 after a main reset");
        main_reset_pulse(MAIN_RESET_CYCLES);
        reg_write(A_L1_LATENCY, 32'd500);
        for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value($urandom_range(31), $urandom_range(31), $urandom_range(8, 31), $urandom_range(delay_max));
        program_strips();
        gen_index = 0;
        gen_l1a_every = 0;
        gen_on = 1'b1;
        wait (gen_index == 10);
        gen_l1a_every = 1;
        @(negedge clk);
        wait (gen_index == 12);
        gen_l1a_every = 0;
        wait (gen_index == 497);
        gen_l1a_every = 1;
        wait (gen_index == 503);
        gen_l1a_every = 0;
        progress("crossings past the ring size");
        wait (gen_index == 1010);
        gen_l1a_every = 2;
        wait (gen_index == 1030);
        gen_l1a_every = 0;
        stop_traffic();
        drain_events();
        reg_check(A_EVENT_COUNT);

        progress("irregular strobe spacing with triggers");
        for (int k = 0; k < 60; k++) queue_crossing(random_hits(), random_phases(), k % 3 == 0, $urandom_range(7, 3));
        wait_queue_empty();
        drain(20);
        drain_events();

        progress("crossing and event numbers wrapping at L = 4");
        reg_write(A_L1_LATENCY, 32'd4);
        gen_density = 5;
        gen_l1a_every = 5;
        gen_on = 1'b1;
        wait (gen_index == 6300);
        stop_traffic();
        drain_events();
        addrs.delete();
        addrs.push_back(A_EVENT_COUNT);
        addrs.push_back(A_BX_COUNT);
        addrs.push_back(A_DAQ_DROPPED);
        addrs.push_back(A_L1_LATENCY);
        check_registers(addrs);
        progress($sformatf("%0d events received", events_received));
    endtask

    // Check the crossing number and strips 5 and 40 of one received event
    task automatic check_frame_event(input bit [159:0] words, input int crossing, input bit strip5, input bit strip40);
        bit [127:0] ring = words[159:32];
        if (words[15:12] !== MARKER || words[11] !== 1'b0)
            fail($sformatf("event for crossing %0d: header %h", crossing, words[15:0]));
        if (words[31:16] !== 16'(crossing) || ring[107:96] !== 12'(crossing))
            fail($sformatf("event for crossing %0d: word 1 %h, ring crossing field %0d", crossing, words[31:16], ring[107:96]));
        if (ring[5] !== strip5 || ring[40] !== strip40)
            fail($sformatf("event for crossing %0d: strip 5 %b strip 40 %b, expected %b %b", crossing, ring[5], ring[40],
                           strip5, strip40));
    endtask

    // Eight triggers at L = 500 held by daq_ready, then a ninth that is dropped
    task automatic test_fifo_backpressure();
        logic [31:0] addrs [$];
        reg_write(A_L1_LATENCY, 32'd500);
        gen_pattern = PAT_RANDOM;
        gen_density = 25;
        gen_index = 0;
        gen_on = 1'b1;
        progress("filling the ring");
        wait (gen_index == 520);
        daq_ready_percent = 0;
        for (int k = 0; k < 8; k++) queue_crossing(random_hits(), random_phases(), 1'b1, 3);
        wait_queue_empty();
        progress("eight triggers queued with daq_ready low");
        drain(3 * 12);
        queue_crossing(random_hits(), random_phases(), 1'b1, 3);
        wait_queue_empty();
        if (daq_dropped != 1) fail("bench: ninth trigger not modelled as dropped");
        repeat (1000) @(negedge clk);
        addrs.push_back(A_DAQ_DROPPED);
        addrs.push_back(A_EVENT_COUNT);
        check_registers(addrs);
        progress("daq_ready back, draining with random backpressure");
        daq_ready_percent = 60;
        wait (event_words.size() == 0);
        daq_ready_percent = 100;
        queue_crossing(random_hits(), random_phases(), 1'b1, 3);
        wait_queue_empty();
        stop_traffic();
        drain_events();
        check_registers(addrs);
        progress($sformatf("%0d events received", events_received));
    endtask

    // Main reset after five words of an event
    task automatic test_reset_mid_event();
        int transferred;
        for (int round = 0; round < 2; round++) begin
            progress($sformatf("round %0d: event cut after five words", round));
            gen_pattern = PAT_RANDOM;
            gen_density = 30;
            gen_on = 1'b1;
            drain(30);
            @(negedge clk);
            daq_ready_manual = 1'b1;
            daq_ready = 1'b0;
            queue_crossing(random_hits(), random_phases(), 1'b1, 3);
            wait_queue_empty();
            @(posedge clk);
            while (daq_valid !== 1'b1) @(posedge clk);
            transferred = 0;
            while (transferred < 5) begin
                @(negedge clk);
                daq_ready = 1'b1;
                @(posedge clk);
                if (daq_valid === 1'b1) transferred++;
                @(negedge clk);
                daq_ready = 1'b0;
                if (round == 1) repeat ($urandom_range(3)) @(negedge clk);
            end
            repeat ($urandom_range(6)) @(negedge clk);
            if (daq_word_index != 5) fail($sformatf("monitor at word %0d, expected 5", daq_word_index));
            gen_on = 1'b0;
            main_reset_pulse(MAIN_RESET_CYCLES);
            daq_ready_manual = 1'b0;
            daq_ready_percent = 100;
            progress("next event after the reset");
            gen_on = 1'b1;
            drain(3 * 6);
            queue_crossing(random_hits(), random_phases(), 1'b1, 3);
            wait_queue_empty();
            stop_traffic();
            drain_events();
            reg_check(A_EVENT_COUNT);
        end
        if (events_cut != 2) fail($sformatf("%0d events cut by reset, expected 2", events_cut));
    endtask

    // Random register contents, known bins and calibration results
    task automatic random_start();
        logic [31:0] addrs [$];
        logic [31:0] values [$];
        for (int i = 0; i < STRIPS; i++) begin
            addrs.push_back(part_addr(i / PART_STRIPS, W_STRIP_CFG + i % PART_STRIPS));
            values.push_back(random_strip_cfg());
        end
        for (int p = 0; p < PARTITIONS; p++) begin
            addrs.push_back(part_addr(p, W_CUT));
            values.push_back(32'($urandom_range(3)));
            addrs.push_back(part_addr(p, W_RATE_GATE));
            values.push_back(32'($urandom_range(20)));
        end
        addrs.push_back(A_L1_LATENCY);
        values.push_back(32'($urandom_range(40, 4)));
        write_registers(addrs, values);
        hist_clear();
        reg_write(A_HIST_CTRL, 32'h1);
        hist_plan = '{default: '{default: 0}};
        for (int i = 0; i < STRIPS; i++) hist_plan[i][(i * 3) % 32] = 1 + $urandom_range(2);
        build_histograms();
        reg_write(A_HIST_CTRL, 32'h0);
        reg_write(A_CAL_CTRL, 32'h100 | 32'($urandom_range(32, 1)));
        wait_calibration();
        check_calibration();
    endtask

    // Background AHB reads while a reset comes
    bit background_on = 1'b0;
    bit background_busy = 1'b0;

    task automatic background_reads();
        logic [31:0] rdata;
        bit error;
        bit done;
        while (background_on) begin
            int strip = $urandom_range(STRIPS - 1);
            logic [31:0] addr = part_addr(strip / PART_STRIPS, W_STRIP_CFG + strip % PART_STRIPS);
            logic [31:0] expected = {10'd0, cfg_strip[strip]};
            bit main_was_high = rst_n;
            background_busy = 1'b1;
            ahb_single(1'b0, addr, 32'd0, 3'd2, rdata, error, done);
            background_busy = 1'b0;
            if (done && !error && main_was_high && rst_n && rdata !== expected && rdata !== STRIP_CFG_RESET)
                fail($sformatf("read %h in traffic: expected %h, seen %h", addr, expected, rdata));
        end
    endtask

    // Write in the first hclk cycle after a release, retried while the main side still refuses
    task automatic first_write_after(input bit main_reset, input logic [31:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        bit done;
        int tries = 0;
        error = 1'b1;
        ahb_start_now = 1'b1;
        while (error && tries < 20) begin
            ahb_single(1'b1, addr, data, 3'd2, rdata, error, done);
            if (!done) fail("write after a reset not completed");
            if (error && !main_reset) fail("write in the first cycle after hresetn got ERROR");
            tries++;
        end
        if (error) begin
            fail("writes after the main reset kept getting ERROR");
        end else begin
            model_write(addr, data);
            progress($sformatf("first write after the release took %0d attempts", tries));
        end
        reg_check(addr);
    endtask

    // Write while rst_n is low, which must get ERROR and change nothing
    task automatic write_in_main_reset(input logic [31:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        bit done;
        ahb_start_now = 1'b1;
        ahb_single(1'b1, addr, data, 3'd2, rdata, error, done);
        if (!done) fail("write in main reset not completed");
        else if (!error) fail("write in main reset got OKAY");
    endtask

    // Drop the addresses whose value the bench can't tell
    task automatic known_only(inout logic [31:0] addrs [$]);
        logic [31:0] kept [$];
        int dropped = 0;
        foreach (addrs[i]) begin
            logic [31:0] value;
            bit known;
            model_read(addrs[i], value, known);
            if (known) kept.push_back(addrs[i]);
            else dropped++;
        end
        if (dropped > 0) progress($sformatf("%0d registers left out, their value depends on the traffic", dropped));
        addrs = kept;
    endtask

    task automatic start_background_reads();
        background_on = 1'b1;
    endtask

    always begin
        wait (background_on);
        background_reads();
    end

    // Release the main reset in its own process, so that the test can access at once
    bit release_request = 1'b0;

    always begin
        wait (release_request);
        main_reset_release();
        release_request = 1'b0;
    end

    // Each reset alone and both together, in mid-traffic, at the minimum length
    task automatic test_resets();
        logic [31:0] addrs [$];
        string names [4] = '{"hresetn alone", "rst_n alone", "both, hresetn released first", "both, rst_n released first"};
        for (int round = 0; round < 4; round++) begin
            progress($sformatf("%s: random start", names[round]));
            random_start();
            gen_pattern = PAT_RANDOM;
            gen_density = 35;
            gen_l1a_every = 3;
            daq_ready_percent = 70;
            gen_on = 1'b1;
            start_background_reads();
            repeat ($urandom_range(60, 20)) @(negedge clk);
            progress($sformatf("%s in mid-traffic", names[round]));
            if (round == 0) begin
                // The main domain must not notice an AHB reset, so traffic goes on through it
                #($urandom_range(9) * 1.1);
                hresetn = 1'b0;
                background_on = 1'b0;
                repeat (AHB_RESET_CYCLES) @(negedge hclk);
                wait (!background_busy);
                hresetn = 1'b1;
                first_write_after(1'b0, A_CAL_CTRL, 32'($urandom_range(32, 1)));
                repeat (20) @(negedge hclk);
                stop_traffic();
                drain_events();
            end else begin
                longint asserted;
                @(negedge clk);
                main_reset_assert();
                asserted = longint'(clk_cycle);
                if (round >= 2) begin
                    #($urandom_range(30) * 1.7);
                    hresetn = 1'b0;
                end
                background_on = 1'b0;
                if (round == 2) begin
                    repeat (AHB_RESET_CYCLES) @(negedge hclk);
                    wait (!background_busy);
                    hresetn = 1'b1;
                    write_in_main_reset(part_addr(0, W_CUT), 32'd1);
                end
                while (longint'(clk_cycle) < asserted + MAIN_RESET_CYCLES) @(negedge clk);
                if (round == 3) begin
                    @(negedge clk);
                    strobe_hold = 1'b1;
                    rst_n = 1'b1;
                    repeat (AHB_RESET_CYCLES) @(negedge hclk);
                    wait (!background_busy);
                    hresetn = 1'b1;
                    release_request = 1'b1;
                    first_write_after(1'b1, A_CAL_CTRL, 32'($urandom_range(32, 1)));
                    wait (!release_request);
                end else begin
                    wait (!background_busy);
                    @(negedge clk);
                    release_request = 1'b1;
                    @(negedge hclk);
                    first_write_after(1'b1, A_CAL_CTRL, 32'($urandom_range(32, 1)));
                    wait (!release_request);
                end
                gen_on = 1'b0;
                drain(30);
                daq_ready_percent = 100;
                drain_events();
            end
            progress($sformatf("%s: checking what was cleared and what was kept", names[round]));
            all_register_addresses(addrs);
            for (int p = 0; p < PARTITIONS; p++) begin
                addrs.push_back(part_addr(p, W_RATE));
                addrs.push_back(part_addr(p, W_RATE + 23));
            end
            known_only(addrs);
            check_registers(addrs);
            check_bins(0, 0, 2);
            check_bins(3, 22, 2);
        end

        release_strobes(2);
        release_strobes(1);
    endtask

    // Strobes in the first cycles after rst_n rises, which is at a falling edge here. The synchronizer and the
    // partition reset register hold the main domain for three rising edges, so a strobe sampled at one of them
    // is ignored and not counted, and the strobe driven four cycles after the release is crossing 0.
    task automatic release_strobes(input int early_cycle);
        logic [31:0] addrs [$];
        bit [95:0] masked = '0;
        progress($sformatf("strobe %0d cycles after the rst_n release ignored, strobe 4 cycles after accepted", early_cycle));
        stop_traffic();
        drain_events();

        // Mask strip 9 of every partition and strips 23 and 24 for the reset to clear. Their hits come in every
        // crossing after it.
        reg_write(broadcast_addr(W_STRIP_CFG + 9), STRIP_CFG_RESET | MASK_BIT);
        reg_write(part_addr(0, W_STRIP_CFG + 23), STRIP_CFG_RESET | MASK_BIT);
        reg_write(part_addr(1, W_STRIP_CFG + 0), STRIP_CFG_RESET | MASK_BIT);
        for (int i = 0; i < STRIPS; i++) masked[i] = cfg_strip[i][15];

        // Leave a count of 1 in every RATE register for the reset to clear, masked strips included
        reg_write(broadcast_addr(W_RATE_GATE), 32'd0);
        queue_crossing('1, random_phases(), 1'b0, 3);
        queue_crossing('1, random_phases(), 1'b0, 3);
        wait_queue_empty();
        drain(8);
        for (int p = 0; p < PARTITIONS; p++) begin
            logic [31:0] rate;
            reg_read(part_addr(p, W_RATE + 9), rate);
            if (rate !== 32'd1) fail($sformatf("RATE of partition %0d strip 9 before the reset: expected 1, seen %0d", p, rate));
        end

        drive_manual = 1'b1;
        @(negedge clk);
        main_reset_assert();
        repeat (MAIN_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;

        // Drive the early strobe with l1a, then strobes every third cycle from the fourth
        for (int k = 1; k <= 31; k++) begin
            bit strobe = k == early_cycle || (k >= 4 && k % 3 == 1);
            if (k == 4) model_active = 1'b1;
            drive_cycle(strobe, strobe ? (k == early_cycle || k == 4 || $urandom_range(1)) : $urandom_range(1),
                        random_hits() | (k >= 4 ? masked : '0), random_phases());
        end
        drive_cycle(1'b0, 1'b0, '0, '0);
        #1;
        drive_manual = 1'b0;
        wait_main_ready();
        drain(20);
        drain_events();
        addrs.push_back(A_BX_ERRORS);
        addrs.push_back(A_BX_COUNT);
        addrs.push_back(A_EVENT_COUNT);
        for (int p = 0; p < PARTITIONS; p++) begin
            addrs.push_back(part_addr(p, W_RATE));
            addrs.push_back(part_addr(p, W_RATE + 9));
            addrs.push_back(part_addr(p, W_RATE + 23));
        end
        for (int i = 0; i < STRIPS; i++)
            if (masked[i]) addrs.push_back(part_addr(i / PART_STRIPS, W_STRIP_CFG + i % PART_STRIPS));
        check_registers(addrs);
    endtask

    // AHB write in the first hclk cycle after hresetn rises, hready driven by another slave
    task automatic test_first_access();
        logic [31:0] rdata;
        for (int round = 0; round < 8; round++) begin
            logic [31:0] addr = part_addr(round % 4, W_STRIP_CFG + round);
            logic [31:0] data = random_strip_cfg();
            bit late_ready = round % 4 == 3;
            bit write = round != 5;
            bit at_rising_edge = round % 2 == 0;
            int waits = 0;
            logic [31:0] expected;
            progress($sformatf("round %0d: %s in the first cycle, hready %s, release %s", round, pick(write, "write", "read"),
                               pick(late_ready, "low then high", "high"), pick(at_rising_edge, "after a rising edge", "at a falling edge")));
            if (!write) begin
                reg_write(addr, data);
            end
            expected = write ? data : {10'd0, cfg_strip[(round % 4) * PART_STRIPS + round]};
            #($urandom_range(20) * 0.37);
            @(negedge hclk);
            hresetn = 1'b0;
            ahb_drive_idle();
            repeat (AHB_RESET_CYCLES) @(negedge hclk);
            if (at_rising_edge) begin
                @(posedge hclk);
                #(1.0);
            end
            hresetn = 1'b1;
            hready_independent = 1'b1;
            hready_drive = !late_ready;
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = addr;
            hwrite = write;
            hsize = 3'd2;
            @(posedge hclk);
            if (late_ready) begin
                #(1.0);
                hready_drive = 1'b1;
                @(posedge hclk);
            end
            #(1.0);
            hready_independent = 1'b0;
            ahb_drive_idle();
            hwdata = data;
            @(posedge hclk);
            while (hreadyout !== 1'b1 && waits < 60) begin
                waits++;
                @(posedge hclk);
            end
            rdata = hrdata;
            if (hreadyout !== 1'b1) fail("first transfer after hresetn never completed");
            else if (hresp !== 1'b0) fail("first transfer after hresetn got ERROR");
            else if (!write && rdata !== expected) fail($sformatf("first read after hresetn: expected %h, seen %h", expected, rdata));
            else progress($sformatf("completed after %0d wait states", waits));
            @(negedge hclk);
            ahb_drive_idle();
            if (write) model_write(addr, data);
            reg_check(addr);
        end
    endtask

    // Calibration on known histograms and a calibrated narrow window
    task automatic test_calibration();
        int widths [3] = '{4, 1, 32};
        hist_plan = '{default: '{default: 0}};

        // Shapes: circular peaks, ties, single bins, empty channels
        for (int i = 0; i < STRIPS; i++) begin
            case (i % 8)
                0: begin
                    hist_plan[i][30] = 3;
                    hist_plan[i][31] = 3;
                    hist_plan[i][0] = 3;
                    hist_plan[i][1] = 3;
                    hist_plan[i][10] = 5;
                end
                1: begin
                    hist_plan[i][4] = 2;
                    hist_plan[i][20] = 2;
                end
                2: ;
                3: hist_plan[i][i % 32] = 1;
                4: begin
                    hist_plan[i][31] = 4;
                    hist_plan[i][0] = 1;
                    hist_plan[i][16] = 4;
                end
                5: hist_plan[i] = '{default: 1};
                6: begin
                    hist_plan[i][(i * 7) % 32] = 6;
                    hist_plan[i][(i * 7 + 2) % 32] = 2;
                    hist_plan[i][(i * 7 + 3) % 32] = 2;
                    hist_plan[i][(i * 7 + 4) % 32] = 3;
                end
                default: begin
                    hist_plan[i][29] = 1;
                    hist_plan[i][2] = 2;
                end
            endcase
        end
        // Masked strips keep their bins and calibration results
        progress("building known histograms, strip 3 of every partition and strips 0 and 47 masked");
        reg_write(broadcast_addr(W_STRIP_CFG + 3), STRIP_CFG_RESET | MASK_BIT);
        reg_write(part_addr(0, W_STRIP_CFG + 0), STRIP_CFG_RESET | MASK_BIT);
        reg_write(part_addr(1, W_STRIP_CFG + 23), STRIP_CFG_RESET | MASK_BIT);
        hist_clear();
        reg_write(A_HIST_CTRL, 32'h1);
        build_histograms();
        reg_write(A_HIST_CTRL, 32'h0);
        drain(8);
        check_bins(0, 0, 8);
        check_bins(1, 23, 1);
        foreach (widths[k]) begin
            progress($sformatf("calibration with W = %0d", widths[k]));
            reg_write(A_CAL_CTRL, 32'h100 | 32'(widths[k]));
            reg_check(A_CAL_CTRL);
            wait_calibration();
            check_calibration();
        end

        progress("calibrated W = 4 windows with nonzero offsets");
        reg_write(A_CAL_CTRL, 32'h104);
        wait_calibration();
        check_calibration();
        for (int i = 0; i < STRIPS; i++) begin
            logic [5:0] result = cal_reference(i, 4);
            strip_plan[i] = strip_value(1 + (i * 13) % 31, int'(result[4:0]), 3, i % 3);
        end
        program_strips();
        for (int round = 0; round < 40; round++) begin
            bit [95:0] hits = '0;
            bit [479:0] phases = '0;
            for (int i = 0; i < STRIPS; i++) begin
                if ($urandom_range(99) < 30) begin
                    logic [5:0] result = cal_reference(i, 4);
                    hits[i] = 1'b1;
                    phases[5 * i +: 5] = result[4:0] + 5'($urandom_range(round % 2 ? 3 : 5));
                end
            end
            queue_crossing(hits, phases, 1'b0, 3);
            if (queue_hit.size() > 4) wait (queue_hit.size() <= 2);
        end
        wait_queue_empty();
        drain(3 * 8 + 12);

        // Hits at raw phases 10 to 13 calibrate to start 10 at W = 4. That start, written unchanged with offset 8,
        // must accept raw phases 10 to 13 in their own crossing and reject 9 and 14.
        progress("calibrated window at raw phases 10 to 13 with offset 8");
        begin
            int example_strips [4] = '{7, 30, 53, 90};
            hist_clear();
            reg_write(A_HIST_CTRL, 32'h1);
            hist_plan = '{default: '{default: 0}};
            foreach (example_strips[k]) begin
                hist_plan[example_strips[k]][10] = 2;
                hist_plan[example_strips[k]][11] = 3;
                hist_plan[example_strips[k]][12] = 3;
                hist_plan[example_strips[k]][13] = 2;
            end
            build_histograms();
            reg_write(A_HIST_CTRL, 32'h0);
            drain(8);
            reg_write(A_CAL_CTRL, 32'h104);
            wait_calibration();
            check_calibration();
            foreach (example_strips[k]) begin
                int strip = example_strips[k];
                logic [31:0] result;
                reg_read(A_CAL_RESULT + 32'(4 * strip), result);
                if (result !== 32'd10) fail($sformatf("CAL_RESULT of strip %0d: expected start 10, seen %h", strip, result));
                reg_write(part_addr(strip / PART_STRIPS, W_STRIP_CFG + strip % PART_STRIPS), strip_value(8, int'(result[4:0]), 3, 0));
            end
            for (int phase = 9; phase <= 14; phase++) begin
                bit [95:0] hits = '0;
                bit [479:0] phases = random_phases();
                longint strobe_cycle;
                foreach (example_strips[k]) begin
                    hits[example_strips[k]] = 1'b1;
                    phases[5 * example_strips[k] +: 5] = 5'(phase);
                    strip_seen_cycle[example_strips[k]] = -1;
                end
                queue_crossing(hits, phases, 1'b0, 3);
                wait_queue_empty();
                strobe_cycle = last_accepted_cycle;
                drain(24);
                foreach (example_strips[k]) begin
                    int strip = example_strips[k];
                    bit accepted = phase >= 10 && phase <= 13;
                    longint expected = accepted ? strobe_cycle + 7 + strip / 32 : -1;
                    if (strip_seen_cycle[strip] != expected)
                        fail($sformatf("strip %0d raw phase %0d in window 10 to 13 with offset 8: seen at cycle %0d, expected %0d",
                                       strip, phase, strip_seen_cycle[strip], expected));
                end
            end
        end
    endtask

    // Cluster cut at partition edges, strobe errors and rate counters
    task automatic test_cluster_edges();
        logic [31:0] addrs [$];
        int cuts [4][4] = '{'{1, 1, 1, 1}, '{2, 2, 2, 2}, '{1, 2, 0, 3}, '{2, 1, 3, 1}};
        int runs [12][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{95, 1}, '{94, 2}, '{93, 3},
                             '{23, 2}, '{22, 3}, '{23, 1}, '{46, 4}, '{47, 2}, '{70, 3}};

        // Every edge strip of every partition is masked in one of the two sets, and each set masks one side of
        // every partition boundary
        int mask_sets [2][8] = '{'{1, 23, 46, 48, 70, 72, 73, 94}, '{0, 22, 24, 25, 47, 49, 71, 95}};
        for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value(0, 0, 31, 0);
        program_strips();
        for (int c = 0; c < 4; c++) begin
            for (int p = 0; p < PARTITIONS; p++) reg_write(part_addr(p, W_CUT), 32'(cuts[c][p]));
            for (int m = -1; m < 2; m++) begin
                if (m < 0) begin
                    progress($sformatf("cuts %0d %0d %0d %0d: edge runs", cuts[c][0], cuts[c][1], cuts[c][2], cuts[c][3]));
                end else begin
                    progress($sformatf("cuts %0d %0d %0d %0d: edge runs, strips %0d %0d %0d %0d %0d %0d %0d %0d masked", cuts[c][0],
                                       cuts[c][1], cuts[c][2], cuts[c][3], mask_sets[m][0], mask_sets[m][1], mask_sets[m][2],
                                       mask_sets[m][3], mask_sets[m][4], mask_sets[m][5], mask_sets[m][6], mask_sets[m][7]));
                    set_masks(mask_sets[m], 1'b1);
                end
                foreach (runs[r]) begin
                    bit [95:0] hits = '0;
                    for (int k = 0; k < runs[r][1]; k++) hits[runs[r][0] + k] = 1'b1;
                    queue_crossing(hits, random_phases(), 1'b0, 3);
                    hits = '0;
                    hits[runs[r][0]] = 1'b1;
                    hits[(runs[r][0] + runs[r][1] + 1) % 96] = 1'b1;
                    queue_crossing(hits, random_phases(), 1'b0, 3);
                end
                wait_queue_empty();
                progress("random patterns");
                gen_pattern = PAT_RANDOM;
                gen_density = 45;
                gen_on = 1'b1;
                drain(3 * ((m < 0) ? 40 : 20));
                stop_traffic();
                if (m >= 0) set_masks(mask_sets[m], 1'b0);
            end
        end
        progress("cut with delays on edge strips");
        for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value(0, 0, 31, $urandom_range(2));
        program_strips();
        gen_pattern = PAT_RANDOM;
        gen_density = 50;
        gen_on = 1'b1;
        drain(3 * 40);
        stop_traffic();

        // Edge strips on both sides of each boundary, chip edges and inner strips, each hit in every crossing while
        // its MASK changes. Strips 0 and 23 of every partition share one value for the broadcast writes.
        progress("MASK set and cleared in traffic, cuts 2 1 2 1");
        for (int p = 0; p < PARTITIONS; p++) reg_write(part_addr(p, W_CUT), (p % 2 == 0) ? 32'd2 : 32'd1);
        for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value(0, 0, 31, $urandom_range(2));
        for (int p = 0; p < PARTITIONS; p++) begin
            strip_plan[p * PART_STRIPS] = strip_value(0, 0, 31, 1);
            strip_plan[p * PART_STRIPS + 23] = strip_value(0, 0, 31, 2);
        end
        program_strips();
        gen_pattern = PAT_RANDOM;
        gen_density = 45;
        gen_on = 1'b1;
        begin
            int targets [16] = '{22, 23, 24, 25, 46, 47, 48, 49, 71, 72, 0, 1, 94, 95, 9, 61};
            foreach (targets[t]) begin
                int strip = targets[t];
                logic [31:0] addr = part_addr(strip / PART_STRIPS, W_STRIP_CFG + strip % PART_STRIPS);
                gen_always_phase[5 * strip +: 5] = 5'($urandom());
                gen_always[strip] = 1'b1;
                drain(3 * 4);
                mask_write(addr, {10'd0, cfg_strip[strip]} | MASK_BIT);
                drain(3 * 3);
                mask_write(addr, {10'd0, cfg_strip[strip]} & ~MASK_BIT);
                gen_always[strip] = 1'b0;
            end
            progress("broadcast MASK of strips 0 and 23 in traffic");
            for (int s = 0; s < PART_STRIPS; s += 23) begin
                for (int p = 0; p < PARTITIONS; p++) gen_always[p * PART_STRIPS + s] = 1'b1;
                drain(3 * 4);
                mask_write(broadcast_addr(W_STRIP_CFG + s), {10'd0, cfg_strip[s]} | MASK_BIT);
                drain(3 * 3);
                mask_write(broadcast_addr(W_STRIP_CFG + s), {10'd0, cfg_strip[s]} & ~MASK_BIT);
                gen_always = '0;
            end
        end
        stop_traffic();

        progress("early and missing strobes");
        reg_check(A_BX_ERRORS);
        for (int k = 0; k < 24; k++) begin
            int gaps [6] = '{1, 2, 3, 4, 6, 9};
            int gap = gaps[$urandom_range(5)];
            queue_crossing(random_hits(), random_phases(), $urandom_range(1), gap);
        end
        queue_crossing('0, '0, 1'b0, 1);
        queue_crossing('0, '0, 1'b1, 1);
        queue_crossing('0, '0, 1'b1, 3);
        wait_queue_empty();
        drain(20);
        drain_events();
        addrs.push_back(A_BX_ERRORS);
        addrs.push_back(A_BX_COUNT);
        addrs.push_back(A_EVENT_COUNT);
        check_registers(addrs);

        // Add ignored strobes until each of the low counter bits has been read as 1
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            while (!bx_errors[bit_index]) begin
                queue_crossing(random_hits(), random_phases(), 1'b0, 1);
                queue_crossing(random_hits(), random_phases(), 1'b1, 3);
                wait_queue_empty();
            end
            drain(12);
            drain_events();
            check_registers(addrs);
        end

        progress("rate counters with a gate of 8 crossings, every fifth strip masked");
        for (int i = 0; i < STRIPS; i++) strip_plan[i] = strip_value(0, 3, i % 4, 0) | ((i % 5 == 2) ? MASK_BIT : 32'd0);
        program_strips();
        reg_write(broadcast_addr(W_RATE_GATE), 32'd3);
        gen_rate_period = 8;
        gen_pattern = PAT_RATE;
        gen_index = 0;
        gen_on = 1'b1;
        wait (gen_index == 24);
        for (int i = 0; i < STRIPS; i++) begin
            logic [31:0] rate;
            reg_read(part_addr(i / PART_STRIPS, W_RATE + i % PART_STRIPS), rate);
            if (rate !== 32'(i % 9)) fail($sformatf("RATE of strip %0d: expected %0d, seen %0d", i, i % 9, rate));
        end
        progress("rate counters with a gate of 1 crossing");
        reg_write(broadcast_addr(W_RATE_GATE), 32'd0);
        gen_rate_period = 1;
        drain(12);
        for (int i = 0; i < STRIPS; i++) begin
            logic [31:0] rate;
            reg_read(part_addr(i / PART_STRIPS, W_RATE + i % PART_STRIPS), rate);
            if (rate !== 32'(i % 2)) fail($sformatf("RATE of strip %0d with k = 0: expected %0d, seen %0d", i, i % 2, rate));
        end
        stop_traffic();
        reg_write(broadcast_addr(W_RATE_GATE), 32'd31);
        addrs.delete();
        for (int p = 0; p < PARTITIONS; p++) addrs.push_back(part_addr(p, W_RATE_GATE));
        check_registers(addrs);

        // From a main reset, partitions 0 and 2 end their first gate of 2^14 crossings at crossing 16,383, while the
        // first gate of 2^15 in partitions 1 and 3 is still open. Strip 4 of every half is hit in every crossing and
        // strip 5 in every second one, so their bins pass a count of 16,384.
        progress("16,400 crossings: rate gates of 2^14 and 2^15 and histogram counts past 16,384");
        main_reset_pulse(MAIN_RESET_CYCLES);
        for (int p = 0; p < PARTITIONS; p++) reg_write(part_addr(p, W_RATE_GATE), (p % 2 == 0) ? 32'd14 : 32'd15);

        // Masked strips keep counting in their bins and RATE
        reg_write(broadcast_addr(W_STRIP_CFG + 4), STRIP_CFG_RESET | MASK_BIT);
        reg_write(part_addr(1, W_STRIP_CFG + 17), STRIP_CFG_RESET | MASK_BIT);
        reg_write(part_addr(2, W_STRIP_CFG + 17), STRIP_CFG_RESET | MASK_BIT);
        hist_clear();
        reg_write(A_HIST_CTRL, 32'h1);
        begin
            bit [95:0] hits;
            bit [479:0] phases = random_phases();
            for (int half = 0; half < 8; half++) begin
                phases[5 * (half * HALF_STRIPS + 4) +: 5] = set_phase(half);
                phases[5 * (half * HALF_STRIPS + 5) +: 5] = set_phase(half + 3);
            end
            for (int n = 0; n < 16400; n++) begin
                hits = '0;
                for (int half = 0; half < 8; half++) begin
                    hits[half * HALF_STRIPS + 4] = 1'b1;
                    hits[half * HALF_STRIPS + 5] = n % 2 == 0;
                end
                queue_crossing(hits, phases, 1'b0, 3);
                if (queue_hit.size() > 8) wait (queue_hit.size() <= 4);
            end
        end
        wait_queue_empty();
        drain(12);
        reg_write(A_HIST_CTRL, 32'h0);
        for (int p = 0; p < PARTITIONS; p++) begin
            for (int s = 3; s < PART_STRIPS; s += HALF_STRIPS) begin
                for (int k = 0; k < 3; k++) begin
                    logic [31:0] rate;
                    longint expected = 0;
                    if (p % 2 == 0 && k == 1) expected = 16384;
                    if (p % 2 == 0 && k == 2) expected = 8192;
                    reg_read(part_addr(p, W_RATE + s + k), rate);
                    if (rate !== 32'(expected))
                        fail($sformatf("RATE of strip %0d after 16,400 crossings: expected %0d, seen %0d", p * PART_STRIPS + s + k,
                                       expected, rate));
                end
            end
        end
        addrs.delete();
        for (int p = 0; p < PARTITIONS; p++) begin
            for (int half = 0; half < 2; half++) begin
                int strip = half * HALF_STRIPS + 4;
                addrs.push_back(part_addr(p, strip * 32 + set_phase(2 * p + half)));
                addrs.push_back(part_addr(p, (strip + 1) * 32 + set_phase(2 * p + half + 3)));
            end
            addrs.push_back(part_addr(p, W_HIST_DROPPED0));
            addrs.push_back(part_addr(p, W_HIST_DROPPED1));
        end
        check_registers(addrs);
    endtask

    // Main reset a quarter and three quarters into each cycle of a histogram update. Every register and SRAM port of
    // the main domain acts on the rising clk edge, so both placements in one cycle must leave the same counts.
    task automatic test_reset_within_cycle();
        localparam int LAST_EDGE = 8;
        bit [95:0] hits = '0;
        bit [479:0] phases = '0;
        int words [8];
        longint counts [8];
        longint written [LAST_EDGE + 1][2][8];
        int first_kept [8];

        // Hit strip 5 of every half on its own phase
        for (int half = 0; half < 8; half++) begin
            int strip = half * HALF_STRIPS + 5;
            logic [4:0] phase = set_phase(half);
            hits[strip] = 1'b1;
            phases[5 * strip +: 5] = phase;
            words[half] = ((half % 2) * HALF_STRIPS + 5) * 32 + int'(phase);
            counts[half] = 0;
            first_kept[half] = -1;
        end
        hist_clear();

        drive_manual = 1'b1;
        for (int edge_index = 1; edge_index <= LAST_EDGE; edge_index++) begin
            for (int late = 0; late < 2; late++) begin
                progress($sformatf("one update a half, main reset %s into the cycle after E%0d", pick(late, "3/4", "1/4"), edge_index));
                reg_write(A_HIST_CTRL, 32'h1);
                drain(8);

                // Drive the strobe, then count rising edges from E0
                drive_cycle(1'b1, 1'b0, hits, phases);
                @(negedge clk);
                bx_strobe = 1'b0;
                strip_hit = '0;
                repeat (edge_index) @(posedge clk);
                #(clk_period * (late ? 0.75 : 0.25));
                main_reset_assert();
                repeat (MAIN_RESET_CYCLES) @(negedge clk);
                main_reset_release();
                wait_main_ready();

                // Read back what the reset left
                for (int half = 0; half < 8; half++) begin
                    logic [31:0] data;
                    reg_read(part_addr(half / 2, words[half]), data);
                    written[edge_index][late][half] = longint'(data) - counts[half];
                    counts[half] = longint'(data);
                end
            end
        end
        drive_manual = 1'b0;

        // Compare the placements, then the halves
        for (int half = 0; half < 8; half++) begin
            for (int edge_index = 1; edge_index <= LAST_EDGE; edge_index++) begin
                longint early_count = written[edge_index][0][half];
                longint late_count = written[edge_index][1][half];
                if (early_count != late_count)
                    fail($sformatf("half %0d: reset 1/4 and 3/4 into the cycle after E%0d wrote %0d and %0d updates", half, edge_index,
                                   early_count, late_count));
                if (early_count < 0 || early_count > 1 || late_count < 0 || late_count > 1)
                    fail($sformatf("half %0d: one hit left %0d and %0d updates after a reset in the cycle after E%0d", half,
                                   early_count, late_count, edge_index));
                if (early_count == 1 && first_kept[half] < 0) first_kept[half] = edge_index;
                if (early_count == 0 && first_kept[half] >= 0)
                    fail($sformatf("half %0d: update lost by a reset after E%0d but kept by one after E%0d", half, edge_index,
                                   first_kept[half]));
            end
            if (first_kept[half] < 0) fail($sformatf("half %0d: update not written by E%0d", half, LAST_EDGE));
            else if (first_kept[half] != first_kept[0])
                fail($sformatf("half %0d keeps its update from a reset after E%0d, half 0 from E%0d", half, first_kept[half], first_kept[0]));
        end
        progress($sformatf("a reset from the cycle after E%0d on keeps the update, in every half and at both placements", first_kept[0]));
    endtask

    // Main sequence and watchdog

    initial begin
        real limit_ns;
        #1;
        limit_ns = (test_name == "l1_latency") ? 400000.0 : 1500000.0;
        #(limit_ns);
        fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, limit_ns));
        $finish;
    end

    initial begin
        hist_generic = 1'b1;
        measure_trigger = 1'b0;
        measured_bits = 0;
        measured_frames = 0;
        for (int i = 0; i < STRIPS; i++) begin
            strip_seen_cycle[i] = -1;
            strip_strobe_cycle[i] = -1;
            strip_frame_end_cycle[i] = -1;
        end
        #0.1;
        progress($sformatf("clk %0.3f ns, hclk %0.1f ns", clk_period, HCLK_PERIOD));
        power_up();
        case (test_name)
            "workload": test_workload();
            "histogram_same_bin": test_histogram_same_bin();
            "access_rules": test_access_rules();
            "latency_carry": test_latency_carry();
            "bridge_resets": test_bridge_resets();
            "l1_latency": test_l1_latency();
            "fifo_backpressure": test_fifo_backpressure();
            "reset_mid_event": test_reset_mid_event();
            "resets": test_resets();
            "first_access": test_first_access();
            "calibration": test_calibration();
            "cluster_edges": test_cluster_edges();
            "reset_within_cycle": test_reset_within_cycle();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        stop_traffic();
        drain_events();
        progress($sformatf("done, longest AHB data phase %0d hclk cycles, %0d events", ahb_wait_max, events_received));
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d mismatches", errors);
        $finish;
    end

endmodule
