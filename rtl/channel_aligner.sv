// Channel aligner

module channel_aligner #(
    parameter int DELAY_DEPTH = 48,
    localparam int DELAY_BITS = $clog2(DELAY_DEPTH)
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       crossing,
    input  logic [23:0]                hit,
    input  logic [119:0]               phase,
    input  logic [119:0]               offset,
    input  logic [119:0]               win_start,
    input  logic [119:0]               win_width_m1,
    input  logic [24*DELAY_BITS-1:0]   delay,
    output logic [23:0]                aligned
);

    localparam int STRIPS = 24;

    logic                   line_enable;
    logic [STRIPS-1:0]      strip_clk;

    // Open the line gates during reset too, so that a simulation whose reset never falls
    // still clears the gated flops.
    assign line_enable = crossing || !rst_n;

    for (genvar s = 0; s < STRIPS; s++) begin : g_strip
        logic [4:0]             window_phase;
        logic                   in_window;
        logic                   carry;
        logic                   carried;
        logic [DELAY_DEPTH-1:0] line;

        // Test the window on the raw phase
        assign window_phase = phase[5*s +: 5] - win_start[5*s +: 5];
        assign in_window = window_phase <= win_width_m1[5*s +: 5];

        // Move the hit to the next crossing on a carry
        assign carry = 6'(phase[5*s +: 5]) + 6'(offset[5*s +: 5]) >= 6'd32;

        // Shift the delay line once per crossing
        clock_gate u_line_gate (
            .clk         (clk),
            .enable      (line_enable),
            .test_enable (scan_en),
            .gated_clk   (strip_clk[s])
        );

        always_ff @(posedge strip_clk[s] or negedge rst_n) begin
            if (!rst_n) begin
                carried <= 1'b0;
                line <= '0;
            end else begin
                carried <= hit[s] && in_window && carry;
                line <= {line[DELAY_DEPTH-2:0], (hit[s] && in_window && !carry) || carried};
            end
        end

        // Select the programmed tap
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                aligned[s] <= 1'b0;
            end else begin
                aligned[s] <= line[delay[DELAY_BITS*s +: DELAY_BITS]];
            end
        end
    end

endmodule
