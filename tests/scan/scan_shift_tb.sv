// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int MAX_CYCLES = 8192;

    // Ports, connected by name
`ifdef SCAN_TOP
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
`else
    logic         clk;
    logic         rst_n;
    logic         bx_crossing;
    logic [23:0]  strip_hit;
    logic [119:0] strip_phase;
    logic [23:0]  hit_out;
    logic [1:0]   edge_lo_out;
    logic [1:0]   edge_hi_out;
    logic [1:0]   edge_lo_in;
    logic [1:0]   edge_hi_in;
    logic         bus_valid;
    logic         bus_write;
    logic [9:0]   bus_addr;
    logic [31:0]  bus_wdata;
    logic [31:0]  bus_rdata;
    logic         bus_rvalid;
`endif
    logic              scan_en;
    logic              test_mode;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
    knifefish dut (.*);
`else
    channel_partition dut (.*);
`endif

    // Shift clock, 25 MHz. The AHB clock runs on the same edges, since no chain may mix the two.
    // The tester changes the chain inputs and scan_en at the shift budget after each rising edge: 10 ns at the
    // chip's pins and 20 ns at a partition's. The cells have no delay here, so the edge is also the registers' mean
    // clock arrival, from which the budgets count.
`ifdef SCAN_TOP
    localparam realtime INPUT_DELAY = 10ns;
`else
    localparam realtime INPUT_DELAY = 20ns;
`endif

    initial begin
        clk = 1'b0;
        forever #20 clk = !clk;
    end

`ifdef SCAN_TOP
    assign hclk = clk;
`endif

    bit          in_bits  [CHAINS][MAX_CYCLES];
    bit          out_bits [CHAINS][MAX_CYCLES];
    logic [31:0] state    [CHAINS];
    int          cycles;
    string       dump;
    int          file;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump)) begin
            $fatal(1, "scan_shift_tb: give +cycles=N and +dump=FILE");
        end
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "scan_shift_tb: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
        end

        // Hold every other input at a known value, reset inactive
`ifdef SCAN_TOP
        bx_strobe = 1'b0;
        l1a = 1'b0;
        strip_hit = '0;
        strip_phase = '0;
        daq_ready = 1'b0;
        hresetn = 1'b1;
        hsel = 1'b0;
        haddr = '0;
        htrans = '0;
        hwrite = 1'b0;
        hsize = '0;
        hburst = '0;
        hprot = '0;
        hmastlock = 1'b0;
        hwdata = '0;
        hready = 1'b1;
`else
        bx_crossing = 1'b0;
        strip_hit = '0;
        strip_phase = '0;
        edge_lo_in = '0;
        edge_hi_in = '0;
        bus_valid = 1'b0;
        bus_write = 1'b0;
        bus_addr = '0;
        bus_wdata = '0;
`endif
        rst_n = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b1;
        scan_in = '0;

        // Enter shift at the input budget after the first rising edge
        @(posedge clk);
        #(INPUT_DELAY);
        scan_en = 1'b1;

        // Seed one sequence a chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
        end

        // Shift: a new bit at the input budget after every rising edge, and the output read after it
        $display("scan_shift_tb: shifting %0d chains for %0d cycles, inputs %0t after each rising edge", CHAINS,
                 cycles, INPUT_DELAY);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            #(INPUT_DELAY);
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] ^= state[chain] << 13;
                state[chain] ^= state[chain] >> 17;
                state[chain] ^= state[chain] << 5;
                in_bits[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                out_bits[chain][cycle] = scan_out[chain];
            end
            if (cycle % 500 == 499) begin
                $display("scan_shift_tb: %0d cycles", cycle + 1);
            end
        end

        // Write both sequences of every chain
        file = $fopen(dump, "w");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $fwrite(file, "in %0d ", chain);
            for (int cycle = 0; cycle < cycles; cycle++) $fwrite(file, "%0d", in_bits[chain][cycle]);
            $fwrite(file, "\nout %0d ", chain);
            for (int cycle = 0; cycle < cycles; cycle++) $fwrite(file, "%0d", out_bits[chain][cycle]);
            $fwrite(file, "\n");
        end
        $fclose(file);
        $display("scan_shift_tb: done, %0d cycles", cycles);
        $finish;
    end

endmodule
