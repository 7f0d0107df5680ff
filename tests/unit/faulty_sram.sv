// SRAM macro stand-ins with one stuck-at-1 cell, armed per instance by the testbench.
module RM_IHPSG13_1P_1024x16_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [9:0]  A_ADDR,
    input  logic [15:0] A_DIN,
    input  logic        A_DLY,
    output logic [15:0] A_DOUT,
    input  logic [15:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [9:0]  A_BIST_ADDR,
    input  logic [15:0] A_BIST_DIN,
    input  logic [15:0] A_BIST_BM
);

    localparam int FAULT_ADDR = 613;
    localparam int FAULT_BIT  = 11;

    logic        fault_enable = 1'b0;
    logic [15:0] memory [1024];
    logic [15:0] dout_q;
    logic        men;
    logic        wen;
    logic        ren;
    logic [9:0]  addr;
    logic [15:0] din;
    logic [15:0] mask;

    assign men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign ren  = A_BIST_EN ? A_BIST_REN : A_REN;
    assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

    always @(posedge A_CLK) begin
        if (men && wen) begin
            memory[addr] <= (memory[addr] & ~mask) | (din & mask) | ((fault_enable && addr == FAULT_ADDR) ? 16'(1 << FAULT_BIT) : 16'h0000);
        end else if (men && ren) begin
            dout_q <= memory[addr];
        end
    end

    assign A_DOUT = dout_q;

endmodule

module RM_IHPSG13_2P_256x16_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [15:0] A_DIN,
    input  logic        A_DLY,
    output logic [15:0] A_DOUT,
    input  logic [15:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [15:0] A_BIST_DIN,
    input  logic [15:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [15:0] B_DIN,
    input  logic        B_DLY,
    output logic [15:0] B_DOUT,
    input  logic [15:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [15:0] B_BIST_DIN,
    input  logic [15:0] B_BIST_BM
);

    localparam int FAULT_ADDR = 200;
    localparam int FAULT_BIT  = 3;

    // The fault only shows through port A, so each port direction is checked on its own.
    logic        fault_enable = 1'b0;
    logic [15:0] memory [256];
    logic [15:0] a_dout_q;
    logic [15:0] b_dout_q;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [7:0]  a_addr;
    logic [15:0] a_din;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [7:0]  b_addr;
    logic [15:0] b_din;

    assign a_men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign a_wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign a_ren  = A_BIST_EN ? A_BIST_REN : A_REN;
    assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign a_din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign b_men  = B_BIST_EN ? B_BIST_MEN : B_MEN;
    assign b_wen  = B_BIST_EN ? B_BIST_WEN : B_WEN;
    assign b_ren  = B_BIST_EN ? B_BIST_REN : B_REN;
    assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    assign b_din  = B_BIST_EN ? B_BIST_DIN : B_DIN;

    always @(posedge A_CLK) begin
        if (a_men && a_wen) begin
            memory[a_addr] <= a_din;
        end else if (a_men && a_ren) begin
            a_dout_q <= memory[a_addr] & ~((fault_enable && a_addr == FAULT_ADDR) ? 16'(1 << FAULT_BIT) : 16'h0000);
        end
    end

    always @(posedge B_CLK) begin
        if (b_men && b_wen) begin
            memory[b_addr] <= b_din;
        end else if (b_men && b_ren) begin
            b_dout_q <= memory[b_addr];
        end
    end

    assign A_DOUT = a_dout_q;
    assign B_DOUT = b_dout_q;

endmodule
