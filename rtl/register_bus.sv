// Register bus

module register_bus (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             access_start,
    input  logic             access_write,
    input  logic [13:0]      access_addr,
    input  logic [31:0]      access_wdata,
    output logic             access_done,
    output logic             access_error,
    output logic [31:0]      access_rdata,

    output logic [3:0]       bus_valid,
    output logic [3:0]       bus_write,
    output logic [3:0][9:0]  bus_addr,
    output logic [3:0][31:0] bus_wdata,
    input  logic [3:0][31:0] bus_rdata,
    input  logic [3:0]       bus_rvalid,

    output logic             cal_start,
    output logic [5:0]       cal_width,
    input  logic             cal_busy,
    input  logic             cal_request_valid,
    output logic             cal_request_grant,
    input  logic [1:0]       cal_request_partition,
    input  logic [9:0]       cal_request_addr,
    output logic             cal_response_valid,
    output logic [31:0]      cal_response_data,
    output logic [6:0]       cal_result_index,
    input  logic [5:0]       cal_result_data,

    output logic [8:0]       l1_latency,
    input  logic [15:0]      daq_dropped,
    input  logic [15:0]      bx_errors,
    input  logic [11:0]      bx_count,
    input  logic [9:0]       event_count
);

    import knifefish_pkg::*;

    // Hold CLEAR for the partitions' clear plus the bus latency on both sides, so that it never ends early.
    localparam int CLEAR_HOLD_CYCLES = HIST_CLEAR_CYCLES + 2 * PART_READ_LATENCY;

    localparam logic [8:0] LATENCY_MIN = 9'd4;
    localparam logic [8:0] LATENCY_MAX = 9'd500;
    localparam logic [5:0] WIDTH_MAX   = 6'd32;

    // Top register state
    logic       hist_run;
    logic [3:0] partition_run;
    logic [3:0] partition_clearing;
    logic       running;
    logic       clearing;
    logic       calibrating;
    logic [5:0] width;
    logic [8:0] latency;

    assign running     = hist_run || partition_run != 4'd0;
    assign clearing    = partition_clearing != 4'd0;
    assign calibrating = cal_busy || cal_start;
    assign cal_width   = width;
    assign l1_latency  = latency;

    // Decode the access
    logic [3:0]  region;
    logic [9:0]  word;
    logic [11:0] offset;
    logic        top_target;
    logic        partition_target;
    logic        broadcast_target;
    logic [1:0]  target_partition;
    logic        bin_word;

    assign region           = access_addr[13:10];
    assign word             = access_addr[9:0];
    assign offset           = {word, 2'b00};
    assign top_target       = region == 4'd0;
    assign partition_target = region >= 4'd1 && region <= 4'd4;
    assign broadcast_target = region == 4'd5;
    assign target_partition = region[1:0] - 2'd1;
    assign bin_word         = word < PART_BIN_LIMIT;

    logic top_hist_write;
    logic hist_ctrl_write;
    logic cal_ctrl_write;
    logic latency_write;
    logic width_legal;
    logic latency_legal;

    // Apply the HIST_CTRL rules to partition and broadcast writes too, since they reach the same SRAM ports.
    assign top_hist_write  = access_write && top_target && offset == TOP_HIST_CTRL;
    assign hist_ctrl_write = top_hist_write || (access_write && (partition_target || broadcast_target) && word == PART_HIST_CTRL);
    assign cal_ctrl_write  = access_write && top_target && offset == TOP_CAL_CTRL;
    assign latency_write   = access_write && top_target && offset == TOP_L1_LATENCY;
    assign width_legal     = access_wdata[5:0] != 6'd0 && access_wdata[5:0] <= WIDTH_MAX;
    assign latency_legal   = access_wdata[8:0] >= LATENCY_MIN && access_wdata[8:0] <= LATENCY_MAX;

    // Apply the access rules
    logic request_error;

    always_comb begin
        request_error = 1'b0;
        if (hist_ctrl_write && calibrating && access_wdata[1:0] != 2'b00) begin
            request_error = 1'b1;
        end
        if (cal_ctrl_write && (!width_legal || (access_wdata[8] && (running || clearing || calibrating)))) begin
            request_error = 1'b1;
        end
        if (latency_write && !latency_legal) begin
            request_error = 1'b1;
        end
        if (partition_target && bin_word && (access_write || running || clearing)) begin
            request_error = 1'b1;
        end
        if (broadcast_target && (!access_write || bin_word)) begin
            request_error = 1'b1;
        end
    end

    logic                            accepted;
    logic                            all_issue;
    logic                            ahb_read_issue;
    logic                            ahb_bus_use;
    logic [9:0]                      issue_addr;
    logic [PART_READ_LATENCY:0]      owner_ahb;
    logic [PART_READ_LATENCY:0]      owner_cal;
    logic [PART_READ_LATENCY:0][1:0] owner_partition;
    logic [1:0]                      response_partition;
    logic [31:0]                     response_data;

    assign accepted       = access_start && !request_error;
    assign all_issue      = top_hist_write || broadcast_target;
    assign ahb_read_issue = accepted && partition_target && !access_write;
    assign ahb_bus_use    = accepted && (partition_target || all_issue);
    assign issue_addr     = top_hist_write ? PART_HIST_CTRL : word;

    // Give the AHB access the bus and stall calibration
    assign cal_request_grant = cal_request_valid && !ahb_bus_use;

    for (genvar p = 0; p < 4; p++) begin : g_partition
        logic        ahb_issue;
        logic        cal_issue;
        logic        clear_start;
        logic [8:0]  clear_count;
        logic [31:0] issue_wdata;

        assign ahb_issue   = accepted && (all_issue || (partition_target && target_partition == 2'(p)));
        assign cal_issue   = cal_request_grant && cal_request_partition == 2'(p);
        assign clear_start = ahb_issue && hist_ctrl_write && access_wdata[1] && !partition_clearing[p];

        // Drop a CLEAR to a partition that the top still counts as clearing, so that the top count never ends first.
        assign issue_wdata = {access_wdata[31:2], hist_ctrl_write ? clear_start : access_wdata[1], access_wdata[0]};

        // Drive the partition bus from registers. Only the valid flag is reset, so that a main reset
        // never changes a request's write flag, address or data between clock edges: the partition
        // samples them into registers that reach its histogram SRAMs.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bus_valid[p] <= 1'b0;
            end else begin
                bus_valid[p] <= ahb_issue || cal_issue;
            end
        end

        always_ff @(posedge clk) begin
            if (ahb_issue) begin
                bus_write[p] <= access_write;
                bus_addr[p]  <= issue_addr;
                bus_wdata[p] <= issue_wdata;
            end else if (cal_issue) begin
                bus_write[p] <= 1'b0;
                bus_addr[p]  <= cal_request_addr;
            end
        end

        // Follow the partition's RUN
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                partition_run[p] <= 1'b0;
            end else if (ahb_issue && hist_ctrl_write) begin
                partition_run[p] <= access_wdata[0];
            end
        end

        // Count down the partition's clear
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                clear_count <= 9'd0;
            end else if (clear_start) begin
                clear_count <= 9'(CLEAR_HOLD_CYCLES);
            end else if (partition_clearing[p]) begin
                clear_count <= clear_count - 9'd1;
            end
        end

        assign partition_clearing[p] = clear_count != 9'd0;

        // Check that the partition answers exactly at the bus latency
        always @(posedge clk) begin
            if (rst_n) begin
                assert (bus_rvalid[p] == ((owner_ahb[PART_READ_LATENCY] || owner_cal[PART_READ_LATENCY]) && response_partition == 2'(p)))
                    else $error("register_bus: partition %0d read response out of step", p);
            end
        end
    end

    // Track read owners over the fixed bus latency
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner_ahb       <= '0;
            owner_cal       <= '0;
            owner_partition <= '0;
        end else begin
            owner_ahb       <= {owner_ahb[PART_READ_LATENCY-1:0], ahb_read_issue};
            owner_cal       <= {owner_cal[PART_READ_LATENCY-1:0], cal_request_grant};
            owner_partition <= {owner_partition[PART_READ_LATENCY-1:0], ahb_read_issue ? target_partition : cal_request_partition};
        end
    end

    assign response_partition = owner_partition[PART_READ_LATENCY];
    assign response_data      = bus_rdata[response_partition];

    // Return partition reads to their owner
    assign cal_response_valid = owner_cal[PART_READ_LATENCY];
    assign cal_response_data  = response_data;

    // Read the top registers
    logic [31:0] top_rdata;

    assign cal_result_index = word[6:0];

    always_comb begin
        top_rdata = 32'd0;
        case (offset)
            TOP_ID:          top_rdata = ID_VALUE;
            TOP_HIST_CTRL:   top_rdata = {30'd0, clearing, hist_run};
            TOP_CAL_CTRL:    top_rdata = {23'd0, calibrating, 2'd0, width};
            TOP_L1_LATENCY:  top_rdata = {23'd0, latency};
            TOP_DAQ_DROPPED: top_rdata = {16'd0, daq_dropped};
            TOP_BX_ERRORS:   top_rdata = {16'd0, bx_errors};
            TOP_BX_COUNT:    top_rdata = {20'd0, bx_count};
            TOP_EVENT_COUNT: top_rdata = {22'd0, event_count};
            default: begin
                if (offset[11:9] == TOP_CAL_RESULT[11:9] && word[6:0] < 7'd96) begin
                    top_rdata = {26'd0, cal_result_data};
                end
            end
        endcase
    end

    // Answer the bridge
    assign access_done  = (access_start && !ahb_read_issue) || owner_ahb[PART_READ_LATENCY];
    assign access_error = access_start && request_error;
    assign access_rdata = owner_ahb[PART_READ_LATENCY] ? response_data : top_rdata;

    // Write the top registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_run  <= 1'b0;
            width     <= WIDTH_MAX;
            latency   <= LATENCY_MIN;
            cal_start <= 1'b0;
        end else begin
            if (accepted && top_hist_write) begin
                hist_run <= access_wdata[0];
            end
            if (accepted && cal_ctrl_write) begin
                width <= access_wdata[5:0];
            end
            if (accepted && latency_write) begin
                latency <= access_wdata[8:0];
            end
            cal_start <= accepted && cal_ctrl_write && access_wdata[8];
        end
    end

endmodule
