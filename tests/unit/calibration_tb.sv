`timescale 1ns/1ps

// Unit testbench of calibration: corrections, markers, order under back-pressure, SPI table access.
module calibration_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5.0 clk = ~clk;

    // DEVICE
    logic        head_valid;
    logic        head_kind;
    logic [3:0]  head_pixel;
    logic [31:0] head_stamp;
    logic        pop;
    logic        out_valid;
    logic        out_kind;
    logic [31:0] out_time;
    logic        out_pop;
    logic        tbl_req = 1'b0;
    logic        tbl_write = 1'b0;
    logic [9:0]  tbl_addr = '0;
    logic [15:0] tbl_wdata = '0;
    logic        tbl_ack;
    logic [15:0] tbl_rdata;
    logic [15:0] table_dout;

    calibration dut (
        .clk_i        (clk),
        .rst_ni       (rst_n),
        .scan_en_i    (1'b0),
        .head_valid_i (head_valid),
        .head_kind_i  (head_kind),
        .head_pixel_i (head_pixel),
        .head_stamp_i (head_stamp),
        .pop_o        (pop),
        .out_valid_o  (out_valid),
        .out_kind_o   (out_kind),
        .out_time_o   (out_time),
        .out_pop_i    (out_pop),
        .tbl_req_i    (tbl_req),
        .tbl_write_i  (tbl_write),
        .tbl_addr_i   (tbl_addr),
        .tbl_wdata_i  (tbl_wdata),
        .tbl_ack_o    (tbl_ack),
        .tbl_rdata_o  (tbl_rdata),
        .bist_en_i    (1'b0),
        .bist_men_i   (1'b0),
        .bist_wen_i   (1'b0),
        .bist_ren_i   (1'b0),
        .bist_addr_i  ('0),
        .bist_din_i   ('0),
        .table_dout_o (table_dout)
    );

    int errors = 0;

    task automatic fail(string text);
        errors++;
        if (errors < 20) begin
            $display("ERROR %0t: %s", $time, text);
        end
    endtask

    // TABLE MIRROR
    logic [15:0] mirror [1024];

    function automatic int saturate(logic [15:0] word);
        int value;
        value = int'(signed'(word));
        return value < -16 ? -16 : value > 15 ? 15 : value;
    endfunction

    // SOURCE
    // The source stands for the port FIFO: its head changes only after a pop.
    typedef struct {
        logic        kind;
        logic [3:0]  pixel;
        logic [31:0] stamp;
    } entry_t;

    entry_t source[$];
    entry_t expected[$];
    int     valid_percent = 100;
    bit     gate_q = 1;

    assign head_valid = gate_q && source.size() > 0;
    assign head_kind  = source.size() > 0 ? source[0].kind : 1'b0;
    assign head_pixel = source.size() > 0 ? source[0].pixel : 4'd0;
    assign head_stamp = source.size() > 0 ? source[0].stamp : 32'd0;

    // The queue moves at the falling edge, away from the rising edge at which the device samples it.
    bit popped_q = 0;

    always @(posedge clk) begin
        if (pop && !head_valid) fail("pop without a head");
        popped_q <= pop;
        gate_q <= ($urandom_range(99) < valid_percent);
    end

    always @(negedge clk) begin
        if (popped_q) begin
            expected.push_back(source.pop_front());
        end
    end

    // SINK
    int  pop_percent = 100;
    bit  sink_q = 1;
    int  outputs = 0;
    int  saturated = 0;
    int  replaced = 0;

    assign out_pop = sink_q && out_valid;

    always @(posedge clk) begin
        if (out_pop) begin
            entry_t entry;
            logic [31:0] want;
            if (expected.size() == 0) begin
                fail("output without an input");
            end else begin
                // A marker may leave in place of the markers right ahead of it in the stream.
                while (out_kind && expected.size() > 1 && expected[0].kind && expected[1].kind
                       && out_time != expected[0].stamp - 32'd16) begin
                    void'(expected.pop_front());
                    replaced++;
                end
                entry = expected.pop_front();
                if (entry.kind) begin
                    want = entry.stamp - 32'd16;
                end else begin
                    want = entry.stamp + 32'(saturate(mirror[{entry.pixel, entry.stamp[11:6]}]));
                    if (saturate(mirror[{entry.pixel, entry.stamp[11:6]}]) != int'(signed'(mirror[{entry.pixel, entry.stamp[11:6]}]))) begin
                        saturated++;
                    end
                end
                if (out_kind != entry.kind || out_time != want) begin
                    fail($sformatf("output kind %0d time %0d, expected kind %0d time %0d (table %03x = %04x, output %0d)", out_kind, out_time,
                                   entry.kind, want, {entry.pixel, entry.stamp[11:6]}, mirror[{entry.pixel, entry.stamp[11:6]}], outputs));
                end
            end
            outputs++;
        end
        sink_q <= ($urandom_range(99) < pop_percent);
    end

    // SPI ACCESS
    int table_reads = 0;
    int deferred = 0;

    always @(posedge clk) begin
        if (tbl_req && dut.lookup) begin
            deferred++;
        end
    end

    int table_writes = 0;

    task automatic table_access(bit write, logic [9:0] address, logic [15:0] data, output logic [15:0] read_data);
        int wait_cycles;
        @(negedge clk);
        tbl_req = 1'b1;
        tbl_write = write;
        tbl_addr = address;
        tbl_wdata = data;
        wait_cycles = 0;
        do begin
            @(posedge clk);
            wait_cycles++;
        end while (!tbl_ack && wait_cycles < 1000);
        if (!tbl_ack) fail("table access never acknowledged");
        read_data = tbl_rdata;
        @(negedge clk);
        tbl_req = 1'b0;
        if (write) begin
            mirror[address] = data;
            table_writes++;
        end else begin
            table_reads++;
            if (read_data != mirror[address]) begin
                fail($sformatf("table read %03x gave %04x, expected %04x", address, read_data, mirror[address]));
            end
        end
    endtask

    function automatic logic [15:0] random_word();
        case ($urandom_range(3))
            0: return 16'($urandom);
            1: return 16'($signed($urandom_range(40)) - 20);
            2: return $urandom_range(1) ? 16'h7fff : 16'h8000;
            default: return 16'($signed($urandom_range(32)) - 16);
        endcase
    endfunction

    task automatic add_entries(int count, int marker_percent, int pixel_limit);
        logic [31:0] stamp;
        @(negedge clk);
        stamp = source.size() > 0 ? source[$].stamp : 32'hfffff000;
        repeat (count) begin
            entry_t entry;
            // A marker lies above the entry before it, as a port's next watermark does, so the
            // checker can tell which marker of a run left.
            entry.kind = ($urandom_range(99) < marker_percent);
            stamp = stamp + 32'($urandom_range(300)) + 32'(entry.kind);
            entry.pixel = 4'($urandom_range(pixel_limit));
            entry.stamp = stamp;
            source.push_back(entry);
        end
    endtask

    // SEQUENCE
    logic [15:0] read_data;
    int start_outputs;
    int busy_cycles;

    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        // TABLE LOAD
        for (int address = 0; address < 1024; address++) begin
            table_access(1, 10'(address), random_word(), read_data);
        end
        for (int address = 0; address < 1024; address += 37) begin
            table_access(0, 10'(address), 16'h0, read_data);
        end

        // RANDOM TRAFFIC WITH BACK-PRESSURE AND SPI
        // SPI writes go to pixel 15 words, which this traffic never looks up.
        valid_percent = 70;
        pop_percent = 60;
        add_entries(4000, 30, 14);
        fork
            begin
                while (source.size() > 0) begin
                    if ($urandom_range(1)) begin
                        table_access(0, 10'($urandom), 16'h0, read_data);
                    end else begin
                        table_access(1, {4'd15, 6'($urandom)}, random_word(), read_data);
                    end
                end
            end
        join
        repeat (40) @(posedge clk);
        if (expected.size() != 0) fail($sformatf("%0d entries left in the pipeline", expected.size()));
        $display("random traffic: %0d outputs, %0d saturated, %0d markers replaced, %0d SPI reads, %0d SPI writes",
                 outputs, saturated, replaced, table_reads, table_writes);
        if (replaced == 0) fail("no marker was replaced behind a waiting entry");

        // WRITTEN WORDS TAKE EFFECT
        add_entries(600, 10, 15);
        repeat (4000) @(posedge clk);
        if (expected.size() != 0 || source.size() != 0) fail("second traffic did not drain");

        // FULL RATE
        // One entry a cycle in and out: the stream must not lose a cycle.
        valid_percent = 100;
        pop_percent = 100;
        repeat (10) @(posedge clk);
        add_entries(2000, 20, 15);
        repeat (20) @(posedge clk);
        start_outputs = outputs;
        repeat (1000) @(posedge clk);
        $display("full rate: %0d outputs in 1000 cycles", outputs - start_outputs);
        if (outputs - start_outputs != 1000) fail("calibration does not keep one entry a cycle");

        // SPI AT HALF LOAD
        // Lookups go first, and a table access waits for a cycle without one.
        valid_percent = 50;
        busy_cycles = 0;
        for (int i = 0; i < 20; i++) begin
            table_access(0, 10'($urandom), 16'h0, read_data);
        end
        repeat (3000) @(posedge clk);
        if (expected.size() != 0 || source.size() != 0) fail("last traffic did not drain");
        $display("SPI: %0d cycles in which a request waited for a lookup", deferred);
        if (deferred == 0) fail("no SPI request met a lookup");

        if (errors == 0) begin
            $display("PASS calibration_tb");
        end else begin
            $display("FAIL calibration_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL calibration_tb: time-out");
        $finish;
    end

endmodule
