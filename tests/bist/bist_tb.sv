// Memory BIST of the routed pcr_core netlist from reset release to its result pins.
`timescale 1ns/1ps
module bist_tb;

    localparam logic [6:0]  BIST_STATUS = 7'h28;
    localparam logic [6:0]  BIST_CYCLES = 7'h29;
    localparam logic [15:0] STATUS_PASS = 16'h0100;
    localparam int          CYCLE_LIMIT = 12000;
    localparam int          WATCHDOG    = 15000;
    localparam real         CORE_PERIOD = 10.0;

    logic clk_core = 1'b0;
    logic ev0_clk = 1'b0;
    logic ev1_clk = 1'b0;
    logic sm_refclk = 1'b0;
    logic rst_n = 1'b0;
    logic spi_sclk;
    logic spi_cs_n;
    logic spi_mosi;
    logic spi_miso;
    logic spi_miso_oe;
    logic sm_clk;
    logic sm_valid;
    logic [7:0] sm_data;
    logic bist_pass;
    logic bist_fail;
    logic lock_slot;
    logic lock_sym;

    // CLOCKS
    // Every source clock runs at its func period, and the event clocks and sm_refclk keep their own phases.
    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #3.7;
        forever #10 ev0_clk = ~ev0_clk;
    end

    initial begin
        #11.2;
        forever #10 ev1_clk = ~ev1_clk;
    end

    initial begin
        #6.1;
        forever #10 sm_refclk = ~sm_refclk;
    end

    pcr_core u_core (
        .clk_core    (clk_core),
        .rst_n       (rst_n),
        .ev0_clk     (ev0_clk),
        .ev0_valid   (1'b0),
        .ev0_data    (8'h00),
        .ev1_clk     (ev1_clk),
        .ev1_valid   (1'b0),
        .ev1_data    (8'h00),
        .sm_refclk   (sm_refclk),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .bist_mode   (1'b1),
        .sm_clk      (sm_clk),
        .sm_valid    (sm_valid),
        .sm_data     (sm_data),
        .spi_miso    (spi_miso),
        .spi_miso_oe (spi_miso_oe),
        .bist_pass   (bist_pass),
        .bist_fail   (bist_fail),
        .lock_slot   (lock_slot),
        .lock_sym    (lock_sym)
    );

    spi_master u_spi (
        .spi_sclk (spi_sclk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        $display("FAIL %s", message);
    endfunction

    // CYCLE COUNT
    // Rising edges of clk_core from the release of rst_n up to the edge that raises a result pin.
    int  edges = 0;
    int  done_cycles = -1;
    bit  counting = 0;

    always @(posedge clk_core) begin
        if (counting) edges++;
    end

    always @(posedge bist_pass or posedge bist_fail) begin
        if (counting && done_cycles < 0) done_cycles = edges;
    end

    // IDLE PORTS
    // The slot-metric port must stay at 0 from 200 ns after the release, and the result pins until the end.
    bit  quiet = 0;
    bit  sm_reported = 0;
    bit  pins_reported = 0;

    always @(negedge clk_core) begin
        if (quiet && !sm_reported && {sm_clk, sm_valid, sm_data} !== '0) begin
            fail($sformatf("slot-metric port active during BIST: sm_clk %b sm_valid %b sm_data %h",
                           sm_clk, sm_valid, sm_data));
            sm_reported = 1;
        end
        if (counting && done_cycles < 0 && !pins_reported && {bist_pass, bist_fail} !== 2'b00) begin
            fail($sformatf("bist_pass %b bist_fail %b before the end", bist_pass, bist_fail));
            pins_reported = 1;
        end
    end

    // RUN
    initial begin
        logic [15:0] register;

        #200;
        @(posedge clk_core);
        #(CORE_PERIOD * 0.3);
        rst_n = 1'b1;
        counting = 1;
        #200;
        quiet = 1;

        u_spi.read(BIST_STATUS, register);
        if (register[9:8] !== 2'b10) begin
            fail($sformatf("BIST_STATUS %h during BIST, not running", register));
        end

        while (done_cycles < 0 && edges < WATCHDOG) @(posedge clk_core);
        if (done_cycles < 0) begin
            fail($sformatf("no result pin after %0d cycles", WATCHDOG));
        end else begin
            $display("FIGURE bist_cycles %0d", done_cycles);
            if (done_cycles > CYCLE_LIMIT) begin
                fail($sformatf("BIST takes %0d cycles, more than %0d", done_cycles, CYCLE_LIMIT));
            end
        end

        #100;
        if ({bist_pass, bist_fail} !== 2'b10) begin
            fail($sformatf("bist_pass %b bist_fail %b at the end", bist_pass, bist_fail));
        end
        u_spi.read(BIST_STATUS, register);
        if (register !== STATUS_PASS) begin
            fail($sformatf("BIST_STATUS %h after BIST, not %h", register, STATUS_PASS));
        end
        u_spi.read(BIST_CYCLES, register);
        $display("FIGURE bist_cycles_register %0d", register);
        if (done_cycles >= 0 && (int'(register) > done_cycles || int'(register) + 8 < done_cycles)) begin
            fail($sformatf("BIST_CYCLES %0d not within 8 below the %0d cycles seen at the pins", register, done_cycles));
        end
        if (u_spi.errors != 0) begin
            fail($sformatf("%0d SPI frame errors", u_spi.errors));
        end
        if ({bist_pass, bist_fail} !== 2'b10) begin
            fail($sformatf("bist_pass %b bist_fail %b after the register reads", bist_pass, bist_fail));
        end

        if (errors == 0) begin
            $display("PASS bist_gate %0d cycles", done_cycles);
        end else begin
            $display("FAIL bist_gate %0d errors", errors);
        end
        $finish;
    end

endmodule
