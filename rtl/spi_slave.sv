// SPI mode-0 frame shifter on spi_sclk, handing the command and write data to the register file.
module spi_slave (
    input  logic        spi_clk_i,
    input  logic        spi_rst_ni,
    input  logic        rst_ni,
    input  logic        scan_en_i,
    input  logic        spi_mosi_i,
    output logic        spi_miso_o,
    output logic [7:0]  command_o,
    output logic [15:0] write_data_o,
    output logic        read_toggle_o,
    output logic        frame_toggle_o,
    input  logic        read_ack_toggle_i,
    input  logic [15:0] read_data_i
);

    logic [5:0]  bit_count_q;
    logic [14:0] shift_q;
    logic [15:0] miso_shift_q;
    logic [7:0]  command_q;
    logic [15:0] write_data_q;
    logic        read_toggle_q;
    logic        frame_toggle_q;
    logic        read_ack_sync;
    logic        read_answered;

    // SHIFT REGISTER
    // spi_rst_ni is low whenever spi_cs_n is high, so every frame starts from bit 31.
    always_ff @(posedge spi_clk_i or negedge spi_rst_ni) begin
        if (!spi_rst_ni) begin
            bit_count_q <= '0;
            shift_q     <= '0;
        end else begin
            shift_q <= {shift_q[13:0], spi_mosi_i};
            if (bit_count_q != 6'd32) begin
                bit_count_q <= bit_count_q + 6'd1;
            end
        end
    end

    // HANDOFF REGISTERS
    // These cross into clk_core and must survive the select rising, so only rst_n clears them.
    always_ff @(posedge spi_clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            command_q     <= '0;
            read_toggle_q <= 1'b0;
        end else if (bit_count_q == 6'd7) begin
            command_q <= {shift_q[6:0], spi_mosi_i};
            if (shift_q[6]) begin
                read_toggle_q <= ~read_toggle_q;
            end
        end
    end

    logic last_bit;
    logic write_clk;

    assign last_bit = bit_count_q == 6'd31;

    // spi_sclk does not run in reset, and rst_ni is not synchronous to it, so this gate takes no
    // reset. Opening it would also clock frame_toggle_q at the release in a frame cut by rst_n.
    clock_gate u_write_gate (
        .clk_i         (spi_clk_i),
        .rst_ni        (1'b1),
        .enable_i      (last_bit),
        .test_enable_i (scan_en_i),
        .clk_o         (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            write_data_q   <= '0;
            frame_toggle_q <= 1'b0;
        end else begin
            write_data_q   <= {shift_q[14:0], spi_mosi_i};
            frame_toggle_q <= ~frame_toggle_q;
        end
    end

    assign command_o      = command_q;
    assign write_data_o   = write_data_q;
    assign read_toggle_o  = read_toggle_q;
    assign frame_toggle_o = frame_toggle_q;

    // READ DATA
    sync_2ff u_read_ack_sync (
        .clk_i  (spi_clk_i),
        .rst_ni (rst_ni),
        .data_i (read_ack_toggle_i),
        .data_o (read_ack_sync)
    );

    // The register file has answered once its acknowledge matches this frame's request. Its
    // data then sits still until the next request, so it is sampled without a synchronizer.
    assign read_answered = command_q[7] && (read_ack_sync == read_toggle_q);

    always_ff @(negedge spi_clk_i or negedge spi_rst_ni) begin
        if (!spi_rst_ni) begin
            miso_shift_q <= '0;
        end else if (bit_count_q == 6'd16) begin
            miso_shift_q <= read_answered ? read_data_i : 16'h0000;
        end else begin
            miso_shift_q <= {miso_shift_q[14:0], 1'b0};
        end
    end

    assign spi_miso_o = miso_shift_q[15];

endmodule
