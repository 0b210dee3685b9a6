// Strip rate counters

module rate_counters (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         crossing,
    input  logic [23:0]  hit,
    input  logic [4:0]   gate_log2,
    output logic [503:0] rate
);

    // Size the counts to 21 bits, because a gate spans at most 2^20 crossings with one hit per
    // strip each and so never reaches the 24-bit saturation value.
    localparam int STRIPS = 24;
    localparam int GATE_BITS = 20;
    localparam int COUNT_BITS = GATE_BITS + 1;

    logic                  count_clk;
    logic                  hold_clk;
    logic [GATE_BITS-1:0]  gate_count;
    logic [GATE_BITS-1:0]  gate_mask;
    logic                  gate_end;
    logic [COUNT_BITS-1:0] count [STRIPS];
    logic [COUNT_BITS-1:0] total [STRIPS];

    // End the gate when the low k bits of the crossing count are all ones
    always_comb begin
        for (int j = 0; j < GATE_BITS; j++) begin
            gate_mask[j] = 5'(j) < gate_log2;
        end
    end

    assign gate_end = &(gate_count | ~gate_mask);

    // Gate counters and holding registers. The gates also open during reset, so that a
    // simulation whose reset never falls still clears the gated flops.
    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (crossing || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      ((crossing && gate_end) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_count <= '0;
        end else begin
            gate_count <= gate_count + GATE_BITS'(1);
        end
    end

    for (genvar s = 0; s < STRIPS; s++) begin : g_strip
        assign total[s] = count[s] + COUNT_BITS'(hit[s]);

        // Count raw hits, restarting after each gate
        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                count[s] <= '0;
            end else begin
                count[s] <= gate_end ? '0 : total[s];
            end
        end

        // Hold the last complete gate
        always_ff @(posedge hold_clk or negedge rst_n) begin
            if (!rst_n) begin
                rate[COUNT_BITS*s +: COUNT_BITS] <= '0;
            end else begin
                rate[COUNT_BITS*s +: COUNT_BITS] <= total[s];
            end
        end
    end

endmodule
