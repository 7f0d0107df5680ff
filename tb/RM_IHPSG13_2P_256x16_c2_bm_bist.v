`timescale 1ns/1ps

module RM_IHPSG13_2P_256x16_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [15:0] A_DIN,
    input         A_DLY,
    output [15:0] A_DOUT,
    input  [15:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [15:0] A_BIST_DIN,
    input  [15:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [15:0] B_DIN,
    input         B_DLY,
    output [15:0] B_DOUT,
    input  [15:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [15:0] B_BIST_DIN,
    input  [15:0] B_BIST_BM
);

    // PLANTED FAULT
    // With +bist_fault, bit 11 of word 0x5C in the middle metric FIFO macro sticks at 1: every
    // write to it, on either port, sets the bit. Every other instance, and every run without the
    // plusarg, is the kit's functional model, whose core this wraps as the kit's wrapper does.
    localparam [7:0]  FAULT_ADDRESS = 8'h5C;
    localparam [15:0] FAULT_MASK = 16'h0800;

    reg fault_on;

    initial begin
        string path;
        fault_on = 1'b0;
        path = $sformatf("%m");
        if ($test$plusargs("bist_fault")) begin
            for (int i = 0; i + 7 <= path.len(); i++) begin
                if (path.substr(i, i + 6) == "u_fifo1") begin
                    fault_on = 1'b1;
                end
            end
        end
        if (fault_on) begin
            $display("NOTE: planted stuck-at-1 fault at bit 11 of word %h in %s", FAULT_ADDRESS, path);
        end
    end

    wire [15:0] a_din = A_DIN | ((fault_on && A_ADDR == FAULT_ADDRESS) ? FAULT_MASK : 16'h0000);
    wire [15:0] a_bist_din = A_BIST_DIN | ((fault_on && A_BIST_ADDR == FAULT_ADDRESS) ? FAULT_MASK : 16'h0000);
    wire [15:0] b_din = B_DIN | ((fault_on && B_ADDR == FAULT_ADDRESS) ? FAULT_MASK : 16'h0000);
    wire [15:0] b_bist_din = B_BIST_DIN | ((fault_on && B_BIST_ADDR == FAULT_ADDRESS) ? FAULT_MASK : 16'h0000);

    // KIT FUNCTION
    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH (16),
        .P_ADDR_WIDTH (8)
    ) i_SRAM_2P_behavioral_bm_bist (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DLY       (A_DLY),
        .A_DIN       (a_din),
        .A_DOUT      (A_DOUT),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   (A_BIST_BM),
        .B_CLK       (B_CLK),
        .B_MEN       (B_MEN),
        .B_WEN       (B_WEN),
        .B_REN       (B_REN),
        .B_ADDR      (B_ADDR),
        .B_DLY       (B_DLY),
        .B_DIN       (b_din),
        .B_DOUT      (B_DOUT),
        .B_BM        (B_BM),
        .B_BIST_CLK  (B_BIST_CLK),
        .B_BIST_EN   (B_BIST_EN),
        .B_BIST_MEN  (B_BIST_MEN),
        .B_BIST_WEN  (B_BIST_WEN),
        .B_BIST_REN  (B_BIST_REN),
        .B_BIST_ADDR (B_BIST_ADDR),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   (B_BIST_BM)
    );

endmodule
