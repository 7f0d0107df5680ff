// Static clock select between two clocks.
module clock_mux (
    input  logic clk_a_i,
    input  logic clk_b_i,
    input  logic select_i,
    output logic clk_o
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk_a_i),
        .A1 (clk_b_i),
        .S  (select_i),
        .X  (clk_o)
    );

endmodule
