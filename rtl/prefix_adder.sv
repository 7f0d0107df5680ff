// Kogge-Stone adder with carry in and carry out.
module prefix_adder #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] a_i,
    input  logic [WIDTH-1:0] b_i,
    input  logic             carry_i,
    output logic [WIDTH-1:0] sum_o,
    output logic             carry_o
);

    // Six levels cover up to 64 bits, and levels past the width pass their inputs on.
    localparam int LEVELS = 6;

    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] carry_generate [LEVELS+1];
    logic [WIDTH-1:0] carry_propagate [LEVELS+1];

    always_comb begin
        half_sum = a_i ^ b_i;
        carry_generate[0] = a_i & b_i;
        carry_generate[0][0] = (a_i[0] & b_i[0]) | (half_sum[0] & carry_i);
        carry_propagate[0] = half_sum;

        for (int level = 0; level < LEVELS; level++) begin
            for (int i = 0; i < WIDTH; i++) begin
                if (i >= (1 << level)) begin
                    carry_generate[level+1][i] = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][i-(1<<level)]);
                    carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][i-(1<<level)];
                end else begin
                    carry_generate[level+1][i] = carry_generate[level][i];
                    carry_propagate[level+1][i] = carry_propagate[level][i];
                end
            end
        end
    end

    assign sum_o = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_i};
    assign carry_o = carry_generate[LEVELS][WIDTH-1];

endmodule
