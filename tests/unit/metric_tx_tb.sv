// Unit testbench of the slot-metric transmitter behind the metric FIFO, with a DDR receiver model.
`timescale 1ns/1ps
module metric_tx_tb;

    logic        clk = 1'b0;
    logic        sm_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        wr_valid = 1'b0;
    logic [47:0] wr_data = 48'd0;
    logic        wr_ready;
    logic        wr_drop;
    logic        rd_valid;
    logic [47:0] rd_data;
    logic        rd_pop;
    logic        enable = 1'b1;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_out = 8'h00;
    logic        sm_clk_out;
    logic        sm_valid;
    logic [7:0]  sm_data;
    logic [47:0] a_dout;
    logic [47:0] b_dout;

    always #5 clk = ~clk;
    always #10 sm_clk = ~sm_clk;

    // One reset for both FIFO sides and the transmitter is enough here.
    metric_fifo u_fifo (
        .clk_i         (clk),
        .wr_rst_ni     (rst_n),
        .wr_valid_i    (wr_valid),
        .wr_data_i     (wr_data),
        .wr_ready_o    (wr_ready),
        .wr_drop_o     (wr_drop),
        .sm_clk_i      (sm_clk),
        .rd_rst_ni     (rst_n),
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

    metric_tx dut (
        .sm_clk_i    (sm_clk),
        .rst_ni      (rst_n),
        .rd_valid_i  (rd_valid),
        .rd_data_i   (rd_data),
        .rd_pop_o    (rd_pop),
        .enable_i    (enable),
        .test_mode_i (test_mode),
        .scan_out_i  (scan_out),
        .sm_clk_o    (sm_clk_out),
        .sm_valid_o  (sm_valid),
        .sm_data_o   (sm_data)
    );

    // WRITER
    logic [47:0] sent[$];
    int          errors = 0;

    task automatic write_records(int count, int gap);
        logic [47:0] record;
        for (int n = 0; n < count; n++) begin
            @(negedge clk);
            while (!wr_ready) begin
                @(negedge clk);
            end
            record = {$urandom(), $urandom()};
            wr_valid = 1'b1;
            wr_data  = record;
            if (rst_n) begin
                sent.push_back(record);
            end
            @(negedge clk);
            wr_valid = 1'b0;
            repeat (gap) @(negedge clk);
        end
    endtask

    // RECEIVER
    // Samples the high byte in the middle of the clock's high phase and the low byte in the middle of its low phase.
    logic [47:0] got[$];
    logic [47:0] assembling;
    int          word_index = -1;
    int          cycle = 0;
    int          last_start = -100;
    int          back_to_back = 0;
    logic [7:0]  high_byte;
    logic        high_valid;

    always @(posedge sm_clk_out) begin
        #5;
        high_byte  = sm_data;
        high_valid = sm_valid;
    end

    always @(negedge sm_clk_out) begin
        logic [15:0] word;
        #5;
        cycle++;
        word = {high_byte, sm_data};
        if (high_valid != sm_valid) begin
            $display("ERROR: sm_valid differs between the halves of a word at %0t", $time);
            errors++;
        end
        if (high_valid) begin
            if (word_index >= 0) begin
                $display("ERROR: record start after %0d words at %0t", word_index, $time);
                errors++;
            end
            if (cycle - last_start == 3) begin
                back_to_back++;
            end
            last_start = cycle;
            assembling = {32'd0, word};
            word_index = 1;
        end else if (word_index >= 1) begin
            assembling[16*word_index +: 16] = word;
            word_index++;
            if (word_index == 3) begin
                got.push_back(assembling);
                word_index = -1;
            end
        end else if (word != 16'd0) begin
            $display("ERROR: data %h outside a record at %0t", word, $time);
            errors++;
        end
    end

    // Outputs that must stay low are checked on the internal clock.
    bit quiet_check = 1'b0;

    always @(posedge sm_clk or negedge sm_clk) begin
        #1;
        if (quiet_check && (sm_clk_out || sm_valid || (sm_data != 8'd0 && !test_mode))) begin
            $display("ERROR: slot-metric port not quiet at %0t", $time);
            errors++;
        end
        if (test_mode && sm_data !== scan_out) begin
            $display("ERROR: sm_data %h is not the scan output %h in test mode", sm_data, scan_out);
            errors++;
        end
        if (!rst_n && (sm_valid || sm_data != 8'd0)) begin
            $display("ERROR: slot-metric port not idle in reset at %0t", $time);
            errors++;
        end
    end

    task automatic compare(string phase);
        if (got.size() != sent.size()) begin
            $display("ERROR: %s: %0d records received, %0d sent", phase, got.size(), sent.size());
            errors++;
        end
        for (int n = 0; n < got.size() && n < sent.size(); n++) begin
            if (got[n] !== sent[n]) begin
                $display("ERROR: %s: record %0d is %h, expected %h", phase, n, got[n], sent[n]);
                errors++;
            end
        end
        got.delete();
        sent.delete();
    endtask

    initial begin
        int clock_edges;
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        #95;
        rst_n = 1'b1;
        repeat (4) @(posedge sm_clk);

        // a backlog leaves with no idle cycle between records
        write_records(120, 0);
        repeat (400) @(posedge sm_clk);
        compare("backlog");
        if (back_to_back < 100) begin
            $display("ERROR: only %0d back-to-back record starts", back_to_back);
            errors++;
        end

        // sparse records with idle words between them
        write_records(30, 13);
        repeat (40) @(posedge sm_clk);
        compare("sparse");

        // held idle while disabled, with the clock low
        enable = 1'b0;
        repeat (2) @(posedge sm_clk);
        quiet_check = 1'b1;
        write_records(10, 0);
        repeat (50) @(posedge sm_clk);
        if (got.size() != 0 || !rd_valid) begin
            $display("ERROR: records left while disabled");
            errors++;
        end
        quiet_check = 1'b0;
        @(negedge sm_clk);
        enable = 1'b1;
        repeat (60) @(posedge sm_clk);
        compare("after enable");

        // reset in mid-record: the port goes idle and the clock keeps running
        fork
            write_records(40, 0);
        join_none
        repeat (20) @(posedge sm_clk);
        #3;
        rst_n = 1'b0;
        clock_edges = 0;
        repeat (10) begin
            @(posedge sm_clk_out);
            clock_edges++;
        end
        #1;
        rst_n = 1'b1;
        word_index = -1;
        wait fork;
        repeat (100) @(posedge sm_clk);
        if (got.size() == 0 || got.size() > sent.size()) begin
            $display("ERROR: %0d records after the reset for %0d sent", got.size(), sent.size());
            errors++;
        end
        got.delete();
        sent.delete();
        write_records(20, 1);
        repeat (80) @(posedge sm_clk);
        compare("after reset");

        // test mode: scan data on sm_data and the clock held low
        test_mode = 1'b1;
        repeat (2) @(posedge sm_clk);
        quiet_check = 1'b1;
        for (int n = 0; n < 20; n++) begin
            @(negedge clk);
            scan_out = 8'($urandom());
        end
        quiet_check = 1'b0;
        test_mode = 1'b0;

        $display("back-to-back starts %0d, clock edges seen in reset %0d", back_to_back, clock_edges);
        if (errors == 0) begin
            $display("PASS metric_tx");
        end else begin
            $display("FAIL metric_tx: %0d errors", errors);
        end
        $finish;
    end

endmodule
