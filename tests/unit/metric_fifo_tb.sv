// Unit testbench of the metric FIFO: order and content across clocks, back-pressure, and each side's reset.
`timescale 1ns/1ps
module metric_fifo_tb;

    logic        clk = 1'b0;
    logic        sm_clk = 1'b0;
    logic        wr_source_n = 1'b0;   // core-side reset request, before the unit combination
    logic        rd_source_n = 1'b0;   // slot-metric-side reset request
    logic        wr_rst_n;
    logic        rd_rst_n;
    logic        wr_valid = 1'b0;
    logic [47:0] wr_data = 48'd0;
    logic        wr_ready;
    logic        wr_drop;
    logic        rd_valid;
    logic [47:0] rd_data;
    logic        rd_pop = 1'b0;
    logic [47:0] a_dout;
    logic [47:0] b_dout;
    real         sm_half = 10.0;

    always #5 clk = ~clk;
    always #(sm_half) sm_clk = ~sm_clk;

    // Each FIFO reset is asserted while either request is, and released on its own clock.
    logic both_n;
    logic [1:0] wr_sync_q;
    logic [1:0] rd_sync_q;

    assign both_n = wr_source_n & rd_source_n;

    always @(posedge clk or negedge both_n) begin
        if (!both_n) begin
            wr_sync_q <= 2'b00;
        end else begin
            wr_sync_q <= {wr_sync_q[0], 1'b1};
        end
    end

    always @(posedge sm_clk or negedge both_n) begin
        if (!both_n) begin
            rd_sync_q <= 2'b00;
        end else begin
            rd_sync_q <= {rd_sync_q[0], 1'b1};
        end
    end

    assign wr_rst_n = wr_sync_q[1];
    assign rd_rst_n = rd_sync_q[1];

    metric_fifo dut (
        .clk_i         (clk),
        .wr_rst_ni     (wr_rst_n),
        .wr_valid_i    (wr_valid),
        .wr_data_i     (wr_data),
        .wr_ready_o    (wr_ready),
        .wr_drop_o     (wr_drop),
        .sm_clk_i      (sm_clk),
        .rd_rst_ni     (rd_rst_n),
        .rd_valid_o    (rd_valid),
        .rd_data_o     (rd_data),
        .rd_pop_i      (rd_pop),
        .bist_en_i     (1'b0),
        .a_bist_men_i  (1'b0),
        .a_bist_wen_i  (1'b0),
        .a_bist_ren_i  (1'b0),
        .a_bist_addr_i (8'd0),
        .a_bist_din_i  (16'd0),
        .b_bist_men_i  (1'b0),
        .b_bist_wen_i  (1'b0),
        .b_bist_ren_i  (1'b0),
        .b_bist_addr_i (8'd0),
        .b_bist_din_i  (16'd0),
        .a_dout_o      (a_dout),
        .b_dout_o      (b_dout)
    );

    // WRITER
    // Like the re-binner: a record decided while ready is seen reaches the FIFO two cycles later.
    int          write_pct = 100;
    bit          force_write = 1'b0;
    logic [1:0]  decided_q = 2'b00;
    logic [47:0] serial = 48'h0;
    logic [47:0] pending[$];
    logic [47:0] queue[$];
    int          offered = 0;
    int          dropped = 0;
    int          drop_seen = 0;
    int          max_used = 0;
    bit          last_shot_dropped = 1'b0;
    bit          shot_pending = 1'b0;
    bit          shot_check = 1'b0;
    int          errors = 0;

    bit          shot_armed = 1'b0;
    bit          was_in_reset = 1'b0;
    int          shots = 0;

    always @(negedge clk) begin
        bit decide;
        bit shot;
        if (shot_check && !dut.write_q) begin
            last_shot_dropped = 1'b1;
        end
        shot_check = 1'b0;
        shot = shot_armed && wr_rst_n && was_in_reset;
        was_in_reset = !wr_rst_n;
        decide = wr_ready && $urandom_range(99, 0) < write_pct;
        if (shot) begin
            shot_armed = 1'b0;
            shots++;
            shot_pending = 1'b1;
            if (decided_q != 2'b00) begin
                $display("ERROR: writer busy at the release");
                errors++;
            end
            serial = serial + 48'h1_0000_0001;
            wr_valid <= 1'b1;
            wr_data  <= serial ^ {serial[23:0], serial[47:24]};
        end else begin
            wr_valid <= decided_q[1];
            if (decided_q[1]) begin
                wr_data <= pending.pop_front();
            end
        end
        decided_q <= {decided_q[0], decide};
        if (decide) begin
            serial = serial + 48'h1_0000_0001;
            pending.push_back(serial ^ {serial[23:0], serial[47:24]});
        end
    end

    // The reference takes a record at the edge that writes it, and loses everything when the unit resets.
    always @(posedge clk) begin
        int used;
        if (shot_pending && !wr_valid) begin
            last_shot_dropped = 1'b1;
        end
        shot_check = shot_pending;
        shot_pending = 1'b0;
        if (wr_drop) begin
            drop_seen++;
        end
        if (wr_valid) begin
            offered++;
            if (wr_rst_n) begin
                queue.push_back(wr_data);
            end else begin
                dropped++;
            end
            if (shot_pending) begin
                last_shot_dropped = !wr_rst_n;
            end
        end
        used = int'(dut.wr_ptr_q - dut.rd_ptr_wr);
        if (used > max_used) begin
            max_used = used;
        end
        if (used > 256) begin
            $display("ERROR: %0d records held at %0t", used, $time);
            errors++;
        end
    end

    always @(negedge both_n) begin
        queue.delete();
    end

    // READER
    int pop_pct = 100;
    int received = 0;

    always @(negedge sm_clk) begin
        bit pop;
        pop = rd_valid && ($urandom_range(99, 0) < pop_pct);
        rd_pop <= pop;
        if (!rd_rst_n && rd_valid) begin
            $display("ERROR: reader shows a record in reset at %0t", $time);
            errors++;
        end
        if (pop) begin
            received++;
            if (queue.size() == 0) begin
                $display("ERROR: record %h read with none expected at %0t", rd_data, $time);
                errors++;
            end else if (rd_data !== queue[0]) begin
                $display("ERROR: read %h, expected %h at %0t", rd_data, queue[0], $time);
                errors++;
                void'(queue.pop_front());
            end else begin
                void'(queue.pop_front());
            end
        end
    end

    // A record offered in the first core cycle after the write side's release must be written.
    task automatic write_at_release();
        shot_armed = 1'b1;
        wait (!shot_armed);
        run(4);
        if (last_shot_dropped) begin
            $display("ERROR: the record right after the release was dropped");
            errors++;
        end
    endtask

    task automatic run(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    initial begin
        int seed;
        int accepted;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        write_pct = 0;
        #23;
        wr_source_n = 1'b1;
        rd_source_n = 1'b1;
        run(10);

        // steady traffic, reader at one record every three cycles
        write_pct = 40;
        pop_pct = 34;
        run(3000);

        // full: the reader stops, the writer keeps trying
        write_pct = 100;
        pop_pct = 0;
        run(800);
        if (max_used < 250) begin
            $display("ERROR: FIFO never filled (%0d)", max_used);
            errors++;
        end
        pop_pct = 100;
        run(1500);

        // random rates
        write_pct = 70;
        pop_pct = 60;
        run(3000);

        // reset of the slot-metric side in mid-traffic, a record offered right at the write side's release
        write_pct = 100;
        pop_pct = 50;
        run(300);
        #3;
        rd_source_n = 1'b0;
        run(30);
        #2;
        rd_source_n = 1'b1;
        write_pct = 0;
        write_at_release();
        write_pct = 100;
        run(2000);

        // reset of the core side in mid-traffic
        run(300);
        #4;
        wr_source_n = 1'b0;
        write_pct = 100;
        run(20);
        #1;
        wr_source_n = 1'b1;
        write_pct = 0;
        write_at_release();
        write_pct = 60;
        run(3000);

        // other clock ratios
        sm_half = 3.5;
        write_pct = 100;
        pop_pct = 90;
        run(3000);
        sm_half = 23.0;
        pop_pct = 100;
        run(3000);
        #2;
        rd_source_n = 1'b0;
        run(10);
        rd_source_n = 1'b1;
        write_pct = 0;
        write_at_release();
        write_pct = 50;
        run(3000);

        write_pct = 0;
        run(4000);
        accepted = offered - dropped;
        if (queue.size() != 0) begin
            $display("ERROR: %0d records never read", queue.size());
            errors++;
        end
        if (shots != 3) begin
            $display("ERROR: %0d records sent right after a release, expected 3", shots);
            errors++;
        end
        if (drop_seen != dropped || dropped == 0) begin
            $display("ERROR: %0d drop pulses for %0d records offered in reset", drop_seen, dropped);
            errors++;
        end
        $display("offered %0d, written %0d, dropped in reset %0d, read %0d, most held %0d",
                 offered, accepted, dropped, received, max_used);
        if (errors == 0) begin
            $display("PASS metric_fifo");
        end else begin
            $display("FAIL metric_fifo: %0d errors", errors);
        end
        $finish;
    end

endmodule
