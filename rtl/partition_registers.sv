// Partition registers

module partition_registers #(
    parameter int DELAY_DEPTH = 48,
    localparam int DELAY_BITS = $clog2(DELAY_DEPTH)
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     sync_rst_n,
    input  logic                     scan_en,
    input  logic                     bus_valid,
    input  logic                     bus_write,
    input  logic [9:0]               bus_addr,
    input  logic [31:0]              bus_wdata,
    output logic [31:0]              bus_rdata,
    output logic                     bus_rvalid,
    output logic [119:0]             offset,
    output logic [119:0]             win_start,
    output logic [119:0]             win_width_m1,
    output logic [24*DELAY_BITS-1:0] delay,
    output logic [1:0]               cut,
    output logic [23:0]              mask,
    output logic [4:0]               rate_gate,
    output logic                     hist_run,
    output logic                     hist_clear,
    output logic [1:0]               bin_read,
    output logic [8:0]               bin_addr,
    input  logic [31:0]              bin_data0,
    input  logic [31:0]              bin_data1,
    input  logic [1:0]               hist_clearing,
    input  logic [1:0]               hist_overflow,
    input  logic [31:0]              hist_dropped0,
    input  logic [31:0]              hist_dropped1,
    input  logic [503:0]             rate
);

    import knifefish_pkg::*;

    localparam int STRIPS = 24;
    localparam int RATE_BITS = 21;
    localparam logic [5:0] DELAY_LIMIT = 6'(DELAY_DEPTH - 1);
    localparam logic [4:0] RATE_GATE_LIMIT = 5'd20;
    localparam logic [9:0] BIN_HALF = 10'd384;

    logic        request_valid;
    logic        request_write;
    logic [9:0]  request_addr;
    logic [20:0] request_wdata;
    logic        request_mask;
    logic        write_strobe;
    logic        read_strobe;
    logic        strip_page;
    logic        sample_valid;
    logic [9:0]  sample_addr;
    logic [4:0]  sample_page;
    logic [4:0]  sample_index;
    logic [31:0] sample_data;
    logic [31:0] register_data;
    logic        register_mask;
    logic        register_valid;

    // Capture the request at the pins. Write data bits 31:22 are dropped here, because no
    // register stores them. The valid and write flags take the synchronized reset, which
    // asserts on a clock edge, and the address and data have no reset, because they reach the
    // histogram SRAMs and their registers.
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            request_valid <= 1'b0;
            request_write <= 1'b0;
        end else begin
            request_valid <= bus_valid;
            request_write <= bus_write;
        end
        request_addr <= bus_addr;
        request_wdata <= {bus_wdata[21:16], bus_wdata[14:0]};
        request_mask <= bus_wdata[15];
    end

    assign write_strobe = request_valid && request_write;
    assign read_strobe = request_valid && !request_write;
    assign strip_page = request_addr[9:5] == PART_STRIP_CFG[9:5];

    // Store strip configuration, one clock gate per word. The gates also open during reset,
    // so that a simulation whose reset never falls still loads the reset values.
    for (genvar s = 0; s < STRIPS; s++) begin : g_strip
        logic                  strip_clk;
        logic [4:0]            strip_offset;
        logic [4:0]            strip_win_start;
        logic [4:0]            strip_win_width_m1;
        logic [DELAY_BITS-1:0] strip_delay;
        logic                  strip_mask;

        clock_gate u_config_gate (
            .clk         (clk),
            .enable      ((write_strobe && strip_page && request_addr[4:0] == 5'(s)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (strip_clk)
        );

        always_ff @(posedge strip_clk or negedge rst_n) begin
            if (!rst_n) begin
                strip_offset <= STRIP_CFG_RESET[4:0];
                strip_win_start <= STRIP_CFG_RESET[9:5];
                strip_win_width_m1 <= STRIP_CFG_RESET[14:10];
                strip_delay <= DELAY_BITS'(STRIP_CFG_RESET[21:16]);
                strip_mask <= STRIP_CFG_RESET[15];
            end else begin
                strip_offset <= request_wdata[4:0];
                strip_win_start <= request_wdata[9:5];
                strip_win_width_m1 <= request_wdata[14:10];
                strip_delay <= DELAY_BITS'(request_wdata[20:15] > DELAY_LIMIT ? DELAY_LIMIT : request_wdata[20:15]);
                strip_mask <= request_mask;
            end
        end

        assign offset[5*s +: 5] = strip_offset;
        assign win_start[5*s +: 5] = strip_win_start;
        assign win_width_m1[5*s +: 5] = strip_win_width_m1;
        assign delay[DELAY_BITS*s +: DELAY_BITS] = strip_delay;
        assign mask[s] = strip_mask;
    end

    // Store cut and gate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut <= '0;
            rate_gate <= 5'd10;
        end else if (write_strobe) begin
            if (request_addr == PART_CUT) begin
                cut <= request_wdata[1:0];
            end

            if (request_addr == PART_RATE_GATE) begin
                rate_gate <= request_wdata[4:0] > RATE_GATE_LIMIT ? RATE_GATE_LIMIT : request_wdata[4:0];
            end
        end
    end

    // Store RUN under the synchronized reset, since it selects the histogram SRAMs' read address
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            hist_run <= 1'b0;
        end else if (write_strobe && request_addr == PART_HIST_CTRL) begin
            hist_run <= request_wdata[0];
        end
    end

    assign hist_clear = write_strobe && request_addr == PART_HIST_CTRL && request_wdata[1];

    // Send bin reads to the half that holds the strip
    assign bin_read[0] = read_strobe && request_addr < BIN_HALF;
    assign bin_read[1] = read_strobe && request_addr >= BIN_HALF && request_addr < PART_BIN_LIMIT;
    assign bin_addr = request_addr < BIN_HALF ? request_addr[8:0] : 9'(request_addr - BIN_HALF);

    // Sample the registers a cycle after the request, in step with the bin reads. A write
    // stores a cycle after its request, so a read sees every earlier write and no later one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_addr <= '0;
        end else begin
            sample_valid <= read_strobe;
            sample_addr <= request_addr;
        end
    end

    assign sample_page = sample_addr[9:5];
    assign sample_index = sample_addr[4:0];

    always_comb begin
        sample_data = '0;
        if (sample_page == PART_STRIP_CFG[9:5]) begin
            if (sample_index < 5'(STRIPS)) begin
                sample_data[4:0] = offset[5*sample_index +: 5];
                sample_data[9:5] = win_start[5*sample_index +: 5];
                sample_data[14:10] = win_width_m1[5*sample_index +: 5];
                sample_data[16 +: DELAY_BITS] = delay[DELAY_BITS*sample_index +: DELAY_BITS];
            end else begin
                case (sample_addr)
                    PART_CUT: sample_data[1:0] = cut;
                    PART_RATE_GATE: sample_data[4:0] = rate_gate;
                    PART_HIST_CTRL: sample_data[1:0] = {|hist_clearing, hist_run};
                    PART_HIST_STATUS: sample_data[3:0] = {hist_overflow, hist_clearing | {2{hist_run}}};
                    PART_HIST_DROPPED0: sample_data = hist_dropped0;
                    PART_HIST_DROPPED1: sample_data = hist_dropped1;
                    default: sample_data = '0;
                endcase
            end
        end else if (sample_page == PART_RATE[9:5] && sample_index < 5'(STRIPS)) begin
            sample_data[RATE_BITS-1:0] = rate[RATE_BITS*sample_index +: RATE_BITS];
        end
    end

    // Merge register and bin data in the output register. MASK has a read register of its own,
    // so that the read logic of the other fields stays as it was before the mask was added.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_valid <= 1'b0;
            register_data <= '0;
            register_mask <= 1'b0;
            bus_rvalid <= 1'b0;
            bus_rdata <= '0;
        end else begin
            register_valid <= sample_valid;
            register_data <= sample_valid ? sample_data : '0;
            register_mask <= sample_valid && sample_page == PART_STRIP_CFG[9:5] && sample_index < 5'(STRIPS)
                && mask[sample_index];
            bus_rvalid <= register_valid;
            bus_rdata <= register_data | bin_data0 | bin_data1 | {16'd0, register_mask, 15'd0};
        end
    end

endmodule
