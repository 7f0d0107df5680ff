// Scan shift testbench of the stitched pcr_core netlist: a random pattern through all eight chains at once.
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int  CHAINS = 8;
    localparam int  MARGIN = 200;
    localparam int  DEPTH  = 4096;
    localparam real PERIOD = 40.0;

    logic       clk_core = 1'b0;
    logic       rst_n = 1'b1;
    logic [7:0] scan_in = 8'h00;
    logic [7:0] sm_data;
    logic       sm_clk;
    logic       sm_valid;
    logic       spi_miso;
    logic       spi_miso_oe;
    logic       bist_pass;
    logic       bist_fail;
    logic       lock_slot;
    logic       lock_sym;

    always #(PERIOD / 2) clk_core = ~clk_core;

    // Every other clock is replaced by clk_core in test mode, so those inputs stay low.
    pcr_core u_core (
        .clk_core    (clk_core),
        .rst_n       (rst_n),
        .ev0_clk     (1'b0),
        .ev0_valid   (1'b0),
        .ev0_data    (scan_in),
        .ev1_clk     (1'b0),
        .ev1_valid   (1'b0),
        .ev1_data    (8'h00),
        .sm_refclk   (1'b0),
        .spi_sclk    (1'b0),
        .spi_cs_n    (1'b1),
        .spi_mosi    (1'b0),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .bist_mode   (1'b0),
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

    // SHIFT
    // Scan data changes a quarter period after each rising edge and sm_data is read just before
    // the next one, so a chain of N shift cycles shows the bit driven in cycle t in cycle t + N.
    int         shifts [CHAINS];
    int         cycles;
    int         errors;
    int         seed;
    logic [7:0] pattern [DEPTH];
    logic [7:0] observed [DEPTH];

    initial begin
        errors = 0;
        cycles = 0;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("shift%0d=%%d", chain), shifts[chain])) begin
                $display("FAIL no +shift%0d given", chain);
                $finish;
            end
            cycles = (shifts[chain] + MARGIN > cycles) ? shifts[chain] + MARGIN : cycles;
        end
        if (cycles > DEPTH) begin
            $display("FAIL chains longer than %0d cycles", DEPTH - MARGIN);
            $finish;
        end
        void'($urandom(seed));
        for (int cycle = 0; cycle < cycles; cycle++) begin
            pattern[cycle] = 8'($urandom);
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk_core);
            #(PERIOD / 4);
            scan_in = pattern[cycle];
            #(PERIOD * 0.7);
            observed[cycle] = sm_data;
        end

        // CHECK
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            int found;
            wrong = 0;
            for (int cycle = shifts[chain]; cycle < cycles; cycle++) begin
                if (observed[cycle][chain] !== pattern[cycle - shifts[chain]][chain]) begin
                    wrong++;
                end
            end
            if (wrong == 0) begin
                $display("chain %0d: %0d shift cycles, %0d bits arrived", chain, shifts[chain], cycles - shifts[chain]);
                continue;
            end
            errors++;
            found = -1;
            for (int delay = 0; delay + MARGIN / 2 <= cycles && found < 0; delay++) begin
                found = delay;
                for (int cycle = delay; cycle < cycles; cycle++) begin
                    if (observed[cycle][chain] !== pattern[cycle - delay][chain]) begin
                        found = -1;
                        break;
                    end
                end
            end
            $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shift cycles (pattern %s)", chain, wrong,
                     cycles - shifts[chain], shifts[chain],
                     found < 0 ? "not found at any delay" : $sformatf("arrives after %0d", found));
        end
        if (errors == 0) begin
            $display("PASS scan_shift %0d chains", CHAINS);
        end else begin
            $display("FAIL scan_shift %0d of %0d chains", errors, CHAINS);
        end
        $finish;
    end

endmodule
