// Level-1 readout ring

module l1_ring (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         crossing_capture,
    input  logic [11:0]  crossing_number,
    input  logic         frame_load,
    input  logic [95:0]  frame,

    input  logic         read_request,
    input  logic [8:0]   read_slot,
    output logic         read_grant,
    output logic         read_valid,
    output logic [127:0] read_word,
    output logic         filled
);

    logic [11:0]  held_crossing;
    logic [11:0]  frame_crossing;
    logic         write_slot;
    logic         read_issued;
    logic [9:0]   fill_count;
    logic [3:0][4:0] hit_count;
    logic [127:0] write_word;
    logic [127:0] ram_data;
    logic         ram_enable;
    logic [8:0]   ram_addr;

    // Carry the crossing number along with its frame
    always_ff @(posedge clk) begin
        if (crossing_capture) begin
            held_crossing <= crossing_number;
        end
        if (frame_load) begin
            frame_crossing <= held_crossing;
        end
    end

    // Write in the first cycle after the frame register loads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
        end else begin
            write_slot <= frame_load;
        end
    end

    // Count the hits of each partition
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            hit_count[p] = 5'd0;
            for (int s = 0; s < 24; s++) begin
                hit_count[p] = hit_count[p] + {4'd0, frame[24 * p + s]};
            end
        end
    end

    assign write_word = {hit_count, frame_crossing, frame};

    // Read only outside the write slot
    assign read_grant = read_request && !write_slot;
    assign ram_enable = write_slot || read_grant;
    assign ram_addr   = write_slot ? frame_crossing[8:0] : read_slot;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        sram_1p_512x32 u_ram (
            .clk        (clk),
            .enable     (ram_enable),
            .write      (write_slot),
            .addr       (ram_addr),
            .write_data (write_word[32 * bank +: 32]),
            .read_data  (ram_data[32 * bank +: 32])
        );
    end

    // Flag the read data one cycle after the read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
            read_valid  <= 1'b0;
        end else begin
            read_issued <= read_grant;
            read_valid  <= read_issued;
        end
    end

    // Capture in every cycle, since the macro output only changes after a read.
    always_ff @(posedge clk) begin
        read_word <= ram_data;
    end

    // Count the slots written since reset, up to the whole ring
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= 10'd0;
        end else if (write_slot && !fill_count[9]) begin
            fill_count <= fill_count + 10'd1;
        end
    end

    assign filled = fill_count[9];

endmodule
