// Memory BIST on all eight macro models: run time, result pins and the failure map.
module mbist_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic        bist_en;
    logic        cal_men;
    logic        cal_wen;
    logic        cal_ren;
    logic [9:0]  cal_addr;
    logic [15:0] cal_din;
    logic [15:0] cal0_dout;
    logic [15:0] cal1_dout;
    logic        bin_a_men, bin_a_wen, bin_a_ren, bin_b_men, bin_b_wen, bin_b_ren;
    logic [7:0]  bin_a_addr, bin_b_addr;
    logic [15:0] bin_a_din, bin_b_din;
    logic [47:0] bin_a_dout, bin_b_dout;
    logic        fifo_a_men, fifo_a_wen, fifo_a_ren, fifo_b_men, fifo_b_wen, fifo_b_ren;
    logic [7:0]  fifo_a_addr, fifo_b_addr;
    logic [15:0] fifo_a_din, fifo_b_din;
    logic [47:0] fifo_a_dout, fifo_b_dout;
    logic        running;
    logic        done;
    logic        pass;
    logic        fail;
    logic [7:0]  fail_map;
    logic [15:0] cycles;

    always #5 clk = ~clk;

    mbist u_mbist (
        .clk_i         (clk),
        .rst_ni        (rst_n),
        .scan_en_i     (1'b0),
        .start_i       (start),
        .bist_en_o     (bist_en),
        .cal_men_o     (cal_men),
        .cal_wen_o     (cal_wen),
        .cal_ren_o     (cal_ren),
        .cal_addr_o    (cal_addr),
        .cal_din_o     (cal_din),
        .cal0_dout_i   (cal0_dout),
        .cal1_dout_i   (cal1_dout),
        .bin_a_men_o   (bin_a_men),
        .bin_a_wen_o   (bin_a_wen),
        .bin_a_ren_o   (bin_a_ren),
        .bin_a_addr_o  (bin_a_addr),
        .bin_a_din_o   (bin_a_din),
        .bin_b_men_o   (bin_b_men),
        .bin_b_wen_o   (bin_b_wen),
        .bin_b_ren_o   (bin_b_ren),
        .bin_b_addr_o  (bin_b_addr),
        .bin_b_din_o   (bin_b_din),
        .bin_a_dout_i  (bin_a_dout),
        .bin_b_dout_i  (bin_b_dout),
        .fifo_a_men_o  (fifo_a_men),
        .fifo_a_wen_o  (fifo_a_wen),
        .fifo_a_ren_o  (fifo_a_ren),
        .fifo_a_addr_o (fifo_a_addr),
        .fifo_a_din_o  (fifo_a_din),
        .fifo_b_men_o  (fifo_b_men),
        .fifo_b_wen_o  (fifo_b_wen),
        .fifo_b_ren_o  (fifo_b_ren),
        .fifo_b_addr_o (fifo_b_addr),
        .fifo_b_din_o  (fifo_b_din),
        .fifo_a_dout_i (fifo_a_dout),
        .fifo_b_dout_i (fifo_b_dout),
        .running_o     (running),
        .done_o        (done),
        .pass_o        (pass),
        .fail_o        (fail),
        .fail_map_o    (fail_map),
        .cycles_o      (cycles)
    );

    // TABLES
    sram_1p_1024x16 u_cal0 (
        .clk_i (clk), .men_i (1'b0), .wen_i (1'b0), .ren_i (1'b0), .addr_i ('0), .din_i ('0),
        .dout_o (cal0_dout), .bist_en_i (bist_en), .bist_men_i (cal_men), .bist_wen_i (cal_wen),
        .bist_ren_i (cal_ren), .bist_addr_i (cal_addr), .bist_din_i (cal_din)
    );

    sram_1p_1024x16 u_cal1 (
        .clk_i (clk), .men_i (1'b0), .wen_i (1'b0), .ren_i (1'b0), .addr_i ('0), .din_i ('0),
        .dout_o (cal1_dout), .bist_en_i (bist_en), .bist_men_i (cal_men), .bist_wen_i (cal_wen),
        .bist_ren_i (cal_ren), .bist_addr_i (cal_addr), .bist_din_i (cal_din)
    );

    // TWO-PORT GROUPS
    sram_2p_256x16 u_bin0 (
        .a_clk_i (clk), .a_men_i (1'b0), .a_wen_i (1'b0), .a_ren_i (1'b0), .a_addr_i ('0), .a_din_i ('0),
        .a_dout_o (bin_a_dout[15:0]), .a_bist_en_i (bist_en), .a_bist_men_i (bin_a_men),
        .a_bist_wen_i (bin_a_wen), .a_bist_ren_i (bin_a_ren), .a_bist_addr_i (bin_a_addr), .a_bist_din_i (bin_a_din),
        .b_clk_i (clk), .b_men_i (1'b0), .b_wen_i (1'b0), .b_ren_i (1'b0), .b_addr_i ('0), .b_din_i ('0),
        .b_dout_o (bin_b_dout[15:0]), .b_bist_en_i (bist_en), .b_bist_men_i (bin_b_men),
        .b_bist_wen_i (bin_b_wen), .b_bist_ren_i (bin_b_ren), .b_bist_addr_i (bin_b_addr), .b_bist_din_i (bin_b_din)
    );

    sram_2p_256x16 u_bin1 (
        .a_clk_i (clk), .a_men_i (1'b0), .a_wen_i (1'b0), .a_ren_i (1'b0), .a_addr_i ('0), .a_din_i ('0),
        .a_dout_o (bin_a_dout[31:16]), .a_bist_en_i (bist_en), .a_bist_men_i (bin_a_men),
        .a_bist_wen_i (bin_a_wen), .a_bist_ren_i (bin_a_ren), .a_bist_addr_i (bin_a_addr), .a_bist_din_i (bin_a_din),
        .b_clk_i (clk), .b_men_i (1'b0), .b_wen_i (1'b0), .b_ren_i (1'b0), .b_addr_i ('0), .b_din_i ('0),
        .b_dout_o (bin_b_dout[31:16]), .b_bist_en_i (bist_en), .b_bist_men_i (bin_b_men),
        .b_bist_wen_i (bin_b_wen), .b_bist_ren_i (bin_b_ren), .b_bist_addr_i (bin_b_addr), .b_bist_din_i (bin_b_din)
    );

    sram_2p_256x16 u_bin2 (
        .a_clk_i (clk), .a_men_i (1'b0), .a_wen_i (1'b0), .a_ren_i (1'b0), .a_addr_i ('0), .a_din_i ('0),
        .a_dout_o (bin_a_dout[47:32]), .a_bist_en_i (bist_en), .a_bist_men_i (bin_a_men),
        .a_bist_wen_i (bin_a_wen), .a_bist_ren_i (bin_a_ren), .a_bist_addr_i (bin_a_addr), .a_bist_din_i (bin_a_din),
        .b_clk_i (clk), .b_men_i (1'b0), .b_wen_i (1'b0), .b_ren_i (1'b0), .b_addr_i ('0), .b_din_i ('0),
        .b_dout_o (bin_b_dout[47:32]), .b_bist_en_i (bist_en), .b_bist_men_i (bin_b_men),
        .b_bist_wen_i (bin_b_wen), .b_bist_ren_i (bin_b_ren), .b_bist_addr_i (bin_b_addr), .b_bist_din_i (bin_b_din)
    );

    sram_2p_256x16 u_fifo0 (
        .a_clk_i (clk), .a_men_i (1'b0), .a_wen_i (1'b0), .a_ren_i (1'b0), .a_addr_i ('0), .a_din_i ('0),
        .a_dout_o (fifo_a_dout[15:0]), .a_bist_en_i (bist_en), .a_bist_men_i (fifo_a_men),
        .a_bist_wen_i (fifo_a_wen), .a_bist_ren_i (fifo_a_ren), .a_bist_addr_i (fifo_a_addr), .a_bist_din_i (fifo_a_din),
        .b_clk_i (clk), .b_men_i (1'b0), .b_wen_i (1'b0), .b_ren_i (1'b0), .b_addr_i ('0), .b_din_i ('0),
        .b_dout_o (fifo_b_dout[15:0]), .b_bist_en_i (bist_en), .b_bist_men_i (fifo_b_men),
        .b_bist_wen_i (fifo_b_wen), .b_bist_ren_i (fifo_b_ren), .b_bist_addr_i (fifo_b_addr), .b_bist_din_i (fifo_b_din)
    );

    sram_2p_256x16 u_fifo1 (
        .a_clk_i (clk), .a_men_i (1'b0), .a_wen_i (1'b0), .a_ren_i (1'b0), .a_addr_i ('0), .a_din_i ('0),
        .a_dout_o (fifo_a_dout[31:16]), .a_bist_en_i (bist_en), .a_bist_men_i (fifo_a_men),
        .a_bist_wen_i (fifo_a_wen), .a_bist_ren_i (fifo_a_ren), .a_bist_addr_i (fifo_a_addr), .a_bist_din_i (fifo_a_din),
        .b_clk_i (clk), .b_men_i (1'b0), .b_wen_i (1'b0), .b_ren_i (1'b0), .b_addr_i ('0), .b_din_i ('0),
        .b_dout_o (fifo_b_dout[31:16]), .b_bist_en_i (bist_en), .b_bist_men_i (fifo_b_men),
        .b_bist_wen_i (fifo_b_wen), .b_bist_ren_i (fifo_b_ren), .b_bist_addr_i (fifo_b_addr), .b_bist_din_i (fifo_b_din)
    );

    sram_2p_256x16 u_fifo2 (
        .a_clk_i (clk), .a_men_i (1'b0), .a_wen_i (1'b0), .a_ren_i (1'b0), .a_addr_i ('0), .a_din_i ('0),
        .a_dout_o (fifo_a_dout[47:32]), .a_bist_en_i (bist_en), .a_bist_men_i (fifo_a_men),
        .a_bist_wen_i (fifo_a_wen), .a_bist_ren_i (fifo_a_ren), .a_bist_addr_i (fifo_a_addr), .a_bist_din_i (fifo_a_din),
        .b_clk_i (clk), .b_men_i (1'b0), .b_wen_i (1'b0), .b_ren_i (1'b0), .b_addr_i ('0), .b_din_i ('0),
        .b_dout_o (fifo_b_dout[47:32]), .b_bist_en_i (bist_en), .b_bist_men_i (fifo_b_men),
        .b_bist_wen_i (fifo_b_wen), .b_bist_ren_i (fifo_b_ren), .b_bist_addr_i (fifo_b_addr), .b_bist_din_i (fifo_b_din)
    );

    // BUS RULES
    // No two-port macro may see both ports active on one address in one cycle, and no access
    // may sit in the cycle before or after BIST_EN changes.
    int   errors = 0;
    logic bist_en_d = 1'b0;

    always @(posedge clk) begin
        bist_en_d <= bist_en;
        if ((bin_a_men && bin_b_men) || (fifo_a_men && fifo_b_men)) begin
            $display("ERROR: both ports of a two-port group active at %0t", $time);
            errors++;
        end
        if ((bist_en != bist_en_d) && (cal_men || bin_a_men || bin_b_men || fifo_a_men || fifo_b_men)) begin
            $display("ERROR: access while BIST_EN changes at %0t", $time);
            errors++;
        end
        if (running && (pass || fail)) begin
            $display("ERROR: result pins set while running at %0t", $time);
            errors++;
        end
    end

    // RUN
    string       fault;
    logic [7:0]  expected_map;
    int          cycle_count;

    initial begin
        if (!$value$plusargs("fault=%s", fault)) begin
            fault = "";
        end
        if (!$value$plusargs("expect_map=%h", expected_map)) begin
            expected_map = 8'h00;
        end
`ifdef FAULTY_MACROS
        case (fault)
            "u_cal0":  u_cal0.u_macro.fault_enable = 1'b1;
            "u_cal1":  u_cal1.u_macro.fault_enable = 1'b1;
            "u_bin0":  u_bin0.u_macro.fault_enable = 1'b1;
            "u_bin1":  u_bin1.u_macro.fault_enable = 1'b1;
            "u_bin2":  u_bin2.u_macro.fault_enable = 1'b1;
            "u_fifo0": u_fifo0.u_macro.fault_enable = 1'b1;
            "u_fifo1": u_fifo1.u_macro.fault_enable = 1'b1;
            "u_fifo2": u_fifo2.u_macro.fault_enable = 1'b1;
            default: ;
        endcase
`endif
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        if (pass || fail || done || running) begin
            $display("ERROR: status set out of reset");
            errors++;
        end
        repeat (3) @(posedge clk);
        start <= 1'b1;
        cycle_count = 0;
        while (!done && cycle_count < 13000) begin
            @(posedge clk);
            cycle_count++;
        end
        repeat (2) @(posedge clk);
        $display("fault=%s done=%0d after %0d cycles, BIST_CYCLES=%0d, map=%02h, pass=%0d fail=%0d",
                 fault, done, cycle_count, cycles, fail_map, pass, fail);
        if (!done || cycle_count > 12000 || cycles > 16'd12000) begin
            $display("ERROR: run not done within 12000 cycles");
            errors++;
        end
        if (fail_map != expected_map) begin
            $display("ERROR: failure map %02h, expected %02h", fail_map, expected_map);
            errors++;
        end
        if (pass != (expected_map == 8'h00) || fail != (expected_map != 8'h00)) begin
            $display("ERROR: pass/fail pins %0d/%0d", pass, fail);
            errors++;
        end
        if (!bist_en) begin
            $display("ERROR: BIST_EN dropped after the run");
            errors++;
        end

        // A second start in the same reset must not run again.
        start <= 1'b0;
        repeat (5) @(posedge clk);
        start <= 1'b1;
        repeat (20) @(posedge clk);
        if (running || !done) begin
            $display("ERROR: BIST ran twice in one reset");
            errors++;
        end

        if (errors == 0) begin
            $display("PASS mbist_tb");
        end else begin
            $display("FAIL mbist_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
