// Two-stage signed by unsigned multiply-add: Booth rows and carry-save tree, then the addend and the final adder.
module mult_pipe (
    input  logic        clk_i,
    input  logic        rst_ni,
    input  logic [23:0] multiplier_i,      // signed
    input  logic [26:0] multiplicand_i,    // unsigned
    input  logic [31:0] addend_i,          // unsigned, taken in the second stage
    output logic [50:0] product_o          // multiplier * multiplicand + addend, signed, exact
);

    localparam int DIGITS = 12;
    localparam int ROW_WIDTH = 29;
    localparam int WIDTH = 51;

    // Each row is biased by 2^28 to drop its sign extension, so the sum of the biases is taken back once.
    localparam logic [WIDTH-1:0] BIAS_SUM = WIDTH'(64'h55_5555) << 28;
    localparam logic [WIDTH-1:0] BIAS_CORRECTION = ~BIAS_SUM + 51'd1;

    // BOOTH ROWS
    logic [ROW_WIDTH-1:0] row [DIGITS];
    logic [DIGITS-1:0]    negative;

    always_comb begin
        for (int i = 0; i < DIGITS; i++) begin
            logic upper;
            logic middle;
            logic lower;
            logic [ROW_WIDTH-2:0] magnitude;
            logic [ROW_WIDTH-1:0] signed_row;

            upper = multiplier_i[2*i+1];
            middle = multiplier_i[2*i];
            lower = (i == 0) ? 1'b0 : multiplier_i[2*i-1];

            if (middle ^ lower) begin
                magnitude = {1'b0, multiplicand_i};
            end else if (upper != middle) begin
                magnitude = {multiplicand_i, 1'b0};
            end else begin
                magnitude = '0;
            end

            signed_row = {1'b0, magnitude} ^ {ROW_WIDTH{upper}};
            row[i] = {~signed_row[ROW_WIDTH-1], signed_row[ROW_WIDTH-2:0]};
            negative[i] = upper;
        end
    end

    // ALIGNED ROWS
    logic [WIDTH-1:0] term [DIGITS+1];

    always_comb begin
        logic [WIDTH-1:0] correction;

        for (int i = 0; i < DIGITS; i++) begin
            term[i] = WIDTH'(row[i]) << (2 * i);
        end

        correction = BIAS_CORRECTION;
        for (int i = 0; i < DIGITS; i++) begin
            correction[2*i] = negative[i];
        end
        term[DIGITS] = correction;
    end

    // CARRY-SAVE TREE
    function automatic logic [WIDTH-1:0] csa_sum(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [WIDTH-1:0] csa_carry(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [WIDTH-1:0] level1 [9];
    logic [WIDTH-1:0] level2 [6];
    logic [WIDTH-1:0] level3 [4];
    logic [WIDTH-1:0] level4 [3];
    logic [WIDTH-1:0] level5 [2];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            level1[2*i] = csa_sum(term[3*i], term[3*i+1], term[3*i+2]);
            level1[2*i+1] = csa_carry(term[3*i], term[3*i+1], term[3*i+2]);
        end
        level1[8] = term[12];

        for (int i = 0; i < 3; i++) begin
            level2[2*i] = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
            level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
        end

        for (int i = 0; i < 2; i++) begin
            level3[2*i] = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
            level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
        end

        level4[0] = csa_sum(level3[0], level3[1], level3[2]);
        level4[1] = csa_carry(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];

        level5[0] = csa_sum(level4[0], level4[1], level4[2]);
        level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    end

    logic [WIDTH-1:0] partial_sum_q;
    logic [WIDTH-1:0] partial_carry_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            partial_sum_q <= '0;
            partial_carry_q <= '0;
        end else begin
            partial_sum_q <= level5[0];
            partial_carry_q <= level5[1];
        end
    end

    // ADDEND
    logic [WIDTH-1:0] final_sum;
    logic [WIDTH-1:0] final_carry;

    assign final_sum = csa_sum(partial_sum_q, partial_carry_q, WIDTH'(addend_i));
    assign final_carry = csa_carry(partial_sum_q, partial_carry_q, WIDTH'(addend_i));

    // FINAL ADDER
    // The upper 19 bits are added for both carries out of the lower 32, so that carry only selects.
    logic [31:0] lower;
    logic        lower_carry;
    logic [18:0] upper_without_carry;
    logic [18:0] upper_with_carry;

    prefix_adder #(
        .WIDTH (32)
    ) u_lower_adder (
        .a_i     (final_sum[31:0]),
        .b_i     (final_carry[31:0]),
        .carry_i (1'b0),
        .sum_o   (lower),
        .carry_o (lower_carry)
    );

    prefix_adder #(
        .WIDTH (19)
    ) u_upper_adder (
        .a_i     (final_sum[50:32]),
        .b_i     (final_carry[50:32]),
        .carry_i (1'b0),
        .sum_o   (upper_without_carry),
        .carry_o ()
    );

    prefix_adder #(
        .WIDTH (19)
    ) u_upper_carry_adder (
        .a_i     (final_sum[50:32]),
        .b_i     (final_carry[50:32]),
        .carry_i (1'b1),
        .sum_o   (upper_with_carry),
        .carry_o ()
    );

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            product_o <= '0;
        end else begin
            product_o <= {lower_carry ? upper_with_carry : upper_without_carry, lower};
        end
    end

endmodule
