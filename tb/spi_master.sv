`timescale 1ns/1ps

module spi_master (
    output logic spi_sclk,
    output logic spi_cs_n,
    output logic spi_mosi,
    input  logic spi_miso
);

    // MODE 0 AT 10 MHZ
    localparam realtime HALF = 50ns;
    localparam realtime SELECT_SETUP = 50ns;   // spi_cs_n low to the first rising edge
    localparam realtime DESELECT = 100ns;      // spi_cs_n high between frames

    realtime     last_deselect = -1us;
    realtime     edge32_time;                  // 32nd rising edge of the last frame
    logic [15:0] miso_upper;                   // bits 31:16 as seen on spi_miso
    int          frames = 0;
    bit          busy = 0;
    int          errors = 0;

    initial begin
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
    end

    task automatic frame(input bit read, input logic [6:0] address, input logic [15:0] data_out,
                         output logic [15:0] data_in);
        frame_bits(read, address, data_out, 32, data_in);
    endtask

    // A frame of other than 32 rising edges; after the 32nd the master keeps sending ones.
    task automatic frame_bits(input bit read, input logic [6:0] address, input logic [15:0] data_out,
                              input int edges, output logic [15:0] data_in);
        logic [31:0] command;
        logic [31:0] captured;
        if (busy) begin
            $display("ERROR: SPI frame started while another is in progress");
            errors++;
        end
        busy = 1;
        command = {read, address, 8'h00, data_out};
        captured = '0;
        if ($realtime < last_deselect + DESELECT) begin
            #(last_deselect + DESELECT - $realtime);
        end
        spi_cs_n = 1'b0;
        spi_mosi = command[31];
        #(SELECT_SETUP);
        for (int edge_index = 0; edge_index < edges; edge_index++) begin
            if (edge_index < 32) captured[31 - edge_index] = spi_miso;
            spi_sclk = 1'b1;
            if (edge_index == 31) begin
                edge32_time = $realtime;
            end
            #(HALF);
            spi_sclk = 1'b0;
            spi_mosi = edge_index < 31 ? command[30 - edge_index] : 1'b1;
            #(HALF);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        last_deselect = $realtime;
        data_in = captured[15:0];
        miso_upper = captured[31:16];
        frames++;
        busy = 0;
    endtask

    task automatic write(input logic [6:0] address, input logic [15:0] data);
        logic [15:0] ignored;
        frame(1'b0, address, data, ignored);
        if ({miso_upper, ignored} !== 32'h0) begin
            $display("ERROR: spi_miso shows %h during a write to address %h", {miso_upper, ignored}, address);
            errors++;
        end
    endtask

    // Bits 31:16 of a read carry no data, so spi_miso must be 0 there.
    task automatic read(input logic [6:0] address, output logic [15:0] data);
        frame(1'b1, address, 16'h0000, data);
        if (miso_upper !== 16'h0000) begin
            $display("ERROR: spi_miso shows %h outside the read data of address %h", miso_upper, address);
            errors++;
        end
    endtask

endmodule
