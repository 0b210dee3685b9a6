// Two-port 512x32 SRAM model for the unit bench

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [8:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [8:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic [31:0] memory [512];

    // Fill with noise, as after power-up
    initial begin
        for (int i = 0; i < 512; i++) memory[i] = $urandom();
    end

    // Apply preloads between clock edges, since both port clocks may be gated off
    always begin
        #1.0;
        while (sram_preload_pkg::address_queue.size() > 0) begin
            int address;
            address = sram_preload_pkg::address_queue.pop_front();
            memory[address] = sram_preload_pkg::value_queue.pop_front();
        end
    end

    // Port A
    always @(posedge A_CLK) begin
        if (A_MEN && A_REN && B_MEN && B_WEN && A_ADDR == B_ADDR) begin
            sram_preload_pkg::collisions++;
            $display("SRAM model: port A reads word %0d while port B writes it", A_ADDR);
        end
        if (A_MEN && A_WEN) memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
        else if (A_MEN && A_REN) A_DOUT <= memory[A_ADDR];
    end

    // Port B
    always @(posedge B_CLK) begin
        if (B_MEN && B_WEN) memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
        else if (B_MEN && B_REN) B_DOUT <= memory[B_ADDR];
    end

endmodule
