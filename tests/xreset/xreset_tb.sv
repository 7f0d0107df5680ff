`timescale 1ns/1ps

module xreset_tb;

    localparam realtime RESET_NS = 302.5;
    localparam realtime WINDOW_NS = 5000.0;

    logic       clk_core = 1'b0;
    logic       ev0_clk = 1'b0;
    logic       ev1_clk = 1'b0;
    logic       sm_refclk = 1'b0;
    logic       rst_n;
    logic       bist_mode = 1'b0;
    wire        sm_clk;
    wire        sm_valid;
    wire  [7:0] sm_data;
    wire        spi_miso;
    wire        bist_pass;
    wire        bist_fail;
    wire        lock_slot;
    wire        lock_sym;

    // CLOCKS
    // Phases differ so that no two domains share an edge, and the release of rst_n meets none of them.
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
        .spi_sclk  (1'b0),
        .spi_cs_n  (1'b1),
        .spi_mosi  (1'b0),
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

    // WATCHED OUTPUTS
    // spi_cs_n stays high, so the pad must float. An enable at X or 1 would show on it as X, 0 or 1.
    logic [13:0] driven;
    logic        miso_floats;
    logic [1:0]  spi_core;

    assign driven = {sm_clk, sm_valid, sm_data, bist_pass, bist_fail, lock_slot, lock_sym};
    assign miso_floats = spi_miso === 1'bz;
    assign spi_core = {dut.spi_miso_out, dut.spi_miso_oe_out};

    function automatic string unknown_names();
        string names = "";
        if ($isunknown(sm_clk)) names = {names, " sm_clk"};
        if ($isunknown(sm_valid)) names = {names, " sm_valid"};
        for (int bit_index = 0; bit_index < 8; bit_index++)
            if ($isunknown(sm_data[bit_index])) names = {names, $sformatf(" sm_data[%0d]", bit_index)};
        if ($isunknown(bist_pass)) names = {names, " bist_pass"};
        if ($isunknown(bist_fail)) names = {names, " bist_fail"};
        if ($isunknown(lock_slot)) names = {names, " lock_slot"};
        if ($isunknown(lock_sym)) names = {names, " lock_sym"};
        if (!miso_floats) names = {names, $sformatf(" spi_miso(%b)", spi_miso)};
        if ($isunknown(dut.spi_miso_out)) names = {names, " u_core.spi_miso"};
        if (dut.spi_miso_oe_out !== 1'b0) names = {names, $sformatf(" u_core.spi_miso_oe(%b)", dut.spi_miso_oe_out)};
        return names;
    endfunction

    // CHECK
    // A value is judged 1 ps after it changes, once the time step has settled, so a zero-time X between
    // two known values is not counted. A line is printed whenever the set of unknown outputs changes.
    logic  checking = 1'b0;
    int    failures = 0;
    string reported = "";
    event  settle;

    always @(driven or miso_floats or spi_core or checking)
        if (checking)
            -> settle;

    always @(settle) begin
        string names;
        #0.001;
        names = unknown_names();
        if (checking && names != "") begin
            failures++;
            if (names != reported)
                $display("X at %0.3f ns, %0.3f ns after rst_n rose:%s", $realtime, $realtime - RESET_NS, names);
        end
        reported = names;
    end

    // SEQUENCE
    // rst_n starts at X and falls at time 0, so every asynchronous reset sees an edge, as at power-up.
    initial begin
        if ($test$plusargs("bist_mode"))
            bist_mode = 1'b1;
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        checking = 1'b1;
        #(WINDOW_NS);
        checking = 1'b0;
        #1;
        if (failures == 0) begin
            $display("XRESET PASS bist_mode=%0b: no control output unknown for %0.0f ns after rst_n rose", bist_mode, WINDOW_NS);
            $finish;
        end
        $display("XRESET FAIL bist_mode=%0b: an output was unknown at %0d of the checked changes", bist_mode, failures);
        $fatal(1);
    end

endmodule
