// Reset sequencing by domain, bist_mode sampling and the test-mode bypass of clock_reset.
module clock_reset_tb;

    logic       clk_core = 1'b0;
    logic       ev0_clk = 1'b0;
    logic       ev1_clk = 1'b0;
    logic       sm_refclk = 1'b0;
    logic       rst_n = 1'b0;
    logic       spi_sclk = 1'b0;
    logic       spi_cs_n = 1'b1;
    logic       test_mode = 1'b0;
    logic       bist_mode = 1'b0;
    logic [3:0] soft_reset = '0;
    logic       ev0_clk_g;
    logic       ev1_clk_g;
    logic       sm_clk_g;
    logic       spi_clk_g;
    logic       bist_sampled;
    logic       rst_core_n, rst_regs_n, rst_ev0_n, rst_ev1_n, rst_ev0_time_n, rst_ev1_time_n, rst_sm_n, spi_rst_n;
    logic       fifo0_wr_rst_n, fifo0_rd_rst_n, fifo1_wr_rst_n, fifo1_rd_rst_n, mfifo_wr_rst_n, mfifo_rd_rst_n;

    always #5 clk_core = ~clk_core;
    bit         ev0_stopped = 1'b0;

    initial begin
        #3;
        forever #10 ev0_clk = ev0_stopped ? ev0_clk : ~ev0_clk;
    end
    initial begin
        #7.5;
        forever #10.1 ev1_clk = ~ev1_clk;
    end
    initial begin
        #1.3;
        forever #9.9 sm_refclk = ~sm_refclk;
    end

    clock_reset u_dut (
        .clk_core_i      (clk_core),
        .rst_ni          (rst_n),
        .ev0_clk_i       (ev0_clk),
        .ev1_clk_i       (ev1_clk),
        .sm_refclk_i     (sm_refclk),
        .spi_sclk_i      (spi_sclk),
        .spi_cs_ni       (spi_cs_n),
        .test_mode_i     (test_mode),
        .scan_en_i       (1'b0),
        .bist_mode_i     (bist_mode),
        .soft_reset_i    (soft_reset),
        .bist_running_i  (1'b0),
        .ev0_clk_o       (ev0_clk_g),
        .ev1_clk_o       (ev1_clk_g),
        .sm_clk_o        (sm_clk_g),
        .spi_clk_o       (spi_clk_g),
        .bist_sampled_o  (bist_sampled),
        .rst_core_no     (rst_core_n),
        .rst_regs_no     (rst_regs_n),
        .rst_ev0_no      (rst_ev0_n),
        .rst_ev1_no      (rst_ev1_n),
        .rst_ev0_time_no (rst_ev0_time_n),
        .rst_ev1_time_no (rst_ev1_time_n),
        .rst_sm_no       (rst_sm_n),
        .spi_rst_no      (spi_rst_n),
        .fifo0_wr_rst_no (fifo0_wr_rst_n),
        .fifo0_rd_rst_no (fifo0_rd_rst_n),
        .fifo1_wr_rst_no (fifo1_wr_rst_n),
        .fifo1_rd_rst_no (fifo1_rd_rst_n),
        .mfifo_wr_rst_no (mfifo_wr_rst_n),
        .mfifo_rd_rst_no (mfifo_rd_rst_n)
    );

    int errors = 0;

    task automatic check(input logic condition, input string what);
        if (!condition) begin
            $display("ERROR at %0t: %s", $time, what);
            errors++;
        end
    endtask

    // Packs every reset output: regs core ev0 ev1 ev0_time ev1_time sm f0w f0r f1w f1r mw mr.
    function automatic logic [12:0] resets();
        return {rst_regs_n, rst_core_n, rst_ev0_n, rst_ev1_n, rst_ev0_time_n, rst_ev1_time_n, rst_sm_n,
                fifo0_wr_rst_n, fifo0_rd_rst_n, fifo1_wr_rst_n, fifo1_rd_rst_n, mfifo_wr_rst_n, mfifo_rd_rst_n};
    endfunction

    // Counts rising edges of a clock until a reset output rises.
    task automatic edges_to_release(input int which, output int count);
        count = 0;
        while (count < 50) begin
            case (which)
                0: @(posedge ev0_clk);
                1: @(posedge clk_core);
                default: @(posedge sm_refclk);
            endcase
            count++;
            #0.5;
            if (which == 0 && rst_ev0_n && fifo0_wr_rst_n) break;
            if (which == 1 && rst_core_n && rst_regs_n) break;
            if (which == 2 && rst_sm_n && mfifo_rd_rst_n) break;
        end
    endtask

    // Compares a muxed clock with its expected source over a few cycles.
    task automatic same_clock(ref logic clock, ref logic source, input string what);
        for (int i = 0; i < 20; i++) begin
            @(source);
            #1;
            if (clock !== source) begin
                $display("ERROR at %0t: %s differs from its source", $time, what);
                errors++;
                break;
            end
        end
    endtask

    // EDGE ALIGNMENT
    // With rst_n high, a reset in another clock's domain may only fall or rise right at that clock's edge.
    realtime ev0_edge, ev1_edge, sm_edge;

    always @(posedge ev0_clk_g) ev0_edge = $realtime;
    always @(posedge ev1_clk_g) ev1_edge = $realtime;
    always @(posedge sm_clk_g) sm_edge = $realtime;

    always @(rst_ev0_n or fifo0_wr_rst_n) begin
        if (rst_n && !test_mode) check($realtime == ev0_edge, "port 0 reset moved between ev0_clk edges");
    end
    always @(rst_ev1_n or fifo1_wr_rst_n) begin
        if (rst_n && !test_mode) check($realtime == ev1_edge, "port 1 reset moved between ev1_clk edges");
    end
    always @(rst_sm_n or mfifo_rd_rst_n) begin
        if (rst_n && !test_mode) check($realtime == sm_edge, "slot-metric reset moved between sm_clk edges");
    end

    int count;

    initial begin
        // FUNCTIONAL RESET
        #52;
        check(resets() == 13'h0, "every reset asserted while rst_n is low");
        @(negedge ev0_clk);
        rst_n = 1'b1;
        edges_to_release(0, count);
        check(count == 2, $sformatf("event port 0 released after %0d edges, expected 2", count));
        check(rst_ev0_time_n, "port 0 time counter released with the port");
        #100;
        check(resets() == 13'h1FFF, $sformatf("every reset released, got %b", resets()));
        check(!bist_sampled, "bist_mode sampled low");
        same_clock(sm_clk_g, sm_refclk, "slot-metric clock in func");
        same_clock(ev0_clk_g, ev0_clk, "event clock 0 in func");

        // SOFT RESETS
        @(posedge clk_core);
        soft_reset = 4'b0001;
        #60;
        check(resets() == 13'b1101111_001111, $sformatf("port 0 soft reset: %b", resets()));
        @(posedge clk_core);
        soft_reset = 4'b0000;
        edges_to_release(0, count);
        check(count <= 3, $sformatf("port 0 soft reset released after %0d edges", count));

        @(posedge clk_core);
        soft_reset = 4'b0100;
        #60;
        check(resets() == 13'b1011111_000000, $sformatf("core soft reset: %b", resets()));
        @(posedge clk_core);
        soft_reset = 4'b1000;
        #200;
        check(resets() == 13'b1111111_111100, $sformatf("slot-metric soft reset: %b", resets()));
        @(posedge clk_core);
        soft_reset = 4'b0000;
        edges_to_release(2, count);
        check(count >= 4 && count <= 6, $sformatf("slot-metric domain released after %0d edges", count));
        #200;
        check(resets() == 13'h1FFF, "soft resets cleared");

        // A request into a stopped clock is held until that side has taken it, and its FIFO's core side waits.
        ev0_stopped = 1'b1;
        #100;
        @(posedge clk_core);
        soft_reset = 4'b0001;
        #200;
        @(posedge clk_core);
        soft_reset = 4'b0000;
        #200;
        check(rst_ev0_n && fifo0_wr_rst_n, "port 0 reset taken without ev0_clk");
        check(!fifo0_rd_rst_n, "port 0 FIFO read side released before its write side saw the reset");
        ev0_stopped = 1'b0;
        wait (!rst_ev0_n && !fifo0_wr_rst_n);
        #300;
        check(resets() == 13'h1FFF, $sformatf("port 0 soft reset completed after ev0_clk ran again: %b", resets()));

        // bist_mode outside reset has no effect
        bist_mode = 1'b1;
        #300;
        check(!bist_sampled && resets() == 13'h1FFF, "bist_mode raised outside reset");
        same_clock(sm_clk_g, sm_refclk, "slot-metric clock after bist_mode change");

        // BIST MODE
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        #300;
        check(bist_sampled, "bist_mode sampled high");
        check(resets() == 13'b1000110_000000, $sformatf("only the register file and time counters run in BIST: %b", resets()));
        same_clock(sm_clk_g, clk_core, "slot-metric clock in BIST");
        bist_mode = 1'b0;
        #300;
        check(bist_sampled && resets() == 13'b1000110_000000, "bist_mode lowered outside reset");

        // Back to func through rst_n
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        #300;
        check(!bist_sampled && resets() == 13'h1FFF, "func again after rst_n");

        // SPI SHIFT RESET
        check(!spi_rst_n, "SPI shift logic held while deselected");
        spi_cs_n = 1'b0;
        #1;
        check(spi_rst_n, "SPI shift logic released by the select");
        rst_n = 1'b0;
        #1;
        check(!spi_rst_n, "SPI shift logic held by rst_n");
        rst_n = 1'b1;
        spi_cs_n = 1'b1;
        #300;

        // TEST MODE
        test_mode = 1'b1;
        soft_reset = 4'b1111;
        #1;
        check(resets() == 13'h1FFF && spi_rst_n, "test mode passes rst_n high to every reset");
        rst_n = 1'b0;
        #1;
        check(resets() == 13'h0 && !spi_rst_n, "test mode passes rst_n low to every reset");
        rst_n = 1'b1;
        same_clock(ev0_clk_g, clk_core, "event clock 0 in test mode");
        same_clock(ev1_clk_g, clk_core, "event clock 1 in test mode");
        same_clock(sm_clk_g, clk_core, "slot-metric clock in test mode");
        same_clock(spi_clk_g, clk_core, "SPI clock in test mode");

        if (errors == 0) begin
            $display("PASS clock_reset_tb");
        end else begin
            $display("FAIL clock_reset_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
