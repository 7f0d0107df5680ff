// Reset synchronizer: asynchronous assertion by rst_ni, synchronous assertion by req_i, release after two edges.
module reset_sync (
    input  logic clk_i,
    input  logic rst_ni,
    input  logic req_i,         // request from another clock, taken in through both stages
    input  logic test_mode_i,
    output logic rst_no
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= ~req_i;
            stage2_q <= stage1_q;
        end
    end

    // Scan controls every reset straight from the pin.
    assign rst_no = test_mode_i ? rst_ni : stage2_q;

endmodule
