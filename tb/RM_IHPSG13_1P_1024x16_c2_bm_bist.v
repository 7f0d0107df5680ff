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

    // PLANTED FAULTS
    // With +bist_fault, bit 5 of word 0x2A5 in the port 1 table sticks at 1, and bit 9 of
    // word 0x15A in the port 0 table cannot fall once a 1 has been written to it, so only a
    // read of 0 after a write of 0 that follows a write of 1 shows it. Every other instance,
    // and every run without the plusarg, behaves as the kit's functional model.
    localparam [9:0]  FAULT_ADDRESS = 10'h2A5;
    localparam [15:0] FAULT_MASK = 16'h0020;
    localparam [9:0]  FALL_ADDRESS = 10'h15A;
    localparam [15:0] FALL_MASK = 16'h0200;

    reg fault_on;
    reg fall_fault_on;
    reg fall_blocked;

    function automatic bit path_has(input string path, input string name);
        for (int i = 0; i + name.len() <= path.len(); i++) begin
            if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
        end
        return 1'b0;
    endfunction

    initial begin
        string path;
        path = $sformatf("%m");
        fault_on = $test$plusargs("bist_fault") && path_has(path, "u_cal1");
        fall_fault_on = $test$plusargs("bist_fault") && path_has(path, "u_cal0");
        fall_blocked = 1'b0;
        if (fault_on) begin
            $display("NOTE: planted stuck-at-1 fault at bit 5 of word %h in %s", FAULT_ADDRESS, path);
        end
        if (fall_fault_on) begin
            $display("NOTE: planted 1-to-0 transition fault at bit 9 of word %h in %s", FALL_ADDRESS, path);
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
    wire [15:0] held = (fall_fault_on && fall_blocked && address == FALL_ADDRESS) ? FALL_MASK : 16'h0000;
    wire [15:0] written = (memory[address] & ~mask) | (data & mask) | stuck | held;

    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= written;
            if (fall_fault_on && address == FALL_ADDRESS && (written & FALL_MASK) != 16'h0000) begin
                fall_blocked <= 1'b1;
            end
            if (read) begin
                read_data <= written;
            end
        end else if (enable && read) begin
            read_data <= memory[address];
        end
    end

    assign A_DOUT = read_data;

endmodule
