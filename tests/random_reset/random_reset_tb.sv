`timescale 1ns/1ps

module random_reset_tb;

    localparam realtime RESET_NS = 302.5;
    localparam int      BIST_LIMIT = 12000;

    // PINS
    // rst_n is low from time zero with no falling edge, as at power-up.
    logic       clk_core = 1'b0;
    logic       ev0_clk = 1'b0;
    logic       ev1_clk = 1'b0;
    logic       sm_refclk = 1'b0;
    logic       rst_n = 1'b0;
    logic       bist_mode = 1'b0;
    wire        spi_sclk;
    wire        spi_cs_n;
    wire        spi_mosi;
    wire        spi_miso;
    wire        sm_clk;
    wire        sm_valid;
    wire  [7:0] sm_data;
    wire        bist_pass;
    wire        bist_fail;
    wire        lock_slot;
    wire        lock_sym;

    // CLOCKS
    always #5 clk_core = ~clk_core;
    initial begin
        #3;
        forever #10 ev0_clk = ~ev0_clk;
    end
    initial begin
        #7;
        forever #10 ev1_clk = ~ev1_clk;
    end
    initial begin
        #1;
        forever #10 sm_refclk = ~sm_refclk;
    end

    pcr_chip dut (
        .clk_core  (clk_core),
        .rst_n     (rst_n),
        .ev0_clk   (ev0_clk),
        .ev0_valid (1'b0),
        .ev0_data  (8'h00),
        .ev1_clk   (ev1_clk),
        .ev1_valid (1'b0),
        .ev1_data  (8'h00),
        .sm_refclk (sm_refclk),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .bist_mode (bist_mode),
        .sm_clk    (sm_clk),
        .sm_valid  (sm_valid),
        .sm_data   (sm_data),
        .spi_miso  (spi_miso),
        .bist_pass (bist_pass),
        .bist_fail (bist_fail),
        .lock_slot (lock_slot),
        .lock_sym  (lock_sym)
    );

    spi_master u_spi (
        .spi_sclk (spi_sclk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    // CHECKS
    int errors = 0;
    int checks = 0;

    function automatic void check(input string what, input longint got, input longint expected);
        checks++;
        if (got != expected) begin
            $display("ERROR: %0.1f ns %s is 0x%0h, expected 0x%0h", $realtime, what, got, expected);
            errors++;
        end
    endfunction

    // OUTPUT PINS
    // Without traffic the slot-metric port stays idle and no lock is taken. The BIST pins stay low
    // outside BIST, and in BIST until the run ends.
    bit released = 0;
    bit bist_ended = 0;
    int pin_errors = 0;

    always @(posedge clk_core) begin
        if (released) begin
            if (sm_valid !== 1'b0 || sm_data !== 8'h00 || lock_slot !== 1'b0 || lock_sym !== 1'b0
                    || (!bist_ended && (bist_pass !== 1'b0 || bist_fail !== 1'b0))) begin
                if (pin_errors < 10) begin
                    $display("ERROR: %0.1f ns pins after rst_n: sm_valid %b sm_data %h lock_slot %b lock_sym %b bist_pass %b bist_fail %b",
                             $realtime, sm_valid, sm_data, lock_slot, lock_sym, bist_pass, bist_fail);
                end
                pin_errors++;
            end
        end
    end

    // REGISTER FILE
    // Each high half is read before its low half, so that it shows its own reset value, and again
    // after it for the value latched by the read. STATUS bits 5:2 follow the ports' clocks and are
    // not compared.
    // While BIST runs, the last three reads would show it and are left out.
    task automatic check_registers(input string when);
        logic [6:0]  addresses [27] = '{7'h00, 7'h01, 7'h02, 7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09, 7'h0A,
                                        7'h11, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17,
                                        7'h19, 7'h18, 7'h19, 7'h20, 7'h7F, 7'h28, 7'h29, 7'h03};
        logic [15:0] values [27] = '{16'h5043, 16'h0003, 16'h0000, 16'h0000, 16'h0400, 16'h0103, 16'h000A,
                                     16'h0040, 16'h0200, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                                     16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                                     16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
        logic [15:0] register;
        int          last;
        last = bist_mode ? 24 : 27;
        for (int i = 0; i < last; i++) begin
            u_spi.read(addresses[i], register);
            if (addresses[i] == 7'h03) register &= 16'hFFC3;
            check($sformatf("register %02h %s", addresses[i], when), register, values[i]);
        end
    endtask

    // BIST
    task automatic check_bist();
        logic [15:0] register;
        int          cycles;
        cycles = 0;
        while (bist_pass !== 1'b1 && bist_fail !== 1'b1 && cycles <= BIST_LIMIT) begin
            @(posedge clk_core);
            cycles++;
        end
        bist_ended = 1;
        @(posedge clk_core);
        check("bist_pass at the end of BIST", bist_pass, 1);
        check("bist_fail at the end of BIST", bist_fail, 0);
        u_spi.read(7'h28, register);
        check("BIST_STATUS at the end of BIST", register, 16'h0100);
        u_spi.read(7'h29, register);
        checks++;
        if (register == 0 || register > BIST_LIMIT) begin
            $display("ERROR: %0.1f ns BIST_CYCLES is %0d, expected 1 to %0d", $realtime, register, BIST_LIMIT);
            errors++;
        end
        u_spi.read(7'h03, register);
        check("STATUS[9:6] at the end of BIST", register[9:6], 4'b0111);
    endtask

    // SEQUENCE
    logic [15:0] empty;

    initial begin
        if ($test$plusargs("bist_mode")) bist_mode = 1'b1;
        #(RESET_NS);
        rst_n = 1'b1;
        #1ps;
        released = 1;

        // The SPI shift logic has no clock in reset and is cleared by the level of its reset alone,
        // which a simulation that starts in reset never changes. A frame without edges gives that
        // reset its falling edge first and does nothing else.
        u_spi.frame_bits(1'b1, 7'h00, 16'h0000, 0, empty);
        check_registers(bist_mode ? "in BIST after rst_n" : "after rst_n");
        if (bist_mode) check_bist();
        errors += u_spi.errors + pin_errors;
        $display("%0d checks, %0d errors, %0d SPI frames", checks, errors, u_spi.frames);
        if (errors == 0) begin
            $display("RANDOM RESET PASS bist_mode=%0b", bist_mode);
        end else begin
            $display("RANDOM RESET FAIL bist_mode=%0b", bist_mode);
        end
        $finish;
    end

    // WATCHDOG
    initial begin
        #1ms;
        $display("ERROR: watchdog");
        $display("RANDOM RESET FAIL bist_mode=%0b", bist_mode);
        $finish;
    end

endmodule
