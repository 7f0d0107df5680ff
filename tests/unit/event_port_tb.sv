`timescale 1ns/1ps

// Unit testbench of event_port: stamps, watermarks, FIFO drops, resets of either FIFO side, alive.
module event_port_tb;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic soft_port = 1'b0;
    logic soft_core = 1'b0;
    logic ev_clk;
    logic ev_valid;
    logic [7:0] ev_data;

    always #5.0 clk = ~clk;

    logic port_source_n;
    logic core_source_n;
    logic ev_rst_n;
    logic ev_time_rst_n;
    logic wr_rst_n;
    logic rd_rst_n;
    logic core_rst_n;

    assign port_source_n = rst_n && !soft_port;
    assign core_source_n = rst_n && !soft_core;

    reset_sync u_ev_reset (.clk_i(ev_clk), .rst_ni(port_source_n), .req_i(1'b0), .test_mode_i(1'b0), .rst_no(ev_rst_n));
    reset_sync u_time_reset (.clk_i(ev_clk), .rst_ni(rst_n), .req_i(1'b0), .test_mode_i(1'b0), .rst_no(ev_time_rst_n));
    reset_sync u_wr_reset (.clk_i(ev_clk), .rst_ni(port_source_n && core_source_n), .req_i(1'b0), .test_mode_i(1'b0), .rst_no(wr_rst_n));
    reset_sync u_rd_reset (.clk_i(clk), .rst_ni(port_source_n && core_source_n), .req_i(1'b0), .test_mode_i(1'b0), .rst_no(rd_rst_n));
    reset_sync u_core_reset (.clk_i(clk), .rst_ni(core_source_n), .req_i(1'b0), .test_mode_i(1'b0), .rst_no(core_rst_n));

    tdc_model #(.SEED(7)) tdc (.rst_n(rst_n), .ev_clk(ev_clk), .ev_valid(ev_valid), .ev_data(ev_data));

    // DEVICE
    logic        head_valid;
    logic        head_kind;
    logic [3:0]  head_pixel;
    logic [31:0] head_stamp;
    logic        pop = 1'b0;
    logic        alive;
    logic        aligned;
    logic [15:0] drop_count;
    logic [15:0] epoch_err_count;

    event_port dut (
        .ev_clk_i          (ev_clk),
        .ev_rst_ni         (ev_rst_n),
        .ev_time_rst_ni    (ev_time_rst_n),
        .wr_rst_ni         (wr_rst_n),
        .ev_valid_i        (ev_valid),
        .ev_data_i         (ev_data),
        .clk_i             (clk),
        .rst_ni            (core_rst_n),
        .rd_rst_ni         (rd_rst_n),
        .scan_en_i         (1'b0),
        .head_valid_o      (head_valid),
        .head_kind_o       (head_kind),
        .head_pixel_o      (head_pixel),
        .head_stamp_o      (head_stamp),
        .pop_i             (pop),
        .alive_o           (alive),
        .aligned_o         (aligned),
        .drop_count_o      (drop_count),
        .epoch_err_count_o (epoch_err_count)
    );

    // REFERENCE
    int errors = 0;
    bit have_offset = 0;
    int offset = 0;                 // K
    int next_sent = 0;              // index of the next sent word not yet received
    int last_edge = 0;
    int received_events = 0;
    int received_markers = 0;
    int skipped_events = 0;
    bit allow_skip = 0;
    int model_epoch_errors = 0;

    function automatic int sext12(int value);
        int low;
        low = value & 12'hfff;
        return (low >= 2048) ? low - 4096 : low;
    endfunction

    function automatic logic [31:0] model_stamp(int edge_index, logic [11:0] tag, output bit epoch_error);
        logic [31:0] aligned_time;
        int delta;
        aligned_time = 32'(320 * edge_index + offset);
        delta = sext12(int'(tag) - int'(aligned_time[11:0]));
        epoch_error = (delta > 1600) || (delta < -1600);
        return aligned_time + 32'(delta);
    endfunction

    task automatic fail(string text);
        errors++;
        if (errors < 20) begin
            $display("ERROR %0t: %s", $time, text);
        end
    endtask

    // A received entry is matched against the TDC's record: events in order, markers at the edges
    // between them, with skips allowed only while a drop is expected.
    task automatic check_entry(logic kind, logic [3:0] pixel, logic [31:0] stamp);
        bit epoch_error;
        logic [31:0] expected;
        int edge_index;
        int marker_offset;
        if (!kind) begin
            int found;
            found = -1;
            if (!have_offset) begin
                offset = sext12(int'(tdc.sent[0].word[11:0]) - 320 * tdc.sent[0].edge_index);
                have_offset = 1;
            end
            for (int j = next_sent; j < tdc.sent.size() && found < 0; j++) begin
                expected = model_stamp(tdc.sent[j].edge_index, tdc.sent[j].word[11:0], epoch_error);
                if (expected == stamp && tdc.sent[j].word[15:12] == pixel) begin
                    found = j;
                end
            end
            if (found < 0) begin
                fail($sformatf("event pixel %0d stamp %0d matches no word sent after index %0d", pixel, stamp, next_sent));
                return;
            end
            if (found != next_sent) begin
                skipped_events += found - next_sent;
                if (!allow_skip) begin
                    fail($sformatf("%0d events skipped before word %0d", found - next_sent, found));
                end
            end
            if (tdc.sent[found].edge_index <= last_edge) begin
                fail($sformatf("event of edge %0d after edge %0d", tdc.sent[found].edge_index, last_edge));
            end
            if (!tdc.sent[found].injected && 64'(stamp) != (tdc.sent[found].tag_time & 64'hffffffff)) begin
                fail($sformatf("stamp %0d is not the tag time %0d", stamp, tdc.sent[found].tag_time));
            end
            last_edge = tdc.sent[found].edge_index;
            next_sent = found + 1;
            received_events++;
        end else begin
            marker_offset = have_offset ? offset : 0;
            edge_index = (int'(stamp) + 1600 - marker_offset) / 320;
            if (32'(320 * edge_index + marker_offset - 1600) != stamp) begin
                fail($sformatf("marker %0d is not at an edge", stamp));
                return;
            end
            if (edge_index <= last_edge) begin
                fail($sformatf("marker of edge %0d after edge %0d", edge_index, last_edge));
            end
            if (next_sent < tdc.sent.size() && tdc.sent[next_sent].edge_index < edge_index) begin
                int skipped;
                skipped = 0;
                while (next_sent < tdc.sent.size() && tdc.sent[next_sent].edge_index < edge_index) begin
                    next_sent++;
                    skipped++;
                end
                skipped_events += skipped;
                if (!allow_skip) begin
                    fail($sformatf("%0d events skipped before the marker of edge %0d", skipped, edge_index));
                end
            end
            if (next_sent < tdc.sent.size() && tdc.sent[next_sent].edge_index == edge_index) begin
                fail($sformatf("marker at edge %0d, which carried a word", edge_index));
            end
            last_edge = edge_index;
            received_markers++;
        end
    endtask

    // READER
    // The reader can stop once its pops since rst_n reach a given value modulo 4. That count is the FIFO's
    // read pointer only until the first reset of the FIFO.
    bit pop_enable = 1;
    int popped_entries = 0;
    int hold_phase = -1;

    always @(posedge clk) begin
        if (pop && head_valid) begin
            check_entry(head_kind, head_pixel, head_stamp);
            popped_entries++;
        end
        pop <= pop_enable && !(hold_phase >= 0 && popped_entries % 4 == hold_phase);
    end

    // WRITE-SIDE PROBE
    int offered_events = 0;
    int written_events = 0;
    int written_entries = 0;

    always @(posedge ev_clk) begin
        if (dut.entry_accept) begin
            written_entries++;
        end
        if (dut.entry_valid && !dut.entry_kind) begin
            offered_events++;
            if (dut.entry_accept) begin
                written_events++;
            end
        end
    end

    task automatic core_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic ev_edges(int count);
        repeat (count) @(posedge ev_clk);
    endtask

    function automatic int count_model_epoch_errors();
        int total;
        bit epoch_error;
        logic [31:0] unused;
        total = 0;
        for (int j = 1; j < tdc.sent.size(); j++) begin
            unused = model_stamp(tdc.sent[j].edge_index, tdc.sent[j].word[11:0], epoch_error);
            total += int'(epoch_error);
        end
        return total;
    endfunction

    // SEQUENCE
    int drops_before;
    int offered_before;
    int written_before;
    int dead_after;

    initial begin
        tdc.half_period = 10.0;
        tdc.counter_offset = -150;
        tdc.running = 1;
        #95;
        rst_n = 1'b1;

        // FIRST WORD AND STAMPS
        // The first word is sampled at the third rising edge after rst_n, with a late tag.
        wait (tdc.edge_count == 2);
        @(negedge ev_clk);
        tdc.rate_percent = 100;
        ev_edges(1);
        tdc.rate_percent = 60;
        ev_edges(20);
        tdc.epoch_errors_to_send = 12;
        ev_edges(3000);
        tdc.rate_percent = 0;
        ev_edges(20);
        if (tdc.sent[0].edge_index != 3) fail($sformatf("first word sent at edge %0d", tdc.sent[0].edge_index));
        if (!aligned) fail("port not aligned after its first word");
        model_epoch_errors = count_model_epoch_errors();
        if (int'(epoch_err_count) != model_epoch_errors) begin
            fail($sformatf("epoch errors %0d, model %0d", epoch_err_count, model_epoch_errors));
        end
        if (drop_count != 0) fail($sformatf("drops %0d at no load", drop_count));
        $display("stamps: %0d events, %0d markers, %0d epoch errors, %0d wraps of the tag",
                 received_events, received_markers, epoch_err_count, tdc.edge_count / 13);
        if (received_events != tdc.sent.size()) fail("not every word was received");
        if (model_epoch_errors == 0) fail("no epoch error was sent");

        // FIFO FULL
        // Markers dropped on a full FIFO are not counted, so the port sends some.
        tdc.rate_percent = 70;
        ev_edges(10);
        offered_before = offered_events;
        written_before = written_events;
        pop_enable = 0;
        ev_edges(120);
        allow_skip = 1;
        pop_enable = 1;
        ev_edges(40);
        allow_skip = 0;
        ev_edges(20);
        core_cycles(8);
        $display("full: %0d drops counted, %0d events skipped at the reader", drop_count, skipped_events);
        if (int'(drop_count) != offered_events - written_events) fail("drop count differs from the writes refused");
        if (int'(drop_count) != skipped_events) fail("drop count differs from the events lost");
        if (drop_count < 40) fail("FIFO did not fill");

        // FIFO DEPTH AT EACH READ POINTER PHASE
        // The write side sees the read pointer through a synchronizer, and a bit of it wrong there changes
        // the depth only at some pointer values. The reader stops at each value modulo 4 in turn.
        tdc.rate_percent = 100;
        for (int phase = 0; phase < 4; phase++) begin
            ev_edges(10);
            hold_phase = phase;
            ev_edges(60);
            if (written_entries - popped_entries != 32) begin
                fail($sformatf("FIFO holds %0d entries with the read pointer at %0d", written_entries - popped_entries,
                               popped_entries % 64));
            end
            allow_skip = 1;
            hold_phase = -1;
            ev_edges(40);
            allow_skip = 0;
        end
        tdc.rate_percent = 0;
        ev_edges(20);
        core_cycles(8);
        $display("depth: read pointer held at 4 phases, %0d drops counted, %0d events skipped at the reader",
                 drop_count, skipped_events);
        if (int'(drop_count) != offered_events - written_events) fail("drop count differs from the writes refused");
        if (int'(drop_count) != skipped_events) fail("drop count differs from the events lost");

        // PORT SOFT RESET
        // Port time and K run on through the soft reset, so later stamps still follow the model.
        tdc.rate_percent = 0;
        ev_edges(8);
        pop_enable = 0;
        tdc.rate_percent = 100;
        ev_edges(5);
        tdc.rate_percent = 0;
        soft_port = 1'b1;
        ev_edges(3);
        allow_skip = 1;
        pop_enable = 1;
        ev_edges(50);
        if (head_valid) fail("FIFO shows entries while its write side is in reset");
        @(negedge ev_clk);
        soft_port = 1'b0;
        skipped_events = 0;
        repeat (2) @(posedge ev_clk);
        @(negedge ev_clk);
        tdc.rate_percent = 100;
        ev_edges(1);
        tdc.rate_percent = 50;
        ev_edges(400);
        allow_skip = 0;
        tdc.rate_percent = 0;
        ev_edges(20);
        core_cycles(8);
        if (!aligned) fail("aligned lost at a port soft reset");
        if (drop_count != 0) fail($sformatf("drop counter %0d after the port soft reset", drop_count));
        if (skipped_events != 5) fail($sformatf("%0d events lost at the port reset, 5 were in the FIFO", skipped_events));
        if (next_sent != tdc.sent.size()) fail("words after the port soft reset were not all received");
        $display("port reset: stamps continue, first word after release accepted");

        // CORE-SIDE FIFO RESET
        tdc.rate_percent = 100;
        ev_edges(30);
        drops_before = drop_count;
        offered_before = offered_events;
        written_before = written_events;
        skipped_events = 0;
        allow_skip = 1;
        @(negedge clk);
        soft_core = 1'b1;
        core_cycles(60);
        if (head_valid) fail("reader shows entries while the FIFO is in reset");
        @(negedge clk);
        soft_core = 1'b0;
        ev_edges(60);
        allow_skip = 0;
        ev_edges(100);
        tdc.rate_percent = 0;
        ev_edges(20);
        core_cycles(8);
        $display("core reset: %0d drops counted, %0d events lost at the reader",
                 int'(drop_count) - drops_before, skipped_events);
        if (int'(drop_count) - drops_before != (offered_events - offered_before) - (written_events - written_before)) begin
            fail("drops during the FIFO reset not counted");
        end
        if (int'(drop_count) - drops_before < 25) fail("too few drops during the FIFO reset");
        if (skipped_events < int'(drop_count) - drops_before) fail("fewer events lost than dropped");
        if (skipped_events > int'(drop_count) - drops_before + 4) fail("more events lost than dropped and flushed");
        if (next_sent != tdc.sent.size()) fail("words after the FIFO reset were not all received");

        // STOPPED CLOCK
        tdc.rate_percent = 0;
        if (!alive) fail("port not alive while its clock runs");
        @(negedge ev_clk);
        tdc.running = 0;
        dead_after = 0;
        while (alive && dead_after < 100) begin
            @(posedge clk);
            dead_after++;
        end
        $display("stopped clock: dead after %0d core cycles", dead_after);
        if (dead_after < 15 || dead_after > 22) fail("alive does not fall 16 cycles after the last entry");
        tdc.running = 1;
        ev_edges(3);
        core_cycles(4);
        if (!alive) fail("port not alive again after its clock restarts");

        if (errors == 0) begin
            $display("PASS event_port_tb");
        end else begin
            $display("FAIL event_port_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL event_port_tb: time-out");
        $finish;
    end

endmodule
