// Binary counter with a registered Gray-coded copy for clock-domain crossing.
module gray_counter #(
    parameter int WIDTH = 6
) (
    input  logic             clk_i,
    input  logic             rst_ni,
    input  logic             increment_i,
    output logic [WIDTH-1:0] binary_o,
    output logic [WIDTH-1:0] gray_o
);

    logic [WIDTH-1:0] binary_q;
    logic [WIDTH-1:0] gray_q;
    logic [WIDTH-1:0] binary_next;

    assign binary_next = binary_q + WIDTH'(1);

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            binary_q <= '0;
            gray_q   <= '0;
        end else if (increment_i) begin
            binary_q <= binary_next;
            gray_q   <= binary_next ^ (binary_next >> 1);
        end
    end

    assign binary_o = binary_q;
    assign gray_o   = gray_q;

endmodule
