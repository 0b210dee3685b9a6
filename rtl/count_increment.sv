// Count increment by a constant step

// Kept as a module of its own, so that synthesis builds each instance's adder apart and shares no gate between them
(* keep_hierarchy *)
module count_increment #(
    parameter int STEP = 1
) (
    input  logic [31:0] count,
    output logic [31:0] sum
);

    assign sum = count + 32'(STEP);

endmodule
