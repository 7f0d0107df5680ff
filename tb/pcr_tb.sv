`timescale 1ns/1ps

module pcr_tb;

    // REGISTERS
    localparam logic [6:0] ID = 7'h00;
    localparam logic [6:0] CONTROL = 7'h01;
    localparam logic [6:0] SOFT_RESET = 7'h02;
    localparam logic [6:0] STATUS = 7'h03;
    localparam logic [6:0] LOCK_WINDOW = 7'h07;
    localparam logic [6:0] LOCK_HYP = 7'h0A;
    localparam logic [6:0] MERGED_LO = 7'h10;
    localparam logic [6:0] MERGED_HI = 7'h11;
    localparam logic [6:0] DROP0 = 7'h12;
    localparam logic [6:0] DROP1 = 7'h13;
    localparam logic [6:0] EPOCH_ERR0 = 7'h14;
    localparam logic [6:0] EPOCH_ERR1 = 7'h15;
    localparam logic [6:0] LATE = 7'h16;
    localparam logic [6:0] REC_DROP = 7'h17;
    localparam logic [6:0] RECORDS_LO = 7'h18;
    localparam logic [6:0] RECORDS_HI = 7'h19;
    localparam logic [6:0] TABLE_ADDR = 7'h20;
    localparam logic [6:0] TABLE_DATA = 7'h21;
    localparam logic [6:0] BIST_STATUS = 7'h28;
    localparam logic [6:0] BIST_CYCLES = 7'h29;

    localparam logic [15:0] ID_VALUE = 16'h5043;

    // PINS
    logic       clk_core = 1'b0;
    logic       rst_n = 1'b0;
    logic       sm_refclk = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic       bist_mode = 1'b0;
    wire        ev0_clk;
    wire        ev0_valid;
    wire  [7:0] ev0_data;
    wire        ev1_clk;
    wire        ev1_valid;
    wire  [7:0] ev1_data;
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

    pcr_chip dut (
        .clk_core  (clk_core),
        .rst_n     (rst_n),
        .ev0_clk   (ev0_clk),
        .ev0_valid (ev0_valid),
        .ev0_data  (ev0_data),
        .ev1_clk   (ev1_clk),
        .ev1_valid (ev1_valid),
        .ev1_data  (ev1_data),
        .sm_refclk (sm_refclk),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .test_mode (test_mode),
        .scan_en   (scan_en),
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

    tdc_driver u_tdc0 (
        .rst_n    (rst_n),
        .ev_clk   (ev0_clk),
        .ev_valid (ev0_valid),
        .ev_data  (ev0_data)
    );

    tdc_driver u_tdc1 (
        .rst_n    (rst_n),
        .ev_clk   (ev1_clk),
        .ev_valid (ev1_valid),
        .ev_data  (ev1_data)
    );

    spi_master u_spi (
        .spi_sclk (spi_sclk),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso)
    );

    sm_monitor u_sm (
        .sm_clk   (sm_clk),
        .sm_valid (sm_valid),
        .sm_data  (sm_data)
    );

    // RUN STATE
    string   test_name = "workload";
    string   then_names;
    string   vector_dir = "tests/cases/vectors";
    bit      fault_planted = 0;
    real     core_period_ns = 10.0;
    real     sm_period_ns = 20.0;
    int      errors = 0;
    int      checks = 0;
    realtime reset_time = 0;
    realtime watchdog_at = 200us;

    // CHECKS
    // Printing stops after 40 errors, counting does not.
    function automatic void fail(input string message);
        if (errors < 40) $display("ERROR: %t %s", $realtime, message);
        if (errors == 40) $display("ERROR: further errors are counted only");
        errors++;
    endfunction

    function automatic void check(input string what, input longint got, input longint expected);
        checks++;
        if (got != expected) begin
            fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
        end
    endfunction

    function automatic void check_true(input string what, input bit condition);
        checks++;
        if (!condition) begin
            fail(what);
        end
    endfunction

    task automatic finish_run();
        errors += u_spi.errors + u_sm.errors;
        errors += u_tdc0.late_words + u_tdc1.late_words;
        if (u_tdc0.late_words + u_tdc1.late_words > 0) begin
            $display("ERROR: %0d words came after their edge", u_tdc0.late_words + u_tdc1.late_words);
        end
        $display("%0d checks, %0d errors, %0d SPI frames, %0d records", checks, errors, u_spi.frames,
                 u_sm.records.size());
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // WATCHDOG
    initial begin
        forever begin
            #10us;
            if ($realtime > watchdog_at) begin
                $display("ERROR: watchdog at %t in run %s", $realtime, test_name);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // CLOCKS
    initial begin
        forever begin
            #(core_period_ns / 2.0 * 1ns);
            clk_core = ~clk_core;
        end
    end

    initial begin
        #3.3ns;
        forever begin
            sm_refclk = 1'b1;
            #(sm_period_ns / 2.0 * 1ns);
            sm_refclk = 1'b0;
            #(sm_period_ns / 2.0 * 1ns);
        end
    end

    task automatic start_event_clocks(input int unsigned delay0_ps, input int unsigned delay1_ps);
        u_tdc0.clock_on = 0;
        u_tdc1.clock_on = 0;
        #50ns;
        u_tdc0.start_delay_ps = delay0_ps;
        u_tdc1.start_delay_ps = delay1_ps;
        u_tdc0.clock_on = 1;
        u_tdc1.clock_on = 1;
    endtask

    // STATUS PINS
    // Outside a BIST run the BIST pins must stay low, and no run may see an unknown output after reset.
    bit bist_pins_expected_low = 1;

    always @(bist_pass or bist_fail or rst_n or bist_pins_expected_low) begin
        if (rst_n && bist_pins_expected_low && (bist_pass !== 1'b0 || bist_fail !== 1'b0)) begin
            fail($sformatf("bist_pass %b bist_fail %b outside BIST", bist_pass, bist_fail));
            bist_pins_expected_low = 0;
        end
    end

    // Window in which the slot-metric port must stay quiet.
    realtime sm_quiet_from = 0;
    realtime sm_quiet_until = 0;
    bit      sm_quiet_clock = 0;              // sm_clk must be low as well

    always @(sm_valid or sm_data or sm_clk) begin
        if ($realtime >= sm_quiet_from && $realtime < sm_quiet_until) begin
            if (sm_valid !== 1'b0 || sm_data !== 8'h00 || (sm_quiet_clock && sm_clk !== 1'b0)) begin
                fail($sformatf("slot-metric port active while held: sm_clk %b sm_valid %b sm_data %h",
                               sm_clk, sm_valid, sm_data));
                sm_quiet_until = $realtime;
            end
        end
    end

    // RESET
    // rst_n rises between edges: release_ps after a rising edge of ev0_clk.
    task automatic reset_chip(input int unsigned release_ps, input bit frame_in_reset = 0);
        u_sm.enabled = 0;
        rst_n = 1'b0;
        #200ns;
        if (frame_in_reset) u_spi.write(TABLE_ADDR, 16'h0123);
        @(posedge ev0_clk);
        #(release_ps * 1ps);
        rst_n = 1'b1;
        reset_time = $realtime;
        u_sm.clear();
        u_sm.enabled = 1;
        #1ps;
        check("lock_slot after reset", lock_slot, 0);
        check("lock_sym after reset", lock_sym, 0);
        check("bist_pass after reset", bist_pass, 0);
        check("bist_fail after reset", bist_fail, 0);
    endtask

    // The first frame after every reset is a read, so a lost leading bit shows in the ID.
    task automatic first_read_id(input string after);
        logic [15:0] value;
        u_spi.read(ID, value);
        check($sformatf("ID read first after %s", after), value, ID_VALUE);
    endtask

    // LOCK LOSS
    // STATUS[10] must show whether the lock_sym pin has fallen since rst_n or the last write to STATUS. A fall of
    // lock_sym while rst_n is low is the reset's own and is not counted.
    int lock_falls = 0;
    int lock_lost_expected = 0;               // 1 set, 0 clear, -1 either, after a fall during a clearing write
    bit lock_reached = 0;                     // lock_sym has risen since rst_n

    always @(negedge lock_sym) begin
        if (rst_n) begin
            lock_falls++;
            lock_lost_expected = 1;
        end
    end

    always @(posedge lock_sym) begin
        if (rst_n) lock_reached = 1;
    end

    always @(posedge rst_n) begin
        lock_lost_expected = 0;
        lock_reached = 0;
    end

    // The bit is judged unless lock_sym fell during the frame, which may put the fall after the sampled cycle.
    task automatic read_status(input string when, output logic [15:0] value);
        int falls_before;
        int expected;
        falls_before = lock_falls;
        expected = lock_lost_expected;
        u_spi.read(STATUS, value);
        if (lock_falls == falls_before && expected >= 0) begin
            check($sformatf("STATUS LOCK_LOST %s, %0d falls of lock_sym so far", when, lock_falls), value[10],
                  expected);
        end
    endtask

    // The write takes effect within 8 core cycles after its 32nd rising edge, and the task waits for that.
    task automatic write_status(input logic [15:0] data);
        int      falls_before;
        realtime effect;
        falls_before = lock_falls;
        u_spi.write(STATUS, data);
        effect = u_spi.edge32_time + 8 * core_period_ns * 1ns;
        if ($realtime < effect) #(effect - $realtime);
        lock_lost_expected = lock_falls == falls_before ? 0 : -1;
    endtask

    task automatic read32(input logic [6:0] low_address, output logic [31:0] value);
        logic [15:0] low;
        logic [15:0] high;
        u_spi.read(low_address, low);
        u_spi.read(low_address + 7'd1, high);
        value = {high, low};
    endtask

    task automatic wait_edge(input int port, input int unsigned edge_index);
        if (port == 0) begin
            while (u_tdc0.edge_count < edge_index) @(posedge ev0_clk);
        end else begin
            while (u_tdc1.edge_count < edge_index) @(posedge ev1_clk);
        end
    endtask

    // VECTOR FILES
    localparam int CONFIG_MAX = 8192;
    localparam int RECORD_MAX = 1 << 16;

    logic [23:0] config_words [CONFIG_MAX];
    int          config_total;
    logic [48:0] record_words [RECORD_MAX];
    int          record_total;
    logic [31:0] expect_words [32];

    logic [15:0] table_shadow [2048];
    bit          table_loaded [2048];

    // Table words written by the window runs so far, which the tables keep through rst_n. Any other part forgets
    // them, since it may write the tables or run BIST.
    logic [15:0] window_tables [2048];
    bit          window_tables_known [2048];

    function automatic string vector_path(input string name, input string kind);
        return $sformatf("%s/%s.%s.hex", vector_dir, name, kind);
    endfunction

    task automatic load_vectors(input string name);
        string path;

        for (int i = 0; i < 32; i++) expect_words[i] = '1;
        path = vector_path(name, "exp");
        $readmemh(path, expect_words);
        for (int i = 0; i <= 17; i++) begin
            if (expect_words[i] === '1) begin
                fail($sformatf("%s lacks word %0d", path, i));
            end
        end

        for (int i = 0; i < CONFIG_MAX; i++) config_words[i] = '1;
        path = vector_path(name, "cfg");
        $readmemh(path, config_words);
        config_total = 0;
        while (config_total < CONFIG_MAX && config_words[config_total] !== '1) config_total++;

        for (int i = 0; i < RECORD_MAX; i++) record_words[i] = '0;
        path = vector_path(name, "rec");
        $readmemh(path, record_words);
        record_total = 0;
        while (record_total < RECORD_MAX && record_words[record_total][48]) record_total++;

        for (int i = 0; i < u_tdc0.MAX_WORDS; i++) begin
            u_tdc0.words[i] = '1;
            u_tdc1.words[i] = '1;
        end
        u_tdc0.load(vector_path(name, "ev0"));
        u_tdc1.load(vector_path(name, "ev1"));
        check_true("ev0 list readable", u_tdc0.word_total >= 0);
        check_true("ev1 list readable", u_tdc1.word_total >= 0);
        check("ev0 words in list", u_tdc0.word_total, expect_words[14]);
        check("ev1 words in list", u_tdc1.word_total, expect_words[15]);

        for (int i = 0; i < 2048; i++) begin
            table_shadow[i] = '0;
            table_loaded[i] = 0;
        end
        begin
            logic [10:0] table_address = '0;
            for (int i = 0; i < config_total; i++) begin
                if (config_words[i][22:16] == TABLE_ADDR) begin
                    table_address = config_words[i][10:0];
                end else if (config_words[i][22:16] == TABLE_DATA) begin
                    table_shadow[table_address] = config_words[i][15:0];
                    table_loaded[table_address] = 1;
                    table_address[9:0] = table_address[9:0] + 10'd1;
                end
            end
        end
        $display("NOTE: %s: %0d config writes, %0d + %0d words, %0d records, flags %0h", name, config_total,
                 u_tdc0.word_total, u_tdc1.word_total, record_total, expect_words[8]);
    endtask

    // Table writes are left out after a repeated rst_n, because the tables keep their contents through it.
    task automatic apply_config(input bit skip_tables);
        for (int i = 0; i < config_total; i++) begin
            logic [6:0] address;
            address = config_words[i][22:16];
            if (!(skip_tables && (address == TABLE_ADDR || address == TABLE_DATA))) begin
                u_spi.write(address, config_words[i][15:0]);
            end
        end
    endtask

    // REGISTER MAP
    function automatic logic [15:0] register_mask(input logic [6:0] address);
        case (address)
            CONTROL: return 16'h0003;
            SOFT_RESET: return 16'h000F;
            7'h05: return 16'h07FF;
            7'h06: return 16'h01FF;
            LOCK_WINDOW: return 16'h000F;
            default: return 16'hFFFF;
        endcase
    endfunction

    // Reset values of the register file, read while BIST runs, so that nothing but rst_n has acted.
    task automatic check_reset_values();
        logic [6:0]  addresses [22] = '{ID, CONTROL, SOFT_RESET, 7'h04, 7'h05, 7'h06, LOCK_WINDOW, 7'h08, 7'h09,
                                        LOCK_HYP, MERGED_LO, MERGED_HI, DROP0, DROP1, EPOCH_ERR0, EPOCH_ERR1,
                                        LATE, REC_DROP, RECORDS_LO, RECORDS_HI, TABLE_ADDR, 7'h7F};
        logic [15:0] values [22] = '{ID_VALUE, 16'h0003, 16'h0000, 16'h0000, 16'h0400, 16'h0103, 16'h000A,
                                     16'h0040, 16'h0200, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                                     16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                                     16'h0000};
        logic [15:0] register;
        for (int i = 0; i < 22; i++) begin
            u_spi.read(addresses[i], register);
            check($sformatf("register %02h after rst_n", addresses[i]), register, values[i]);
        end

        // Read-only and unlisted addresses ignore writes.
        u_spi.write(ID, 16'h0000);
        u_spi.write(7'h7F, 16'hFFFF);
        u_spi.read(ID, register);
        check("ID after a write", register, ID_VALUE);
        u_spi.read(7'h7F, register);
        check("unlisted address 7F after a write", register, 0);
    endtask

    // Every register that the configuration wrote reads back, unused bits as 0.
    task automatic check_config_readback();
        logic [15:0] written [128];
        bit          was_written [128];
        logic [15:0] register;
        for (int i = 0; i < 128; i++) was_written[i] = 0;
        for (int i = 0; i < config_total; i++) begin
            written[config_words[i][22:16]] = config_words[i][15:0];
            was_written[config_words[i][22:16]] = 1;
        end
        for (int address = 1; address < 10; address++) begin
            if (was_written[address] && address != SOFT_RESET) begin
                u_spi.read(7'(address), register);
                check($sformatf("register %02h read back", address), register,
                      written[address] & register_mask(7'(address)));
            end
        end
    endtask

    // A frame cut after 31 edges does nothing, and edges after the 32nd are ignored. TABLE_ADDR is
    // used because no lookup depends on it.
    task automatic check_frame_lengths();
        logic [15:0] register;
        logic [15:0] previous;
        u_spi.read(TABLE_ADDR, previous);
        u_spi.frame_bits(1'b0, TABLE_ADDR, 16'h0155, 31, register);
        u_spi.read(TABLE_ADDR, register);
        check("TABLE_ADDR after a frame of 31 edges", register, previous);
        u_spi.frame_bits(1'b0, TABLE_ADDR, 16'h02AA, 40, register);
        u_spi.read(TABLE_ADDR, register);
        check("TABLE_ADDR after a frame of 40 edges", register, 16'h02AA);
    endtask

    // COUNTERS
    typedef struct {
        logic [31:0] merged;
        logic [15:0] drop0;
        logic [15:0] drop1;
        logic [15:0] epoch0;
        logic [15:0] epoch1;
        logic [15:0] late;
        logic [15:0] rec_drop;
        logic [31:0] records;
        logic [15:0] status;
        logic [15:0] lock_hyp;
        int          received_before;          // records received when RECORDS_LO was read
        int          received_after;
    } counters_t;

    task automatic read_counters(output counters_t value);
        read32(MERGED_LO, value.merged);
        u_spi.read(DROP0, value.drop0);
        u_spi.read(DROP1, value.drop1);
        u_spi.read(EPOCH_ERR0, value.epoch0);
        u_spi.read(EPOCH_ERR1, value.epoch1);
        u_spi.read(LATE, value.late);
        u_spi.read(REC_DROP, value.rec_drop);
        read_status("at a counter read", value.status);
        u_spi.read(LOCK_HYP, value.lock_hyp);
        value.received_before = u_sm.records.size();
        read32(RECORDS_LO, value.records);
        value.received_after = u_sm.records.size();
        $display("NOTE: %t merged %0d drop %0d/%0d epoch %0d/%0d late %0d rec_drop %0d records %0d received %0d status %h hyp %h",
                 $realtime, value.merged, value.drop0, value.drop1, value.epoch0, value.epoch1, value.late,
                 value.rec_drop, value.records, value.received_after, value.status, value.lock_hyp);
    endtask

    // RECORDS of the periodic pattern
    // The pattern puts one event in each even data slot of every symbol, so a locked receiver sends
    // records with a count of 1 in every even slot, or in every odd slot when the hypothesis sits a
    // slot later.
    localparam logic [47:0] PATTERN_EVEN = 48'o0101010101010101;
    localparam logic [47:0] PATTERN_ODD = 48'o1010101010101010;

    function automatic int record_kind(input logic [47:0] record);
        if (record == '0) return 0;
        if (record == PATTERN_EVEN || record == PATTERN_ODD) return 1;
        if ((record & ~PATTERN_EVEN) == '0 || (record & ~PATTERN_ODD) == '0) return 2;
        return 3;
    endfunction

    int pattern_checked = 0;

    task automatic check_pattern_records();
        for (int i = pattern_checked; i < u_sm.records.size(); i++) begin
            if (record_kind(u_sm.records[i]) == 3) begin
                fail($sformatf("record %0d is %h, outside the pattern", i, u_sm.records[i]));
            end
        end
        pattern_checked = u_sm.records.size();
    endtask

    // Wait for a run of full records that all arrive after the given time.
    task automatic wait_full_records(input string what, input realtime since, input int needed,
                                     input realtime limit);
        int run_length = 0;
        int index = 0;
        realtime deadline = $realtime + limit;
        while (index < u_sm.records.size() && u_sm.record_times[index] < since) index++;
        while (run_length < needed && $realtime < deadline) begin
            #200ns;
            while (index < u_sm.records.size() && run_length < needed) begin
                run_length = (record_kind(u_sm.records[index]) == 1) ? run_length + 1 : 0;
                index++;
            end
        end
        check_true($sformatf("%0d full pattern records after %s", needed, what), run_length >= needed);
        check_pattern_records();
    endtask

    // PATTERN TRAFFIC
    task automatic start_pattern(input int unsigned from0, input int unsigned from1);
        u_tdc0.pattern_offset = 368;
        u_tdc1.pattern_offset = 240;
        u_tdc0.pattern_from = from0;
        u_tdc1.pattern_from = from1;
        u_tdc0.pattern_on = 1;
        u_tdc1.pattern_on = 1;
    endtask

    task automatic resume_pattern();
        start_pattern(u_tdc0.edge_count + 2, u_tdc1.edge_count + 2);
    endtask

    task automatic stop_pattern();
        u_tdc0.pattern_on = 0;
        u_tdc1.pattern_on = 0;
    endtask

    // Corrected time of a port's pattern word at edge k, in the time base that both ports share.
    function automatic longint pattern_time(input int port, input longint k);
        return 320 * k - 64 * (k % 4) - (port == 0 ? u_tdc0.pattern_offset : u_tdc1.pattern_offset);
    endfunction

    // Each port's pattern uses a pixel whose table words the configuration loaded, and the TDC
    // driver takes their corrections out of its tags. A port without such a pixel gets pixel 0
    // loaded with zeros.
    task automatic pattern_tables();
        for (int port = 0; port < 2; port++) begin
            int pixel = -1;
            for (int candidate = 0; candidate < 16 && pixel < 0; candidate++) begin
                bit complete = 1;
                for (int i = 0; i < 64; i++) complete &= table_loaded[port * 1024 + candidate * 64 + i];
                if (complete) pixel = candidate;
            end
            if (pixel < 0) begin
                pixel = 0;
                u_spi.write(TABLE_ADDR, 16'(port << 10));
                for (int i = 0; i < 64; i++) begin
                    u_spi.write(TABLE_DATA, 16'h0000);
                    table_shadow[port * 1024 + i] = '0;
                    table_loaded[port * 1024 + i] = 1;
                end
            end
            for (int i = 0; i < 64; i++) begin
                int correction;
                correction = $signed(table_shadow[port * 1024 + pixel * 64 + i]);
                if (correction > 15) correction = 15;
                if (correction < -16) correction = -16;
                if (port == 0) u_tdc0.pattern_correction[i] = correction;
                else u_tdc1.pattern_correction[i] = correction;
            end
            if (port == 0) u_tdc0.pattern_pixel = 4'(pixel);
            else u_tdc1.pattern_pixel = 4'(pixel);
        end
    endtask

    // Lock windows of 256 events keep the time to lock short.
    task automatic setup_pattern();
        u_spi.write(LOCK_WINDOW, 16'd8);
    endtask

    // Both ports paused and the pipeline drained, so MERGED must equal every word accepted since the
    // last quiet point.
    longint merged_base = 0;
    longint sent_base = 0;

    task automatic quiet_point(input string what, input longint not_merged, output counters_t value);
        stop_pattern();
        #2us;
        read_counters(value);
        check($sformatf("MERGED at %s", what), value.merged, merged_base + words_sent() - sent_base - not_merged);
        check_pattern_records();
        merged_base = value.merged;
        sent_base = words_sent();
    endtask

    function automatic longint words_sent();
        return longint'(u_tdc0.sent) + longint'(u_tdc1.sent);
    endfunction

    // Frame start to its 32nd rising edge.
    localparam realtime EDGE32_OFFSET = 50ns + 31 * 100ns;

    task automatic spi_gap();
        #150ns;
    endtask

    // Soft reset write with both ports paused around the moment it can take effect, so no
    // event is in flight when the reset meets the pipeline.
    task automatic soft_reset_write(input logic [3:0] bits, input bit pause0, input bit pause1,
                                    output realtime effect_time);
        spi_gap();
        fork
            u_spi.write(SOFT_RESET, {12'h000, bits});
            begin
                #(EDGE32_OFFSET - 400ns);
                if (pause0) begin
                    u_tdc0.pattern_on = 0;
                    u_tdc0.list_on = 0;
                end
                if (pause1) begin
                    u_tdc1.pattern_on = 0;
                    u_tdc1.list_on = 0;
                end
            end
        join
        effect_time = u_spi.edge32_time + 8 * core_period_ns * 1ns;
        if ($realtime < effect_time + 20ns) #(effect_time + 20ns - $realtime);
    endtask

    // RESETS RUN
    // The run's vectors come first and their listed records are checked. The resets then follow
    // with the periodic pattern, starting with the core so that the loop and lock restart on it.
    task automatic run_resets();
        counters_t   value;
        realtime     effect;
        realtime     release_time;
        longint      sent_before;
        longint      ignored;
        int unsigned first_edge;
        logic [15:0] register;
        int          edges_before;
        logic [15:0] late_before;
        realtime     held_from;

        load_vectors("resets");
        vector_pass("resets", 0, 0);
        watchdog_at = $realtime + 1ms;
        pattern_tables();

        // CORE SOFT RESET
        // Words during the reset are dropped and counted at both ports and MERGED restarts, so
        // MERGED and the new drops together account for every word sent after the pause.
        begin
            longint drops_before;
            u_spi.read(DROP0, register);
            drops_before = register;
            u_spi.read(DROP1, register);
            drops_before += register;
            u_sm.cut_allowed = 1;
            soft_reset_write(4'b0100, 1, 1, effect);
            sent_before = words_sent();
            resume_pattern();
            #2us;
            spi_gap();
            u_spi.write(SOFT_RESET, 16'h0000);
            release_time = u_spi.edge32_time;
            pattern_checked = u_sm.records.size();
            first_read_id("core soft reset");
            wait_full_records("core soft reset", release_time, 8, 60us);
            u_sm.cut_allowed = 0;
            stop_pattern();
            #2us;
            read_counters(value);
            check("MERGED and new drops after the core soft reset",
                  longint'(value.merged) + longint'(value.drop0) + longint'(value.drop1) - drops_before,
                  words_sent() - sent_before);
            check_true("words dropped and counted while the core was held",
                       longint'(value.drop0) + longint'(value.drop1) > drops_before);
            check("LATE after the core soft reset", value.late, 0);
            check("LOCK_LOST after the core soft reset and the relock", value.status[10], 1);
            check("STATUS lock_sym after the relock", value.status[1], 1);
            check_pattern_records();
            merged_base = value.merged;
            sent_base = words_sent();

            // The drops of the core reset are cleared by writes to the drop counters.
            u_spi.write(DROP0, 16'h0001);
            u_spi.write(DROP1, 16'h8000);
            u_spi.read(DROP0, value.drop0);
            check("DROP0 after a write", value.drop0, 0);
            u_spi.read(DROP1, value.drop1);
            check("DROP1 after a write", value.drop1, 0);
        end

        // EVENT PORT SOFT RESETS
        // Words during the reset are ignored. The port is paused from the clearing frame until the
        // fourth edge after the latest moment the write can take effect, then sends at once.
        late_before = value.late;
        for (int port = 0; port < 2; port++) begin
            logic [15:0] drop_other;
            drop_other = port == 0 ? value.drop1 : value.drop0;
            resume_pattern();
            #3us;
            u_sm.cut_allowed = 1;
            soft_reset_write(4'b0001 << port, port == 0, port == 1, effect);
            sent_before = port == 0 ? u_tdc0.sent : u_tdc1.sent;
            if (port == 0) u_tdc0.pattern_on = 1; else u_tdc1.pattern_on = 1;
            u_spi.read(SOFT_RESET, register);
            check($sformatf("SOFT_RESET during the port %0d soft reset", port), register, 16'(1 << port));
            if (port == 0) u_tdc0.pattern_on = 0; else u_tdc1.pattern_on = 0;
            ignored = (port == 0 ? u_tdc0.sent : u_tdc1.sent) - sent_before;
            spi_gap();
            u_spi.write(SOFT_RESET, 16'h0000);
            effect = u_spi.edge32_time + 8 * core_period_ns * 1ns;
            if ($realtime < effect) #(effect - $realtime);
            release_time = $realtime;
            if (port == 0) begin
                first_edge = u_tdc0.edge_count + 4;
                u_tdc0.pattern_from = first_edge;
                u_tdc0.pattern_on = 1;
            end else begin
                first_edge = u_tdc1.edge_count + 4;
                u_tdc1.pattern_from = first_edge;
                u_tdc1.pattern_on = 1;
            end
            first_read_id($sformatf("event port %0d soft reset", port));
            u_spi.read(port == 0 ? DROP0 : DROP1, register);
            check($sformatf("DROP%0d read right after its soft reset", port), register, 0);
            wait_full_records($sformatf("event port %0d soft reset", port), release_time, 8, 40us);
            u_sm.cut_allowed = 0;
            $display("NOTE: port %0d soft reset: %0d words ignored, first word at edge %0d", port, ignored,
                     first_edge);
            quiet_point($sformatf("event port %0d soft reset", port), ignored, value);
            check($sformatf("DROP%0d after its soft reset", port), port == 0 ? value.drop0 : value.drop1, 0);
            check($sformatf("drops at the other port after the port %0d soft reset", port),
                  port == 0 ? value.drop1 : value.drop0, drop_other);
            check($sformatf("EPOCH_ERR%0d after its soft reset", port), port == 0 ? value.epoch0 : value.epoch1, 0);

            // The port is dead while held, so the other port's events move the drain on, and an event
            // of the first edges after the release may be late.
            check_true($sformatf("LATE %0d after the port %0d soft reset, at most 8", value.late - late_before, port),
                       value.late - late_before <= 8);
            late_before = value.late;
        end

        // CORE SOFT RESET WITH PORT 1 HELD
        // Port 1 stays in its soft reset across a core soft reset, so when it comes back the merge has
        // taken no entry of it since its own reset, while port 0 alone has restarted the loop and the
        // lock. The merge must send no token until port 1's first entry is at its head. The release is
        // timed so that port 1's last entry before the hold lies 15.4 us back, modulo the 20.48 us of
        // 256 symbols at 4 ns: a token bounded by that stale entry would put the slot position about
        // 64 symbols ahead of the drain for a few cycles, which drains some symbols early and makes
        // their events late.
        begin
            realtime held_port1;
            realtime release_at;
            int      falls_before;
            u_sm.cut_allowed = 1;
            resume_pattern();
            #3us;
            soft_reset_write(4'b0110, 1, 1, effect);
            held_port1 = effect;
            merged_base = 0;
            sent_base = words_sent();
            spi_gap();
            u_spi.write(SOFT_RESET, 16'h0002);
            effect = u_spi.edge32_time + 8 * core_period_ns * 1ns;
            if ($realtime < effect) #(effect - $realtime);
            first_read_id("core soft reset with port 1 held");
            u_tdc0.pattern_from = u_tdc0.edge_count + 2;
            u_tdc0.pattern_on = 1;
            while (!lock_sym && $realtime < effect + 40us) #200ns;
            check("lock_sym on port 0 alone", lock_sym, 1);
            read_status("with port 1 held", register);
            check("STATUS port 1 alive while held", register[3], 0);
            #2us;

            // A token bounded by the stale entry also ends the lock, since its time steps back too far.
            falls_before = lock_falls;
            release_at = held_port1 + 15.36us;
            while (release_at < $realtime + EDGE32_OFFSET + 200ns) release_at += 20.48us;
            #(release_at - EDGE32_OFFSET - $realtime);
            u_spi.write(SOFT_RESET, 16'h0000);
            effect = u_spi.edge32_time + 8 * core_period_ns * 1ns;
            if ($realtime < effect) #(effect - $realtime);
            release_time = $realtime;
            u_tdc1.pattern_from = u_tdc1.edge_count + 4;
            u_tdc1.pattern_on = 1;
            first_read_id("port 1 release after the core soft reset");

            // Port 1's markers reach the merge ahead of its first word, so no event may be late.
            u_spi.read(LATE, register);
            check("LATE right after the port 1 release", register, 0);
            check("lock_sym falls across the port 1 release", lock_falls - falls_before, 0);

            // Port 0's four slots a symbol leave room for guards at other hypotheses than the pattern's,
            // so a loop restart lets both ports lock again at the pattern's own.
            u_spi.write(CONTROL, 16'h0007);
            release_time = u_spi.edge32_time;
            wait_full_records("port 1 release after the core soft reset", release_time, 8, 40us);
            u_sm.cut_allowed = 0;
            quiet_point("port 1 release after the core soft reset", 0, value);
            check("STATUS ports alive after the port 1 release", value.status[3:2], 2'b11);
            check("DROP0 after the core soft reset with port 1 held", value.drop0, 0);
            check_true($sformatf("LATE %0d after the port 1 release, at most 8", value.late), value.late <= 8);
        end

        // SLOT-METRIC SOFT RESET
        begin
            logic [15:0] rec_drop_before;
            rec_drop_before = value.rec_drop;
            resume_pattern();
            #3us;
            u_sm.cut_allowed = 1;
            soft_reset_write(4'b1000, 0, 0, effect);
            held_from = u_spi.edge32_time;
            sm_quiet_from = effect + 4 * sm_period_ns * 1ns;
            sm_quiet_until = $realtime + 2us + 150ns + EDGE32_OFFSET;
            sm_quiet_clock = 0;
            edges_before = u_sm.rising_edges;
            #2us;
            spi_gap();
            u_spi.write(SOFT_RESET, 16'h0000);
            release_time = u_spi.edge32_time;
            check_true("sm_clk runs during the slot-metric soft reset",
                       u_sm.rising_edges - edges_before >= int'(5000.0 / sm_period_ns));
            first_read_id("slot-metric soft reset");
            wait_full_records("slot-metric soft reset", release_time, 8, 40us);
            u_sm.cut_allowed = 0;
            quiet_point("slot-metric soft reset", 0, value);
            // One record leaves per 80 ns symbol, and the FIFO is held from the set frame's effect to
            // the clearing frame's effect and a few slot-metric cycles more.
            begin
                int most;
                most = int'((release_time - held_from) / 80ns) + 4;
                check_true($sformatf("REC_DROP %0d after the slot-metric soft reset, 1 to %0d",
                                     value.rec_drop - rec_drop_before, most),
                           value.rec_drop > rec_drop_before && int'(value.rec_drop - rec_drop_before) <= most);
            end
        end

        // METRIC FIFO FULL
        // sm_refclk at 60 ns sends a record every 180 ns against one made every 80 ns, so the
        // metric FIFO fills after about 37 us and records wait for a few symbols while events go on
        // being counted. Nothing may be lost, late or reordered. The backlog is RECORDS less the
        // records received, both counted from the last quiet point.
        begin
            logic [31:0] written;
            int          received;
            longint      records_base;
            longint      received_base;
            logic [15:0] late_before_full;
            late_before_full = value.late;
            records_base = value.records;
            received_base = value.received_before;
            resume_pattern();
            sm_period_ns = 60.0;
            #40us;
            received = u_sm.records.size();
            read32(RECORDS_LO, written);
            sm_period_ns = 20.0;
            check_true($sformatf("%0d records waiting with sm_refclk at 60 ns, at least 240",
                                 (longint'(written) - records_base) - (received - received_base)),
                       (longint'(written) - records_base) - (received - received_base) >= 240);
            #70us;
            quiet_point("metric FIFO full", 0, value);
            check("LATE after the metric FIFO was full", value.late, late_before_full);
            check_true($sformatf("%0d records waiting after the FIFO drained",
                                 (longint'(value.records) - records_base) - (value.received_after - received_base)),
                       (longint'(value.records) - records_base) - (value.received_after - received_base) <= 8);
        end

        // MERGED HIGH HALF
        // MERGED has counted since the core soft reset with port 1 held, and bit 16 turns over after
        // about 495 us more of the pattern. MERGED_LO is read about 150 events before that and the next
        // frame comes after it, so MERGED_HI must still give the half latched by MERGED_LO, and the next
        // MERGED_LO read must latch the new one. The clears below then read MERGED_HI first.
        begin
            realtime     crossing;
            logic [15:0] low;
            logic [15:0] high;
            longint      remaining;
            watchdog_at = $realtime + 1ms;
            resume_pattern();
            remaining = 65536 - longint'(value.merged);
            crossing = $realtime + remaining * (u_tdc0.period_ps / 2) * 1ps + 300ns;
            #(crossing - 2.3us - $realtime);
            u_spi.read(MERGED_LO, low);
            check_true($sformatf("MERGED_LO %0d read within 400 events before bit 16 turns over", low),
                       low > 16'd65136);
            read_status("while MERGED turns over", register);
            check("STATUS lock while MERGED turns over", register[1:0], 2'b11);
            u_spi.read(MERGED_HI, high);
            check("MERGED_HI latched before bit 16 turned over", high, 0);
            u_spi.read(MERGED_LO, low);
            check_true($sformatf("MERGED_LO %0d after bit 16 turned over, below 2000", low), low < 16'd2000);
            u_spi.read(MERGED_HI, high);
            check("MERGED_HI latched after bit 16 turned over", high, 1);
            quiet_point("MERGED high half", 0, value);
            check_true($sformatf("MERGED %0d above 65535", value.merged), value.merged > 65535);
        end

        // STATUS WRITE
        // LOCK_LOST is still set from the core soft resets. A write of any value to STATUS clears it and changes
        // nothing else, which is compared at this quiet point. These frames stand after the metric FIFO fill: placed
        // after the core soft reset, they moved the fill's timing, and a re-binner write-back to the wrong entry
        // no longer showed in its records.
        begin
            counters_t   earlier;
            counters_t   later;
            logic [15:0] control;
            logic [15:0] window;
            int          falls;
            read_counters(earlier);
            check("LOCK_LOST held from the core soft resets", earlier.status[10], 1);
            u_spi.read(CONTROL, control);
            u_spi.read(LOCK_WINDOW, window);
            falls = lock_falls;
            write_status(16'hFFFF);
            read_counters(later);
            check("LOCK_LOST after a write to STATUS", later.status[10], 0);
            check("STATUS[9:0] after a write to STATUS", later.status[9:0], earlier.status[9:0]);
            check("lock_sym falls during the write to STATUS", lock_falls - falls, 0);
            check("MERGED after a write to STATUS", later.merged, earlier.merged);
            check("drops after a write to STATUS", {later.drop0, later.drop1}, {earlier.drop0, earlier.drop1});
            check("epoch errors after a write to STATUS", {later.epoch0, later.epoch1}, {earlier.epoch0, earlier.epoch1});
            check("LATE and REC_DROP after a write to STATUS", {later.late, later.rec_drop},
                  {earlier.late, earlier.rec_drop});
            check("LOCK_HYP after a write to STATUS", later.lock_hyp, earlier.lock_hyp);
            u_spi.read(CONTROL, register);
            check("CONTROL after a write to STATUS", register, control);
            u_spi.read(LOCK_WINDOW, register);
            check("LOCK_WINDOW after a write to STATUS", register, window);
            u_spi.read(SOFT_RESET, register);
            check("SOFT_RESET after a write to STATUS", register, 0);
        end

        // COUNTER CLEARS
        // A write clears a counter, and a write to the low half clears both halves. RECORDS goes on
        // counting the records that leave during the read.
        begin
            logic [15:0] high;
            u_spi.write(MERGED_LO, 16'hA5A5);
            u_spi.read(MERGED_HI, high);
            u_spi.read(MERGED_LO, register);
            check("MERGED after a write to MERGED_LO, high half read first", {high, register}, 0);
            u_spi.write(RECORDS_LO, 16'h5A5A);
            u_spi.read(RECORDS_LO, register);
            u_spi.read(RECORDS_HI, high);
            check("RECORDS_HI after a write to RECORDS_LO", high, 0);
            check_true($sformatf("RECORDS_LO %0d after a write to it, below 64", register), register < 16'd64);
            u_spi.write(REC_DROP, 16'hFFFF);
            u_spi.read(REC_DROP, register);
            check("REC_DROP after a write", register, 0);
            u_spi.write(LATE, 16'h0001);
            u_spi.read(LATE, register);
            check("LATE after a write", register, 0);
            merged_base = 0;
            sent_base = words_sent();
        end

        // LOOP RESTART
        // A restart ends the lock, so lock_sym falls, and the pattern must lock again. LOCK_LOST is cleared while
        // locked, set by the restart and held across the relock, so a poll after the relock still shows the loss.
        begin
            realtime restart_time;
            resume_pattern();
            #3us;
            check("lock_sym before the loop restart", lock_sym, 1);
            write_status(16'h0000);
            read_status("cleared while locked", register);
            check("LOCK_LOST cleared while locked", register[10], 0);
            check("STATUS lock_sym before the loop restart", register[1], 1);
            u_spi.write(CONTROL, 16'h0007);
            restart_time = u_spi.edge32_time;
            check("lock_sym after the loop restart", lock_sym, 0);
            u_spi.read(CONTROL, register);
            check("CONTROL after a loop restart", register, 16'h0003);
            read_status("after the loop restart", register);
            check("LOCK_LOST after the loop restart", register[10], 1);
            wait_full_records("loop restart", restart_time, 8, 40us);
            quiet_point("loop restart", 0, value);
            check_true($sformatf("LATE %0d after the loop restart, at most 8", value.late), value.late <= 8);
            check("LOCK_LOST held across the relock after the loop restart", value.status[10], 1);
            check("STATUS lock_sym after the relock", value.status[1], 1);
        end

        // LONG PAUSE
        // Both ports pause so that the next event comes 260,193 TU after the last one, and that event is sent
        // 31 TU early, 1 TU into its slot. Its place is the product of that difference and F, so a product short by
        // 1/32 slot puts it in the slot before, which the pattern leaves empty. The pause is one of four lengths,
        // whichever a pattern edge of either port meets exactly.
        begin
            longint      last_time;
            longint      pauses [4] = '{260224, 261248, 522368, 523392};
            int          first_port = -1;
            longint      first_edge = 0;
            logic [15:0] late_before;
            watchdog_at = $realtime + 1ms;
            late_before = value.late;
            resume_pattern();
            #3us;
            check("lock_sym before the long pause", lock_sym, 1);
            stop_pattern();
            #100ns;
            last_time = pattern_time(0, u_tdc0.last_edge);
            if (pattern_time(1, u_tdc1.last_edge) > last_time) last_time = pattern_time(1, u_tdc1.last_edge);
            for (int i = 0; i < 4 && first_port < 0; i++) begin
                for (int port = 0; port < 2 && first_port < 0; port++) begin
                    for (longint k = u_tdc0.edge_count + 4; k < u_tdc0.edge_count + 40000 && first_port < 0; k++) begin
                        if (pattern_time(port, k) == last_time + pauses[i]) begin
                            first_port = port;
                            first_edge = k;
                        end
                    end
                end
            end
            check_true("a pattern edge ends the long pause", first_port >= 0);
            if (first_port == 0) begin
                u_tdc0.skew_tu = 31;
                u_tdc0.skew_words = 1;
                start_pattern(32'(first_edge), 32'(first_edge));
            end else begin
                u_tdc1.skew_tu = 31;
                u_tdc1.skew_words = 1;
                start_pattern(32'(first_edge + 1), 32'(first_edge));
            end
            $display("NOTE: long pause of %0d TU, ended by port %0d at edge %0d", pattern_time(first_port, first_edge) - last_time,
                     first_port, first_edge);
            wait_edge(first_port, 32'(first_edge + 100));
            quiet_point("long pause", 0, value);
            check("LATE after the long pause", value.late, late_before);
            check("lock_sym after the long pause", lock_sym, 1);
        end

        // SLOW CORE CLOCK
        // With clk_core at 45 ns the merge takes fewer words than both ports send, so both port FIFOs fill and stay
        // full. Every word must be merged or dropped and counted, no event may be late, and every record must stay
        // a pattern record or a part of one.
        begin
            logic [15:0] drop0_before;
            logic [15:0] drop1_before;
            logic [15:0] late_before;
            real         period;
            drop0_before = value.drop0;
            drop1_before = value.drop1;
            late_before = value.late;
            resume_pattern();
            #2us;
            period = core_period_ns;
            core_period_ns = 45.0;
            #20us;
            core_period_ns = period;
            #2us;
            stop_pattern();
            #2us;
            read_counters(value);
            check_true($sformatf("words dropped with clk_core at 45 ns (%0d)", value.drop0 + value.drop1 - drop0_before - drop1_before),
                       value.drop0 > drop0_before && value.drop1 > drop1_before);
            check("MERGED and new drops after clk_core at 45 ns",
                  longint'(value.merged) + longint'(value.drop0 - drop0_before) + longint'(value.drop1 - drop1_before),
                  merged_base + words_sent() - sent_base);
            check("LATE after clk_core at 45 ns", value.late, late_before);
            check_pattern_records();
            merged_base = value.merged;
            sent_base = words_sent();
        end

        // BIST_MODE OUTSIDE RESET
        resume_pattern();
        #3us;
        begin
            int first_record;
            bist_mode = 1'b1;
            edges_before = u_sm.rising_edges;
            first_record = u_sm.records.size();
            read_status("with bist_mode raised", register);
            check("STATUS BIST bits with bist_mode raised", register[9:6], 0);
            check("LOCK_LOST held from the loop restart to rst_n", register[10], 1);
            u_spi.read(BIST_STATUS, register);
            check("BIST_STATUS with bist_mode raised", register, 0);
            check_true("sm_clk runs with bist_mode raised",
                       u_sm.rising_edges - edges_before >= int'(6000.0 / sm_period_ns));
            for (int i = first_record; i < u_sm.records.size(); i++) begin
                check($sformatf("record %0d with bist_mode raised", i), record_kind(u_sm.records[i]), 1);
            end
            check_true("records flow with bist_mode raised", u_sm.records.size() - first_record >= 60);
            bist_mode = 1'b0;
        end

        // RST_N IN MID-TRAFFIC
        // The pattern restarts at edge 3, the first word that the ports must accept after rst_n.
        #1.37us;
        u_sm.enabled = 0;
        rst_n = 1'b0;
        stop_pattern();
        #500ns;
        start_pattern(3, 3);
        u_tdc0.clear_counts();
        u_tdc1.clear_counts();
        @(posedge ev0_clk);
        #(11300ps);
        rst_n = 1'b1;
        reset_time = $realtime;
        pattern_checked = 0;
        u_sm.clear();
        u_sm.enabled = 1;
        first_read_id("rst_n in mid-traffic");
        setup_pattern();
        wait_full_records("rst_n", reset_time, 8, 60us);
        merged_base = 0;
        sent_base = 0;
        quiet_point("rst_n", 0, value);
        check("first word after rst_n on port 0 at edge", u_tdc0.first_edge, 3);
        check("first word after rst_n on port 1 at edge", u_tdc1.first_edge, 3);
        check("DROP0 after rst_n", value.drop0, 0);
        check("DROP1 after rst_n", value.drop1, 0);
        check("EPOCH_ERR0 after rst_n", value.epoch0, 0);
        check("EPOCH_ERR1 after rst_n", value.epoch1, 0);
        check("LATE after rst_n", value.late, 0);
        check("STATUS lock, alive and aligned after rst_n", value.status[5:0], 6'h3F);
        check("STATUS BIST bits after rst_n", value.status[9:6], 0);
        check("LOCK_LOST cleared by rst_n, with the lock taken again", value.status[10], 0);
        check("lock_sym pin", lock_sym, 1);
        check("lock_slot pin", lock_slot, 1);

        // EPOCH ERRORS
        // The epoch offset took in the latency of each port's first word (560 and 432 TU), so two
        // words 1920 TU later still than the pattern lie 1728 to 1920 TU from the aligned port time.
        // They are counted, stamped and merged. Being 30 slots behind, each is late unless it falls in
        // a guard slot, which one of two consecutive pattern words of a port can.
        resume_pattern();
        u_tdc0.skew_tu = 1920;
        u_tdc1.skew_tu = 1920;
        #1us;
        u_tdc0.skew_words = 2;
        u_tdc1.skew_words = 2;
        #1us;
        quiet_point("epoch errors", 0, value);
        check("EPOCH_ERR0 after two words outside the window", value.epoch0, 2);
        check("EPOCH_ERR1 after two words outside the window", value.epoch1, 2);
        check_true($sformatf("LATE %0d after four words 30 slots behind, 2 to 4", value.late),
                   value.late >= 2 && value.late <= 4);
        u_spi.write(EPOCH_ERR0, 16'h0002);
        u_spi.write(EPOCH_ERR1, 16'h0002);
        u_spi.read(EPOCH_ERR0, register);
        check("EPOCH_ERR0 after a write", register, 0);
        u_spi.read(EPOCH_ERR1, register);
        check("EPOCH_ERR1 after a write", register, 0);
        u_spi.write(LATE, 16'h0000);
        u_spi.read(LATE, register);
        check($sformatf("LATE after a write that clears %0d", value.late), register, 0);

        // RESTART WITH EVENTS IN FLIGHT
        // With kp at 15 and ki at 31 the loop hardly corrects, so every event keeps the phase that the loop's start
        // gave the pattern. The loop first runs from F0 = 3 x 2^24, at which each step between pattern events is an odd
        // number of half slots. F0 = 2^26 is then written, and a loop restart meets the events in flight, which it must
        // drop. The first event after it then sits at a slot centre, so does every later one, and lock_slot must be set
        // at the end of the first window. It is done twice, because a restart may meet a time token instead. Records
        // from the loop at 3 x 2^24 follow no pattern and are not checked.
        begin
            watchdog_at = $realtime + 1ms;
            check_pattern_records();
            resume_pattern();
            u_spi.write(7'h06, 16'h01FF);
            for (int pass = 0; pass < 2; pass++) begin
                u_spi.write(7'h05, 16'h0300);
                u_spi.write(CONTROL, 16'h0007);
                #3us;
                check($sformatf("lock_slot at F0 = 3 x 2^24, pass %0d", pass), lock_slot, 0);
                u_spi.write(7'h05, 16'h0400);
                u_spi.write(CONTROL, 16'h0007);
                #6us;
                check($sformatf("lock_slot after a restart in dense traffic, pass %0d", pass), lock_slot, 1);
            end
            u_spi.write(7'h06, 16'h0103);
            pattern_checked = u_sm.records.size();
        end

        // TEST MODE
        // With test_mode high and scan_en low every domain runs on clk_core, here at the 40 ns test clock, and rst_n
        // acts without the synchronizers. Port 0 alone sends the pattern, whose table words the tables kept, with
        // its bytes timed from a copy of clk_core on ev0_clk. The registers are at their reset values, so the lock
        // takes effect at port 0's event 2176, 87 us after its first word, and lock_slot and lock_sym must both be
        // set 120 us after it.
        begin
            realtime first_word;
            watchdog_at = $realtime + 1ms;
            stop_pattern();
            #2us;
            u_tdc0.clock_on = 0;
            u_tdc1.clock_on = 0;
            #100ns;
            test_mode = 1'b1;
            core_period_ns = 40.0;
            u_tdc0.period_ps = 40000;
            @(posedge clk_core);
            u_tdc0.start_delay_ps = 0;
            u_tdc0.clock_on = 1;
            reset_chip(10000);
            u_tdc0.clear_counts();
            u_tdc0.pattern_from = 8;
            u_tdc0.pattern_on = 1;
            wait_edge(0, 8);
            first_word = $realtime;
            while (!(lock_sym && lock_slot) && $realtime < first_word + 120us) #1us;
            $display("NOTE: %t lock_slot %b lock_sym %b in test mode, %0d words sent", $realtime, lock_slot, lock_sym,
                     u_tdc0.sent);
            check("lock_slot in test mode", lock_slot, 1);
            check("lock_sym in test mode", lock_sym, 1);
            stop_pattern();
        end
    endtask

    // SLOT-METRIC LAUNCH TIMING
    // The RTL and sign-off's netlists simulate without delays, so sm_data and sm_valid change in the time step of an
    // sm_clk edge, and 1.0 ns leaves room for cell models with a small clock-to-output delay. The interface's 6.0 ns
    // would pass a reset taken straight from clk_core, whose edges lie 1.7 ns after sm_clk edges in these runs.
    localparam realtime SM_LAUNCH_LIMIT = 1.0ns;

    bit      sm_launch_checked = 0;
    int      sm_launch_changes = 0;
    realtime sm_last_edge = 0;
    realtime sm_changes [$];

    always @(sm_valid or sm_data) begin
        if (sm_launch_checked && rst_n) sm_changes.push_back($realtime);
    end

    // A change in an edge's own time step is judged at the next edge, whichever process runs first.
    always @(sm_clk) begin
        while (sm_changes.size() > 0 && sm_changes[0] < $realtime) begin
            realtime change;
            change = sm_changes.pop_front();
            sm_launch_changes++;
            if (change - sm_last_edge > SM_LAUNCH_LIMIT) begin
                fail($sformatf("sm_valid or sm_data changed at %t, %0.1f ns after the sm_clk edge at %t", change,
                               change - sm_last_edge, sm_last_edge));
            end
        end
        sm_last_edge = $realtime;
    end

    realtime sm_record_start = 0;
    realtime sm_record_start_before = 0;

    always @(posedge sm_valid) begin
        sm_record_start_before = sm_record_start;
        sm_record_start = $realtime;
    end

    // PATTERN FROM RESET
    // rst_n, pixel 0 of both tables at zero, then the pattern until eight full records have left.
    task automatic pattern_from_reset();
        for (int i = 0; i < 2048; i++) begin
            table_shadow[i] = '0;
            table_loaded[i] = 0;
        end
        start_event_clocks(1700, 9100);
        stop_pattern();
        u_tdc0.clear_counts();
        u_tdc1.clear_counts();
        reset_chip(6300);
        first_read_id("rst_n");
        pattern_tables();
        setup_pattern();
        start_pattern(u_tdc0.edge_count + 2, u_tdc1.edge_count + 2);
        wait_full_records("the first lock", reset_time, 8, 100us);
    endtask

    task automatic check_records_equal(input string what, input int first, input int last,
                                       input logic [47:0] expected);
        int mismatches = 0;
        for (int i = first; i < last && i < u_sm.records.size(); i++) begin
            if (u_sm.records[i] !== expected) begin
                mismatches++;
                if (mismatches <= 5) begin
                    fail($sformatf("record %0d at %t %s is %h, expected %h", i, u_sm.record_times[i], what,
                                   u_sm.records[i], expected));
                end
            end
        end
        check($sformatf("records %0d to %0d %s that differ from the lock's record", first, last - 1, what),
              mismatches, 0);
    endtask

    // SM RESETS RUN
    // The slot-metric soft reset with records flowing, then the core soft reset with a backlog in the metric FIFO.
    // Every record must leave whole and exact or not at all, sm_valid must mark whole first words, and sm_data and
    // sm_valid must change only at sm_clk edges. The pattern's lock holds through the slot-metric soft resets, so
    // every record up to the core soft reset must equal the lock's record.
    task automatic run_sm_resets();
        logic [47:0] reference;
        int          first_checked;
        realtime     effect;
        realtime     release_time;

        watchdog_at = $realtime + 2ms;
        pattern_from_reset();
        reference = u_sm.records[u_sm.records.size() - 1];
        check("kind of the lock's record", record_kind(reference), 1);
        first_checked = u_sm.records.size();
        sm_launch_checked = 1;
        sm_quiet_clock = 0;

        // SLOT-METRIC SOFT RESET
        // A write takes effect at a clk_core edge, 1.7 ns after an sm_clk edge with these clocks, so a reset taken
        // straight from it changes the pins between edges. Each pass starts its write 30 ns later in the 80 ns record
        // cycle, so that the passes meet different words of a record.
        for (int pass = 0; pass < 6; pass++) begin
            int      received;
            realtime phase;
            #(pass * 30ns);
            soft_reset_write(4'b1000, 0, 0, effect);
            phase = u_spi.edge32_time - sm_record_start;
            phase -= $floor(phase / (4 * sm_period_ns)) * 4 * sm_period_ns;
            $display("NOTE: %t slot-metric soft reset %0d, 32nd SPI edge %0.1f ns into the 80 ns record cycle",
                     $realtime, pass, phase);

            // The record being sent may still leave, and one fetched before the reset reached the FIFO.
            sm_quiet_from = effect + 10 * sm_period_ns * 1ns;
            sm_quiet_until = 1s;
            #1us;
            spi_gap();
            sm_quiet_until = $realtime + EDGE32_OFFSET;
            u_spi.write(SOFT_RESET, 16'h0000);
            first_read_id($sformatf("slot-metric soft reset %0d", pass));
            received = u_sm.records.size();
            release_time = $realtime;
            while (u_sm.records.size() < received + 8 && $realtime < release_time + 20us) #200ns;
            check_true($sformatf("8 records after slot-metric soft reset %0d", pass),
                       u_sm.records.size() >= received + 8);
        end
        check_records_equal("through the slot-metric soft resets", first_checked, u_sm.records.size(), reference);
        first_checked = u_sm.records.size();

        // CORE SOFT RESET WITH A BACKLOG
        // sm_refclk at 60 ns for 30 us leaves a backlog in the metric FIFO, and at 20 ns again metric_tx loads a
        // record at every third sm_clk edge. RECORDS less the records received, both from a base, understates the
        // backlog, since records received during the two reads of RECORDS count against it.
        begin
            logic [31:0] records_base;
            logic [31:0] written;
            int          received_base;
            int          waiting;
            int          last_whole;
            received_base = u_sm.records.size();
            read32(RECORDS_LO, records_base);
            sm_period_ns = 60.0;
            #30us;
            read32(RECORDS_LO, written);
            waiting = int'(written - records_base) - (u_sm.records.size() - received_base);
            sm_period_ns = 20.0;
            $display("NOTE: %t at least %0d records waiting in the metric FIFO", $realtime, waiting);
            check_true($sformatf("at least %0d records waiting before the core soft reset, 100 needed", waiting),
                       waiting >= 100);

            soft_reset_write(4'b0100, 1, 1, effect);
            check_true($sformatf("records %0.1f ns apart at the core soft reset, 3 sm_clk cycles",
                                 sm_record_start - sm_record_start_before),
                       sm_record_start - sm_record_start_before == 3 * sm_period_ns * 1ns
                       && sm_record_start > effect - 4 * sm_period_ns * 1ns);
            sm_quiet_from = effect + 10 * sm_period_ns * 1ns;
            sm_quiet_until = 1s;
            resume_pattern();
            #2us;
            last_whole = u_sm.records.size();
            check_records_equal("up to the core soft reset", first_checked, last_whole, reference);

            spi_gap();
            sm_quiet_until = $realtime + EDGE32_OFFSET;
            u_spi.write(SOFT_RESET, 16'h0000);
            release_time = u_spi.edge32_time;
            first_read_id("core soft reset with a backlog");
            pattern_checked = last_whole;
            wait_full_records("core soft reset with a backlog", release_time, 8, 60us);
        end

        #1us;
        sm_launch_checked = 0;
        check_true($sformatf("%0d changes of sm_data and sm_valid timed", sm_launch_changes), sm_launch_changes > 0);
    endtask

    // TABLE WORDS
    task automatic table_word(input logic [10:0] address, input logic [15:0] data);
        u_spi.write(TABLE_ADDR, {5'd0, address});
        u_spi.write(TABLE_DATA, data);
    endtask

    function automatic logic [15:0] next_table_address(input logic [10:0] address);
        return {5'd0, address[10], address[9:0] + 10'd1};
    endfunction

    // TABLE RESET RUN
    // Table accesses while the core soft reset is held are refused alike: a TABLE_DATA write changes no word, a read
    // gives 0x0000, and neither steps TABLE_ADDR. Both tables keep their words through the reset. Each group of six
    // addresses spans both tables, and the kept words include the last word of each, where a step wraps.
    task automatic run_table_reset();
        logic [10:0] kept [6] = '{11'h013, 11'h2A7, 11'h3FF, 11'h45C, 11'h5E1, 11'h7FF};
        logic [10:0] held [6] = '{11'h014, 11'h100, 11'h3FE, 11'h45D, 11'h600, 11'h7FE};
        logic [15:0] kept_words [6] = '{16'h1BE2, 16'hC156, 16'h7E01, 16'h80FF, 16'h3A5C, 16'hD00D};
        logic [15:0] held_words [6] = '{16'h0F0F, 16'hE3C1, 16'h5AA5, 16'h2D4B, 16'hFFFF, 16'h6C39};
        logic [15:0] refused [6] = '{16'hA1B2, 16'h0001, 16'hFFFE, 16'h9669, 16'h0000, 16'h4C4C};
        logic [15:0] register;

        watchdog_at = $realtime + 2ms;
        start_event_clocks(1700, 9100);
        stop_pattern();
        reset_chip(6300);
        first_read_id("rst_n");

        // WORDS BEFORE THE RESET
        for (int i = 0; i < 6; i++) begin
            table_word(kept[i], kept_words[i]);
            table_word(held[i], held_words[i]);
        end

        spi_gap();
        u_spi.write(SOFT_RESET, 16'h0004);
        first_read_id("core soft reset");
        u_spi.read(SOFT_RESET, register);
        check("SOFT_RESET while the core is held", register, 16'h0004);

        // WRITES IN THE RESET
        for (int i = 0; i < 6; i++) begin
            u_spi.write(TABLE_ADDR, {5'd0, held[i]});
            u_spi.read(TABLE_ADDR, register);
            check($sformatf("TABLE_ADDR written in the core soft reset, word %03h", held[i]), register, held[i]);
            u_spi.write(TABLE_DATA, refused[i]);
            u_spi.read(TABLE_ADDR, register);
            check($sformatf("TABLE_ADDR after a TABLE_DATA write in the core soft reset, word %03h", held[i]),
                  register, held[i]);
        end

        // READS IN THE RESET
        // TABLE_ADDR is read just before each TABLE_DATA read, so a read that gives the last register read's data
        // shows as the address.
        for (int i = 0; i < 6; i++) begin
            u_spi.write(TABLE_ADDR, {5'd0, kept[i]});
            u_spi.read(TABLE_ADDR, register);
            u_spi.read(TABLE_DATA, register);
            check($sformatf("TABLE_DATA read in the core soft reset, word %03h", kept[i]), register, 16'h0000);
            u_spi.read(TABLE_ADDR, register);
            check($sformatf("TABLE_ADDR after a TABLE_DATA read in the core soft reset, word %03h", kept[i]),
                  register, kept[i]);
        end

        spi_gap();
        u_spi.write(SOFT_RESET, 16'h0000);
        first_read_id("core soft reset released");

        // WORDS AFTER THE RELEASE
        for (int i = 0; i < 12; i++) begin
            logic [10:0] address;
            logic [15:0] expected;
            address = i < 6 ? kept[i] : held[i - 6];
            expected = i < 6 ? kept_words[i] : held_words[i - 6];
            u_spi.write(TABLE_ADDR, {5'd0, address});
            u_spi.read(TABLE_DATA, register);
            check($sformatf("table word %03h after the core soft reset", address), register, expected);
            u_spi.read(TABLE_ADDR, register);
            check($sformatf("TABLE_ADDR after a TABLE_DATA read of word %03h after the core soft reset", address),
                  register, next_table_address(address));
        end
    endtask

    // BIST RUN
    int core_edges = 0;
    int done_cycles = -1;

    bit counting = 0;

    always @(posedge clk_core) begin
        if (counting) core_edges++;
    end

    task automatic run_bist();
        logic [15:0] register;
        logic [15:0] expected_status;
        counters_t   value;

        load_vectors("bist");
        watchdog_at = 2ms;
        bist_pins_expected_low = 0;
        bist_mode = 1'b1;
        start_event_clocks(1700, 9100);

        // With the planted fault the run also writes TABLE_ADDR while rst_n is low, which must be ignored.
        reset_chip(6300, fault_planted);
        core_edges = 0;
        counting = 1;
        fork
            begin
                @(posedge bist_pass or posedge bist_fail);
                done_cycles = core_edges;
                counting = 0;
            end
        join_none
        sm_quiet_from = reset_time + 200ns;
        sm_quiet_until = 1s;
        sm_quiet_clock = 1;

        // The register file runs during BIST, so the first read already sees it running.
        u_spi.read(BIST_STATUS, register);
        check("BIST_STATUS running and not done during BIST", register[9:8], 2'b10);
        if (!fault_planted) check("BIST_STATUS failures during BIST", register[7:0], 0);
        read_status("during BIST", register);
        check("STATUS sampled bist_mode and done during BIST", register[7:6], 2'b01);
        check("bist pins during BIST", {bist_pass, bist_fail}, 2'b00);
        if (fault_planted) check_reset_values();

        // Words during BIST must be ignored, since every port is held in reset.
        start_pattern(u_tdc0.edge_count + 2, u_tdc1.edge_count + 2);
        while (done_cycles < 0 && $realtime < reset_time + 15000 * core_period_ns * 1ns) #1us;
        check_true("BIST ends within 15000 cycles", done_cycles >= 0);
        if (!fault_planted) begin
            $display("FIGURE bist_cycles %0d", done_cycles);
        end
        check_true($sformatf("BIST takes %0d cycles, at most 12000", done_cycles), done_cycles <= 12000);
        #100ns;
        check("bist_pass, bist_fail", {bist_pass, bist_fail}, fault_planted ? 2'b01 : 2'b10);

        expected_status = fault_planted ? 16'h0143 : 16'h0100;
        u_spi.read(BIST_STATUS, register);
        check("BIST_STATUS after BIST", register, expected_status);
        u_spi.read(BIST_CYCLES, register);
        check_true($sformatf("BIST_CYCLES %0d within 8 of the %0d cycles seen at the pins", register, done_cycles),
                   int'(register) <= done_cycles && int'(register) + 8 >= done_cycles);
        stop_pattern();
        read_counters(value);
        check("STATUS BIST bits after BIST", value.status[9:6], fault_planted ? 4'b1011 : 4'b0111);
        check("MERGED after BIST", value.merged, 0);
        check("DROP0 after BIST", value.drop0, 0);
        check("DROP1 after BIST", value.drop1, 0);
        check("records after BIST", u_sm.records.size(), 0);
        check("bist_pass, bist_fail still", {bist_pass, bist_fail}, fault_planted ? 2'b01 : 2'b10);
        if (fault_planted) return;

        // BACK TO FUNCTIONAL MODE
        // rst_n with bist_mode low, the run's configuration reloads the tables, then its traffic.
        sm_quiet_until = $realtime;
        bist_mode = 1'b0;
        vector_pass("bist", 0, 0);
        bist_pins_expected_low = 1;
    endtask

    // TABLE ACCESS DURING TRAFFIC
    int table_frames_in_traffic = 0;

    function automatic bit traffic_running();
        return !(u_tdc0.list_done() && u_tdc1.list_done());
    endfunction

    task automatic table_access(input int unsigned start_edge);
        wait_edge(0, start_edge);
        for (int port = 0; port < 2; port++) begin
            int          first = -1;
            int          length = 0;
            int          unused = -1;
            logic [15:0] register;

            for (int a = 0; a < 1024 && length < 8; a++) begin
                if (table_loaded[port * 1024 + a]) begin
                    if (first < 0) first = a;
                    length++;
                end else if (first >= 0) begin
                    break;
                end
            end
            for (int a = 1023; a >= 0 && unused < 0; a--) begin
                if (!table_loaded[port * 1024 + a]) unused = a;
            end

            if (first >= 0) begin
                u_spi.write(TABLE_ADDR, 16'(port * 1024 + first));
                for (int i = 0; i < length; i++) begin
                    u_spi.read(TABLE_DATA, register);
                    check($sformatf("table %0d word %0h read during traffic", port, first + i), register,
                          table_shadow[port * 1024 + first + i]);
                    if (traffic_running()) table_frames_in_traffic++;
                end
                u_spi.read(TABLE_ADDR, register);
                check("TABLE_ADDR after reads", register, 16'(port * 1024 + first + length));

                // Writing back the same words leaves every lookup unchanged whichever order it meets them in.
                u_spi.write(TABLE_ADDR, 16'(port * 1024 + first));
                for (int i = 0; i < length; i++) begin
                    u_spi.write(TABLE_DATA, table_shadow[port * 1024 + first + i]);
                    if (traffic_running()) table_frames_in_traffic++;
                end
            end

            if (unused >= 0) begin
                logic [15:0] word;
                word = 16'(unused * 40503) ^ 16'h5A5A ^ 16'(port);
                u_spi.write(TABLE_ADDR, 16'(port * 1024 + unused));
                u_spi.write(TABLE_DATA, word);
                u_spi.write(TABLE_ADDR, 16'(port * 1024 + unused));
                u_spi.read(TABLE_DATA, register);
                check($sformatf("table %0d word %0h written and read back during traffic", port, unused),
                      register, word);
                if (traffic_running()) table_frames_in_traffic++;
            end
        end
        check_true($sformatf("table accesses during traffic (%0d)", table_frames_in_traffic),
                   table_frames_in_traffic > 0);
    endtask

    // SUSTAINED STRETCH
    // The longest run of edges in which both ports carry a word.
    task automatic sustained_stretch(output int unsigned best_start, output int unsigned best_length);
        int unsigned k0 = 0;
        int unsigned k1 = 0;
        int unsigned run_start = 0;
        int unsigned run_length = 0;
        best_start = 0;
        best_length = 0;
        while (k0 < u_tdc0.word_total && k1 < u_tdc1.word_total) begin
            int unsigned edge0;
            int unsigned edge1;
            edge0 = u_tdc0.words[k0][47:16];
            edge1 = u_tdc1.words[k1][47:16];
            if (edge0 == edge1) begin
                if (run_length > 0 && edge0 == run_start + run_length) begin
                    run_length++;
                end else begin
                    run_start = edge0;
                    run_length = 1;
                end
                if (run_length > best_length) begin
                    best_start = run_start;
                    best_length = run_length;
                end
                k0++;
                k1++;
            end else if (edge0 < edge1) begin
                k0++;
            end else begin
                k1++;
            end
        end
    endtask

    // EVENT RATE
    // The window is the sustained stretch. Every word outside it is taken as merged, so any event
    // missing from MERGED lowers the rate in the window.
    task automatic event_rate(input logic [31:0] merged);
        int unsigned start;
        int unsigned length;
        longint      outside;
        real         window_ns;
        real         rate;

        sustained_stretch(start, length);
        outside = words_sent() - 2 * longint'(length);
        window_ns = real'(length) * real'(u_tdc0.period_ps) / 1000.0;
        rate = window_ns > 0.0 ? real'(longint'(merged) - outside) * 1000.0 / window_ns : 0.0;
        $display("NOTE: %0d events merged, %0d of them outside the window of edges %0d to %0d (%0.1f ns)",
                 merged, outside, start, start + length - 1, window_ns);
        $display("FIGURE event_rate_mevents_s %0.1f", rate);
        check("MERGED in the workload", merged, words_sent());
        check_true("workload window at least 40 us", window_ns >= 40000.0);
    endtask

    // VECTOR RUNS
    // A pass resets the chip, reads ID, configures, plays both word lists and checks the records
    // and counters. The resets run returns once its listed records are in, with traffic going on.
    task automatic vector_pass(input string name, input int pass, input bit skip_tables);
        int unsigned delay0 [3] = '{1700, 1700, 4000};
        int unsigned delay1 [3] = '{9100, 20900, 13000};
        int unsigned release_ps [3] = '{6300, 500, 14900};
        logic [31:0] flags;
        counters_t   value;
        bit          silent;
        realtime     end_time;
        int unsigned shift;

        silent = name == "silent";
        flags = expect_words[8];
        u_tdc0.period_ps = expect_words[10];
        u_tdc1.period_ps = expect_words[11];
        if (!$test$plusargs("period_ns")) core_period_ns = real'(expect_words[12]) / 1000.0;
        sm_period_ns = real'(expect_words[13]) / 1000.0;
        watchdog_at = $realtime + expect_words[16] * 1ns + 1ms;

        $display("NOTE: %s pass %0d: ev1 %0d ps after ev0, rst_n %0d ps after an ev0 edge", name, pass,
                 int'(delay1[pass]) - int'(delay0[pass]), release_ps[pass]);
        start_event_clocks(delay0[pass], delay1[pass]);
        stop_pattern();
        u_tdc0.clear_counts();
        u_tdc1.clear_counts();
        u_tdc0.restart_list();
        u_tdc1.restart_list();
        reset_chip(release_ps[pass]);
        end_time = reset_time + expect_words[16] * 1ns;
        first_read_id("rst_n");
        apply_config(skip_tables);

        // A repeat without table writes moves the lists 64 edges at a time towards the configuration.
        // That shifts every time by a multiple of 4096 TU, so tags, table addresses and records stay.
        shift = 0;
        if (skip_tables && u_tdc0.edge_count + 1000 < expect_words[9]) begin
            shift = (expect_words[9] - u_tdc0.edge_count - 1000) / 64 * 64;
        end
        u_tdc0.list_shift = shift;
        u_tdc1.list_shift = shift;
        end_time -= shift * (u_tdc0.period_ps * 1ps);
        check_true($sformatf("configuration ends at ev0 edge %0d, before START %0d", u_tdc0.edge_count,
                             expect_words[9] - shift), u_tdc0.edge_count < expect_words[9] - shift);

        // Port 1 stops its clock halfway between its last word and the end of port 0's list.
        if (silent) begin
            int unsigned last0;
            int unsigned last1;
            int unsigned stop_edge;
            last0 = u_tdc0.word_total > 0 ? u_tdc0.words[u_tdc0.word_total - 1][47:16] : expect_words[9];
            last1 = u_tdc1.word_total > 0 ? u_tdc1.words[u_tdc1.word_total - 1][47:16] : expect_words[9];
            if (last1 < expect_words[9]) last1 = expect_words[9];
            stop_edge = (last0 + last1) / 2;
            fork
                begin
                    wait_edge(0, stop_edge);
                    u_tdc1.clock_on = 0;
                    $display("NOTE: %t ev1_clk stopped at ev0 edge %0d", $realtime, stop_edge);

                    // With port 1 dead, clearing PORT0_EN leaves no port enabled, so no time token may be sent.
                    // Port 0's events still leave, since the other port is disabled, and complete the records. A
                    // token bounded by port 1's last entry would lie 128 to 256 symbols back from 10 us after the
                    // stop, which is ahead of the drain, and would make port 0's events late. PORT0_EN is set again
                    // after port 0's last word, so that tokens send the records of the last symbols.
                    #1us;
                    u_spi.write(CONTROL, 16'h0002);
                    while (!u_tdc0.list_done()) #200ns;
                    u_spi.write(CONTROL, 16'h0003);
                end
            join_none
        end

        if (name == "spi_table") begin
            table_access(expect_words[9] + 16);
            check_config_readback();
            check_frame_lengths();
        end

        // With fast event clocks, words may be dropped only once every edge carries one.
        if (flags[2]) begin
            int unsigned start;
            int unsigned length;
            sustained_stretch(start, length);
            fork
                begin
                    logic [15:0] drops;
                    wait_edge(0, start);
                    u_spi.read(DROP0, drops);
                    check($sformatf("DROP0 at edge %0d, where every edge starts to carry a word", start), drops, 0);
                    u_spi.read(DROP1, drops);
                    check($sformatf("DROP1 at edge %0d, where every edge starts to carry a word", start), drops, 0);
                end
            join_none
        end

        if (name == "resets") begin
            while (u_sm.records.size() < record_total && $realtime < end_time) #1us;
            check_records();
            return;
        end

        if (name == "lockloss") poll_lock_lost(end_time);

        if ($realtime < end_time) #(end_time - $realtime);
        check_true("every ev0 word sent by the end time", u_tdc0.list_done());
        check_true("every ev1 word sent by the end time", u_tdc1.list_done());
        read_counters(value);

        if (flags[1]) begin
            check("MERGED", value.merged, expect_words[0]);
            check("LATE", value.late, expect_words[1][15:0]);
            check("STATUS lock_sym", value.status[1], expect_words[2][0]);
            check("STATUS LOCK_LOST", value.status[10], expect_words[17][0]);
            check("lock_sym pin", lock_sym, expect_words[2][0]);
            check("LOCK_HYP h_lock", value.lock_hyp[6:0], expect_words[3][6:0]);
            check("LOCK_HYP locked", value.lock_hyp[15], expect_words[2][0]);
            check("DROP0", value.drop0, expect_words[4][15:0]);
            check("DROP1", value.drop1, expect_words[5][15:0]);
            check("EPOCH_ERR0", value.epoch0, expect_words[6][15:0]);
            check("EPOCH_ERR1", value.epoch1, expect_words[7][15:0]);
            check("REC_DROP", value.rec_drop, 0);
        end
        if (flags[2]) begin
            check_true("events dropped", value.drop0 + value.drop1 > 0);
            check("MERGED plus drops", longint'(value.merged) + longint'(value.drop0) + longint'(value.drop1),
                  longint'(expect_words[14]) + longint'(expect_words[15]));
        end
        if (silent || name == "workload") begin
            check("DROP0 on the live port", value.drop0, 0);
        end
        check("STATUS port 0 aligned", value.status[4], u_tdc0.word_total > 0);
        check("STATUS port 1 aligned", value.status[5], u_tdc1.word_total > 0);
        check("STATUS port 0 alive", value.status[2], 1);
        check("STATUS port 1 alive", value.status[3], !silent);
        check("STATUS BIST bits", value.status[9:6], 0);

        // RECORDS is sampled within its read frame, and every record received was written first.
        check_true($sformatf("RECORDS %0d between the %0d and %0d records received around its read",
                             value.records, value.received_before, value.received_after + 8),
                   longint'(value.records) >= longint'(value.received_before)
                   && longint'(value.records) <= longint'(value.received_after) + 8);

        if (flags[0]) check_records();
        if (name == "workload") event_rate(value.merged);
        if (silent) u_tdc1.clock_on = 1;
    endtask

    // LOCK LOSS POLLED
    // STATUS is read over and over from the first words on, as a controller polls it. Reads that end before lock_sym
    // first rises must show neither the lock nor LOCK_LOST, and the first read after the loss of guard hits must
    // show LOCK_LOST with lock_sym low.
    task automatic poll_lock_lost(input realtime stop_time);
        logic [15:0] register;
        int          before_lock = 0;
        bit          loss_seen = 0;
        wait_edge(0, expect_words[9] + 64);
        while (!loss_seen && $realtime < stop_time - 5us) begin
            int falls;
            falls = lock_falls;
            read_status("polled in lockloss", register);
            if (!lock_reached) begin
                before_lock++;
                check("STATUS lock_sym polled before the first lock", register[1], 0);
                check("LOCK_LOST polled before the first lock", register[10], 0);
            end else if (falls > 0 && falls == lock_falls) begin
                loss_seen = 1;
                check("LOCK_LOST polled after the loss of guard hits", register[10], 1);
                check("STATUS lock_sym polled after the loss of guard hits", register[1], 0);
            end
        end
        check_true($sformatf("%0d STATUS reads in lockloss before the first lock", before_lock), before_lock > 0);
        check_true("a STATUS read in lockloss after the loss of lock", loss_seen);
    endtask

    task automatic check_records();
        int mismatches = 0;
        check_true($sformatf("%0d records received, %0d expected", u_sm.records.size(), record_total),
                   u_sm.records.size() >= record_total);
        for (int i = 0; i < record_total && i < u_sm.records.size(); i++) begin
            if (u_sm.records[i] !== record_words[i][47:0]) begin
                mismatches++;
                if (mismatches <= 5) begin
                    $display("ERROR: record %0d at %t is %h, expected %h", i, u_sm.record_times[i], u_sm.records[i],
                             record_words[i][47:0]);
                end
            end
        end
        check("mismatching records", mismatches, 0);
    endtask

    task automatic run_named(input string name);
        $display("NOTE: %0t part %s", $realtime, name);
        if (!(name inside {"pause", "smslow", "smhold", "restart", "idle"})) begin
            for (int i = 0; i < 2048; i++) window_tables_known[i] = 0;
        end
        case (name)
            "resets": run_resets();
            "sm_resets": run_sm_resets();
            "table_reset": run_table_reset();
            "bist": run_bist();
            "pause": run_pause();
            "smslow": run_smslow();
            "smhold": run_smhold();
            "restart": run_restart();
            "idle": run_idle();
            "workload", "slot8", "lockloss", "dr1", "gaps", "epoch", "silent", "ppm", "spi_table":
                run_vectors(name);
            default: fail($sformatf("unknown run %s", name));
        endcase
    endtask

    task automatic run_vectors(input string name);
        load_vectors(name);
        for (int pass = 0; pass < (name == "epoch" ? 3 : 1); pass++) begin
            vector_pass(name, pass, pass > 0);
        end
    endtask

    // WINDOW RUNS
    // pause, smslow, smhold, restart and idle end a lock while the re-binner's drain is held back or the time tokens
    // pause, and check each lock's records against the model's records of the whole stream. A later lock on the same
    // stream has the same h_lock (the generator makes sure of it), so its records are a run of the model's records
    // from its own m_0 on, with its first record only a part of the model's, since the events of m_0 before the lock
    // took effect are not counted.
    localparam int LOCK_RECORDS_MIN = 32;

    // The bench sees when a lock starts or ends and when a drain limit was last set, but the re-binner acts on the
    // place of an event or token, which trails the stream time by that element's age. A correction puts it at most
    // 15 TU ahead. Behind, a token bounded by a marker lags most: the latency in the epoch offset (up to 1600 TU),
    // the marker's 1616 TU and the token's 31 TU, the two edges before a word enters its port's FIFO (640 TU), and
    // about 20 core cycles of FIFO, calibration, loop and lock pipeline to the pin (3200 TU), 7100 TU in all. So a
    // lock's drain limit, and the symbol of a lock start, are known from the bench's clock only to within 7 symbols
    // (8960 TU).
    localparam real LOCK_LAG_SYMBOLS = 7.0;

    real         grid_start_tu;
    real         grid_symbol_tu;
    realtime     edge_one_time;
    realtime     lock_rise_times [$];
    realtime     lock_fall_times [$];
    int unsigned stop_edge;                  // last ev0_clk edge before both event clocks stopped
    realtime     stop_from;                  // when edge stop_edge + 1 was due
    realtime     stop_length;

    always @(posedge lock_sym) begin
        if (rst_n) lock_rise_times.push_back($realtime);
    end

    always @(negedge lock_sym) begin
        if (rst_n) lock_fall_times.push_back($realtime);
    end

    // Edge k of ev0_clk after rst_n is at 320 k TU of the TDCs' shared time. The TDCs' time stands still while
    // their clocks are stopped.
    function automatic real stream_tu(input realtime moment);
        realtime stopped;
        stopped = moment > stop_from ? moment - stop_from : 0;
        if (stopped > stop_length) stopped = stop_length;
        return 320.0 + (moment - stopped - edge_one_time) / 1ns * 16.0;
    endfunction

    function automatic realtime edge_time(input int unsigned edge_index);
        return edge_one_time + (edge_index - 1) * (u_tdc0.period_ps * 1ps) + (edge_index > stop_edge ? stop_length : 0);
    endfunction

    // Symbols of the first lock, counted from the start of its m_0, at a moment.
    function automatic real grid_symbols(input realtime moment);
        return (stream_tu(moment) - grid_start_tu) / grid_symbol_tu;
    endfunction

    function automatic logic [47:0] model_record(input int index);
        return index < record_total ? record_words[index][47:0] : '0;
    endfunction

    function automatic bit record_within(input logic [47:0] part, input logic [47:0] whole);
        for (int slot = 0; slot < 16; slot++) begin
            if (part[3 * slot +: 3] > whole[3 * slot +: 3]) return 0;
        end
        return 1;
    endfunction

    // With reuse_tables set, a run whose table words the chip already holds skips the table writes and moves both
    // word lists earlier by a multiple of 64 edges (4096 TU), as a repeat of epoch does, so that tags, table
    // addresses and records stay as the model has them. The symbol grid moves with the lists.
    task automatic window_start(input string name, input bit reuse_tables = 0);
        logic [31:0] grid [2];
        bit          tables_held;
        int unsigned shift;

        load_vectors(name);
        grid = '{'1, '1};
        $readmemh(vector_path(name, "grid"), grid);
        check_true($sformatf("%s lacks the symbol grid", vector_path(name, "grid")), grid[1] !== '1);
        grid_start_tu = real'(grid[0]);
        grid_symbol_tu = real'(grid[1]) / 65536.0;
        tables_held = reuse_tables;
        for (int i = 0; i < 2048; i++) begin
            if (table_loaded[i] && !(window_tables_known[i] && window_tables[i] == table_shadow[i])) tables_held = 0;
        end

        u_tdc0.period_ps = expect_words[10];
        u_tdc1.period_ps = expect_words[11];
        sm_period_ns = real'(expect_words[13]) / 1000.0;
        watchdog_at = $realtime + expect_words[16] * 1ns + 1ms;
        start_event_clocks(1700, 9100);
        stop_pattern();
        u_tdc0.clear_counts();
        u_tdc1.clear_counts();
        u_tdc0.list_shift = 0;
        u_tdc1.list_shift = 0;
        u_tdc0.restart_list();
        u_tdc1.restart_list();
        stop_edge = '1;
        stop_from = 0;
        stop_length = 0;
        reset_chip(6300);
        @(posedge ev0_clk);
        edge_one_time = $realtime;
        lock_rise_times.delete();
        lock_fall_times.delete();
        first_read_id("rst_n");
        apply_config(tables_held);
        for (int i = 0; i < 2048; i++) begin
            if (table_loaded[i]) begin
                window_tables[i] = table_shadow[i];
                window_tables_known[i] = 1;
            end
        end

        shift = 0;
        if (tables_held && u_tdc0.edge_count + 1000 < expect_words[9]) begin
            shift = (expect_words[9] - u_tdc0.edge_count - 1000) / 64 * 64;
        end
        u_tdc0.list_shift = shift;
        u_tdc1.list_shift = shift;
        grid_start_tu -= 320.0 * shift;
        if (tables_held) $display("NOTE: %s with the tables kept, lists %0d edges earlier", name, shift);
    endtask

    function automatic int unsigned start_edge();
        return expect_words[9] - u_tdc0.list_shift;
    endfunction

    // Stretches of more than 200 edges (4 us) without a word on either port, in order: last edge before each, first
    // edge after it.
    task automatic word_gaps(output int unsigned last_before [$], output int unsigned first_after [$]);
        int unsigned edges [$];
        for (int i = 0; i < u_tdc0.word_total; i++) edges.push_back(u_tdc0.words[i][47:16] - u_tdc0.list_shift);
        for (int i = 0; i < u_tdc1.word_total; i++) edges.push_back(u_tdc1.words[i][47:16] - u_tdc1.list_shift);
        edges.sort();
        last_before.delete();
        first_after.delete();
        for (int i = 1; i < edges.size(); i++) begin
            if (edges[i] - edges[i - 1] > 200) begin
                last_before.push_back(edges[i - 1]);
                first_after.push_back(edges[i]);
            end
        end
    endtask

    task automatic wait_lock_change(input bit rise, input int seen, input realtime limit);
        while ((rise ? lock_rise_times.size() : lock_fall_times.size()) <= seen && $realtime < limit) #100ns;
    endtask

    function automatic int records_before(input realtime moment);
        int count = 0;
        while (count < u_sm.records.size() && u_sm.record_times[count] < moment) count++;
        return count;
    endfunction

    // LOCK RECORDS
    // Records first to first + count - 1 received must be the model's records from model_first on, in order and with
    // no gap, the first of them only a part of the model's one when partial_first is set.
    task automatic check_lock_records(input string lock, input int first, input int count, input int model_first,
                                      input bit partial_first);
        int mismatches = 0;
        for (int i = 0; i < count; i++) begin
            logic [47:0] got;
            logic [47:0] expected;
            bit          good;
            got = u_sm.records[first + i];
            expected = model_record(model_first + i);
            good = (i == 0 && partial_first) ? record_within(got, expected) : got === expected;
            if (!good) begin
                mismatches++;
                if (mismatches <= 5) begin
                    fail($sformatf("record %0d of %s (received %0d) at %t is %h, expected %h%s", i, lock, first + i,
                                   u_sm.record_times[first + i], got, expected,
                                   (i == 0 && partial_first) ? " or a part of it" : ""));
                end
            end
        end
        check($sformatf("mismatching records of %s, %0d checked", lock, count), mismatches, 0);
    endtask

    // The model's index of a later lock's first record: the first place where the lock's records after its first
    // match the model's.
    function automatic int find_lock_start(input int first, input int count);
        int compared;
        compared = count - 1 < 48 ? count - 1 : 48;
        for (int index = 0; index < record_total; index++) begin
            bit same = 1;
            for (int i = 1; i <= compared && same; i++) same = u_sm.records[first + i] === model_record(index + i);
            if (same) return index;
        end
        return -1;
    endfunction

    task automatic check_later_lock(input string lock, input int first, input realtime rise_time,
                                    input int first_owed);
        int count;
        int start;
        real at_rise;
        count = u_sm.records.size() - first;
        check_true($sformatf("%0d records of %s, at least %0d", count, lock, LOCK_RECORDS_MIN), count >= LOCK_RECORDS_MIN);
        if (count < LOCK_RECORDS_MIN) return;
        start = find_lock_start(first, count);
        at_rise = grid_symbols(rise_time);
        $display("NOTE: %s starts at the model's record %0d, lock_sym rose at symbol %0.2f of the grid", lock, start,
                 at_rise);
        check_true($sformatf("records of %s found among the model's records", lock), start >= 0);
        if (start < 0) return;
        check_true($sformatf("%s starts at the model's record %0d, after the %0d symbols of the lock before", lock,
                             start, first_owed), start >= first_owed);
        check_true($sformatf("%s starts at symbol %0d, lock_sym rose at %0.2f", lock, start, at_rise),
                   real'(start) >= at_rise - LOCK_LAG_SYMBOLS - 1.0 && real'(start) <= at_rise + 1.0);
        check_lock_records(lock, first, count, start, 1);
    endtask

    // Every record written into the metric FIFO has left by the time the counters are read.
    task automatic check_records_counter(input counters_t value);
        check_true($sformatf("RECORDS %0d between the %0d and %0d records received around its read",
                             value.records, value.received_before, value.received_after + 8),
                   longint'(value.records) >= longint'(value.received_before)
                   && longint'(value.records) <= longint'(value.received_after) + 8);
    endtask

    // LOCK COUNT
    // A lock owes one record for each symbol from m_0 up to its drain limit at the end, and each must have been
    // received or counted in REC_DROP. The limit is taken from the moment at which it was last set, within the lag
    // above and 2 slots of drain margin.
    task automatic check_lock_count(input string lock, input longint received, input longint dropped,
                                    input realtime end_from, input realtime end_until);
        longint least;
        longint most;
        real    margin;
        margin = 128.0 / grid_symbol_tu;
        least = longint'($floor(grid_symbols(end_from) - margin - LOCK_LAG_SYMBOLS));
        most = longint'($floor(grid_symbols(end_until) - margin + 15.0 / grid_symbol_tu));
        $display("NOTE: %s: %0d records received and %0d dropped, drain limit at %0.2f to %0.2f symbols", lock,
                 received, dropped, grid_symbols(end_from) - margin, grid_symbols(end_until) - margin);
        check_true($sformatf("%s: %0d records received and %0d in REC_DROP make %0d, owed %0d to %0d", lock, received,
                             dropped, received + dropped, least, most),
                   received + dropped >= least && received + dropped <= most);
    endtask

    // PAUSE RUN
    // Both TDCs stop twice. Each time CONTROL is written 0 a microsecond later and 3 after a while, and the stream
    // resumes on the same grid. The first pause of the time tokens lasts 5 us, less than the 2^17 TU (8.192 us)
    // without an element that ends a lock, so the lock must hold and give zero records for the pause. The second
    // lasts 16 us (200 symbols), so the lock must end when the tokens resume. Every record up to that pause must
    // have left, exact and in order, and the stream must lock again.
    task automatic pause_tokens(input int unsigned last_word, input realtime length, output realtime off_time,
                                output realtime on_time);
        wait_edge(0, last_word + 50);
        u_spi.write(CONTROL, 16'h0000);
        off_time = u_spi.edge32_time;
        #(off_time + length - EDGE32_OFFSET - $realtime);
        u_spi.write(CONTROL, 16'h0003);
        on_time = u_spi.edge32_time;
        $display("NOTE: tokens paused from %t to %t, %0.1f symbols", off_time, on_time,
                 (on_time - off_time) / (grid_symbol_tu * 62.5ps));
    endtask

    task automatic run_pause();
        int unsigned last_before [$];
        int unsigned first_after [$];
        realtime     off_time;
        realtime     on_time;
        int          received;
        counters_t   value;
        logic [15:0] register;

        window_start("pause");
        word_gaps(last_before, first_after);
        check("stretches without a word", first_after.size(), 2);
        if (first_after.size() != 2) return;

        // SHORT PAUSE
        wait_edge(0, last_before[0]);
        check("lock_sym before the short pause", lock_sym, 1);
        pause_tokens(last_before[0], 5us, off_time, on_time);
        check_true("the stream resumes at least 0.5 us after the short pause",
                   edge_time(first_after[0]) > on_time + 0.5us);

        // LONG PAUSE
        wait_edge(0, last_before[1]);
        check("falls of lock_sym through the short pause", lock_fall_times.size(), 0);
        check("lock_sym before the long pause", lock_sym, 1);
        pause_tokens(last_before[1], 16us, off_time, on_time);
        check_true("the stream resumes at least 2 us after the long pause", edge_time(first_after[1]) > on_time + 2us);

        // LOSS AT THE RESUMPTION
        wait_lock_change(0, 0, on_time + 2us);
        check("falls of lock_sym within 2 us of the tokens' return", lock_fall_times.size(), 1);
        if (lock_fall_times.size() > 0) begin
            check_true($sformatf("lock_sym falls at %t, after the tokens' return", lock_fall_times[0]),
                       lock_fall_times[0] > on_time);
        end
        read_status("after the pause", register);
        check("LOCK_LOST after the pause", register[10], 1);
        check("STATUS lock_sym after the pause", register[1], 0);

        // RELOCK
        wait_lock_change(1, 1, edge_time(first_after[1]) + 40us);
        check("rises of lock_sym after the stream resumed", lock_rise_times.size(), 2);
        while (!(u_tdc0.list_done() && u_tdc1.list_done())) #1us;
        #10us;
        read_counters(value);
        check_records_counter(value);
        check("lock_sym at the end", lock_sym, 1);
        check_true($sformatf("LATE %0d, at most 8", value.late), value.late <= 8);

        received = lock_rise_times.size() > 1 ? records_before(lock_rise_times[1]) : u_sm.records.size();
        check_lock_records("the lock before the pause", 0, received, 0, 0);
        if (lock_fall_times.size() > 0) begin
            check_lock_count("the lock before the pause", received, value.rec_drop, off_time,
                             off_time + 8 * core_period_ns * 1ns);
        end else begin
            check_lock_count("the lock before the pause, still held", value.records, value.rec_drop, $realtime,
                             $realtime);
        end
        if (lock_rise_times.size() > 1) begin
            check_later_lock("the lock after the pause", received, lock_rise_times[1], received + value.rec_drop);
        end
    endtask

    // SMSLOW RUN
    // Both TDCs stop after lock and markers keep the tokens going, a symbol every 80 ns, while sm_refclk runs at
    // 60 ns for 60 us, a record every 180 ns. The metric FIFO is full after about 37 us, and 17 us later the drain
    // is 120 symbols behind, which must end the lock and count the records held back in REC_DROP.
    task automatic run_smslow();
        int unsigned last_before [$];
        int unsigned first_after [$];
        realtime     slow_from;
        int          received;
        counters_t   value;

        window_start("smslow");
        word_gaps(last_before, first_after);
        check("stretches without a word", first_after.size(), 1);
        if (first_after.size() != 1) return;
        wait_edge(0, last_before[0] + 2);
        check("lock_sym when sm_refclk slows", lock_sym, 1);
        sm_period_ns = 60.0;
        slow_from = $realtime;
        #60us;
        sm_period_ns = 20.0;
        check("falls of lock_sym with sm_refclk at 60 ns", lock_fall_times.size(), 1);
        check_true($sformatf("stream resumes at %t, 16 us after sm_refclk is back at 20 ns", edge_time(first_after[0])),
                   edge_time(first_after[0]) > $realtime + 16us);

        wait_lock_change(1, 1, edge_time(first_after[0]) + 40us);
        check("rises of lock_sym after the stream resumed", lock_rise_times.size(), 2);
        while (!(u_tdc0.list_done() && u_tdc1.list_done())) #1us;
        #10us;
        read_counters(value);
        check_records_counter(value);
        check("lock_sym at the end", lock_sym, 1);
        check("LOCK_LOST at the end", value.status[10], 1);
        check_true($sformatf("REC_DROP %0d, at least 120", value.rec_drop), value.rec_drop >= 120);
        check_true($sformatf("LATE %0d, at most 8", value.late), value.late <= 8);

        received = lock_rise_times.size() > 1 ? records_before(lock_rise_times[1]) : u_sm.records.size();
        check_lock_records("the lock with sm_refclk slowed", 0, received, 0, 0);
        if (lock_fall_times.size() > 0) begin
            check_lock_count("the lock with sm_refclk slowed", received, value.rec_drop, lock_fall_times[0],
                             lock_fall_times[0]);
        end else begin
            check_lock_count("the lock with sm_refclk slowed, still held", value.records, value.rec_drop, $realtime,
                             $realtime);
        end
        if (lock_rise_times.size() > 1) begin
            check_later_lock("the lock after sm_refclk slowed", received, lock_rise_times[1], received + value.rec_drop);
        end
    endtask

    // SMHOLD RUN
    // sm_refclk is held low after lock while the stream goes on. 256 records fill the metric FIFO and the drain then
    // falls behind by a symbol every 80 ns, which must end the lock at 120 symbols. The stream locks again behind
    // the full FIFO, and sm_refclk runs again a microsecond after that. The full FIFO takes no record while sm_refclk
    // is held, so RECORDS read then gives the first lock's records received.
    task automatic run_smhold();
        realtime     hold_from;
        realtime     read_time;
        logic [31:0] written;
        int          received;
        counters_t   value;

        window_start("smhold");
        wait_lock_change(1, 0, edge_one_time + expect_words[9] * 20ns + 40us);
        check("rises of lock_sym before sm_refclk is held", lock_rise_times.size(), 1);
        #2us;
        @(negedge sm_refclk);
        force sm_refclk = 1'b0;
        hold_from = $realtime;

        wait_lock_change(0, 0, hold_from + 45us);
        check("falls of lock_sym with sm_refclk held", lock_fall_times.size(), 1);
        read_time = $realtime;
        read32(RECORDS_LO, written);
        wait_lock_change(1, 1, hold_from + 70us);
        check("rises of lock_sym with sm_refclk held", lock_rise_times.size(), 2);
        #1us;
        release sm_refclk;
        $display("NOTE: sm_refclk held from %t to %t, %0d records written", hold_from, $realtime, written);

        while (!(u_tdc0.list_done() && u_tdc1.list_done())) #1us;
        #10us;
        read_counters(value);
        check_records_counter(value);
        check("lock_sym at the end", lock_sym, 1);
        check("LOCK_LOST at the end", value.status[10], 1);
        check_true($sformatf("REC_DROP %0d, at least 120", value.rec_drop), value.rec_drop >= 120);
        check_true($sformatf("LATE %0d, at most 8", value.late), value.late <= 8);

        received = lock_rise_times.size() > 1 ? int'(written) : u_sm.records.size();
        check_lock_records("the lock with sm_refclk held", 0, received, 0, 0);
        if (lock_fall_times.size() > 0) begin
            check_lock_count("the lock with sm_refclk held", written, value.rec_drop, lock_fall_times[0],
                             lock_fall_times[0]);
        end else begin
            check_lock_count("the lock with sm_refclk held, still held", written, value.rec_drop, read_time, read_time);
        end
        if (lock_rise_times.size() > 1) begin
            check_later_lock("the lock behind the full FIFO", received, lock_rise_times[1], received + value.rec_drop);
        end
    endtask

    // A held sm_refclk is released at a falling edge of its own waveform, so that no short pulse reaches the chip.
    task automatic release_sm_refclk(input realtime hold_from);
        int periods;
        periods = int'($ceil(($realtime - hold_from) / (sm_period_ns * 1ns)));
        #(hold_from + periods * sm_period_ns * 1ns - $realtime);
        release sm_refclk;
    endtask

    // RESTART RUN
    // As smhold, but both TDCs stop 29 us into the hold of sm_refclk and LOOP_RESTART is written 2 us later. The lock
    // ends at the 120-symbol lag or at the restart, whichever comes first, and the records that the drain passed must
    // be received or counted in REC_DROP either way. No word follows, so the lock is not taken again.
    task automatic run_restart();
        realtime     hold_from;
        realtime     restart_from;
        int          received;
        counters_t   value;

        window_start("smhold", 1);
        wait_lock_change(1, 0, edge_time(start_edge()) + 40us);
        check("rises of lock_sym before sm_refclk is held", lock_rise_times.size(), 1);
        #2us;
        @(negedge sm_refclk);
        force sm_refclk = 1'b0;
        hold_from = $realtime;

        // WORDS STOPPED, LOOP RESTART
        #29us;
        u_tdc0.list_on = 0;
        u_tdc1.list_on = 0;
        #2us;
        check_true("words left in the lists when the TDCs stop", !u_tdc0.list_done() && !u_tdc1.list_done());
        u_spi.write(CONTROL, 16'h0007);
        restart_from = u_spi.edge32_time;
        #(20 * core_period_ns * 1ns);
        release_sm_refclk(hold_from);
        $display("NOTE: sm_refclk held from %t to %t, LOOP_RESTART at %t", hold_from, $realtime, restart_from);

        check("falls of lock_sym by the restart", lock_fall_times.size(), 1);
        if (lock_fall_times.size() > 0) begin
            $display("NOTE: lock_sym fell at %t, %0.2f us after the hold, %s", lock_fall_times[0],
                     (lock_fall_times[0] - hold_from) / 1us,
                     lock_fall_times[0] < restart_from - EDGE32_OFFSET ? "before the restart frame" : "at the restart");
        end

        // RECORDS LEFT
        #25us;
        read_counters(value);
        check_records_counter(value);
        check("lock_sym at the end", lock_sym, 0);
        check("rises of lock_sym", lock_rise_times.size(), 1);
        check("STATUS lock_sym at the end", value.status[1], 0);
        check("LOCK_LOST at the end", value.status[10], 1);
        check_true($sformatf("LATE %0d, at most 8", value.late), value.late <= 8);

        received = u_sm.records.size();
        check_true($sformatf("%0d records received, more than the 256 that the metric FIFO holds", received),
                   received > 256);
        check_lock_records("the lock behind the full FIFO", 0, received, 0, 0);
        if (lock_fall_times.size() > 0) begin
            check_lock_count("the lock behind the full FIFO", received, value.rec_drop, lock_fall_times[0],
                             lock_fall_times[0]);
        end
    endtask

    // IDLE RUN
    // sm_refclk is held from the gap in smslow's words until the metric FIFO is full and the drain lags, and then both
    // event clocks stop for 170 us. With no port alive no element reaches the loop, and the TDCs' time stands still,
    // so the first element after the stop is close in time to the last one and only the count of 2^14 idle core
    // cycles can end the lock. The lock must hold through the stop and end when the clocks run again, with
    // REC_DROP counting the records held back, and the stream must lock again after the gap.
    localparam int IDLE_EDGES = 8500;

    task automatic run_idle();
        int unsigned last_before [$];
        int unsigned first_after [$];
        realtime     hold_from;
        realtime     last0;
        realtime     last1;
        realtime     run_from;
        logic [15:0] register;
        logic [15:0] dropped;
        int          received;
        counters_t   value;

        window_start("smslow", 1);
        word_gaps(last_before, first_after);
        check("stretches without a word", first_after.size(), 1);
        if (first_after.size() != 1) return;
        wait_edge(0, last_before[0] + 2);
        check("lock_sym when sm_refclk is held", lock_sym, 1);
        @(negedge sm_refclk);
        force sm_refclk = 1'b0;
        hold_from = $realtime;

        // EVENT CLOCKS STOPPED
        // Each TDC ends the cycle it is in. Edge k of ev1_clk comes ahead of edge k of ev0_clk, so both stop after
        // edge k when the stop follows that ev0_clk edge, and each starts again one period after its last edge plus
        // the stop, which keeps their phase.
        #24us;
        @(posedge ev1_clk);
        last1 = $realtime;
        @(posedge ev0_clk);
        last0 = $realtime;
        #1ns;
        u_tdc0.clock_on = 0;
        u_tdc1.clock_on = 0;
        stop_edge = u_tdc0.edge_count;
        check("ev1_clk edges at the stop", u_tdc1.edge_count, stop_edge);
        stop_from = edge_time(stop_edge + 1);
        stop_length = IDLE_EDGES * (u_tdc0.period_ps * 1ps);
        run_from = stop_from + stop_length;
        $display("NOTE: event clocks stopped after edge %0d, %0.2f us after the hold, until %t", stop_edge,
                 (stop_from - hold_from) / 1us, run_from);

        #100us;
        read_status("with the event clocks stopped", register);
        check("STATUS lock_sym with the event clocks stopped", register[1], 1);
        check("STATUS ports alive with the event clocks stopped", register[3:2], 2'b00);
        #(last1 + u_tdc1.period_ps * 1ps + stop_length - u_tdc1.start_delay_ps * 1ps - $realtime);
        check("falls of lock_sym with the event clocks stopped", lock_fall_times.size(), 0);
        u_tdc1.clock_on = 1;
        #(last0 + u_tdc0.period_ps * 1ps + stop_length - u_tdc0.start_delay_ps * 1ps - $realtime);
        u_tdc0.clock_on = 1;

        // LOSS AT THE RETURN
        wait_lock_change(0, 0, run_from + 2us);
        check("falls of lock_sym within 2 us of the event clocks' return", lock_fall_times.size(), 1);
        if (lock_fall_times.size() > 0) begin
            check_true($sformatf("lock_sym falls at %t, after the event clocks' return", lock_fall_times[0]),
                       lock_fall_times[0] > run_from);
        end
        read_status("after the idle stretch", register);
        check("LOCK_LOST after the idle stretch", register[10], 1);
        check("STATUS lock_sym after the idle stretch", register[1], 0);
        check("STATUS ports alive after the idle stretch", register[3:2], 2'b11);
        u_spi.read(REC_DROP, dropped);
        check_true($sformatf("REC_DROP %0d after the idle stretch, the records held back", dropped), dropped > 0);
        release_sm_refclk(hold_from);
        check_true($sformatf("stream resumes at %t, 16 us after sm_refclk runs again", edge_time(first_after[0])),
                   edge_time(first_after[0]) > $realtime + 16us);

        // RELOCK
        wait_lock_change(1, 1, edge_time(first_after[0]) + 40us);
        check("rises of lock_sym after the stream resumed", lock_rise_times.size(), 2);
        while (!(u_tdc0.list_done() && u_tdc1.list_done())) #1us;
        #10us;
        read_counters(value);
        check_records_counter(value);
        check("lock_sym at the end", lock_sym, 1);
        check("LOCK_LOST at the end", value.status[10], 1);
        check("REC_DROP at the end, as after the idle stretch", value.rec_drop, dropped);
        check_true($sformatf("LATE %0d, at most 8", value.late), value.late <= 8);

        received = lock_rise_times.size() > 1 ? records_before(lock_rise_times[1]) : u_sm.records.size();
        check_lock_records("the lock before the idle stretch", 0, received, 0, 0);
        check_lock_count("the lock before the idle stretch", received, value.rec_drop, stop_from, stop_from);
        if (lock_rise_times.size() > 1) begin
            check_later_lock("the lock after the idle stretch", received, lock_rise_times[1],
                             received + value.rec_drop);
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 12);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("vectors=%s", vector_dir));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        fault_planted = $test$plusargs("bist_fault");
        $display("NOTE: run %s, clk_core %0.3f ns%s", test_name, core_period_ns, fault_planted ? ", planted fault" : "");

        run_named(test_name);

        // More parts of the same run, each from its own rst_n, so that the runs stay within the twelve that
        // sign-off allows.
        if ($value$plusargs("then=%s", then_names)) begin
            string part;
            part = "";
            foreach (then_names[i]) begin
                if (then_names[i] == ",") begin
                    run_named(part);
                    part = "";
                end else begin
                    part = {part, then_names.substr(i, i)};
                end
            end
            run_named(part);
        end
        finish_run();
    end

endmodule
