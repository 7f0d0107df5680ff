// Clock gate with test enable, open while its domain is in reset, built on the kit's latch-based gate.
module clock_gate (
    input  logic clk_i,
    input  logic rst_ni,
    input  logic enable_i,
    input  logic test_enable_i,
    output logic clk_o
);

    // Registers behind the gate take their reset only on a clock edge when the reset gives none,
    // as with a synchronous reset or a simulation that starts in reset, so the gate opens for it.
    sg13g2_slgcp_1 u_cell (
        .CLK  (clk_i),
        .GATE (enable_i | ~rst_ni),
        .SCE  (test_enable_i),
        .GCLK (clk_o)
    );

endmodule
