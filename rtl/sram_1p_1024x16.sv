// Single-port 1024x16 SRAM macro with its BIST port.
module sram_1p_1024x16 (
    input  logic        clk_i,
    input  logic        men_i,
    input  logic        wen_i,
    input  logic        ren_i,
    input  logic [9:0]  addr_i,
    input  logic [15:0] din_i,
    output logic [15:0] dout_o,
    input  logic        bist_en_i,
    input  logic        bist_men_i,
    input  logic        bist_wen_i,
    input  logic        bist_ren_i,
    input  logic [9:0]  bist_addr_i,
    input  logic [15:0] bist_din_i
);

    RM_IHPSG13_1P_1024x16_c2_bm_bist u_macro (
        .A_CLK       (clk_i),
        .A_MEN       (men_i),
        .A_WEN       (wen_i),
        .A_REN       (ren_i),
        .A_ADDR      (addr_i),
        .A_DIN       (din_i),
        .A_DLY       (1'b1),
        .A_DOUT      (dout_o),
        .A_BM        (16'hffff),
        .A_BIST_CLK  (clk_i),
        .A_BIST_EN   (bist_en_i),
        .A_BIST_MEN  (bist_men_i),
        .A_BIST_WEN  (bist_wen_i),
        .A_BIST_REN  (bist_ren_i),
        .A_BIST_ADDR (bist_addr_i),
        .A_BIST_DIN  (bist_din_i),
        .A_BIST_BM   (16'hffff)
    );

endmodule
