// Prefix AND level

(* keep_hierarchy *)
module prefix_and_level #(
    parameter int SPAN = 1
) (
    input  logic [31:0] ones_in,
    output logic [31:0] ones_out
);

    for (genvar i = 0; i < 32; i++) begin : g_bit
        if (i >= SPAN) begin : g_join
            assign ones_out[i] = ones_in[i] & ones_in[i - SPAN];
        end else begin : g_pass
            assign ones_out[i] = ones_in[i];
        end
    end

endmodule
