// Trigger output

module trigger_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        frame_load,
    input  logic [95:0] hit_out,
    output logic [95:0] frame,
    output logic [31:0] trig_data,
    output logic        trig_valid,
    output logic        trig_first
);

    // Keep the beat counter's binary encoding, so that synthesis does not recode it and the netlist's registers
    // still match the RTL's by name
    (* fsm_encoding = "none" *)
    logic [1:0] next_beat;

    // Hold the frame for beats 1 and 2 and the level-1 ring
    logic frame_clk;

    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (frame_load),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        frame <= hit_out;
    end

    // Send beat 0 straight from the partitions, then beats 1 and 2 from the frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_beat  <= 2'd0;
            trig_data  <= 32'd0;
            trig_valid <= 1'b0;
            trig_first <= 1'b0;
        end else if (frame_load) begin
            next_beat  <= 2'd1;
            trig_data  <= hit_out[31:0];
            trig_valid <= 1'b1;
            trig_first <= 1'b1;
        end else if (next_beat == 2'd1) begin
            next_beat  <= 2'd2;
            trig_data  <= frame[63:32];
            trig_valid <= 1'b1;
            trig_first <= 1'b0;
        end else if (next_beat == 2'd2) begin
            next_beat  <= 2'd0;
            trig_data  <= frame[95:64];
            trig_valid <= 1'b1;
            trig_first <= 1'b0;
        end else begin
            trig_data  <= 32'd0;
            trig_valid <= 1'b0;
            trig_first <= 1'b0;
        end
    end

endmodule
