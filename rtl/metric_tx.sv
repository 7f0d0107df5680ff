// Slot-metric transmitter: each record leaves as three 16-bit DDR words on the forwarded slot-metric clock.
module metric_tx (
    input  logic        sm_clk_i,
    input  logic        rst_ni,
    input  logic        rd_valid_i,
    input  logic [47:0] rd_data_i,
    output logic        rd_pop_o,
    input  logic        enable_i,
    input  logic        test_mode_i,
    input  logic [7:0]  scan_out_i,
    output logic        sm_clk_o,
    output logic        sm_valid_o,
    output logic [7:0]  sm_data_o
);

    // WORD SEQUENCE
    // word_q holds the word of the next clock cycle.
    logic        load;
    logic [1:0]  words_left_q;
    logic [31:0] rest_q;
    logic [15:0] word_q;
    logic        first_q;

    assign load     = enable_i & rd_valid_i & (words_left_q == 2'd0);
    assign rd_pop_o = load;

    always_ff @(posedge sm_clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            words_left_q <= 2'd0;
            rest_q       <= 32'd0;
            word_q       <= 16'd0;
            first_q      <= 1'b0;
        end else if (load) begin
            words_left_q <= 2'd2;
            rest_q       <= rd_data_i[47:16];
            word_q       <= rd_data_i[15:0];
            first_q      <= 1'b1;
        end else if (words_left_q != 2'd0) begin
            words_left_q <= words_left_q - 2'd1;
            rest_q       <= {16'd0, rest_q[31:16]};
            word_q       <= rest_q[15:0];
            first_q      <= 1'b0;
        end else begin
            word_q  <= 16'd0;
            first_q <= 1'b0;
        end
    end

    // DDR REGISTERS
    // Each half is registered on the opposite edge to the one that selects it, so it is settled when selected.
    logic [7:0] high_q;
    logic       high_valid_q;
    logic [7:0] low_q;
    logic       low_valid_q;
    logic       clk_enable_q;

    always_ff @(negedge sm_clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            high_q       <= 8'd0;
            high_valid_q <= 1'b0;
        end else begin
            high_q       <= word_q[15:8];
            high_valid_q <= first_q;
        end
    end

    always_ff @(posedge sm_clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            low_q       <= 8'd0;
            low_valid_q <= 1'b0;
        end else begin
            low_q       <= word_q[7:0];
            low_valid_q <= first_q;
        end
    end

    // The forwarded clock keeps running through a slot-metric reset, so its enable has no reset.
    always_ff @(negedge sm_clk_i) begin
        clk_enable_q <= enable_i & ~test_mode_i;
    end

    // OUTPUT STAGE
    logic [7:0] ddr_data;

    ddr_out u_ddr_out (
        .clk_i        (sm_clk_i),
        .clk_enable_i (clk_enable_q),
        .data_rise_i  (high_q),
        .data_fall_i  (low_q),
        .valid_rise_i (high_valid_q),
        .valid_fall_i (low_valid_q),
        .data_o       (ddr_data),
        .valid_o      (sm_valid_o),
        .clk_o        (sm_clk_o)
    );

    assign sm_data_o = test_mode_i ? scan_out_i : ddr_data;

endmodule
