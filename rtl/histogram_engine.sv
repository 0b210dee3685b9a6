// Histogram engine

module histogram_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_rst_n,
    input  logic        scan_en,
    input  logic        crossing,
    input  logic [11:0] hit,
    input  logic [59:0] phase,
    input  logic        run,
    input  logic        clear,
    input  logic        bin_read,
    input  logic [8:0]  bin_addr,
    output logic [31:0] bin_data,
    output logic        clearing,
    output logic        overflow,
    output logic [31:0] dropped
);

    localparam int STRIPS = 12;
    localparam logic [8:0] LAST_WORD = 9'(knifefish_pkg::HIST_CLEAR_CYCLES - 1);

    logic        phase_clk;
    logic [59:0] pending_phase;
    logic [11:0] pending;
    logic [3:0]  last_served;
    logic        active;
    logic        issue;
    logic [11:0] upper;
    logic [3:0]  grant;
    logic [3:0]  pending_count;
    logic [3:0]  drop_count;
    logic [32:0] dropped_sum;
    logic [8:0]  serve_addr;
    logic        same_word;
    logic        bin_serve;
    logic        read_enable;
    logic [8:0]  read_addr;
    logic [31:0] read_data;
    logic        bin_captured;
    logic        write_valid;
    logic        write_bypass;
    logic [8:0]  write_addr;
    logic [31:0] write_data;
    logic [31:0] old_count;
    logic [31:0] old_count_next;
    logic [31:0] bypass_sum;
    logic [31:0] bypass_count;
    logic [5:0][31:0] low_ones;
    logic [31:0] incremented;
    logic        overflow_set;
    logic        overflow_hold;

    assign active = run && !overflow && !clearing;

    // Hold phases for the crossing
    clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (crossing),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
        pending_phase <= phase;
    end

    // Pick next pending strip after the last served
    always_comb begin
        for (int s = 0; s < STRIPS; s++) begin
            upper[s] = pending[s] && (4'(s) > last_served);
        end
    end

    always_comb begin
        grant = 4'd0;
        for (int s = STRIPS - 1; s >= 0; s--) begin
            if (pending[s]) begin
                grant = 4'(s);
            end
        end
        for (int s = STRIPS - 1; s >= 0; s--) begin
            if (upper[s]) begin
                grant = 4'(s);
            end
        end
    end

    assign issue = active && (pending != 12'd0);
    assign serve_addr = {grant, pending_phase[5*grant +: 5]};

    // Count hits left over at the crossing, one being served in that cycle
    always_comb begin
        pending_count = 4'd0;
        for (int s = 0; s < STRIPS; s++) begin
            pending_count = pending_count + 4'(pending[s]);
        end
    end

    assign dropped_sum = {1'b0, dropped} + 33'(drop_count);

    // Serve pending hits. Every register whose output reaches an SRAM pin takes the synchronized
    // reset, which asserts on a clock edge, or has no reset, because the macros allow no input change
    // inside their setup and hold windows.
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            pending <= '0;
            last_served <= 4'(STRIPS - 1);
        end else begin
            if (!active) begin
                pending <= '0;
            end else if (crossing) begin
                pending <= hit;
            end else if (issue) begin
                pending[grant] <= 1'b0;
            end

            if (issue) begin
                last_served <= grant;
            end
        end
    end

    // Add the drops one cycle later, so that the count and the 32-bit sum take a cycle each
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count <= '0;
            dropped <= '0;
        end else begin
            drop_count <= crossing && issue ? pending_count - 4'd1 : 4'd0;
            dropped <= dropped_sum[32] ? '1 : dropped_sum[31:0];
        end
    end

    // Share port A between updates and bin reads. A same-word update skips its read, because
    // the macro has no conflict handling for a read and a write of one word on one edge.
    assign same_word = write_valid && (write_addr == serve_addr);
    assign bin_serve = bin_read && !run && !write_valid;
    assign read_enable = (issue && !same_word) || bin_serve;
    assign read_addr = run ? serve_addr : bin_addr;

    // Track the write stage and the clear sweep. A clear takes port B at once and drops an
    // update still in flight, whose word the sweep zeroes anyway.
    always_ff @(posedge clk) begin
        if (!sync_rst_n) begin
            clearing <= 1'b0;
            write_valid <= 1'b0;
        end else if (clear && !clearing) begin
            clearing <= 1'b1;
            write_valid <= 1'b1;
        end else if (clearing) begin
            clearing <= write_addr != LAST_WORD;
            write_valid <= write_addr != LAST_WORD;
        end else begin
            write_valid <= issue;
        end
    end

    // Leave the write address and bypass select without reset, since they only count while the write is valid
    always_ff @(posedge clk) begin
        if (clear && !clearing) begin
            write_bypass <= 1'b1;
            write_addr <= '0;
        end else if (clearing) begin
            write_bypass <= 1'b1;
            write_addr <= write_addr + 9'd1;
        end else begin
            write_bypass <= same_word;
            write_addr <= serve_addr;
        end
    end

    // Keep the old count for a same-word update in the next cycle
    // The two sums are built apart. The bypass count reaches B_DIN, whose hold time needs about 1 ns of delay cells
    // after old_count at the slow corner, and these must not sit on the one-cycle increment back to old_count.
    count_increment #(
        .STEP (1)
    ) u_next_count (
        .count (old_count),
        .sum   (old_count_next)
    );

    count_increment #(
        .STEP (2)
    ) u_bypass_count (
        .count (old_count),
        .sum   (bypass_sum)
    );

    assign bypass_count = bypass_sum & {32{!clearing}};

    always_ff @(posedge clk) begin
        old_count <= write_bypass ? old_count_next : read_data;
    end

    // Increment the read count through a Kogge-Stone prefix AND, with the bypass mux last in front
    // of the write port. Nothing else may sit on this path, because it has one cycle from A_CLK
    // to B_DIN setup. Each level is a kept module, because synthesis sees no arrival time on the
    // macro output and would otherwise fold the tree into a ripple chain.
    assign low_ones[0] = read_data;

    for (genvar level = 0; level < 5; level++) begin : g_level
        prefix_and_level #(
            .SPAN (1 << level)
        ) u_level (
            .ones_in  (low_ones[level]),
            .ones_out (low_ones[level+1])
        );
    end

    assign incremented = read_data ^ {low_ones[5][30:0], 1'b1};
    assign write_data = write_bypass ? bypass_count : incremented;

    // Stop the half on a count with bit 31 set. The read data comes late in the cycle, so it meets
    // the register terms in the last gate. The synchronized reset and a clear's start hold the flag
    // at 0 through the other term, and no write is valid in the second cycle of that reset.
    assign overflow_set = write_valid && !clearing && !clear && (write_bypass ? old_count_next[31] : read_data[31]);
    assign overflow_hold = overflow && sync_rst_n && !(clear && !clearing);

    always_ff @(posedge clk) begin
        overflow <= overflow_set || overflow_hold;
    end

    // Capture bin read data next to the SRAM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_captured <= 1'b0;
            bin_data <= '0;
        end else begin
            bin_captured <= bin_serve;
            bin_data <= bin_captured ? read_data : '0;
        end
    end

    sram_2p_512x32 u_sram (
        .read_clk     (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data),
        .write_clk    (clk),
        .write_enable (write_valid),
        .write_addr   (write_addr),
        .write_data   (write_data)
    );

endmodule
