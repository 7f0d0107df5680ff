`timescale 1ns/1ps

module RM_IHPSG13_1P_1024x16_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [9:0]  A_ADDR,
    input  [15:0] A_DIN,
    input         A_DLY,
    output [15:0] A_DOUT,
    input  [15:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [9:0]  A_BIST_ADDR,
    input  [15:0] A_BIST_DIN,
    input  [15:0] A_BIST_BM
);

    // PLANTED FAULT
    // With +bist_fault, bit 5 of word 0x2A5 in the port 1 table sticks at 1. Every other
    // instance, and every run without the plusarg, behaves as the kit's functional model.
    localparam [9:0]  FAULT_ADDRESS = 10'h2A5;
    localparam [15:0] FAULT_MASK = 16'h0020;

    reg fault_on;

    initial begin
        string path;
        fault_on = 1'b0;
        path = $sformatf("%m");
        if ($test$plusargs("bist_fault")) begin
            for (int i = 0; i + 6 <= path.len(); i++) begin
                if (path.substr(i, i + 5) == "u_cal1") begin
                    fault_on = 1'b1;
                end
            end
        end
        if (fault_on) begin
            $display("NOTE: planted stuck-at-1 fault at bit 5 of word %h in %s", FAULT_ADDRESS, path);
        end
    end

    // KIT FUNCTION
    reg [15:0] memory [0:1023];
    reg [15:0] read_data;

    wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [9:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [15:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [15:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
    wire [15:0] stuck = (fault_on && address == FAULT_ADDRESS) ? FAULT_MASK : 16'h0000;
    wire [15:0] written = (memory[address] & ~mask) | (data & mask) | stuck;

    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= written;
            if (read) begin
                read_data <= written;
            end
        end else if (enable && read) begin
            read_data <= memory[address];
        end
    end

    assign A_DOUT = read_data;

endmodule
