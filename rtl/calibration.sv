// Per-port calibration: table lookup by pixel and coarse tag, saturated correction, output buffer.
module calibration (
    input  logic        clk_i,
    input  logic        rst_ni,
    input  logic        scan_en_i,
    input  logic        head_valid_i,
    input  logic        head_kind_i,
    input  logic [3:0]  head_pixel_i,
    input  logic [31:0] head_stamp_i,
    output logic        pop_o,
    output logic        out_valid_o,
    output logic        out_kind_o,
    output logic [31:0] out_time_o,
    input  logic        out_pop_i,
    input  logic        tbl_req_i,
    input  logic        tbl_write_i,
    input  logic [9:0]  tbl_addr_i,
    input  logic [15:0] tbl_wdata_i,
    output logic        tbl_ack_o,
    output logic [15:0] tbl_rdata_o,
    input  logic        bist_en_i,
    input  logic        bist_men_i,
    input  logic        bist_wen_i,
    input  logic        bist_ren_i,
    input  logic [9:0]  bist_addr_i,
    input  logic [15:0] bist_din_i,
    output logic [15:0] table_dout_o
);

    // Entries in the three stages and the buffer. Five cover the four cycles from a pop to the
    // buffer's head plus the cycle the registered count takes to see a merge pop, so the stream
    // keeps one entry a cycle.
    localparam int CAPACITY = 5;
    localparam logic signed [4:0] MARKER_OFFSET = -5'sd16;

    logic        lookup;
    logic        table_access;
    logic        table_busy;
    logic        room_q;
    logic [2:0]  count_q;
    logic [2:0]  count_next;

    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic [9:0]  addr_q;
    logic [15:0] din_q;
    logic        request_clk;
    logic [15:0] dout;
    logic [15:0] read_q;

    logic        stage0_valid_q;
    logic        stage0_kind_q;
    logic [31:0] stage0_time_q;
    logic        stage0_table_q;
    logic        stage1_valid_q;
    logic        stage1_kind_q;
    logic [31:0] stage1_time_q;
    logic        stage1_table_q;
    logic        stage2_valid_q;
    logic        stage2_kind_q;
    logic [31:0] stage2_time_q;
    logic        stage2_table_q;

    logic               in_range;
    logic signed [4:0]  correction;
    logic [31:0]        corrected;

    logic [CAPACITY-1:0] buffer_valid_q;
    logic                buffer_kind [CAPACITY];
    logic [31:0]         buffer_time [CAPACITY];
    logic [CAPACITY-1:0] buffer_clk;
    logic [2:0]          fill_q;
    logic                buffer_pop;
    logic [2:0]          fill_next;
    logic [2:0]          fill_left;
    logic                tail_marker_q;
    logic                replace;
    logic [2:0]          new_index;

    // ISSUE
    // An entry is taken only when the stages and the buffer have room for it. An event reads the
    // table, and a table access from SPI takes a cycle in which no event does.
    assign pop_o        = head_valid_i && room_q;
    assign lookup       = pop_o && !head_kind_i;
    assign table_busy   = stage0_table_q || stage1_table_q || stage2_table_q;
    assign table_access = tbl_req_i && !lookup && !table_busy;

    assign buffer_pop = out_pop_i && buffer_valid_q[0];
    assign count_next = count_q + 3'(pop_o) - 3'(buffer_pop) - 3'(replace);

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            count_q <= '0;
            room_q  <= 1'b1;
        end else begin
            count_q <= count_next;
            room_q  <= count_next < 3'(CAPACITY);
        end
    end

    // TABLE PINS
    // Registers on macro pins have a synchronous reset only, so a reset never moves a pin between
    // clock edges and a started access completes.
    always_ff @(posedge clk_i) begin
        if (!rst_ni) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            ren_q <= 1'b0;
        end else begin
            men_q <= lookup || table_access;
            wen_q <= table_access && tbl_write_i;
            ren_q <= lookup || (table_access && !tbl_write_i);
        end
    end

    clock_gate u_request_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (lookup || table_access),
        .test_enable_i (scan_en_i),
        .clk_o         (request_clk)
    );

    always_ff @(posedge request_clk) begin
        addr_q <= lookup ? {head_pixel_i, head_stamp_i[11:6]} : tbl_addr_i;
        din_q  <= tbl_wdata_i;
    end

    sram_1p_1024x16 u_table (
        .clk_i       (clk_i),
        .men_i       (men_q),
        .wen_i       (wen_q),
        .ren_i       (ren_q),
        .addr_i      (addr_q),
        .din_i       (din_q),
        .dout_o      (dout),
        .bist_en_i   (bist_en_i),
        .bist_men_i  (bist_men_i),
        .bist_wen_i  (bist_wen_i),
        .bist_ren_i  (bist_ren_i),
        .bist_addr_i (bist_addr_i),
        .bist_din_i  (bist_din_i)
    );

    assign table_dout_o = dout;

    // READ REGISTER
    // The read data arrive late in the cycle, so this register takes them with no logic in front.
    always_ff @(posedge clk_i) begin
        read_q <= dout;
    end

    // STAGES
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            stage0_valid_q <= 1'b0;
            stage0_table_q <= 1'b0;
            stage1_valid_q <= 1'b0;
            stage1_table_q <= 1'b0;
            stage2_valid_q <= 1'b0;
            stage2_table_q <= 1'b0;
        end else begin
            stage0_valid_q <= pop_o;
            stage0_table_q <= table_access;
            stage1_valid_q <= stage0_valid_q;
            stage1_table_q <= stage0_table_q;
            stage2_valid_q <= stage1_valid_q;
            stage2_table_q <= stage1_table_q;
        end
    end

    always_ff @(posedge clk_i) begin
        stage0_kind_q <= head_kind_i;
        stage0_time_q <= head_stamp_i;
        stage1_kind_q <= stage0_kind_q;
        stage1_time_q <= stage0_time_q;
        stage2_kind_q <= stage1_kind_q;
        stage2_time_q <= stage1_time_q;
    end

    assign tbl_ack_o   = stage2_table_q;
    assign tbl_rdata_o = read_q;

    // CORRECTION
    assign in_range   = read_q[15:4] == {12{read_q[15]}};
    assign correction = stage2_kind_q ? MARKER_OFFSET
                      : in_range      ? signed'(read_q[4:0])
                      : read_q[15]    ? -5'sd16
                      :                 5'sd15;
    assign corrected  = stage2_time_q + 32'(correction);

    // OUTPUT BUFFER
    // Entry 0 is the head. A pop shifts the entries down, and a new entry goes behind the last one.
    // A marker that would queue right behind another marker takes its place instead, because its
    // watermark bounds everything after both. A port waiting behind an event then keeps taking
    // entries, and the merge spends no cycle on each marker when the port moves again.
    assign fill_left = fill_q - 3'(buffer_pop);
    assign replace   = stage2_valid_q && stage2_kind_q && tail_marker_q && (fill_left != '0);
    assign new_index = replace ? fill_left - 3'd1 : fill_left;
    assign fill_next = fill_left + 3'(stage2_valid_q && !replace);

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            fill_q         <= '0;
            buffer_valid_q <= '0;
            tail_marker_q  <= 1'b0;
        end else begin
            fill_q <= fill_next;
            if (stage2_valid_q) begin
                tail_marker_q <= stage2_kind_q;
            end
            for (int i = 0; i < CAPACITY; i++) begin
                buffer_valid_q[i] <= 3'(i) < fill_next;
            end
        end
    end

    for (genvar i = 0; i < CAPACITY; i++) begin : g_buffer
        logic        load;
        logic        take_new;
        logic        kind_q;
        logic [31:0] time_q;

        assign take_new = stage2_valid_q && (new_index == 3'(i));
        assign load     = take_new || (buffer_pop && buffer_valid_q[i]);

        clock_gate u_gate (
            .clk_i         (clk_i),
            .rst_ni        (rst_ni),
            .enable_i      (load),
            .test_enable_i (scan_en_i),
            .clk_o         (buffer_clk[i])
        );

        if (i == CAPACITY - 1) begin : g_last
            always_ff @(posedge buffer_clk[i]) begin
                kind_q <= stage2_kind_q;
                time_q <= corrected;
            end
        end else begin : g_inner
            always_ff @(posedge buffer_clk[i]) begin
                kind_q <= take_new ? stage2_kind_q : buffer_kind[i+1];
                time_q <= take_new ? corrected : buffer_time[i+1];
            end
        end

        assign buffer_kind[i] = kind_q;
        assign buffer_time[i] = time_q;
    end

    assign out_valid_o = buffer_valid_q[0];
    assign out_kind_o  = buffer_kind[0];
    assign out_time_o  = buffer_time[0];

endmodule
