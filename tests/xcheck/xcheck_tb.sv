// Unknown-output testbench

`timescale 1ns / 1ps

module xcheck_tb;

    localparam real CLK_HALF  = 4.158;
    localparam real HCLK_HALF = 10.0;
    localparam int  RST_CYCLES = 32;
    localparam int  HRST_CYCLES = 8;
    localparam int  SETTLE_CYCLES = 4;
    localparam int  TRAFFIC_CYCLES = 600;
    localparam int  READY_DELAY = 64;
    localparam int  REPORT_LIMIT = 20;

    logic         clk;
    logic         rst_n;
    logic         bx_strobe;
    logic         l1a;
    logic [95:0]  strip_hit;
    logic [479:0] strip_phase;
    logic [31:0]  trig_data;
    logic         trig_valid;
    logic         trig_first;
    logic [15:0]  daq_data;
    logic         daq_valid;
    logic         daq_last;
    logic         daq_ready;
    logic         hclk;
    logic         hresetn;
    logic         hsel;
    logic [31:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [2:0]   hburst;
    logic [3:0]   hprot;
    logic         hmastlock;
    logic [31:0]  hwdata;
    logic         hready;
    logic [31:0]  hrdata;
    logic         hreadyout;
    logic         hresp;
    logic         scan_en;
    logic         test_mode;
    logic [18:0]  scan_in;
    logic [18:0]  scan_out;

    knifefish dut (.*);

    // Clocks, asynchronous to each other
    initial begin
        clk = 1'b0;
        forever #(CLK_HALF) clk = !clk;
    end

    initial begin
        hclk = 1'b0;
        #3.3;
        forever #(HCLK_HALF) hclk = !hclk;
    end

    // Take hready from the slave, read as known so that the input never carries an unknown
    assign hready = hreadyout === 1'b1;

    bit      check_clk;
    bit      check_hclk;
    int      clk_edges;
    int      hclk_edges;
    int      unknowns;
    int      register_reads;
    int      trigger_beats;
    int      daq_words;
    int      daq_events;
    int      ahb_errors;
    int      id_reads;

    task automatic report_unknown(input string name, input string value);
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
            $display("xcheck_tb: UNKNOWN %s = %s at %0t", name, value, $realtime);
        end
    endtask

    // Check the control outputs on clk, and trig_data, which the interface defines in every cycle.
    // daq_data is not checked, because the payload of a ring slot not written since reset is undefined, and hrdata
    // only at the end of each OKAY register read.
    always @(posedge clk) begin
        if (check_clk) begin
            clk_edges++;
            if ($isunknown(trig_valid)) report_unknown("trig_valid", $sformatf("%b", trig_valid));
            if ($isunknown(trig_first)) report_unknown("trig_first", $sformatf("%b", trig_first));
            if ($isunknown(daq_valid)) report_unknown("daq_valid", $sformatf("%b", daq_valid));
            if ($isunknown(daq_last)) report_unknown("daq_last", $sformatf("%b", daq_last));
            if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
            if ($isunknown(trig_data)) report_unknown("trig_data", $sformatf("%b", trig_data));
            trigger_beats += trig_valid === 1'b1;
            daq_words += daq_valid === 1'b1 && daq_ready === 1'b1;
            daq_events += daq_valid === 1'b1 && daq_ready === 1'b1 && daq_last === 1'b1;
        end
    end

    // Check the control outputs on hclk
    always @(posedge hclk) begin
        if (check_hclk) begin
            hclk_edges++;
            if ($isunknown(hreadyout)) report_unknown("hreadyout", $sformatf("%b", hreadyout));
            if ($isunknown(hresp)) report_unknown("hresp", $sformatf("%b", hresp));
        end
    end

    // Crossing traffic: a strobe every third cycle, hits and phases, some level-1 accepts, and a DAQ receiver that
    // comes ready some cycles after each main reset
    int strobe_phase;
    int ready_wait;

    always @(posedge clk) begin
        #1;
        strobe_phase = (strobe_phase + 1) % 3;
        bx_strobe <= strobe_phase == 0;
        if (strobe_phase == 0) begin
            for (int word = 0; word < 3; word++) strip_hit[32 * word +: 32] <= $urandom();
            for (int word = 0; word < 15; word++) strip_phase[32 * word +: 32] <= $urandom();
            l1a <= $urandom_range(0, 7) == 0;
        end else begin
            l1a <= 1'b0;
        end
        if (!rst_n) begin
            ready_wait = READY_DELAY;
        end else if (ready_wait > 0) begin
            ready_wait--;
        end
        daq_ready <= ready_wait == 0 && $urandom_range(0, 3) != 0;
    end

    // AHB master, one transfer at a time
    task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] data,
                                output logic error, output logic [31:0] read_data);
        int waited;
        @(posedge hclk);
        #1;
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        haddr  = address;
        hsize  = 3'd2;
        do @(posedge hclk); while (hready !== 1'b1);
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = data;
        waited = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (hreadyout !== 1'b1 && waited < 200);
        error = hresp;
        read_data = hrdata;
        if (waited >= 200) begin
            $display("xcheck_tb: STALL transfer to %h did not end within 200 hclk cycles", address);
            unknowns++;
        end
        #1;
        hwrite = 1'b0;
        hwdata = 32'd0;
    endtask

    // ID, HIST_CTRL, L1_LATENCY, BX_COUNT, EVENT_COUNT, then CUT, HIST_STATUS and RATE of strip 0 in
    // partitions 0, 2 and 3
    logic [31:0] register_addresses [8] = '{32'h0000_0000, 32'h0000_0004, 32'h0000_000C, 32'h0000_0018,
                                            32'h0000_001C, 32'h0000_1C60, 32'h0000_3C6C, 32'h0000_4C80};

    // Read and write registers, and start a histogram clear and run now and then
    logic [31:0] read_data;
    logic        error;
    bit          traffic_on;

    initial begin
        wait (traffic_on);
        for (int round = 0; ; round++) begin
            if (round % 6 == 0) begin
                ahb_transfer(1'b1, 32'h0000_0004, 32'd3, error, read_data);
            end
            ahb_transfer(1'b1, 32'h0000_000C, 32'(4 + round % 40), error, read_data);
            foreach (register_addresses[index]) begin
                ahb_transfer(1'b0, register_addresses[index], 32'd0, error, read_data);
                ahb_errors += error === 1'b1;
                if (error === 1'b0 && hresetn === 1'b1) begin
                    register_reads++;
                    id_reads += index == 0 && read_data === 32'h4B46_4C42;
                    if ($isunknown(read_data)) begin
                        report_unknown($sformatf("hrdata of %h", register_addresses[index]),
                                       $sformatf("%h", read_data));
                    end
                end
            end
        end
    end

    // Reset sequences at the minimum lengths
    task automatic main_reset();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RST_CYCLES) @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic ahb_reset();
        @(posedge hclk);
        #1;
        hresetn = 1'b0;
        repeat (HRST_CYCLES) @(posedge hclk);
        #1;
        hresetn = 1'b1;
    endtask

    task automatic run_traffic(input string name);
        $display("xcheck_tb: %s released, checking outputs", name);
        repeat (TRAFFIC_CYCLES) @(posedge clk);
        $display("xcheck_tb: %s done, %0d clk and %0d hclk edges checked, %0d register reads, %0d unknown values",
                 name, clk_edges, hclk_edges, register_reads, unknowns);
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);

        // Drive every input to a known value, with both resets asserted from the start
        rst_n = 1'b0;
        hresetn = 1'b0;
        bx_strobe = 1'b0;
        l1a = 1'b0;
        strip_hit = '0;
        strip_phase = '0;
        daq_ready = 1'b0;
        hsel = 1'b0;
        haddr = '0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd0;
        hburst = 3'd0;
        hprot = 4'd0;
        hmastlock = 1'b0;
        hwdata = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        strobe_phase = 0;
        ready_wait = READY_DELAY;

        // Power-up: both resets together
        fork
            begin
                repeat (RST_CYCLES) @(negedge clk);
                rst_n = 1'b1;
                repeat (SETTLE_CYCLES) @(posedge clk);
                check_clk = 1'b1;
            end
            begin
                repeat (HRST_CYCLES) @(posedge hclk);
                #1;
                hresetn = 1'b1;
                repeat (SETTLE_CYCLES) @(posedge hclk);
                check_hclk = 1'b1;
            end
        join
        traffic_on = 1'b1;
        run_traffic("power-up reset");

        // Each reset alone in mid-traffic, then both
        main_reset();
        run_traffic("main reset");
        ahb_reset();
        run_traffic("AHB reset");
        fork
            main_reset();
            ahb_reset();
        join
        run_traffic("both resets");

        $display("xcheck_tb: traffic of %0d trigger beats, %0d DAQ words in %0d events, %0d ID reads, %0d refused",
                 trigger_beats, daq_words, daq_events, id_reads, ahb_errors);
        $display("xcheck_tb: RESULT %0d clk edges, %0d hclk edges, %0d register reads, %0d unknown values",
                 clk_edges, hclk_edges, register_reads, unknowns);
        $finish;
    end

endmodule
