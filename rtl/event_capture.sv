// DDR capture of an event port's words, kept small so that it can be placed by the pads.
module event_capture (
    input  logic        clk_i,
    input  logic        rst_ni,
    input  logic        valid_i,
    input  logic [7:0]  data_i,
    output logic        word_valid_o,
    output logic [15:0] word_o
);

    logic        high_valid_q;
    logic [7:0]  high_byte_q;
    logic [7:0]  low_byte_q;
    logic        word_valid_q;
    logic [15:0] word_q;

    // HIGH BYTE AND VALID
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            high_valid_q <= 1'b0;
        end else begin
            high_valid_q <= valid_i;
        end
    end

    always_ff @(posedge clk_i) begin
        high_byte_q <= data_i;
    end

    // LOW BYTE
    always_ff @(negedge clk_i) begin
        low_byte_q <= data_i;
    end

    // WORD
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            word_valid_q <= 1'b0;
        end else begin
            word_valid_q <= high_valid_q;
        end
    end

    always_ff @(posedge clk_i) begin
        word_q <= {high_byte_q, low_byte_q};
    end

    assign word_valid_o = word_valid_q;
    assign word_o       = word_q;

endmodule
