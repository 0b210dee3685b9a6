// Channel partition

module channel_partition #(
    parameter int DELAY_DEPTH = 48,
    localparam int DELAY_BITS = $clog2(DELAY_DEPTH)
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         bx_crossing,
    input  logic [23:0]  strip_hit,
    input  logic [119:0] strip_phase,
    output logic [23:0]  hit_out,
    output logic [1:0]   edge_lo_out,
    output logic [1:0]   edge_hi_out,
    input  logic [1:0]   edge_lo_in,
    input  logic [1:0]   edge_hi_in,
    input  logic         bus_valid,
    input  logic         bus_write,
    input  logic [9:0]   bus_addr,
    input  logic [31:0]  bus_wdata,
    output logic [31:0]  bus_rdata,
    output logic         bus_rvalid,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    logic [23:0]             hit_capture;
    logic [119:0]            phase_capture;
    logic [23:0]             hit_stage;
    logic [119:0]            phase_stage;
    logic                    crossing;
    logic [119:0]            offset;
    logic [119:0]            win_start;
    logic [119:0]            win_width_m1;
    logic [24*DELAY_BITS-1:0] delay;
    logic [1:0]              cut;
    logic [23:0]             mask;
    logic [4:0]              rate_gate;
    logic                    hist_run;
    logic                    hist_clear;
    logic [1:0]              bin_read;
    logic [8:0]              bin_addr;
    logic [31:0]             bin_data0;
    logic [31:0]             bin_data1;
    logic [1:0]              hist_clearing;
    logic [1:0]              hist_overflow;
    logic [31:0]             hist_dropped0;
    logic [31:0]             hist_dropped1;
    logic [503:0]            rate;
    logic [23:0]             aligned;
    logic [23:0]             unmasked;
    logic                    sync_rst_n;

    // Chains are stitched by the flow
    assign scan_out = 4'd0;

    // Reset the SRAM drivers on a clock edge
    // The main reset asserts at any moment. The registers whose outputs reach a histogram SRAM pin take it
    // through this synchronizer instead, so that no macro input moves between clock edges.
    sync_2ff u_sync_reset (
        .clk (clk),
        .d   (rst_n),
        .q   (sync_rst_n)
    );

    // Capture strips at the pins, then a second stage. These registers have no reset, because the
    // histogram engines sample them under the synchronized reset.
    always_ff @(posedge clk) begin
        hit_capture <= strip_hit;
        phase_capture <= strip_phase;
        hit_stage <= hit_capture;
        phase_stage <= phase_capture;
        crossing <= bx_crossing;
    end

    channel_aligner #(
        .DELAY_DEPTH (DELAY_DEPTH)
    ) u_aligner (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .crossing     (crossing),
        .hit          (hit_stage),
        .phase        (phase_stage),
        .offset       (offset),
        .win_start    (win_start),
        .win_width_m1 (win_width_m1),
        .delay        (delay),
        .aligned      (aligned)
    );

    // Remove masked strips after the tap registers, for the own cut and the neighbours alike
    assign unmasked = aligned & ~mask;

    // Launch edge strips through the mask
    assign edge_lo_out = unmasked[1:0];
    assign edge_hi_out = unmasked[23:22];

    cluster_cut u_cut (
        .clk     (clk),
        .rst_n   (rst_n),
        .hit     (unmasked),
        .edge_lo (edge_lo_in),
        .edge_hi (edge_hi_in),
        .cut     (cut),
        .hit_out (hit_out)
    );

    histogram_engine u_histogram0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .sync_rst_n (sync_rst_n),
        .scan_en    (scan_en),
        .crossing   (crossing),
        .hit        (hit_stage[11:0]),
        .phase      (phase_stage[59:0]),
        .run        (hist_run),
        .clear      (hist_clear),
        .bin_read   (bin_read[0]),
        .bin_addr   (bin_addr),
        .bin_data   (bin_data0),
        .clearing   (hist_clearing[0]),
        .overflow   (hist_overflow[0]),
        .dropped    (hist_dropped0)
    );

    histogram_engine u_histogram1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .sync_rst_n (sync_rst_n),
        .scan_en    (scan_en),
        .crossing   (crossing),
        .hit        (hit_stage[23:12]),
        .phase      (phase_stage[119:60]),
        .run        (hist_run),
        .clear      (hist_clear),
        .bin_read   (bin_read[1]),
        .bin_addr   (bin_addr),
        .bin_data   (bin_data1),
        .clearing   (hist_clearing[1]),
        .overflow   (hist_overflow[1]),
        .dropped    (hist_dropped1)
    );

    rate_counters u_rate (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .crossing  (crossing),
        .hit       (hit_stage),
        .gate_log2 (rate_gate),
        .rate      (rate)
    );

    partition_registers #(
        .DELAY_DEPTH (DELAY_DEPTH)
    ) u_registers (
        .clk           (clk),
        .rst_n         (rst_n),
        .sync_rst_n    (sync_rst_n),
        .scan_en       (scan_en),
        .bus_valid     (bus_valid),
        .bus_write     (bus_write),
        .bus_addr      (bus_addr),
        .bus_wdata     (bus_wdata),
        .bus_rdata     (bus_rdata),
        .bus_rvalid    (bus_rvalid),
        .offset        (offset),
        .win_start     (win_start),
        .win_width_m1  (win_width_m1),
        .delay         (delay),
        .cut           (cut),
        .mask          (mask),
        .rate_gate     (rate_gate),
        .hist_run      (hist_run),
        .hist_clear    (hist_clear),
        .bin_read      (bin_read),
        .bin_addr      (bin_addr),
        .bin_data0     (bin_data0),
        .bin_data1     (bin_data1),
        .hist_clearing (hist_clearing),
        .hist_overflow (hist_overflow),
        .hist_dropped0 (hist_dropped0),
        .hist_dropped1 (hist_dropped1),
        .rate          (rate)
    );

endmodule
