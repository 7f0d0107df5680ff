// March C- memory BIST controller for the two tables and the six two-port macros, all in parallel.
module mbist (
    input  logic        clk_i,
    input  logic        rst_ni,
    input  logic        scan_en_i,
    input  logic        start_i,
    output logic        bist_en_o,
    output logic        cal_men_o,
    output logic        cal_wen_o,
    output logic        cal_ren_o,
    output logic [9:0]  cal_addr_o,
    output logic [15:0] cal_din_o,
    input  logic [15:0] cal0_dout_i,
    input  logic [15:0] cal1_dout_i,
    output logic        bin_a_men_o,
    output logic        bin_a_wen_o,
    output logic        bin_a_ren_o,
    output logic [7:0]  bin_a_addr_o,
    output logic [15:0] bin_a_din_o,
    output logic        bin_b_men_o,
    output logic        bin_b_wen_o,
    output logic        bin_b_ren_o,
    output logic [7:0]  bin_b_addr_o,
    output logic [15:0] bin_b_din_o,
    input  logic [47:0] bin_a_dout_i,
    input  logic [47:0] bin_b_dout_i,
    output logic        fifo_a_men_o,
    output logic        fifo_a_wen_o,
    output logic        fifo_a_ren_o,
    output logic [7:0]  fifo_a_addr_o,
    output logic [15:0] fifo_a_din_o,
    output logic        fifo_b_men_o,
    output logic        fifo_b_wen_o,
    output logic        fifo_b_ren_o,
    output logic [7:0]  fifo_b_addr_o,
    output logic [15:0] fifo_b_din_o,
    input  logic [47:0] fifo_a_dout_i,
    input  logic [47:0] fifo_b_dout_i,
    output logic        running_o,
    output logic        done_o,
    output logic        pass_o,
    output logic        fail_o,
    output logic [7:0]  fail_map_o,
    output logic [15:0] cycles_o
);

    typedef enum logic [2:0] {
        IDLE,
        ENABLE,
        RUN,
        DRAIN,
        DONE
    } state_t;

    state_t      state_q;
    logic [1:0]  wait_q;
    logic [15:0] cycles_q;
    logic        bist_en_q;
    logic        sequence_start;

    logic        table_valid;
    logic        table_write;
    logic        table_data;
    logic [9:0]  table_addr;
    logic        table_busy;
    logic        dual_valid;
    logic        dual_write;
    logic        dual_data;
    logic [7:0]  dual_addr;
    logic        dual_pass;
    logic        dual_busy;

    logic        cal_men_q;
    logic        cal_wen_q;
    logic        cal_ren_q;
    logic [9:0]  cal_addr_q;
    logic        cal_data_q;
    logic        bin_a_men_q;
    logic        bin_a_wen_q;
    logic        bin_a_ren_q;
    logic [7:0]  bin_a_addr_q;
    logic        bin_a_data_q;
    logic        bin_b_men_q;
    logic        bin_b_wen_q;
    logic        bin_b_ren_q;
    logic [7:0]  bin_b_addr_q;
    logic        bin_b_data_q;
    logic        fifo_a_men_q;
    logic        fifo_a_wen_q;
    logic        fifo_a_ren_q;
    logic [7:0]  fifo_a_addr_q;
    logic        fifo_a_data_q;
    logic        fifo_b_men_q;
    logic        fifo_b_wen_q;
    logic        fifo_b_ren_q;
    logic [7:0]  fifo_b_addr_q;
    logic        fifo_b_data_q;

    logic [2:0]  table_check_q;
    logic [2:0]  table_expect_q;
    logic [2:0]  dual_check_q;
    logic [2:0]  dual_expect_q;
    logic [1:0]  dual_port_b_q;
    logic [15:0] cal0_dout_q;
    logic [15:0] cal1_dout_q;
    logic [47:0] bin_dout_q;
    logic [47:0] fifo_dout_q;
    logic [7:0]  fail_map_q;
    logic        pass_q;
    logic        fail_q;

    // CONTROL
    // BIST_EN rises two cycles ahead of the first operation and stays up after the run, because
    // the macros allow no access in the cycle before or after it changes.
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            state_q <= IDLE;
            wait_q  <= '0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (start_i) begin
                        state_q <= ENABLE;
                    end
                end
                ENABLE: begin
                    wait_q <= wait_q + 2'd1;
                    if (wait_q == 2'd1) begin
                        state_q <= RUN;
                    end
                end
                RUN: begin
                    wait_q <= '0;
                    if (!table_busy && !dual_busy) begin
                        state_q <= DRAIN;
                    end
                end
                DRAIN: begin
                    wait_q <= wait_q + 2'd1;
                    if (wait_q == 2'd3) begin
                        state_q <= DONE;
                    end
                end
                default: ;
            endcase
        end
    end

    // CYCLE COUNTER
    logic running;
    logic cycles_clk;

    assign running = state_q != IDLE && state_q != DONE;

    clock_gate u_cycles_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (running),
        .test_enable_i (scan_en_i),
        .clk_o         (cycles_clk)
    );

    always_ff @(posedge cycles_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            cycles_q <= '0;
        end else begin
            cycles_q <= cycles_q + 16'd1;
        end
    end

    assign sequence_start = state_q == ENABLE && wait_q == 2'd1;

    always_ff @(posedge clk_i) begin
        if (!rst_ni) begin
            bist_en_q <= 1'b0;
        end else if (state_q != IDLE) begin
            bist_en_q <= 1'b1;
        end
    end

    assign bist_en_o = bist_en_q;
    assign running_o = running;
    assign done_o    = state_q == DONE;
    assign cycles_o  = cycles_q;

    // SEQUENCERS
    // Both sequencers count addresses only between the start and their last operation.
    logic sequencer_enable;
    logic sequencer_clk;

    assign sequencer_enable = sequence_start | table_busy | dual_busy;

    clock_gate u_sequencer_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (sequencer_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (sequencer_clk)
    );

    march_sequencer #(
        .ADDR_WIDTH (10),
        .PASSES     (1)
    ) u_table_sequencer (
        .clk_i      (sequencer_clk),
        .rst_ni     (rst_ni),
        .start_i    (sequence_start),
        .op_valid_o (table_valid),
        .op_write_o (table_write),
        .op_data_o  (table_data),
        .op_addr_o  (table_addr),
        .op_pass_o  (),
        .busy_o     (table_busy)
    );

    // The second pass writes on port B and reads on port A.
    march_sequencer #(
        .ADDR_WIDTH (8),
        .PASSES     (2)
    ) u_dual_sequencer (
        .clk_i      (sequencer_clk),
        .rst_ni     (rst_ni),
        .start_i    (sequence_start),
        .op_valid_o (dual_valid),
        .op_write_o (dual_write),
        .op_data_o  (dual_data),
        .op_addr_o  (dual_addr),
        .op_pass_o  (dual_pass),
        .busy_o     (dual_busy)
    );

    // MACRO BUSES
    // One register set per bus, so each can sit by its macro group; these drive macro pins
    // and have a synchronous reset only.
    always_ff @(posedge clk_i) begin
        if (!rst_ni) begin
            cal_men_q  <= 1'b0;
            cal_wen_q  <= 1'b0;
            cal_ren_q  <= 1'b0;
            cal_addr_q <= '0;
            cal_data_q <= 1'b0;
        end else begin
            cal_men_q  <= table_valid;
            cal_wen_q  <= table_valid & table_write;
            cal_ren_q  <= table_valid & ~table_write;
            cal_addr_q <= table_addr;
            cal_data_q <= table_data;
        end
    end

    always_ff @(posedge clk_i) begin
        if (!rst_ni) begin
            bin_a_men_q   <= 1'b0;
            bin_a_wen_q   <= 1'b0;
            bin_a_ren_q   <= 1'b0;
            bin_a_addr_q  <= '0;
            bin_a_data_q  <= 1'b0;
            bin_b_men_q   <= 1'b0;
            bin_b_wen_q   <= 1'b0;
            bin_b_ren_q   <= 1'b0;
            bin_b_addr_q  <= '0;
            bin_b_data_q  <= 1'b0;
            fifo_a_men_q  <= 1'b0;
            fifo_a_wen_q  <= 1'b0;
            fifo_a_ren_q  <= 1'b0;
            fifo_a_addr_q <= '0;
            fifo_a_data_q <= 1'b0;
            fifo_b_men_q  <= 1'b0;
            fifo_b_wen_q  <= 1'b0;
            fifo_b_ren_q  <= 1'b0;
            fifo_b_addr_q <= '0;
            fifo_b_data_q <= 1'b0;
        end else begin
            bin_a_men_q   <= dual_valid & (dual_write ^ dual_pass);
            bin_a_wen_q   <= dual_valid & dual_write & ~dual_pass;
            bin_a_ren_q   <= dual_valid & ~dual_write & dual_pass;
            bin_a_addr_q  <= dual_addr;
            bin_a_data_q  <= dual_data;
            bin_b_men_q   <= dual_valid & ~(dual_write ^ dual_pass);
            bin_b_wen_q   <= dual_valid & dual_write & dual_pass;
            bin_b_ren_q   <= dual_valid & ~dual_write & ~dual_pass;
            bin_b_addr_q  <= dual_addr;
            bin_b_data_q  <= dual_data;
            fifo_a_men_q  <= dual_valid & (dual_write ^ dual_pass);
            fifo_a_wen_q  <= dual_valid & dual_write & ~dual_pass;
            fifo_a_ren_q  <= dual_valid & ~dual_write & dual_pass;
            fifo_a_addr_q <= dual_addr;
            fifo_a_data_q <= dual_data;
            fifo_b_men_q  <= dual_valid & ~(dual_write ^ dual_pass);
            fifo_b_wen_q  <= dual_valid & dual_write & dual_pass;
            fifo_b_ren_q  <= dual_valid & ~dual_write & ~dual_pass;
            fifo_b_addr_q <= dual_addr;
            fifo_b_data_q <= dual_data;
        end
    end

    assign cal_men_o     = cal_men_q;
    assign cal_wen_o     = cal_wen_q;
    assign cal_ren_o     = cal_ren_q;
    assign cal_addr_o    = cal_addr_q;
    assign cal_din_o     = {16{cal_data_q}};
    assign bin_a_men_o   = bin_a_men_q;
    assign bin_a_wen_o   = bin_a_wen_q;
    assign bin_a_ren_o   = bin_a_ren_q;
    assign bin_a_addr_o  = bin_a_addr_q;
    assign bin_a_din_o   = {16{bin_a_data_q}};
    assign bin_b_men_o   = bin_b_men_q;
    assign bin_b_wen_o   = bin_b_wen_q;
    assign bin_b_ren_o   = bin_b_ren_q;
    assign bin_b_addr_o  = bin_b_addr_q;
    assign bin_b_din_o   = {16{bin_b_data_q}};
    assign fifo_a_men_o  = fifo_a_men_q;
    assign fifo_a_wen_o  = fifo_a_wen_q;
    assign fifo_a_ren_o  = fifo_a_ren_q;
    assign fifo_a_addr_o = fifo_a_addr_q;
    assign fifo_a_din_o  = {16{fifo_a_data_q}};
    assign fifo_b_men_o  = fifo_b_men_q;
    assign fifo_b_wen_o  = fifo_b_wen_q;
    assign fifo_b_ren_o  = fifo_b_ren_q;
    assign fifo_b_addr_o = fifo_b_addr_q;
    assign fifo_b_din_o  = {16{fifo_b_data_q}};

    // CHECK PIPELINE
    // Stage 0 issues with the bus registers, the macro reads at stage 1, the read data is
    // registered at stage 2 and compared into the failure map at the following edge.
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            table_check_q  <= '0;
            table_expect_q <= '0;
            dual_check_q   <= '0;
            dual_expect_q  <= '0;
            dual_port_b_q  <= '0;
        end else begin
            table_check_q  <= {table_check_q[1:0], table_valid & ~table_write};
            table_expect_q <= {table_expect_q[1:0], table_data};
            dual_check_q   <= {dual_check_q[1:0], dual_valid & ~dual_write};
            dual_expect_q  <= {dual_expect_q[1:0], dual_data};
            dual_port_b_q  <= {dual_port_b_q[0], ~dual_pass};
        end
    end

    // READ DATA REGISTERS
    // The macros' clock-to-output leaves little of the cycle, so these registers must be placed
    // by their macro groups; the compare then has a whole cycle to cross the core. They load
    // only when a check's read data arrives, so functional reads in func mode leave them still.
    logic table_dout_clk;
    logic dual_dout_clk;

    clock_gate u_table_dout_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (table_check_q[1]),
        .test_enable_i (scan_en_i),
        .clk_o         (table_dout_clk)
    );

    always_ff @(posedge table_dout_clk) begin
        cal0_dout_q <= cal0_dout_i;
        cal1_dout_q <= cal1_dout_i;
    end

    clock_gate u_dual_dout_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (dual_check_q[1]),
        .test_enable_i (scan_en_i),
        .clk_o         (dual_dout_clk)
    );

    always_ff @(posedge dual_dout_clk) begin
        bin_dout_q  <= dual_port_b_q[1] ? bin_b_dout_i : bin_a_dout_i;
        fifo_dout_q <= dual_port_b_q[1] ? fifo_b_dout_i : fifo_a_dout_i;
    end

    // FAILURE MAP
    // Bits: u_cal0, u_cal1, u_bin0 to u_bin2, u_fifo0 to u_fifo2.
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            fail_map_q <= '0;
        end else begin
            if (table_check_q[2]) begin
                fail_map_q[0] <= fail_map_q[0] | (cal0_dout_q != {16{table_expect_q[2]}});
                fail_map_q[1] <= fail_map_q[1] | (cal1_dout_q != {16{table_expect_q[2]}});
            end
            if (dual_check_q[2]) begin
                for (int macro = 0; macro < 3; macro++) begin
                    fail_map_q[2 + macro] <= fail_map_q[2 + macro] | (bin_dout_q[16*macro +: 16] != {16{dual_expect_q[2]}});
                    fail_map_q[5 + macro] <= fail_map_q[5 + macro] | (fifo_dout_q[16*macro +: 16] != {16{dual_expect_q[2]}});
                end
            end
        end
    end

    // RESULT
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            pass_q <= 1'b0;
            fail_q <= 1'b0;
        end else begin
            pass_q <= state_q == DONE && fail_map_q == '0;
            fail_q <= state_q == DONE && fail_map_q != '0;
        end
    end

    assign fail_map_o = fail_map_q;
    assign pass_o     = pass_q;
    assign fail_o     = fail_q;

endmodule
