// Re-binner of locked events into 3-bit slot counts per symbol, drained in symbol order as 48-bit records.
module rebinner (
    input  logic        clk_i,
    input  logic        rst_ni,
    input  logic        restart_i,
    input  logic        scan_en_i,
    input  logic        in_valid_i,
    input  logic        in_event_i,
    input  logic        in_count_i,
    input  logic        in_step_i,
    input  logic [7:0]  in_symbol_i,
    input  logic [3:0]  in_slot_i,
    input  logic        in_bound_valid_i,
    input  logic [7:0]  in_bound_i,
    input  logic        in_lock_start_i,
    input  logic        in_lock_end_i,
    output logic        overrun_o,
    output logic        rec_valid_o,
    output logic [47:0] rec_data_o,
    input  logic        rec_ready_i,
    output logic        late_pulse_o,
    output logic        drop_pulse_o,
    input  logic        bist_en_i,
    input  logic        a_bist_men_i,
    input  logic        a_bist_wen_i,
    input  logic        a_bist_ren_i,
    input  logic [7:0]  a_bist_addr_i,
    input  logic [15:0] a_bist_din_i,
    input  logic        b_bist_men_i,
    input  logic        b_bist_wen_i,
    input  logic        b_bist_ren_i,
    input  logic [7:0]  b_bist_addr_i,
    input  logic [15:0] b_bist_din_i,
    output logic [47:0] a_dout_o,
    output logic [47:0] b_dout_o
);

    localparam int Ways = 4;
    localparam logic [7:0] LagLimit = 8'd120;   // symbols of drain lag that end a lock

    // INPUT REGISTER
    logic       count_q;
    logic [7:0] symbol_q;
    logic [3:0] slot_q;
    logic       bound_valid_q;
    logic [7:0] bound_q;
    logic       lock_start_q;
    logic       lock_end_q;
    logic       restart_q;
    logic       step_q;
    logic       lag_over_q;
    logic       lag_over_drained_q;
    logic [7:0] lag_in;
    logic       flush;
    logic [7:0] next_q;

    // The lag is judged a cycle early against next_q as it is and as a drain in that cycle leaves it,
    // and the two are chosen between once the drain is known. A flush moves next_q, so the element
    // behind it is not judged.
    assign lag_in = in_bound_i - next_q;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            count_q       <= 1'b0;
            symbol_q      <= 8'd0;
            slot_q        <= 4'd0;
            bound_valid_q <= 1'b0;
            bound_q       <= 8'd0;
            lock_start_q  <= 1'b0;
            lock_end_q    <= 1'b0;
            restart_q     <= 1'b0;
            step_q        <= 1'b0;
            lag_over_q    <= 1'b0;
            lag_over_drained_q <= 1'b0;
        end else begin
            count_q       <= in_valid_i & in_event_i & in_count_i;
            symbol_q      <= in_symbol_i;
            slot_q        <= in_slot_i;
            bound_valid_q <= in_valid_i & in_bound_valid_i;
            bound_q       <= in_bound_i;
            lock_start_q  <= in_valid_i & in_lock_start_i;
            lock_end_q    <= in_valid_i & in_lock_end_i;
            restart_q     <= restart_i;
            step_q        <= in_valid_i & in_step_i;
            lag_over_q    <= in_valid_i & in_bound_valid_i & ~flush & (lag_in >= LagLimit) & (lag_in < 8'd248);
            lag_over_drained_q <= in_valid_i & in_bound_valid_i & ~flush & (lag_in > LagLimit) & (lag_in <= 8'd248);
        end
    end

    // STATE
    logic [Ways-1:0]       way_valid_q;
    logic [Ways-1:0]       way_pending_q;   // counts are increments waiting for the entry's read data
    logic [Ways-1:0][7:0]  way_tag;
    logic [Ways-1:0][47:0] way_count;
    logic [1:0]            victim_q;
    logic [255:0]          drained_q;
    logic [7:0]            limit_q;         // records of symbols before it may leave
    logic                  locked_q;
    logic                  wb_valid_q;
    logic [7:0]            wb_addr_q;
    logic [47:0]           wb_data_q;
    logic                  read_en_q;
    logic [7:0]            read_addr_q;
    logic [47:0]           read_data_q;
    logic                  fill1_q;
    logic                  fill2_q;
    logic                  fill3_q;
    logic [1:0]            fill_way1_q;
    logic [1:0]            fill_way2_q;
    logic [1:0]            fill_way3_q;
    logic                  drain1_q;
    logic                  drain2_q;
    logic                  drain3_q;

    // EVENT LOOKUP
    // A lock start sees an empty window: no way hits, every entry is marked and the drain restarts at its symbol.
    // A loop restart empties the window the same way but starts no lock, and the event beside it is not counted.
    logic            overrun;
    logic            lag_over;
    logic            advanced_q;
    logic            active;
    logic [7:0]      end_limit;
    logic [Ways-1:0] way_hit;
    logic [7:0]      event_offset;
    logic            event_late;
    logic            event_counted;
    logic            event_marked;
    logic            event_miss;
    logic            event_read;
    logic            evict;
    logic [Ways-1:0] way_tag_match;

    // OVERRUN
    // A lock whose drain falls 120 symbols behind, or whose position steps too far to be read modulo
    // 256 symbols, ends here. Its records that have not left are dropped and counted, up to the new
    // limit after a lag and up to the old one after a step.
    assign lag_over  = advanced_q ? lag_over_drained_q : lag_over_q;
    assign overrun   = locked_q & ~lock_start_q & ~restart_q & (step_q | (bound_valid_q & lag_over));
    assign end_limit = (overrun & ~step_q) ? bound_q : limit_q;
    assign active    = (locked_q | lock_start_q) & ~overrun;
    assign flush     = lock_start_q | restart_q | overrun;

    always_comb begin
        for (int way = 0; way < Ways; way++) begin
            way_tag_match[way] = way_tag[way] == symbol_q;
            way_hit[way]       = way_valid_q[way] & way_tag_match[way] & ~flush;
        end
    end

    assign event_offset  = symbol_q - next_q;
    assign event_late    = count_q & active & event_offset[7] & ~lock_start_q;
    assign event_counted = count_q & active & ~event_late & ~restart_q;
    assign event_marked  = drained_q[symbol_q] | flush;
    assign event_miss    = event_counted & ~(|way_hit);
    assign event_read    = event_miss & ~event_marked;
    assign evict         = event_miss & way_valid_q[victim_q] & ~flush;

    // DRAIN DECISION
    // An event is processed ahead of a drain in the same cycle, so an event for the next record holds the drain back
    // for that cycle. A drain waits while its way still expects read data, and while a drain read is in flight.
    logic [Ways-1:0] drain_hit;
    logic            port_a_taken;
    logic [7:0]      drain_span;
    logic            drain_due;
    logic            drain_from_way;
    logic            drain_from_wb;
    logic            drain_read;
    logic            drain_blocked;
    logic            drain;

    always_comb begin
        for (int way = 0; way < Ways; way++) begin
            drain_hit[way] = way_valid_q[way] & (way_tag[way] == next_q);
        end
    end

    assign drain_span     = limit_q - next_q;
    assign drain_due      = (drain_span != 8'd0) & ~drain_span[7];
    assign drain_from_way = |drain_hit;
    assign drain_from_wb  = ~drain_from_way & wb_valid_q & (wb_addr_q == next_q);
    assign drain_read     = ~drain_from_way & ~drain_from_wb & ~drained_q[next_q];

    // An event may take port A when it finds neither a way nor a mark. Late events and lock starts never read, but
    // leaving them in keeps this term off the lock-start and late logic.
    assign port_a_taken   = count_q & ~(|(way_valid_q & way_tag_match)) & ~drained_q[symbol_q];
    assign drain_blocked  = (|(drain_hit & way_pending_q))
                          | drain1_q
                          | drain2_q
                          | drain3_q
                          | (count_q & (symbol_q == next_q))
                          | (drain_read & port_a_taken);
    assign drain          = drain_due & rec_ready_i & ~drain_blocked & ~overrun;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            advanced_q <= 1'b0;
        end else begin
            advanced_q <= drain;
        end
    end

    // FORWARDING WAYS
    logic [Ways-1:0] way_alloc;
    logic [Ways-1:0] way_inc;
    logic [Ways-1:0] way_fill;

    always_comb begin
        for (int way = 0; way < Ways; way++) begin
            way_alloc[way] = event_miss & (victim_q == 2'(way));
            way_inc[way]   = event_counted & way_hit[way];
            way_fill[way]  = fill3_q & (fill_way3_q == 2'(way)) & ~flush;
        end
    end

    for (genvar way = 0; way < Ways; way++) begin : g_way
        logic        enable;
        logic        gated_clk;
        logic [47:0] count_next;
        logic [47:0] slots_q;
        logic [7:0]  tag_q;

        assign enable = way_alloc[way] | way_inc[way] | way_fill[way];

        clock_gate u_gate (
            .clk_i         (clk_i),
            .rst_ni        (rst_ni),
            .enable_i      (enable),
            .test_enable_i (scan_en_i),
            .clk_o         (gated_clk)
        );

        // Saturating sum of the count, the read data on a fill and the event's increment.
        for (genvar slot = 0; slot < 16; slot++) begin : g_slot
            logic [2:0] base;
            logic [2:0] added;
            logic       step;
            logic [3:0] sum;

            assign base  = way_alloc[way] ? 3'd0 : slots_q[3*slot +: 3];
            assign added = way_fill[way] ? read_data_q[3*slot +: 3] : 3'd0;
            assign step  = (way_alloc[way] | way_inc[way]) & (slot_q == 4'(slot));
            assign sum   = {1'b0, base} + {1'b0, added} + {3'd0, step};
            assign count_next[3*slot +: 3] = sum[3] ? 3'd7 : sum[2:0];
        end

        always_ff @(posedge gated_clk or negedge rst_ni) begin
            if (!rst_ni) begin
                slots_q <= 48'd0;
                tag_q   <= 8'd0;
            end else begin
                slots_q <= count_next;
                tag_q   <= way_alloc[way] ? symbol_q : tag_q;
            end
        end

        assign way_count[way] = slots_q;
        assign way_tag[way]   = tag_q;
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            way_valid_q   <= '0;
            way_pending_q <= '0;
            victim_q      <= 2'd0;
        end else begin
            for (int way = 0; way < Ways; way++) begin
                way_valid_q[way]   <= way_alloc[way] | (way_valid_q[way] & ~(drain & drain_hit[way]) & ~flush);
                way_pending_q[way] <= way_alloc[way] ? event_read : (way_pending_q[way] & ~way_fill[way] & ~flush);
            end
            victim_q <= victim_q + 2'(event_miss);
        end
    end

    // DRAINED-ENTRY VECTOR
    logic [255:0] drained_next;

    always_comb begin
        drained_next = drained_q;
        if (flush) begin
            drained_next = '1;
        end
        if (drain) begin
            drained_next[next_q] = 1'b1;
        end
        if (event_miss) begin
            drained_next[symbol_q] = 1'b0;
        end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            drained_q <= '1;
        end else begin
            drained_q <= drained_next;
        end
    end

    // LOCK AND DRAIN LIMIT
    // A restart leaves nothing due: the records between next and limit are counted as dropped instead.
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            next_q   <= 8'd0;
            limit_q  <= 8'd0;
            locked_q <= 1'b0;
        end else if (restart_q || overrun) begin
            next_q   <= end_limit;
            limit_q  <= end_limit;
            locked_q <= 1'b0;
        end else begin
            if (lock_start_q) begin
                next_q <= symbol_q;
            end else if (drain) begin
                next_q <= next_q + 8'd1;
            end
            if (lock_start_q) begin
                limit_q <= bound_valid_q ? bound_q : symbol_q;
            end else if (lock_end_q & locked_q) begin
                limit_q <= symbol_q;
            end else if (bound_valid_q & locked_q) begin
                limit_q <= bound_q;
            end
            if (lock_start_q) begin
                locked_q <= 1'b1;
            end else if (lock_end_q) begin
                locked_q <= 1'b0;
            end
        end
    end

    // WRITE-BACK ON PORT B
    // Registers on macro pins take a synchronous reset or none.
    logic wb_clk;

    clock_gate u_wb_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (evict),
        .test_enable_i (scan_en_i),
        .clk_o         (wb_clk)
    );

    always_ff @(posedge wb_clk) begin
        wb_addr_q <= way_tag[victim_q];
        wb_data_q <= way_count[victim_q];
    end

    always_ff @(posedge clk_i) begin
        if (!rst_ni) begin
            wb_valid_q <= 1'b0;
        end else begin
            wb_valid_q <= evict;
        end
    end

    // READS ON PORT A
    // Event fills take the port first. A read lands in read_data_q two edges after its address register.
    always_ff @(posedge clk_i) begin
        if (!rst_ni) begin
            read_en_q <= 1'b0;
        end else begin
            read_en_q <= event_read | (drain & drain_read);
        end
        read_addr_q <= event_read ? symbol_q : next_q;
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            fill1_q     <= 1'b0;
            fill2_q     <= 1'b0;
            fill3_q     <= 1'b0;
            fill_way1_q <= 2'd0;
            fill_way2_q <= 2'd0;
            fill_way3_q <= 2'd0;
            drain1_q    <= 1'b0;
            drain2_q    <= 1'b0;
            drain3_q    <= 1'b0;
        end else begin
            fill1_q     <= event_read;
            fill2_q     <= fill1_q & ~flush;
            fill3_q     <= fill2_q & ~flush;
            fill_way1_q <= victim_q;
            fill_way2_q <= fill_way1_q;
            fill_way3_q <= fill_way2_q;
            drain1_q    <= drain & drain_read;
            drain2_q    <= drain1_q;
            drain3_q    <= drain2_q;
        end
    end

    // Raw macro data is registered with nothing in front of it.
    logic [47:0] a_dout;
    logic [47:0] b_dout;

    always_ff @(posedge clk_i) begin
        read_data_q <= a_dout;
    end

    // MACROS
    sram_2p_256x16 u_bin0 (
        .a_clk_i       (clk_i),
        .a_men_i       (read_en_q),
        .a_wen_i       (1'b0),
        .a_ren_i       (read_en_q),
        .a_addr_i      (read_addr_q),
        .a_din_i       (16'd0),
        .a_dout_o      (a_dout[15:0]),
        .a_bist_en_i   (bist_en_i),
        .a_bist_men_i  (a_bist_men_i),
        .a_bist_wen_i  (a_bist_wen_i),
        .a_bist_ren_i  (a_bist_ren_i),
        .a_bist_addr_i (a_bist_addr_i),
        .a_bist_din_i  (a_bist_din_i),
        .b_clk_i       (clk_i),
        .b_men_i       (wb_valid_q),
        .b_wen_i       (wb_valid_q),
        .b_ren_i       (1'b0),
        .b_addr_i      (wb_addr_q),
        .b_din_i       (wb_data_q[15:0]),
        .b_dout_o      (b_dout[15:0]),
        .b_bist_en_i   (bist_en_i),
        .b_bist_men_i  (b_bist_men_i),
        .b_bist_wen_i  (b_bist_wen_i),
        .b_bist_ren_i  (b_bist_ren_i),
        .b_bist_addr_i (b_bist_addr_i),
        .b_bist_din_i  (b_bist_din_i)
    );

    sram_2p_256x16 u_bin1 (
        .a_clk_i       (clk_i),
        .a_men_i       (read_en_q),
        .a_wen_i       (1'b0),
        .a_ren_i       (read_en_q),
        .a_addr_i      (read_addr_q),
        .a_din_i       (16'd0),
        .a_dout_o      (a_dout[31:16]),
        .a_bist_en_i   (bist_en_i),
        .a_bist_men_i  (a_bist_men_i),
        .a_bist_wen_i  (a_bist_wen_i),
        .a_bist_ren_i  (a_bist_ren_i),
        .a_bist_addr_i (a_bist_addr_i),
        .a_bist_din_i  (a_bist_din_i),
        .b_clk_i       (clk_i),
        .b_men_i       (wb_valid_q),
        .b_wen_i       (wb_valid_q),
        .b_ren_i       (1'b0),
        .b_addr_i      (wb_addr_q),
        .b_din_i       (wb_data_q[31:16]),
        .b_dout_o      (b_dout[31:16]),
        .b_bist_en_i   (bist_en_i),
        .b_bist_men_i  (b_bist_men_i),
        .b_bist_wen_i  (b_bist_wen_i),
        .b_bist_ren_i  (b_bist_ren_i),
        .b_bist_addr_i (b_bist_addr_i),
        .b_bist_din_i  (b_bist_din_i)
    );

    sram_2p_256x16 u_bin2 (
        .a_clk_i       (clk_i),
        .a_men_i       (read_en_q),
        .a_wen_i       (1'b0),
        .a_ren_i       (read_en_q),
        .a_addr_i      (read_addr_q),
        .a_din_i       (16'd0),
        .a_dout_o      (a_dout[47:32]),
        .a_bist_en_i   (bist_en_i),
        .a_bist_men_i  (a_bist_men_i),
        .a_bist_wen_i  (a_bist_wen_i),
        .a_bist_ren_i  (a_bist_ren_i),
        .a_bist_addr_i (a_bist_addr_i),
        .a_bist_din_i  (a_bist_din_i),
        .b_clk_i       (clk_i),
        .b_men_i       (wb_valid_q),
        .b_wen_i       (wb_valid_q),
        .b_ren_i       (1'b0),
        .b_addr_i      (wb_addr_q),
        .b_din_i       (wb_data_q[47:32]),
        .b_dout_o      (b_dout[47:32]),
        .b_bist_en_i   (bist_en_i),
        .b_bist_men_i  (b_bist_men_i),
        .b_bist_wen_i  (b_bist_wen_i),
        .b_bist_ren_i  (b_bist_ren_i),
        .b_bist_addr_i (b_bist_addr_i),
        .b_bist_din_i  (b_bist_din_i)
    );

    assign a_dout_o = a_dout;
    assign b_dout_o = b_dout;

    // RECORD OUTPUT
    // Drains from a way, the write-back register or a marked entry leave one edge after the decision, and a drain
    // read leaves when its data lands. No other drain is decided while a read is in flight, so records stay in order.
    logic        rec_load;
    logic [47:0] way_record;
    logic [47:0] rec_next;
    logic        rec_clk;
    logic        rec_valid_q;
    logic [47:0] rec_data_q;

    always_comb begin
        way_record = 48'd0;
        for (int way = 0; way < Ways; way++) begin
            way_record = way_record | (way_count[way] & {48{drain_hit[way]}});
        end
    end

    assign rec_load = (drain & ~drain_read) | drain3_q;

    always_comb begin
        if (drain3_q) begin
            rec_next = read_data_q;
        end else if (drain_from_way) begin
            rec_next = way_record;
        end else if (drain_from_wb) begin
            rec_next = wb_data_q;
        end else begin
            rec_next = 48'd0;
        end
    end

    clock_gate u_rec_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (rec_load),
        .test_enable_i (scan_en_i),
        .clk_o         (rec_clk)
    );

    always_ff @(posedge rec_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            rec_data_q <= 48'd0;
        end else begin
            rec_data_q <= rec_next;
        end
    end

    // PULSES
    // Records dropped at a lock start or restart are counted a cycle later from registered values, and counted out one a cycle in
    // cycles without a record, so that the metric FIFO's own drop pulse (which comes with a record) never meets one.
    logic [7:0] drop_span_q;
    logic       drop_start_q;
    logic       drop_drain_q;
    logic [8:0] drop_new;
    logic [8:0] drop_count_q;
    logic       drop_pulse;
    logic       late_q;
    logic       drop_pulse_q;
    logic       overrun_q;

    assign drop_new   = (drop_start_q & (drop_span_q[7:3] != 5'h1f)) ? 9'(drop_span_q - 8'(drop_drain_q)) : 9'd0;
    assign drop_pulse = (drop_count_q != 9'd0) & ~rec_load;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            rec_valid_q  <= 1'b0;
            late_q       <= 1'b0;
            overrun_q    <= 1'b0;
            drop_span_q  <= 8'd0;
            drop_start_q <= 1'b0;
            drop_drain_q <= 1'b0;
            drop_pulse_q <= 1'b0;
            drop_count_q <= 9'd0;
        end else begin
            rec_valid_q  <= rec_load;
            late_q       <= event_late;
            overrun_q    <= overrun;
            drop_span_q  <= end_limit - next_q;
            drop_start_q <= flush;
            drop_drain_q <= drain;
            drop_pulse_q <= drop_pulse;
            drop_count_q <= drop_count_q - 9'(drop_pulse) + drop_new;
        end
    end

    assign rec_valid_o  = rec_valid_q;
    assign rec_data_o   = rec_data_q;
    assign late_pulse_o = late_q;
    assign drop_pulse_o = drop_pulse_q;
    assign overrun_o    = overrun_q;

endmodule
