// pcr_core control paths: SPI through the core, BIST on every macro through its unit, return to func.
module core_control_tb;

    logic       clk_core = 1'b0;
    logic       rst_n = 1'b0;
    logic       ev0_clk = 1'b0;
    logic       ev1_clk = 1'b0;
    logic       sm_refclk = 1'b0;
    logic       spi_sclk = 1'b0;
    logic       spi_cs_n = 1'b1;
    logic       spi_mosi = 1'b0;
    logic       bist_mode = 1'b0;
    logic       sm_clk;
    logic       sm_valid;
    logic [7:0] sm_data;
    logic       spi_miso;
    logic       spi_miso_oe;
    logic       bist_pass;
    logic       bist_fail;
    logic       lock_slot;
    logic       lock_sym;

    always #5 clk_core = ~clk_core;
    initial begin
        #2;
        forever #10 ev0_clk = ~ev0_clk;
    end
    initial begin
        #6;
        forever #10 ev1_clk = ~ev1_clk;
    end
    initial begin
        #3.7;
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
        .bist_mode   (bist_mode),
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

    int errors = 0;

    task automatic check(input logic condition, input string what);
        if (!condition) begin
            $display("ERROR at %0t: %s", $time, what);
            errors++;
        end
    endtask

    task automatic spi_frame(input logic [31:0] word, output logic [15:0] data);
        logic [31:0] answer;
        spi_cs_n = 1'b0;
        #60;
        for (int i = 0; i < 32; i++) begin
            spi_mosi = word[31 - i];
            #50;
            spi_sclk = 1'b1;
            answer[31 - i] = spi_miso;
            #50;
            spi_sclk = 1'b0;
        end
        #50;
        spi_cs_n = 1'b1;
        #150;
        data = answer[15:0];
    endtask

    task automatic expect_reg(input logic [6:0] addr, input logic [15:0] value, input logic [15:0] mask, input string what);
        logic [15:0] data;
        spi_frame({1'b1, addr, 24'h0}, data);
        if ((data & mask) !== (value & mask)) begin
            $display("ERROR: %s: read %04h from %02h, expected %04h", what, data, addr, value);
            errors++;
        end
    endtask

    // The slot-metric port must stay at 0 for the whole BIST mode.
    logic in_bist = 1'b0;

    always @(posedge clk_core) begin
        if (in_bist && (sm_clk !== 1'b0 || sm_valid !== 1'b0 || sm_data !== 8'h00)) begin
            $display("ERROR at %0t: slot-metric port active in BIST", $time);
            errors++;
            in_bist = 1'b0;
        end
    end

    int          cycles;
    logic [15:0] data;

    initial begin
        // FUNC
        #100;
        check(!bist_pass && !bist_fail && !lock_slot && !lock_sym, "status pins low in reset");
        rst_n = 1'b1;
        expect_reg(7'h00, 16'h5043, 16'hFFFF, "ID through pcr_core");
        expect_reg(7'h03, 16'h0000, 16'h07C0, "STATUS in func");
        check(!bist_pass && !bist_fail, "BIST pins low in func");
        spi_frame({1'b0, 7'h20, 8'h00, 16'h0005}, data);
        spi_frame({1'b0, 7'h21, 8'h00, 16'h1234}, data);
        spi_frame({1'b0, 7'h20, 8'h00, 16'h0005}, data);
        expect_reg(7'h21, 16'h1234, 16'hFFFF, "table 0 word written and read through calibration");

        // BIST
        bist_mode = 1'b1;
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        #100;
        in_bist = 1'b1;
        cycles = 0;
        while (!bist_pass && !bist_fail && cycles < 13000) begin
            @(posedge clk_core);
            cycles++;
        end
        $display("BIST pins after %0d cycles: pass=%0d fail=%0d", cycles, bist_pass, bist_fail);
        check(bist_pass && !bist_fail && cycles <= 12000, "BIST passes within 12000 cycles");
        expect_reg(7'h28, 16'h0100, 16'hFFFF, "BIST_STATUS done, no failure");
        spi_frame({1'b1, 7'h29, 24'h0}, data);
        $display("BIST_CYCLES = %0d", data);
        check(data > 16'd10240 && data <= 16'd12000, "BIST_CYCLES within 10240 to 12000");
        expect_reg(7'h03, 16'h01C0, 16'h07C0, "STATUS in BIST: sampled, done, pass");
        bist_mode = 1'b0;
        #2000;
        check(bist_pass, "bist_mode lowered outside reset changes nothing");
        in_bist = 1'b0;

        // FUNC AGAIN
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        #100;
        check(!bist_pass && !bist_fail, "BIST pins low after returning to func");
        expect_reg(7'h03, 16'h0000, 16'h07C0, "STATUS after returning to func");
        expect_reg(7'h28, 16'h0000, 16'hFFFF, "BIST_STATUS cleared by rst_n");
        for (int i = 0; i < 20; i++) begin
            @(sm_refclk);
            #1;
            check(sm_clk === sm_refclk, "sm_clk forwards sm_refclk in func");
        end

        if (errors == 0) begin
            $display("PASS core_control_tb");
        end else begin
            $display("FAIL core_control_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
