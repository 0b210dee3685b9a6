// Knifefish-LBS top level

module knifefish (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         bx_strobe,
    input  logic         l1a,
    input  logic [95:0]  strip_hit,
    input  logic [479:0] strip_phase,

    output logic [31:0]  trig_data,
    output logic         trig_valid,
    output logic         trig_first,

    output logic [15:0]  daq_data,
    output logic         daq_valid,
    output logic         daq_last,
    input  logic         daq_ready,

    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [31:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    input  logic         hmastlock,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [18:0]  scan_in,
    output logic [18:0]  scan_out
);

    // Main reset
    logic rst_sync_n;
    logic main_reset_q;
    logic main_rst_n;

    reset_sync u_main_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    // Drive the partitions and the top from one register, so that both leave reset on the same edge.
    always_ff @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            main_reset_q <= 1'b0;
        end else begin
            main_reset_q <= 1'b1;
        end
    end

    // Bypass the register in test mode, where scan shift would toggle it.
    assign main_rst_n = test_mode ? rst_n : main_reset_q;

    // AHB reset
    logic hrst_sync_n;

    reset_sync u_ahb_reset_sync (
        .clk        (hclk),
        .rst_n      (hresetn),
        .test_mode  (test_mode),
        .rst_sync_n (hrst_sync_n)
    );

    // Strobe acceptance
    logic [1:0]  strobe_gap;
    logic        strobe_accept;
    logic        bx_crossing;
    logic        trigger;
    logic        crossing_seen;
    logic [11:0] crossing_number;
    logic [15:0] bx_errors;
    logic [4:0]  strobe_pipe;

    assign strobe_accept = bx_strobe && strobe_gap == 2'd3;

    // Count cycles since the last accepted strobe
    always_ff @(posedge clk or negedge main_rst_n) begin
        if (!main_rst_n) begin
            strobe_gap <= 2'd3;
        end else if (strobe_accept) begin
            strobe_gap <= 2'd1;
        end else if (strobe_gap != 2'd3) begin
            strobe_gap <= strobe_gap + 2'd1;
        end
    end

    // Register the accepted strobe and level-1 accept at E0
    always_ff @(posedge clk or negedge main_rst_n) begin
        if (!main_rst_n) begin
            bx_crossing <= 1'b0;
            trigger     <= 1'b0;
        end else begin
            bx_crossing <= strobe_accept;
            trigger     <= strobe_accept && l1a;
        end
    end

    // Number accepted strobes from 0
    always_ff @(posedge clk or negedge main_rst_n) begin
        if (!main_rst_n) begin
            crossing_seen   <= 1'b0;
            crossing_number <= 12'd0;
        end else if (strobe_accept) begin
            crossing_seen   <= 1'b1;
            crossing_number <= crossing_number + {11'd0, crossing_seen};
        end
    end

    // Count ignored strobes
    always_ff @(posedge clk or negedge main_rst_n) begin
        if (!main_rst_n) begin
            bx_errors <= 16'd0;
        end else if (bx_strobe && !strobe_accept && bx_errors != 16'hFFFF) begin
            bx_errors <= bx_errors + 16'd1;
        end
    end

    // Delay the crossing to E6, where the frame leaves the partitions
    always_ff @(posedge clk or negedge main_rst_n) begin
        if (!main_rst_n) begin
            strobe_pipe <= 5'd0;
        end else begin
            strobe_pipe <= {strobe_pipe[3:0], bx_crossing};
        end
    end

    // Partitions
    logic [95:0]       hit_out;
    logic [3:0][1:0]   edge_lo_out;
    logic [3:0][1:0]   edge_hi_out;
    logic [3:0][1:0]   edge_lo_in;
    logic [3:0][1:0]   edge_hi_in;
    logic [3:0]        bus_valid;
    logic [3:0]        bus_write;
    logic [3:0][9:0]   bus_addr;
    logic [3:0][31:0]  bus_wdata;
    logic [3:0][31:0]  bus_rdata;
    logic [3:0]        bus_rvalid;

    // Chain the edge strips between neighbours
    assign edge_lo_in[0] = 2'b00;
    assign edge_lo_in[1] = edge_hi_out[0];
    assign edge_lo_in[2] = edge_hi_out[1];
    assign edge_lo_in[3] = edge_hi_out[2];
    assign edge_hi_in[0] = edge_lo_out[1];
    assign edge_hi_in[1] = edge_lo_out[2];
    assign edge_hi_in[2] = edge_lo_out[3];
    assign edge_hi_in[3] = 2'b00;

    channel_partition u_partition0 (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .bx_crossing (bx_crossing),
        .strip_hit   (strip_hit[23:0]),
        .strip_phase (strip_phase[119:0]),
        .hit_out     (hit_out[23:0]),
        .edge_lo_out (edge_lo_out[0]),
        .edge_hi_out (edge_hi_out[0]),
        .edge_lo_in  (edge_lo_in[0]),
        .edge_hi_in  (edge_hi_in[0]),
        .bus_valid   (bus_valid[0]),
        .bus_write   (bus_write[0]),
        .bus_addr    (bus_addr[0]),
        .bus_wdata   (bus_wdata[0]),
        .bus_rdata   (bus_rdata[0]),
        .bus_rvalid  (bus_rvalid[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    channel_partition u_partition1 (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .bx_crossing (bx_crossing),
        .strip_hit   (strip_hit[47:24]),
        .strip_phase (strip_phase[239:120]),
        .hit_out     (hit_out[47:24]),
        .edge_lo_out (edge_lo_out[1]),
        .edge_hi_out (edge_hi_out[1]),
        .edge_lo_in  (edge_lo_in[1]),
        .edge_hi_in  (edge_hi_in[1]),
        .bus_valid   (bus_valid[1]),
        .bus_write   (bus_write[1]),
        .bus_addr    (bus_addr[1]),
        .bus_wdata   (bus_wdata[1]),
        .bus_rdata   (bus_rdata[1]),
        .bus_rvalid  (bus_rvalid[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4])
    );

    channel_partition u_partition2 (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .bx_crossing (bx_crossing),
        .strip_hit   (strip_hit[71:48]),
        .strip_phase (strip_phase[359:240]),
        .hit_out     (hit_out[71:48]),
        .edge_lo_out (edge_lo_out[2]),
        .edge_hi_out (edge_hi_out[2]),
        .edge_lo_in  (edge_lo_in[2]),
        .edge_hi_in  (edge_hi_in[2]),
        .bus_valid   (bus_valid[2]),
        .bus_write   (bus_write[2]),
        .bus_addr    (bus_addr[2]),
        .bus_wdata   (bus_wdata[2]),
        .bus_rdata   (bus_rdata[2]),
        .bus_rvalid  (bus_rvalid[2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    channel_partition u_partition3 (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .bx_crossing (bx_crossing),
        .strip_hit   (strip_hit[95:72]),
        .strip_phase (strip_phase[479:360]),
        .hit_out     (hit_out[95:72]),
        .edge_lo_out (edge_lo_out[3]),
        .edge_hi_out (edge_hi_out[3]),
        .edge_lo_in  (edge_lo_in[3]),
        .edge_hi_in  (edge_hi_in[3]),
        .bus_valid   (bus_valid[3]),
        .bus_write   (bus_write[3]),
        .bus_addr    (bus_addr[3]),
        .bus_wdata   (bus_wdata[3]),
        .bus_rdata   (bus_rdata[3]),
        .bus_rvalid  (bus_rvalid[3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    // Tie the top chain outputs low until scan insertion stitches them
    assign scan_out[18:16] = 3'b000;

    // AHB slave and bridge
    logic        bridge_ready;
    logic        bridge_start;
    logic        bridge_write;
    logic [13:0] bridge_addr;
    logic [31:0] bridge_wdata;
    logic        bridge_done;
    logic        bridge_error;
    logic [31:0] bridge_rdata;

    ahb_slave u_ahb_slave (
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (hsel),
        .haddr        (haddr[15:0]),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hrdata       (hrdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .bridge_ready (bridge_ready),
        .bridge_start (bridge_start),
        .bridge_write (bridge_write),
        .bridge_addr  (bridge_addr),
        .bridge_wdata (bridge_wdata),
        .bridge_done  (bridge_done),
        .bridge_error (bridge_error),
        .bridge_rdata (bridge_rdata)
    );

    logic        access_start;
    logic        access_write;
    logic [13:0] access_addr;
    logic [31:0] access_wdata;
    logic        access_done;
    logic        access_error;
    logic [31:0] access_rdata;

    ahb_bridge u_ahb_bridge (
        .hclk         (hclk),
        .hrst_n       (hrst_sync_n),
        .start        (bridge_start),
        .start_write  (bridge_write),
        .start_addr   (bridge_addr),
        .start_wdata  (bridge_wdata),
        .ready        (bridge_ready),
        .done         (bridge_done),
        .done_error   (bridge_error),
        .done_rdata   (bridge_rdata),
        .clk          (clk),
        .rst_n        (main_rst_n),
        .main_active  (main_reset_q),
        .access_start (access_start),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_error (access_error),
        .access_rdata (access_rdata)
    );

    // Register bus
    logic        cal_start;
    logic [5:0]  cal_width;
    logic        cal_busy;
    logic        cal_request_valid;
    logic        cal_request_grant;
    logic [1:0]  cal_request_partition;
    logic [9:0]  cal_request_addr;
    logic        cal_response_valid;
    logic [31:0] cal_response_data;
    logic [6:0]  cal_result_index;
    logic [5:0]  cal_result_data;
    logic [8:0]  l1_latency;
    logic [15:0] daq_dropped;
    logic [9:0]  event_count;

    register_bus u_register_bus (
        .clk                   (clk),
        .rst_n                 (main_rst_n),
        .access_start          (access_start),
        .access_write          (access_write),
        .access_addr           (access_addr),
        .access_wdata          (access_wdata),
        .access_done           (access_done),
        .access_error          (access_error),
        .access_rdata          (access_rdata),
        .bus_valid             (bus_valid),
        .bus_write             (bus_write),
        .bus_addr              (bus_addr),
        .bus_wdata             (bus_wdata),
        .bus_rdata             (bus_rdata),
        .bus_rvalid            (bus_rvalid),
        .cal_start             (cal_start),
        .cal_width             (cal_width),
        .cal_busy              (cal_busy),
        .cal_request_valid     (cal_request_valid),
        .cal_request_grant     (cal_request_grant),
        .cal_request_partition (cal_request_partition),
        .cal_request_addr      (cal_request_addr),
        .cal_response_valid    (cal_response_valid),
        .cal_response_data     (cal_response_data),
        .cal_result_index      (cal_result_index),
        .cal_result_data       (cal_result_data),
        .l1_latency            (l1_latency),
        .daq_dropped           (daq_dropped),
        .bx_errors             (bx_errors),
        .bx_count              (crossing_number),
        .event_count           (event_count)
    );

    calibration_engine u_calibration_engine (
        .clk                (clk),
        .rst_n              (main_rst_n),
        .start              (cal_start),
        .width              (cal_width),
        .busy               (cal_busy),
        .request_valid      (cal_request_valid),
        .request_grant      (cal_request_grant),
        .request_partition  (cal_request_partition),
        .request_addr       (cal_request_addr),
        .response_valid     (cal_response_valid),
        .response_data      (cal_response_data),
        .result_index       (cal_result_index),
        .result_data        (cal_result_data)
    );

    // Trigger output and level-1 ring
    logic [95:0]  frame;
    logic         ring_read_request;
    logic [8:0]   ring_read_slot;
    logic         ring_read_grant;
    logic         ring_read_valid;
    logic [127:0] ring_read_word;
    logic         ring_filled;

    trigger_output u_trigger_output (
        .clk        (clk),
        .rst_n      (main_rst_n),
        .scan_en    (scan_en),
        .frame_load (strobe_pipe[4]),
        .hit_out    (hit_out),
        .frame      (frame),
        .trig_data  (trig_data),
        .trig_valid (trig_valid),
        .trig_first (trig_first)
    );

    l1_ring u_l1_ring (
        .clk              (clk),
        .rst_n            (main_rst_n),
        .crossing_capture (strobe_pipe[1]),
        .crossing_number  (crossing_number),
        .frame_load       (strobe_pipe[4]),
        .frame            (frame),
        .read_request     (ring_read_request),
        .read_slot        (ring_read_slot),
        .read_grant       (ring_read_grant),
        .read_valid       (ring_read_valid),
        .read_word        (ring_read_word),
        .filled           (ring_filled)
    );

    // DAQ readout
    daq_readout u_daq_readout (
        .clk               (clk),
        .rst_n             (main_rst_n),
        .scan_en           (scan_en),
        .trigger           (trigger),
        .crossing_number   (crossing_number),
        .latency           (l1_latency),
        .ring_filled       (ring_filled),
        .ring_read_request (ring_read_request),
        .ring_read_slot    (ring_read_slot),
        .ring_read_grant   (ring_read_grant),
        .ring_read_valid   (ring_read_valid),
        .ring_read_word    (ring_read_word),
        .daq_ready         (daq_ready),
        .daq_data          (daq_data),
        .daq_valid         (daq_valid),
        .daq_last          (daq_last),
        .dropped_count     (daq_dropped),
        .event_count       (event_count)
    );

endmodule
