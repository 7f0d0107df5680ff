// SPI frames against the register file: reads, writes, short and broken frames, counters, tables.
module spi_regs_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        sclk = 1'b0;
    logic        cs_n = 1'b1;
    logic        mosi = 1'b0;
    logic        miso;
    logic        miso_oe;
    logic        spi_rst_n;
    logic [3:0]  soft_reset;
    logic        port0_enable;
    logic        port1_enable;
    logic        loop_restart;
    logic [26:0] freq_init;
    logic [3:0]  kp;
    logic [4:0]  ki;
    logic [3:0]  lock_window;
    logic [15:0] lock_thresh;
    logic [15:0] slot_thresh;
    logic [31:0] merged_count = '0;
    logic [15:0] drop0 = '0;
    logic        late_pulse = 1'b0;
    logic        rec_drop_pulse = 1'b0;
    logic        record_pulse = 1'b0;
    logic        tbl0_req;
    logic        tbl1_req;
    logic        tbl_write;
    logic [9:0]  tbl_addr;
    logic [15:0] tbl_wdata;
    logic        tbl0_ack = 1'b0;
    logic        tbl1_ack = 1'b0;
    logic        lock_sym = 1'b0;
    logic [15:0] tbl0_rdata = '0;
    logic [15:0] tbl1_rdata = '0;

    always #5 clk = ~clk;

    assign spi_rst_n = rst_n & ~cs_n;

    spi_regs u_dut (
        .spi_clk_i        (sclk),
        .spi_rst_ni       (spi_rst_n),
        .spi_mosi_i       (mosi),
        .spi_miso_o       (miso),
        .spi_miso_oe_o    (miso_oe),
        .spi_cs_ni        (cs_n),
        .clk_i            (clk),
        .rst_ni           (rst_n),
        .scan_en_i        (1'b0),
        .soft_reset_o     (soft_reset),
        .port0_enable_o   (port0_enable),
        .port1_enable_o   (port1_enable),
        .loop_restart_o   (loop_restart),
        .freq_init_o      (freq_init),
        .kp_o             (kp),
        .ki_o             (ki),
        .lock_window_o    (lock_window),
        .lock_thresh_o    (lock_thresh),
        .slot_thresh_o    (slot_thresh),
        .lock_slot_i      (1'b1),
        .lock_sym_i       (lock_sym),
        .port0_alive_i    (1'b1),
        .port1_alive_i    (1'b0),
        .port0_aligned_i  (1'b0),
        .port1_aligned_i  (1'b1),
        .bist_sampled_i   (1'b0),
        .bist_done_i      (1'b1),
        .bist_pass_i      (1'b0),
        .bist_fail_i      (1'b1),
        .bist_running_i   (1'b0),
        .bist_fail_map_i  (8'hA5),
        .bist_cycles_i    (16'd10247),
        .hyp_i            (7'd37),
        .locked_i         (1'b1),
        .merged_count_i   (merged_count),
        .drop0_i          (drop0),
        .drop1_i          (16'd0),
        .epoch_err0_i     (16'd0),
        .epoch_err1_i     (16'd0),
        .late_pulse_i     (late_pulse),
        .rec_drop_pulse_i (rec_drop_pulse),
        .record_pulse_i   (record_pulse),
        .tbl0_req_o       (tbl0_req),
        .tbl1_req_o       (tbl1_req),
        .tbl_write_o      (tbl_write),
        .tbl_addr_o       (tbl_addr),
        .tbl_wdata_o      (tbl_wdata),
        .tbl0_ack_i       (tbl0_ack),
        .tbl1_ack_i       (tbl1_ack),
        .tbl0_rdata_i     (tbl0_rdata),
        .tbl1_rdata_i     (tbl1_rdata)
    );

    // TABLE MODELS
    // Each answers three cycles after a request, as a busy lookup pipeline might.
    logic [15:0] table0 [1024];
    logic [15:0] table1 [1024];
    int          table_wait = 0;
    int          table_accesses = 0;
    logic        table_hold = 1'b0;

    always @(posedge clk) begin
        tbl0_ack <= 1'b0;
        tbl1_ack <= 1'b0;
        if ((tbl0_req || tbl1_req) && !tbl0_ack && !tbl1_ack && !table_hold) begin
            if (table_wait == 2) begin
                table_wait <= 0;
                table_accesses <= table_accesses + 1;
                if (tbl0_req) begin
                    tbl0_ack <= 1'b1;
                    if (tbl_write) table0[tbl_addr] <= tbl_wdata;
                    tbl0_rdata <= table0[tbl_addr];
                end else begin
                    tbl1_ack <= 1'b1;
                    if (tbl_write) table1[tbl_addr] <= tbl_wdata;
                    tbl1_rdata <= table1[tbl_addr];
                end
            end else begin
                table_wait <= table_wait + 1;
            end
        end
    end

    // RESTART PULSE WIDTH
    int restart_cycles = 0;
    int restart_pulses = 0;
    logic restart_d = 1'b0;

    always @(posedge clk) begin
        restart_d <= loop_restart;
        if (loop_restart) restart_cycles++;
        if (loop_restart && !restart_d) restart_pulses++;
    end

    // SPI MASTER
    int          errors = 0;
    time         last_rise;
    logic        check_idle_miso = 1'b1;

    // miso must be 0 whenever the slave is not sending read data.
    task automatic frame(input logic [31:0] word, input int bits, output logic [31:0] answer);
        answer = '0;
        cs_n = 1'b0;
        #60;
        if (!miso_oe) begin
            $display("ERROR: spi_miso_oe low while selected");
            errors++;
        end
        for (int i = 0; i < bits; i++) begin
            mosi = (i < 32) ? word[31 - i] : 1'b1;
            #50;
            sclk = 1'b1;
            last_rise = $time;
            if (i < 32) answer[31 - i] = miso;
            if ((i < 16 || i >= 32 || !word[31]) && miso !== 1'b0) begin
                $display("ERROR: spi_miso %b outside read data at bit %0d", miso, i);
                errors++;
            end
            #50;
            sclk = 1'b0;
        end
        #50;
        cs_n = 1'b1;
        #1;
        if (miso_oe) begin
            $display("ERROR: spi_miso_oe high while deselected");
            errors++;
        end
        #150;
    endtask

    task automatic write_reg(input logic [6:0] addr, input logic [15:0] data);
        logic [31:0] answer;
        frame({1'b0, addr, 8'h00, data}, 32, answer);
    endtask

    task automatic read_reg(input logic [6:0] addr, output logic [15:0] data);
        logic [31:0] answer;
        frame({1'b1, addr, 8'h00, 16'h0000}, 32, answer);
        data = answer[15:0];
    endtask

    task automatic expect_reg(input logic [6:0] addr, input logic [15:0] value, input string what);
        logic [15:0] data;
        read_reg(addr, data);
        if (data !== value) begin
            $display("ERROR: %s: read %04h from %02h, expected %04h", what, data, addr, value);
            errors++;
        end
    endtask

    task automatic aligned_write(input logic [6:0] addr, input logic [15:0] data);
        @(posedge clk);
        #1;
        write_reg(addr, data);
    endtask

    task automatic set_lock(input logic value);
        @(posedge clk);
        #1 lock_sym = value;
        repeat (4) @(posedge clk);
    endtask

    localparam int REGISTERS = 23;
    logic [6:0] register_list [REGISTERS] = '{7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09,
                                              7'h0A, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17, 7'h18,
                                              7'h19, 7'h20, 7'h28};

    task automatic read_all(output logic [15:0] values [REGISTERS]);
        for (int i = 0; i < REGISTERS; i++) read_reg(register_list[i], values[i]);
    endtask

    // TESTS
    logic [15:0] data;
    logic [15:0] earlier [REGISTERS];
    logic [15:0] later [REGISTERS];
    int          effect_edge;
    int          accesses_before;
    int          restarts_before;
    logic [77:0] outputs_before;
    logic [31:0] answer;
    time         change_time;

    // rst_n rises 1 ns after a clock edge, as it does behind the reset synchronizer. At the edge
    // itself the release would race the gated registers, which are clocked throughout reset.
    initial begin
        #96;
        rst_n = 1'b1;

        // First frame after reset
        expect_reg(7'h00, 16'h5043, "first frame after reset");

        // Reset values
        expect_reg(7'h01, 16'h0003, "CONTROL reset");
        expect_reg(7'h02, 16'h0000, "SOFT_RESET reset");
        expect_reg(7'h03, 16'h02A5, "STATUS");
        expect_reg(7'h04, 16'h0000, "FREQ_LO reset");
        expect_reg(7'h05, 16'h0400, "FREQ_HI reset");
        expect_reg(7'h06, 16'h0103, "LOOP_GAIN reset");
        expect_reg(7'h07, 16'h000A, "LOCK_WINDOW reset");
        expect_reg(7'h08, 16'h0040, "LOCK_THRESH reset");
        expect_reg(7'h09, 16'h0200, "SLOT_THRESH reset");
        expect_reg(7'h0A, 16'h8025, "LOCK_HYP");
        expect_reg(7'h20, 16'h0000, "TABLE_ADDR reset");
        expect_reg(7'h28, 16'h01A5, "BIST_STATUS");
        expect_reg(7'h29, 16'd10247, "BIST_CYCLES");
        expect_reg(7'h0B, 16'h0000, "unlisted address");
        if (freq_init !== 27'h400_0000 || kp !== 4'd3 || ki !== 5'd16 || lock_window !== 4'd10
            || lock_thresh !== 16'h0040 || slot_thresh !== 16'h0200 || !port0_enable || !port1_enable) begin
            $display("ERROR: configuration outputs after reset");
            errors++;
        end

        // Write and read back, with the time a write takes
        fork
            write_reg(7'h02, 16'h0005);
            begin
                @(soft_reset);
                change_time = $time;
            end
        join
        if (soft_reset !== 4'h5 || change_time - last_rise > 80) begin
            $display("ERROR: SOFT_RESET write: %h after %0t ns", soft_reset, change_time - last_rise);
            errors++;
        end
        expect_reg(7'h02, 16'h0005, "SOFT_RESET write");
        write_reg(7'h02, 16'h0000);
        write_reg(7'h04, 16'hBEEF);
        write_reg(7'h05, 16'hFFFF);
        write_reg(7'h06, 16'h01F7);
        expect_reg(7'h04, 16'hBEEF, "FREQ_LO write");
        expect_reg(7'h05, 16'h07FF, "FREQ_HI write");
        expect_reg(7'h06, 16'h01F7, "LOOP_GAIN write");
        if (freq_init !== 27'h7FF_BEEF || kp !== 4'd7 || ki !== 5'd31) begin
            $display("ERROR: configuration outputs after writes");
            errors++;
        end
        write_reg(7'h00, 16'h1234);
        expect_reg(7'h00, 16'h5043, "ID is read-only");

        // Short frames change nothing
        frame({1'b0, 7'h04, 8'h00, 16'h1111}, 31, answer);
        frame({1'b0, 7'h04, 8'h00, 16'h2222}, 12, answer);
        frame({1'b1, 7'h21, 8'h00, 16'h0000}, 20, answer);
        expect_reg(7'h04, 16'hBEEF, "short write frames");
        expect_reg(7'h20, 16'h0000, "short TABLE_DATA read");

        // Bits after the 32nd are ignored
        frame({1'b0, 7'h08, 8'h00, 16'h0123}, 40, answer);
        expect_reg(7'h08, 16'h0123, "long frame");

        // Select raised in mid-frame, then a full frame
        cs_n = 1'b0;
        #60;
        for (int i = 0; i < 13; i++) begin
            mosi = 1'b1;
            #50 sclk = 1'b1;
            #50 sclk = 1'b0;
        end
        cs_n = 1'b1;
        #150;
        expect_reg(7'h00, 16'h5043, "frame after a broken one");
        expect_reg(7'h08, 16'h0123, "broken frame wrote nothing");

        // Loop restart
        write_reg(7'h01, 16'h0006);
        expect_reg(7'h01, 16'h0002, "CONTROL reads restart as 0");
        if (restart_pulses != 1 || restart_cycles != 1 || port0_enable || !port1_enable) begin
            $display("ERROR: LOOP_RESTART gave %0d pulses over %0d cycles", restart_pulses, restart_cycles);
            errors++;
        end

        // Merged count with the high half latched by a read of the low half
        merged_count = 32'h0001_2345;
        write_reg(7'h10, 16'h0000);
        expect_reg(7'h10, 16'h0000, "MERGED_LO after clear");
        merged_count = 32'h0003_234A;
        expect_reg(7'h10, 16'h0005, "MERGED_LO");
        merged_count = 32'h0007_2350;
        expect_reg(7'h11, 16'h0002, "MERGED_HI latched");
        frame({1'b1, 7'h10, 8'h00, 16'h0000}, 24, answer);
        expect_reg(7'h11, 16'h0002, "MERGED_HI after short read");
        write_reg(7'h02, 16'h0004);
        merged_count = 32'h0000_0000;
        write_reg(7'h02, 16'h0000);
        merged_count = 32'h0000_0009;
        expect_reg(7'h10, 16'h0009, "MERGED_LO after core soft reset");

        // Free-running port counter
        drop0 = 16'd40;
        expect_reg(7'h12, 16'd40, "DROP0");
        write_reg(7'h12, 16'h0000);
        drop0 = 16'd43;
        expect_reg(7'h12, 16'd3, "DROP0 after clear");

        // Local counters
        for (int i = 0; i < 7; i++) begin
            @(posedge clk);
            late_pulse <= i < 3;
            rec_drop_pulse <= i < 2;
            record_pulse <= 1'b1;
            @(posedge clk);
            late_pulse <= 1'b0;
            rec_drop_pulse <= 1'b0;
            record_pulse <= 1'b0;
        end
        expect_reg(7'h16, 16'd3, "LATE");
        expect_reg(7'h17, 16'd2, "REC_DROP");
        expect_reg(7'h18, 16'd7, "RECORDS_LO");
        expect_reg(7'h19, 16'd0, "RECORDS_HI");
        write_reg(7'h16, 16'hFFFF);
        write_reg(7'h18, 16'h0000);
        expect_reg(7'h16, 16'd0, "LATE after clear");
        expect_reg(7'h18, 16'd0, "RECORDS_LO after clear");
        expect_reg(7'h17, 16'd2, "REC_DROP untouched");

        // Table writes and reads with auto-increment on both ports
        write_reg(7'h20, 16'h03FE);
        write_reg(7'h21, 16'hA001);
        write_reg(7'h21, 16'hA002);
        write_reg(7'h21, 16'hA003);
        expect_reg(7'h20, 16'h0001, "TABLE_ADDR wraps");
        write_reg(7'h20, 16'h0410);
        write_reg(7'h21, 16'hB010);
        write_reg(7'h21, 16'hB011);
        write_reg(7'h20, 16'h03FE);
        expect_reg(7'h21, 16'hA001, "table 0 word 1022");
        expect_reg(7'h21, 16'hA002, "table 0 word 1023");
        expect_reg(7'h21, 16'hA003, "table 0 word 0");
        write_reg(7'h20, 16'h0410);
        expect_reg(7'h21, 16'hB010, "table 1 word 16");
        expect_reg(7'h21, 16'hB011, "table 1 word 17");
        expect_reg(7'h20, 16'h0412, "TABLE_ADDR after reads");
        if (table0[1022] !== 16'hA001 || table0[0] !== 16'hA003 || table1[17] !== 16'hB011 || table0[16] === 16'hB010) begin
            $display("ERROR: table contents");
            errors++;
        end

        // A table that never answers: the read returns 0 and the next access works
        table_hold = 1'b1;
        expect_reg(7'h21, 16'h0000, "table in reset");
        table_hold = 1'b0;
        write_reg(7'h20, 16'h0410);
        expect_reg(7'h21, 16'hB010, "table after a lost access");

        // LOCK_LOST
        // lock_sym changes 1 ns after a clock edge, so a fall is taken at the next edge.
        repeat (20) @(posedge clk);
        expect_reg(7'h03, 16'h02A5, "STATUS before any lock");
        set_lock(1'b1);
        expect_reg(7'h03, 16'h02A7, "STATUS while locked");
        set_lock(1'b0);
        expect_reg(7'h03, 16'h06A5, "STATUS after a loss of lock");
        set_lock(1'b1);
        expect_reg(7'h03, 16'h06A7, "LOCK_LOST held across a relock");
        write_reg(7'h03, 16'h0000);
        expect_reg(7'h03, 16'h02A7, "LOCK_LOST after a write of 0 to STATUS");
        set_lock(1'b0);
        set_lock(1'b1);
        expect_reg(7'h03, 16'h06A7, "LOCK_LOST after a second loss");

        // A write of any value to STATUS clears LOCK_LOST and changes nothing else.
        read_all(earlier);
        outputs_before = {soft_reset, port0_enable, port1_enable, freq_init, kp, ki, lock_window, lock_thresh,
                          slot_thresh};
        restarts_before = restart_pulses;
        accesses_before = table_accesses;
        write_reg(7'h03, 16'hFFFF);
        read_all(later);
        for (int i = 0; i < REGISTERS; i++) begin
            logic [15:0] expected;
            expected = register_list[i] == 7'h03 ? earlier[i] & ~16'h0400 : earlier[i];
            if (later[i] !== expected) begin
                $display("ERROR: register %02h after a write of FFFF to STATUS: %04h, expected %04h", register_list[i],
                         later[i], expected);
                errors++;
            end
        end
        if ({soft_reset, port0_enable, port1_enable, freq_init, kp, ki, lock_window, lock_thresh, slot_thresh}
            !== outputs_before || restart_pulses != restarts_before || table_accesses != accesses_before) begin
            $display("ERROR: outputs after a write to STATUS");
            errors++;
        end

        // A fall and a clearing write in the same cycle leave LOCK_LOST set. Every write takes effect at the same
        // edge after its frame's 32nd rising edge, which the SOFT_RESET output shows, and the frames start just
        // after a clock edge so that this edge does not move.
        fork
            aligned_write(7'h02, 16'h0008);
            begin
                repeat (32) @(posedge sclk);
                effect_edge = 0;
                while (soft_reset !== 4'h8 && effect_edge < 20) begin
                    @(posedge clk);
                    effect_edge++;
                    #1;
                end
            end
        join
        write_reg(7'h02, 16'h0000);
        $display("writes take effect at core edge %0d after the 32nd rising edge", effect_edge);
        if (effect_edge < 3 || effect_edge > 8) begin
            $display("ERROR: SOFT_RESET write took effect at edge %0d, not 3 to 8", effect_edge);
            errors++;
        end
        for (int fall_edge = effect_edge - 2; fall_edge <= effect_edge + 1; fall_edge++) begin
            write_reg(7'h03, 16'h0000);
            expect_reg(7'h03, 16'h02A7, "LOCK_LOST cleared before a fall meets a write");
            fork
                aligned_write(7'h03, 16'h0000);
                begin
                    repeat (32) @(posedge sclk);
                    repeat (fall_edge - 1) @(posedge clk);
                    #1 lock_sym = 1'b0;
                end
            join
            expect_reg(7'h03, fall_edge >= effect_edge ? 16'h06A5 : 16'h02A5,
                       $sformatf("fall taken at edge %0d, write at edge %0d", fall_edge, effect_edge));
            set_lock(1'b1);
        end

        // rst_n in mid-frame, then a read as the first frame
        set_lock(1'b0);
        expect_reg(7'h03, 16'h06A5, "LOCK_LOST before rst_n");
        fork
            frame({1'b1, 7'h00, 8'h00, 16'h0000}, 32, answer);
            begin
                #900;
                rst_n = 1'b0;
                #400;
                rst_n = 1'b1;
            end
        join
        expect_reg(7'h00, 16'h5043, "first frame after a reset in mid-frame");
        expect_reg(7'h04, 16'h0000, "FREQ_LO after reset");
        expect_reg(7'h03, 16'h02A5, "STATUS after reset");

        if (errors == 0) begin
            $display("PASS spi_regs_tb");
        end else begin
            $display("FAIL spi_regs_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
