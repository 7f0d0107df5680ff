// Unit testbench of the re-binner against per-symbol reference counts.
`timescale 1ns/1ps
module rebinner_tb;

    localparam int SinkDepth = 16;
    localparam int SinkRoom = 4;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic        in_event = 1'b0;
    logic        in_count = 1'b0;
    logic [7:0]  in_symbol = 8'd0;
    logic [3:0]  in_slot = 4'd0;
    logic        in_bound_valid = 1'b0;
    logic [7:0]  in_bound = 8'd0;
    logic        in_lock_start = 1'b0;
    logic        in_lock_end = 1'b0;
    logic        in_restart = 1'b0;
    logic        in_step = 1'b0;
    logic        overrun;
    logic        rec_valid;
    logic [47:0] rec_data;
    logic        rec_ready = 1'b1;
    logic        late_pulse;
    logic        drop_pulse;
    logic        bist_en = 1'b0;
    logic        a_bist_men = 1'b0;
    logic        a_bist_ren = 1'b0;
    logic [7:0]  a_bist_addr = 8'd0;
    logic        b_bist_men = 1'b0;
    logic        b_bist_wen = 1'b0;
    logic [7:0]  b_bist_addr = 8'd0;
    logic [15:0] b_bist_din = 16'd0;
    logic [47:0] a_dout;
    logic [47:0] b_dout;

    always #5 clk = ~clk;

    rebinner dut (
        .clk_i            (clk),
        .rst_ni           (rst_n),
        .restart_i        (in_restart),
        .scan_en_i        (1'b0),
        .in_valid_i       (in_valid),
        .in_event_i       (in_event),
        .in_count_i       (in_count),
        .in_step_i        (in_step),
        .in_symbol_i      (in_symbol),
        .in_slot_i        (in_slot),
        .in_bound_valid_i (in_bound_valid),
        .in_bound_i       (in_bound),
        .in_lock_start_i  (in_lock_start),
        .in_lock_end_i    (in_lock_end),
        .overrun_o        (overrun),
        .rec_valid_o      (rec_valid),
        .rec_data_o       (rec_data),
        .rec_ready_i      (rec_ready),
        .late_pulse_o     (late_pulse),
        .drop_pulse_o     (drop_pulse),
        .bist_en_i        (bist_en),
        .a_bist_men_i     (a_bist_men),
        .a_bist_wen_i     (1'b0),
        .a_bist_ren_i     (a_bist_ren),
        .a_bist_addr_i    (a_bist_addr),
        .a_bist_din_i     (16'd0),
        .b_bist_men_i     (b_bist_men),
        .b_bist_wen_i     (b_bist_wen),
        .b_bist_ren_i     (1'b0),
        .b_bist_addr_i    (b_bist_addr),
        .b_bist_din_i     (b_bist_din),
        .a_dout_o         (a_dout),
        .b_dout_o         (b_dout)
    );

    // STIMULUS AND REFERENCE
    // Positions are absolute slots; a symbol is 20 slots and the DUT sees it modulo 256.
    typedef struct {
        bit valid;
        bit ev;
        bit count;
        int symbol;
        int slot;
        bit bound_valid;
        int bound;
        bit lock_start;
        bit lock_end;
        bit restart;
        bit step;
        bit overrun;
        int sink_mode;
    } stim_t;

    stim_t       stim[$];
    int          pos;
    bit          locked = 1'b0;
    int          lock_first;
    int          limit_model;
    int          lock_count = 0;
    int          sink_mode_gen = 0;
    logic [47:0] counts[int];
    logic [47:0] expected[$];
    int          expected_lock[$];
    int          lock_records[$];
    int          late_expected = 0;
    int          errors = 0;

    function automatic logic [47:0] bump(logic [47:0] rec, int slot);
        logic [2:0] value;
        value = rec[3*slot +: 3];
        if (value != 3'd7) begin
            value = value + 3'd1;
        end
        rec[3*slot +: 3] = value;
        return rec;
    endfunction

    task automatic push(bit ev, int p, bit start, bit stop, bit late, int bound = -1, bit restart = 1'b0);
        stim_t item;
        item.restart     = restart;
        item.valid       = 1'b1;
        item.ev          = ev;
        item.symbol      = p / 20;
        item.slot        = p % 20;
        item.lock_start  = start;
        item.lock_end    = stop;
        item.count       = ev & (locked | start) & ~stop & (item.slot < 16);
        item.bound_valid = (locked | start) & ~stop;
        item.bound       = (bound < 0) ? (p - 2) / 20 : bound;
        item.sink_mode   = sink_mode_gen;
        if (start) begin
            locked      = 1'b1;
            lock_first  = item.symbol;
            limit_model = item.bound;
            counts.delete();
        end
        if (restart) begin
            restart_lock(start);
            stim.push_back(item);
            return;
        end
        if (locked && item.bound_valid) begin
            limit_model = stop ? item.symbol : item.bound;
        end
        if (stop) begin
            for (int symbol = lock_first; symbol < item.symbol; symbol++) begin
                expected.push_back(counts.exists(symbol) ? counts[symbol] : 48'd0);
                expected_lock.push_back(lock_count);
            end
            lock_records.push_back(item.symbol - lock_first);
            lock_count++;
            locked = 1'b0;
        end
        if (item.count) begin
            if (late) begin
                late_expected++;
            end else begin
                counts[item.symbol] = bump(counts.exists(item.symbol) ? counts[item.symbol] : 48'd0, item.slot);
            end
        end
        stim.push_back(item);
    endtask

    // A restart ends the lock at once. The records up to the drain limit are the lock's, left or dropped; a lock
    // that starts beside the restart has none, and the event beside it is not counted.
    task automatic restart_lock(bit start);
        int records;
        if (locked) begin
            records = start ? 0 : limit_model - lock_first;
            if (records < 0) begin
                records = 0;
            end
            for (int symbol = lock_first; symbol < lock_first + records; symbol++) begin
                expected.push_back(counts.exists(symbol) ? counts[symbol] : 48'd0);
                expected_lock.push_back(lock_count);
            end
            lock_records.push_back(records);
            lock_count++;
            locked = 1'b0;
        end
    endtask

    task automatic restart_at(int cycles_before);
        stim_t item;
        idle(cycles_before);
        item = '{default: 0};
        item.restart   = 1'b1;
        item.sink_mode = sink_mode_gen;
        restart_lock(1'b0);
        stim.push_back(item);
    endtask

    task automatic idle(int cycles);
        stim_t item;
        item = '{default: 0};
        item.sink_mode = sink_mode_gen;
        repeat (cycles) begin
            stim.push_back(item);
        end
    endtask

    task automatic event_at(int p);
        push(1'b1, p, 1'b0, 1'b0, 1'b0);
    endtask

    task automatic token_at(int p);
        push(1'b0, p, 1'b0, 1'b0, 1'b0);
    endtask

    // An element whose bound lies 120 symbols or more past the drained records, or that carries the step flag,
    // ends the lock. Its records up to the new bound (lag) or the old one (step) are the lock's, left or dropped.
    task automatic overrun_at(int p, int bound, bit step, bit ev = 1'b1);
        stim_t item;
        item = '{default: 0};
        item.valid       = 1'b1;
        item.ev          = ev;
        item.symbol      = p / 20;
        item.slot        = p % 20;
        item.count       = ev & (item.slot < 16);
        item.bound_valid = 1'b1;
        item.bound       = bound;
        item.step        = step;
        item.overrun     = 1'b1;
        item.sink_mode   = sink_mode_gen;
        if (!step) begin
            limit_model = bound;
        end
        restart_lock(1'b0);
        stim.push_back(item);
    endtask

    task automatic random_run(int cycles, int max_step, int gap_pct);
        for (int n = 0; n < cycles; n++) begin
            pos = pos + $urandom_range(max_step, 0);
            if ($urandom_range(99, 0) < gap_pct) begin
                idle(1);
            end else if ($urandom_range(9, 0) == 0) begin
                token_at(pos);
            end else begin
                event_at(pos - $urandom_range(1, 0));
            end
        end
    endtask

    // SCENARIOS
    task automatic build();
        pos = 1000;
        sink_mode_gen = 0;
        idle(10);

        // back-to-back events on one entry, saturating
        push(1'b1, pos + 3, 1'b1, 1'b0, 1'b0);
        pos = pos + 3;
        repeat (12) event_at(pos);
        repeat (3) event_at(pos + 1);
        repeat (9) event_at(pos + 12);
        pos = pos + 20;
        repeat (10) event_at(pos);

        // alternating between two symbols
        for (int k = 0; k < 40; k++) begin
            pos = 20 * (pos / 20 + 1) + 14;
            for (int n = 0; n < 6; n++) begin
                event_at(pos + (n % 2));
                event_at(pos + 6 + (n % 3));
            end
        end

        // last data slot of each symbol at the fastest rate, drained right after
        for (int k = 0; k < 60; k++) begin
            pos = 20 * (pos / 20 + 1) + 15;
            event_at(pos);
            token_at(pos + 7);
        end
        sink_mode_gen = 1;
        for (int k = 0; k < 80; k++) begin
            pos = 20 * (pos / 20 + 1) + 15;
            event_at(pos - 2);
            event_at(pos);
            event_at(pos + 7);
        end

        // events scattered over six open symbols, so that ways are evicted and filled back while hit
        for (int round = 0; round < 30; round++) begin
            int base;
            base = pos / 20 + 1;
            for (int n = 0; n < 60; n++) begin
                push(1'b1, 20 * (base + $urandom_range(5, 0)) + $urandom_range(15, 0), 1'b0, 1'b0, 1'b0, base);
                if (n % 3 == 2) begin
                    repeat (3) push(1'b1, 20 * (base + $urandom_range(5, 0)) + 3, 1'b0, 1'b0, 1'b0, base);
                end
            end
            pos = 20 * (base + 6) + 2;
            token_at(pos);
        end

        // empty symbols
        sink_mode_gen = 0;
        pos = pos + 10;
        token_at(pos);
        pos = pos + 200;
        token_at(pos);
        idle(5);
        pos = pos + 97;
        event_at(pos);
        pos = pos + 300;
        token_at(pos);

        // back-pressure: stalls long enough to evict and read entries back
        for (int round = 0; round < 6; round++) begin
            sink_mode_gen = 2;
            random_run(150 + 50 * round, 3, 0);
            sink_mode_gen = 3;
            random_run(200, 2, 20);
            sink_mode_gen = 1;
            random_run(300, 3, 10);
        end

        // late events: the drain has caught up, so these lie behind the next record
        sink_mode_gen = 0;
        idle(40);
        pos = pos + 1;
        push(1'b1, 20 * (pos / 20 - 5) + 5, 1'b0, 1'b0, 1'b1);
        idle(3);
        push(1'b1, 20 * (pos / 20 - 3) + 15, 1'b0, 1'b0, 1'b1);
        random_run(100, 3, 30);

        // overrun by lag: a token moves the bound one symbol on, and the next one 140 symbols further, so the
        // overrun meets a drain that is due; it holds the drain back and 141 records are dropped
        idle(40);
        pos = pos + 1;
        push(1'b0, pos, 1'b0, 1'b0, 1'b0, limit_model + 1);
        overrun_at(pos, limit_model + 140, 1'b0, 1'b0);
        random_run(20, 3, 0);
        pos = 20 * (pos / 20 + 1) + 4;
        push(1'b1, pos, 1'b1, 1'b0, 1'b0);
        random_run(300, 3, 10);

        // overrun by a step during a stall: the records up to the old bound that have not left are dropped
        sink_mode_gen = 2;
        random_run(200, 3, 0);
        // the element is an event 150 symbols ahead, neither counted nor late
        pos = pos + 1;
        overrun_at(20 * (pos / 20 + 150) + 3, pos / 20 + 200, 1'b1);
        random_run(20, 3, 0);
        sink_mode_gen = 0;
        idle(200);
        pos = 20 * (pos / 20 + 1) + 6;
        push(1'b1, pos, 1'b1, 1'b0, 1'b0);
        random_run(300, 3, 10);

        // lock end, then a new lock that finds the records gone
        pos = pos + 5;
        push(1'b1, pos, 1'b0, 1'b1, 1'b0);
        random_run(300, 3, 50);
        idle(200);
        pos = 20 * (pos / 20 + 1) + 4;
        push(1'b1, pos, 1'b1, 1'b0, 1'b0);
        sink_mode_gen = 1;
        random_run(2000, 3, 10);

        // lock end during a stall, and a new lock before its records have left
        sink_mode_gen = 2;
        random_run(200, 3, 0);
        pos = pos + 5;
        push(1'b1, pos, 1'b0, 1'b1, 1'b0);
        random_run(20, 3, 0);
        pos = 20 * (pos / 20 + 1) + 6;
        push(1'b1, pos, 1'b1, 1'b0, 1'b0);
        random_run(40, 3, 0);
        sink_mode_gen = 1;
        random_run(3000, 3, 5);

        // long random run at one input a cycle across many window wraps
        sink_mode_gen = 0;
        random_run(20000, 3, 0);
        sink_mode_gen = 1;
        random_run(20000, 4, 15);
        pos = pos + 3;
        push(1'b1, pos, 1'b0, 1'b1, 1'b0);
        sink_mode_gen = 0;
        idle(1500);

        // restart during a stall while locked: the records that have not left are dropped
        pos = 20 * (pos / 20 + 1) + 5;
        push(1'b1, pos, 1'b1, 1'b0, 1'b0);
        sink_mode_gen = 2;
        random_run(400, 3, 0);
        pos = pos + 3;
        token_at(pos);
        restart_at(2);
        sink_mode_gen = 0;
        random_run(50, 3, 0);
        idle(400);

        // restart after a lock end, while its records wait for room
        pos = 20 * (pos / 20 + 1) + 7;
        push(1'b1, pos, 1'b1, 1'b0, 1'b0);
        sink_mode_gen = 2;
        random_run(400, 3, 0);
        pos = pos + 3;
        push(1'b1, pos, 1'b0, 1'b1, 1'b0);
        random_run(20, 3, 0);
        restart_at(0);
        sink_mode_gen = 0;
        idle(400);

        // restart beside a counted event, with the drain running again after a stall
        pos = 20 * (pos / 20 + 1) + 2;
        push(1'b1, pos, 1'b1, 1'b0, 1'b0);
        sink_mode_gen = 2;
        random_run(400, 3, 0);
        sink_mode_gen = 1;
        random_run(20, 3, 0);
        pos = pos + 3;
        token_at(pos);
        push(1'b1, pos, 1'b0, 1'b0, 1'b0, -1, 1'b1);
        sink_mode_gen = 0;
        idle(400);

        // a lock start beside a restart, then a lock that finds nothing to drop
        pos = 20 * (pos / 20 + 1) + 9;
        push(1'b1, pos, 1'b1, 1'b0, 1'b0, -1, 1'b1);
        random_run(100, 3, 0);
        idle(300);
        pos = 20 * (pos / 20 + 1) + 3;
        push(1'b1, pos, 1'b1, 1'b0, 1'b0);
        random_run(1000, 3, 5);
        pos = pos + 3;
        push(1'b1, pos, 1'b0, 1'b1, 1'b0);
        idle(1500);
    endtask

    // SINK
    // A FIFO model whose ready means room for SinkRoom records, registered like the metric FIFO's.
    int          occupancy = 0;
    int          sink_mode = 0;
    logic [47:0] received[$];
    int          drops[int];
    int          starts_driven = 0;
    int          drop_owner = -1;
    bit          restart_seen = 1'b0;
    int          late_seen = 0;
    int          cover_way = 0;
    int          cover_wb = 0;
    int          cover_read = 0;
    int          cover_marked = 0;
    int          cover_evict = 0;
    int          cover_fill_hit = 0;
    int          cover_held = 0;
    int          cover_zero = 0;
    int          cover_stall = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (rec_valid) begin
                if (occupancy == SinkDepth) begin
                    $display("ERROR: record sent into a full sink at %0t", $time);
                    errors++;
                end
                occupancy++;
                received.push_back(rec_data);
                if (rec_data == 48'd0) begin
                    cover_zero++;
                end
            end
            if (occupancy > 0) begin
                case (sink_mode)
                    0: occupancy--;
                    1: occupancy = occupancy - int'($urandom_range(1, 0));
                    3: occupancy = occupancy - int'($urandom_range(7, 0) == 0);
                    default: ;
                endcase
            end
            rec_ready <= (SinkDepth - occupancy) >= SinkRoom;
            if (late_pulse) begin
                late_seen++;
            end
            if (drop_pulse) begin
                drops[drop_owner] = drops.exists(drop_owner) ? drops[drop_owner] + 1 : 1;
            end
            if (dut.u_bin0.a_men_i && dut.u_bin0.b_men_i && dut.u_bin0.b_wen_i
                && dut.u_bin0.a_addr_i == dut.u_bin0.b_addr_i) begin
                $display("ERROR: port A read meets port B write at entry %0d at %0t", dut.u_bin0.a_addr_i, $time);
                errors++;
            end
            if (dut.drain) begin
                cover_way    += int'(dut.drain_from_way);
                cover_wb     += int'(dut.drain_from_wb);
                cover_read   += int'(dut.drain_read);
                cover_marked += int'(!dut.drain_from_way && !dut.drain_from_wb && !dut.drain_read);
            end
            if (dut.drain_due && !rec_ready) begin
                cover_stall++;
            end
            if (dut.drain_due && dut.rec_ready_i && dut.count_q && dut.symbol_q == dut.next_q) begin
                cover_held++;
            end
            if (restart_seen && (dut.way_valid_q != '0 || dut.drained_q != '1)) begin
                $display("ERROR: forwarding registers or drained marks left after a restart at %0t", $time);
                errors++;
            end
            restart_seen = dut.restart_q;
            cover_evict    += int'(dut.evict);
            cover_fill_hit += int'(|(dut.way_fill & dut.way_inc));
        end
    end

    // DRIVER
    always @(negedge clk) begin
        stim_t item;
        if (rst_n && stim.size() > 0) begin
            item = stim.pop_front();
            in_valid       <= item.valid;
            in_event       <= item.ev;
            in_count       <= item.count;
            in_symbol      <= 8'(item.symbol);
            in_slot        <= 4'(item.slot);
            in_bound_valid <= item.bound_valid;
            in_bound       <= 8'(item.bound);
            in_lock_start  <= item.lock_start;
            in_lock_end    <= item.lock_end;
            in_restart     <= item.restart;
            in_step        <= item.step;
            sink_mode      <= item.sink_mode;
            if ((item.valid && item.lock_start) || item.restart || item.overrun) begin
                drop_owner = starts_driven - 1;
            end
            if (item.valid && item.lock_start) begin
                starts_driven++;
            end
        end else begin
            in_valid   <= 1'b0;
            in_restart <= 1'b0;
            in_step    <= 1'b0;
        end
    end

    // CHECK
    initial begin
        int seed;
        int index;
        int kept;
        logic [47:0] wanted[$];

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        build();

        // BIST path: write through port B's BIST pins, read back through port A's
        bist_en = 1'b1;
        @(negedge clk);
        b_bist_men  = 1'b1;
        b_bist_wen  = 1'b1;
        b_bist_addr = 8'd77;
        b_bist_din  = 16'hA5C3;
        @(negedge clk);
        b_bist_men  = 1'b0;
        b_bist_wen  = 1'b0;
        a_bist_men  = 1'b1;
        a_bist_ren  = 1'b1;
        a_bist_addr = 8'd77;
        @(negedge clk);
        a_bist_men = 1'b0;
        a_bist_ren = 1'b0;
        @(negedge clk);
        if (a_dout !== {3{16'hA5C3}}) begin
            $display("ERROR: BIST read back %h", a_dout);
            errors++;
        end
        bist_en = 1'b0;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        wait (stim.size() == 0);
        repeat (50) @(negedge clk);

        // each lock's records are a prefix of its expected list, the rest dropped
        index = 0;
        for (int lock = 0; lock < lock_count; lock++) begin
            kept = lock_records[lock] - (drops.exists(lock) ? drops[lock] : 0);
            if (kept < 0) begin
                $display("ERROR: lock %0d dropped %0d of %0d records", lock, drops[lock], lock_records[lock]);
                errors++;
                kept = 0;
            end
            for (int n = 0; n < lock_records[lock]; n++) begin
                if (n < kept) begin
                    wanted.push_back(expected[index]);
                end
                index++;
            end
        end
        if (received.size() != wanted.size()) begin
            $display("ERROR: %0d records received, %0d expected", received.size(), wanted.size());
            errors++;
        end
        for (int n = 0; n < received.size() && n < wanted.size(); n++) begin
            if (received[n] !== wanted[n]) begin
                if (errors < 10) begin
                    $display("ERROR: record %0d is %h, expected %h", n, received[n], wanted[n]);
                end
                errors++;
            end
        end
        if (late_seen != late_expected) begin
            $display("ERROR: %0d late events, expected %0d", late_seen, late_expected);
            errors++;
        end
        if (!drops.exists(0) || drops[0] != 141 || !drops.exists(1) || drops[1] == 0) begin
            $display("ERROR: the overruns dropped the wrong records");
            errors++;
        end
        if (!drops.exists(3) || drops[3] == 0 || drops.exists(2)) begin
            $display("ERROR: the restarts dropped the wrong records");
            errors++;
        end
        if (!drops.exists(5) || drops[5] == 0 || !drops.exists(6) || drops[6] == 0 || !drops.exists(7) || drops[7] == 0
            || drops.exists(8)) begin
            $display("ERROR: the loop restarts dropped the wrong records");
            errors++;
        end
        if (cover_way == 0 || cover_wb == 0 || cover_read == 0 || cover_marked == 0 || cover_evict == 0
            || cover_fill_hit == 0 || cover_held == 0 || cover_zero == 0 || cover_stall == 0) begin
            $display("ERROR: a case was not reached");
            errors++;
        end
        $display("records %0d (zero %0d), locks %0d, dropped at overruns: %0d %0d, at lock 3: %0d, at loop restarts: %0d %0d %0d, late %0d",
                 received.size(), cover_zero, lock_count, drops.exists(0) ? drops[0] : 0, drops.exists(1) ? drops[1] : 0,
                 drops.exists(3) ? drops[3] : 0, drops.exists(5) ? drops[5] : 0, drops.exists(6) ? drops[6] : 0,
                 drops.exists(7) ? drops[7] : 0, late_seen);
        $display("drains from way %0d, write-back %0d, read %0d, marked %0d; evictions %0d, fill with hit %0d",
                 cover_way, cover_wb, cover_read, cover_marked, cover_evict, cover_fill_hit);
        $display("drains held by an event for the next record %0d, cycles waiting for room %0d", cover_held, cover_stall);
        if (errors == 0) begin
            $display("PASS rebinner");
        end else begin
            $display("FAIL rebinner: %0d errors", errors);
        end
        $finish;
    end

endmodule
