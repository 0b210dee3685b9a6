// Cluster size cut

module cluster_cut (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] hit,
    input  logic [1:0]  edge_lo,
    input  logic [1:0]  edge_hi,
    input  logic [1:0]  cut,
    output logic [23:0] hit_out
);

    logic [23:0] own;
    logic [1:0]  lower;
    logic [1:0]  upper;
    logic [27:0] strips;
    logic [23:0] kept;

    // Capture own and neighbour strips of one crossing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own <= '0;
            lower <= '0;
            upper <= '0;
        end else begin
            own <= hit;
            lower <= edge_lo;
            upper <= edge_hi;
        end
    end

    assign strips = {upper, own, lower};

    // Keep a hit whose run is no wider than the cut
    for (genvar i = 0; i < 24; i++) begin : g_strip
        logic left;
        logic right;
        logic within_one;
        logic within_two;

        assign left = strips[i+1];
        assign right = strips[i+3];
        assign within_one = !left && !right;
        assign within_two = !(left && right) && !(left && strips[i]) && !(right && strips[i+4]);

        assign kept[i] = strips[i+2] && (cut == 2'd1 ? within_one : cut == 2'd2 ? within_two : 1'b1);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_out <= '0;
        end else begin
            hit_out <= kept;
        end
    end

endmodule
