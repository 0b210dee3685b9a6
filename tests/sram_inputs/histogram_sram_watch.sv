// Histogram SRAM input watch

// Bound to every two-port macro, which only the histogram engines use. The single-port ring macros are left out.
bind RM_IHPSG13_2P_512x32_c2_bm_bist histogram_sram_watch u_input_watch (
    .A_CLK  (A_CLK),
    .B_CLK  (B_CLK),
    .A_MEN  (A_MEN),
    .A_REN  (A_REN),
    .A_ADDR (A_ADDR),
    .B_MEN  (B_MEN),
    .B_WEN  (B_WEN),
    .B_ADDR (B_ADDR),
    .B_DIN  (B_DIN)
);

module histogram_sram_watch (
    input logic        A_CLK,
    input logic        B_CLK,
    input logic        A_MEN,
    input logic        A_REN,
    input logic [8:0]  A_ADDR,
    input logic        B_MEN,
    input logic        B_WEN,
    input logic [8:0]  B_ADDR,
    input logic [31:0] B_DIN
);

    realtime     rise_ns = -1.0;
    logic        seen_a_men;
    logic        seen_a_ren;
    logic [8:0]  seen_a_addr;
    logic        seen_b_men;
    logic        seen_b_wen;
    logic [8:0]  seen_b_addr;
    logic [31:0] seen_b_din;
    string       moved;

    initial $display("SRAM WATCH %m");

    // Note each rising clock edge before the registers that it updates move the inputs
    always @(posedge A_CLK or posedge B_CLK) begin
        rise_ns = $realtime;
    end

    // Report an input that moves in a time step with no rising clock edge. The design and the macro model have
    // no delays, so every legal change falls in the time step of an edge. Time 0 and a move away from an unknown
    // value are left out, since a four-state register holds X until its first load or reset.
    always @(A_MEN, A_REN, A_ADDR, B_MEN, B_WEN, B_ADDR, B_DIN) begin
        moved = "";
        if (A_MEN !== seen_a_men && !$isunknown(seen_a_men)) moved = {moved, $sformatf(" A_MEN %b to %b", seen_a_men, A_MEN)};
        if (A_REN !== seen_a_ren && !$isunknown(seen_a_ren)) moved = {moved, $sformatf(" A_REN %b to %b", seen_a_ren, A_REN)};
        if (A_ADDR !== seen_a_addr && !$isunknown(seen_a_addr)) moved = {moved, $sformatf(" A_ADDR %h to %h", seen_a_addr, A_ADDR)};
        if (B_MEN !== seen_b_men && !$isunknown(seen_b_men)) moved = {moved, $sformatf(" B_MEN %b to %b", seen_b_men, B_MEN)};
        if (B_WEN !== seen_b_wen && !$isunknown(seen_b_wen)) moved = {moved, $sformatf(" B_WEN %b to %b", seen_b_wen, B_WEN)};
        if (B_ADDR !== seen_b_addr && !$isunknown(seen_b_addr)) moved = {moved, $sformatf(" B_ADDR %h to %h", seen_b_addr, B_ADDR)};
        if (B_DIN !== seen_b_din && !$isunknown(seen_b_din)) moved = {moved, $sformatf(" B_DIN %h to %h", seen_b_din, B_DIN)};
        if ($realtime > 0.0 && $realtime != rise_ns && moved != "")
            $display("SRAM INPUT MOVED at %0.3f ns, last rising edge at %0.3f ns: %m:%s", $realtime, rise_ns, moved);
        seen_a_men = A_MEN;
        seen_a_ren = A_REN;
        seen_a_addr = A_ADDR;
        seen_b_men = B_MEN;
        seen_b_wen = B_WEN;
        seen_b_addr = B_ADDR;
        seen_b_din = B_DIN;
    end

endmodule
