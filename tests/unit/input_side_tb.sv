`timescale 1ns/1ps

// Testbench of both event ports, both calibrations and the merge against a two-way merge reference.
module input_side_tb;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [1:0] ev_clk;
    logic [1:0] ev_valid;
    logic [7:0] ev_data [2];
    logic [1:0] ev_rst_n;
    logic [1:0] ev_time_rst_n;
    logic [1:0] wr_rst_n;
    logic [1:0] rd_rst_n;
    logic       core_rst_n;

    always #5.0 clk = ~clk;

    tdc_model #(.SEED(11)) tdc0 (.rst_n(rst_n), .ev_clk(ev_clk[0]), .ev_valid(ev_valid[0]), .ev_data(ev_data[0]));
    tdc_model #(.SEED(23)) tdc1 (.rst_n(rst_n), .ev_clk(ev_clk[1]), .ev_valid(ev_valid[1]), .ev_data(ev_data[1]));

    reset_sync u_core_reset (.clk_i(clk), .rst_ni(rst_n), .req_i(1'b0), .test_mode_i(1'b0), .rst_no(core_rst_n));

    // DEVICE
    logic        head_valid [2];
    logic        head_kind [2];
    logic [3:0]  head_pixel [2];
    logic [31:0] head_stamp [2];
    logic        head_pop [2];
    logic        alive [2];
    logic        aligned [2];
    logic [15:0] drop_count [2];
    logic [15:0] epoch_err_count [2];
    logic        cal_valid [2];
    logic        cal_kind [2];
    logic [31:0] cal_time [2];
    logic        cal_pop [2];
    logic        tbl_req [2];
    logic        tbl_ack [2];
    logic [15:0] tbl_rdata [2];
    logic        tbl_write = 1'b0;
    logic [9:0]  tbl_addr = '0;
    logic [15:0] tbl_wdata = '0;
    logic [15:0] table_dout [2];
    logic [1:0]  port_enable = 2'b11;

    for (genvar p = 0; p < 2; p++) begin : g_port
        reset_sync u_ev_reset (.clk_i(ev_clk[p]), .rst_ni(rst_n), .req_i(1'b0), .test_mode_i(1'b0), .rst_no(ev_rst_n[p]));
        reset_sync u_time_reset (.clk_i(ev_clk[p]), .rst_ni(rst_n), .req_i(1'b0), .test_mode_i(1'b0), .rst_no(ev_time_rst_n[p]));
        reset_sync u_wr_reset (.clk_i(ev_clk[p]), .rst_ni(rst_n), .req_i(1'b0), .test_mode_i(1'b0), .rst_no(wr_rst_n[p]));
        reset_sync u_rd_reset (.clk_i(clk), .rst_ni(rst_n), .req_i(1'b0), .test_mode_i(1'b0), .rst_no(rd_rst_n[p]));

        event_port u_port (
            .ev_clk_i          (ev_clk[p]),
            .ev_rst_ni         (ev_rst_n[p]),
            .ev_time_rst_ni    (ev_time_rst_n[p]),
            .wr_rst_ni         (wr_rst_n[p]),
            .ev_valid_i        (ev_valid[p]),
            .ev_data_i         (ev_data[p]),
            .clk_i             (clk),
            .rst_ni            (core_rst_n),
            .rd_rst_ni         (rd_rst_n[p]),
            .scan_en_i         (1'b0),
            .head_valid_o      (head_valid[p]),
            .head_kind_o       (head_kind[p]),
            .head_pixel_o      (head_pixel[p]),
            .head_stamp_o      (head_stamp[p]),
            .pop_i             (head_pop[p]),
            .alive_o           (alive[p]),
            .aligned_o         (aligned[p]),
            .drop_count_o      (drop_count[p]),
            .epoch_err_count_o (epoch_err_count[p])
        );

        calibration u_cal (
            .clk_i        (clk),
            .rst_ni       (core_rst_n),
            .scan_en_i    (1'b0),
            .head_valid_i (head_valid[p]),
            .head_kind_i  (head_kind[p]),
            .head_pixel_i (head_pixel[p]),
            .head_stamp_i (head_stamp[p]),
            .pop_o        (head_pop[p]),
            .out_valid_o  (cal_valid[p]),
            .out_kind_o   (cal_kind[p]),
            .out_time_o   (cal_time[p]),
            .out_pop_i    (cal_pop[p]),
            .tbl_req_i    (tbl_req[p]),
            .tbl_write_i  (tbl_write),
            .tbl_addr_i   (tbl_addr),
            .tbl_wdata_i  (tbl_wdata),
            .tbl_ack_o    (tbl_ack[p]),
            .tbl_rdata_o  (tbl_rdata[p]),
            .bist_en_i    (1'b0),
            .bist_men_i   (1'b0),
            .bist_wen_i   (1'b0),
            .bist_ren_i   (1'b0),
            .bist_addr_i  ('0),
            .bist_din_i   ('0),
            .table_dout_o (table_dout[p])
        );
    end

    logic        out_valid;
    logic        out_token;
    logic [31:0] out_time;
    logic [31:0] merged_count;

    merge u_merge (
        .clk_i          (clk),
        .rst_ni         (core_rst_n),
        .scan_en_i      (1'b0),
        .port0_enable_i (port_enable[0]),
        .port1_enable_i (port_enable[1]),
        .port0_alive_i  (alive[0]),
        .port1_alive_i  (alive[1]),
        .in0_valid_i    (cal_valid[0]),
        .in0_kind_i     (cal_kind[0]),
        .in0_time_i     (cal_time[0]),
        .in0_pop_o      (cal_pop[0]),
        .in1_valid_i    (cal_valid[1]),
        .in1_kind_i     (cal_kind[1]),
        .in1_time_i     (cal_time[1]),
        .in1_pop_o      (cal_pop[1]),
        .out_valid_o    (out_valid),
        .out_token_o    (out_token),
        .out_time_o     (out_time),
        .merged_count_o (merged_count)
    );

    int errors = 0;

    task automatic fail(string text);
        errors++;
        if (errors < 20) begin
            $display("ERROR %0t: %s", $time, text);
        end
    endtask

    // TABLES
    logic [15:0] mirror [2][1024];

    task automatic load_table(int port);
        for (int address = 0; address < 1024; address++) begin
            logic [15:0] word;
            case (address >> 6)
                3:       word = 16'h7fff;                          // saturates to +15
                12:      word = 16'h8000;                          // saturates to -16
                default: word = 16'($signed($urandom_range(60)) - 30);
            endcase
            mirror[port][address] = word;
            @(negedge clk);
            tbl_req[port] = 1'b1;
            tbl_write = 1'b1;
            tbl_addr = 10'(address);
            tbl_wdata = word;
            do @(posedge clk); while (!tbl_ack[port]);
            @(negedge clk);
            tbl_req[port] = 1'b0;
        end
    endtask

    // MERGED OUTPUT
    logic [31:0] merged_events[$];
    int          token_after[$];         // number of events before each token
    logic [31:0] token_time[$];
    int          window_events = 0;

    always @(posedge clk) begin
        if (out_valid) begin
            if (out_token) begin
                token_after.push_back(merged_events.size());
                token_time.push_back(out_time);
            end else begin
                merged_events.push_back(out_time);
                window_events++;
            end
        end
    end

    // REFERENCE
    function automatic int sext12(int value);
        int low;
        low = value & 12'hfff;
        return (low >= 2048) ? low - 4096 : low;
    endfunction

    function automatic int saturate(logic [15:0] word);
        int value;
        value = int'(signed'(word));
        return value < -16 ? -16 : value > 15 ? 15 : value;
    endfunction

    function automatic void corrected_stream(int port, ref logic [31:0] stream[$]);
        int offset;
        stream.delete();
        for (int j = 0; j < (port == 0 ? tdc0.sent.size() : tdc1.sent.size()); j++) begin
            int          edge_index;
            logic [15:0] word;
            logic [31:0] aligned_time;
            logic [31:0] stamp;
            edge_index = port == 0 ? tdc0.sent[j].edge_index : tdc1.sent[j].edge_index;
            word = port == 0 ? tdc0.sent[j].word : tdc1.sent[j].word;
            if (j == 0) begin
                offset = sext12(int'(word[11:0]) - 320 * edge_index);
            end
            aligned_time = 32'(320 * edge_index + offset);
            stamp = aligned_time + 32'(sext12(int'(word[11:0]) - int'(aligned_time[11:0])));
            stream.push_back(stamp + 32'(saturate(mirror[port][{word[15:12], word[11:6]}])));
        end
    endfunction

    task automatic check_merge();
        logic [31:0] stream0[$];
        logic [31:0] stream1[$];
        logic [31:0] reference[$];
        int i;
        int j;
        int first_bad;
        int reversals = 0;
        corrected_stream(0, stream0);
        corrected_stream(1, stream1);
        for (int k = 1; k < stream0.size(); k++) begin
            reversals += int'($signed(stream0[k] - stream0[k-1]) < 0);
        end
        for (int k = 1; k < stream1.size(); k++) begin
            reversals += int'($signed(stream1[k] - stream1[k-1]) < 0);
        end
        if (reversals == 0) fail("no port stream ran backwards, the correction bound was not exercised");
        i = 0;
        j = 0;
        while (i < stream0.size() && j < stream1.size()) begin
            if ($signed(stream0[i] - stream1[j]) <= 0) begin
                reference.push_back(stream0[i]);
                i++;
            end else begin
                reference.push_back(stream1[j]);
                j++;
            end
        end
        while (i < stream0.size()) reference.push_back(stream0[i++]);
        while (j < stream1.size()) reference.push_back(stream1[j++]);
        if (reference.size() != merged_events.size()) begin
            fail($sformatf("%0d events merged, reference has %0d", merged_events.size(), reference.size()));
        end
        first_bad = -1;
        for (int k = 0; k < reference.size() && k < merged_events.size(); k++) begin
            if (reference[k] != merged_events[k] && first_bad < 0) begin
                first_bad = k;
            end
        end
        if (first_bad >= 0) begin
            fail($sformatf("merged event %0d is %0d, reference %0d", first_bad, merged_events[first_bad], reference[first_bad]));
        end

        // Every token bounds the events after it: none lies below T - 31.
        for (int t = 0; t < token_time.size(); t++) begin
            for (int k = token_after[t]; k < merged_events.size() && k < token_after[t] + 64; k++) begin
                if ($signed(merged_events[k] - (token_time[t] - 32'd31)) < 0) begin
                    fail($sformatf("event %0d at %0d lies below token %0d at %0d", k, merged_events[k], t, token_time[t]));
                    break;
                end
            end
        end
        $display("merge: %0d events (port 0 %0d, port 1 %0d), %0d reversed by the correction, %0d tokens",
                 merged_events.size(), stream0.size(), stream1.size(), reversals, token_time.size());
    endtask

    task automatic ev_edges(int count);
        repeat (count) @(posedge ev_clk[0]);
    endtask

    // SEQUENCE
    int window_start;
    int rate;

    initial begin
        tbl_req[0] = 1'b0;
        tbl_req[1] = 1'b0;
        tdc0.counter_offset = -100;
        tdc1.counter_offset = -250;
        tdc0.running = 1;
        #7.3;
        tdc1.running = 1;
        #60;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        load_table(0);
        load_table(1);

        // RESET WITH THE TABLES LOADED
        // Tables keep their contents through rst_n. Both ports then send from the first accepted
        // edge, the third after rst_n rises.
        @(negedge clk);
        rst_n = 1'b0;
        #200;
        tdc0.sent.delete();
        tdc1.sent.delete();
        tdc0.last_tag_time = -100000;
        tdc1.last_tag_time = -100000;
        merged_events.delete();
        token_after.delete();
        token_time.delete();
        rst_n = 1'b1;
        fork
            begin
                repeat (2) @(posedge ev_clk[0]);
                @(negedge ev_clk[0]);
                tdc0.rate_percent = 100;
            end
            begin
                repeat (2) @(posedge ev_clk[1]);
                @(negedge ev_clk[1]);
                tdc1.rate_percent = 100;
            end
        join

        // FULL RATE, BOTH PORTS
        // Both ports send a word every cycle with the core clock at exactly twice the event clocks.
        ev_edges(200);
        window_start = window_events;
        repeat (4000) @(posedge clk);
        rate = window_events - window_start;
        ev_edges(3800);
        $display("full rate: %0d events in 4000 core cycles", rate);
        if (rate < 3990) fail("merge does not hold one event a cycle");

        // OPPOSITE CORRECTIONS AT THE BOUND
        // Tags that clamp to the previous one alternate +15 and -16, so each port's corrected
        // stream runs backwards by up to 31 TU.
        tdc0.fixed_pixels = 1;
        tdc1.fixed_pixels = 1;
        ev_edges(1000);
        tdc0.fixed_pixels = 0;
        tdc1.fixed_pixels = 0;

        // SILENT PORT
        tdc1.rate_percent = 0;
        ev_edges(500);

        // QUIET PORT RECEIVING EVENTS
        tdc1.rate_percent = 2;
        ev_edges(1500);

        // RANDOM RATES
        tdc0.rate_percent = 40;
        tdc1.rate_percent = 70;
        ev_edges(1500);

        // STOPPED CLOCK
        tdc0.rate_percent = 100;
        tdc1.rate_percent = 0;
        ev_edges(10);
        @(negedge ev_clk[1]);
        tdc1.running = 0;
        ev_edges(600);
        if (alive[1]) fail("port 1 alive with its clock stopped");

        tdc0.rate_percent = 0;
        ev_edges(60);
        if (drop_count[0] != 0 || drop_count[1] != 0) begin
            fail($sformatf("drops %0d and %0d", drop_count[0], drop_count[1]));
        end
        if (epoch_err_count[0] != 0 || epoch_err_count[1] != 0) fail("epoch errors under the TDC interface");
        if (merged_count != merged_events.size()) fail("merged-event counter differs from the events seen");
        check_merge();

        if (errors == 0) begin
            $display("PASS input_side_tb");
        end else begin
            $display("FAIL input_side_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL input_side_tb: time-out");
        $finish;
    end

endmodule
