// Record FIFO from the core clock to the slot-metric clock, in three two-port macros with Gray-coded pointers.
module metric_fifo #(
    parameter int READY_ROOM = 4   // free entries that wr_ready_o promises, covering the writer's records in flight
) (
    input  logic        clk_i,
    input  logic        wr_rst_ni,
    input  logic        wr_valid_i,
    input  logic [47:0] wr_data_i,
    output logic        wr_ready_o,
    output logic        wr_drop_o,
    input  logic        sm_clk_i,
    input  logic        rd_rst_ni,
    output logic        rd_valid_o,
    output logic [47:0] rd_data_o,
    input  logic        rd_pop_i,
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

    logic [47:0] a_dout;
    logic [47:0] b_dout;

    logic [8:0]  wr_ptr_q;
    logic [8:0]  wr_ptr_next;
    logic [8:0]  wr_gray_q;
    logic [8:0]  rd_gray_wr;
    logic [8:0]  rd_ptr_wr;
    logic [8:0]  wr_used_next;
    logic        room_q;
    logic        write_q;
    logic [7:0]  write_addr_q;
    logic [47:0] write_data_q;
    logic [8:0]  rd_ptr_q;
    logic [8:0]  rd_gray_q;
    logic [8:0]  wr_gray_rd;
    logic [8:0]  wr_ptr_rd;
    logic        empty;
    logic        fetch;
    logic        fetch_q;
    logic [7:0]  fetch_addr_q;
    logic        landing_q;
    logic        head_q;
    logic [47:0] read_data_q;

    // WRITE SIDE
    // The write-side reset is used as data, so that a record meeting the reset is dropped and one in the first cycle
    // after the release is written. Its assertion while clk_core logic runs comes from a clk_core register.
    assign wr_ptr_next  = wr_ptr_q + 9'(wr_valid_i);
    assign wr_used_next = wr_ptr_next - rd_ptr_wr;

    always_ff @(posedge clk_i or negedge wr_rst_ni) begin
        if (!wr_rst_ni) begin
            wr_ptr_q  <= 9'd0;
            wr_gray_q <= 9'd0;
            room_q    <= 1'b1;
        end else begin
            wr_ptr_q  <= wr_ptr_next;
            wr_gray_q <= wr_ptr_q ^ (wr_ptr_q >> 1);
            room_q    <= wr_used_next <= 9'(256 - READY_ROOM);
        end
    end

    // The Gray pointer follows the binary one by a cycle, so the reader sees an entry only after its macro write.
    always_ff @(posedge clk_i) begin
        if (!wr_rst_ni) begin
            write_q <= 1'b0;
        end else begin
            write_q <= wr_valid_i;
        end
        write_addr_q <= wr_ptr_q[7:0];
        write_data_q <= wr_data_i;
    end

    sync_2ff #(
        .WIDTH (9)
    ) u_rd_gray_sync (
        .clk_i  (clk_i),
        .rst_ni (wr_rst_ni),
        .data_i (rd_gray_q),
        .data_o (rd_gray_wr)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            rd_ptr_wr[bit_index] = ^(rd_gray_wr >> bit_index);
        end
    end

    assign wr_ready_o = room_q | ~wr_rst_ni;
    assign wr_drop_o  = wr_valid_i & ~wr_rst_ni;

    // READ SIDE
    // One record is held in the read register. The next one is fetched when it is popped, and lands two edges later.

    sync_2ff #(
        .WIDTH (9)
    ) u_wr_gray_sync (
        .clk_i  (sm_clk_i),
        .rst_ni (rd_rst_ni),
        .data_i (wr_gray_q),
        .data_o (wr_gray_rd)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            wr_ptr_rd[bit_index] = ^(wr_gray_rd >> bit_index);
        end
    end

    assign empty = rd_ptr_q == wr_ptr_rd;
    assign fetch = ~empty & ~fetch_q & ~landing_q & (~head_q | rd_pop_i);

    // The Gray pointer follows the binary one by a cycle, so the writer reuses an entry only after its macro read.
    always_ff @(posedge sm_clk_i or negedge rd_rst_ni) begin
        if (!rd_rst_ni) begin
            rd_ptr_q  <= 9'd0;
            rd_gray_q <= 9'd0;
            landing_q <= 1'b0;
            head_q    <= 1'b0;
        end else begin
            rd_ptr_q  <= rd_ptr_q + 9'(fetch);
            rd_gray_q <= rd_ptr_q ^ (rd_ptr_q >> 1);
            landing_q <= fetch_q;
            head_q    <= landing_q | (head_q & ~rd_pop_i);
        end
    end

    always_ff @(posedge sm_clk_i) begin
        if (!rd_rst_ni) begin
            fetch_q <= 1'b0;
        end else begin
            fetch_q <= fetch;
        end
        fetch_addr_q <= rd_ptr_q[7:0];
    end

    // Raw macro data is registered with nothing in front of it.
    always_ff @(posedge sm_clk_i) begin
        read_data_q <= b_dout;
    end

    assign rd_valid_o = head_q;
    assign rd_data_o  = read_data_q;

    // MACROS

    sram_2p_256x16 u_fifo0 (
        .a_clk_i       (clk_i),
        .a_men_i       (write_q),
        .a_wen_i       (write_q),
        .a_ren_i       (1'b0),
        .a_addr_i      (write_addr_q),
        .a_din_i       (write_data_q[15:0]),
        .a_dout_o      (a_dout[15:0]),
        .a_bist_en_i   (bist_en_i),
        .a_bist_men_i  (a_bist_men_i),
        .a_bist_wen_i  (a_bist_wen_i),
        .a_bist_ren_i  (a_bist_ren_i),
        .a_bist_addr_i (a_bist_addr_i),
        .a_bist_din_i  (a_bist_din_i),
        .b_clk_i       (sm_clk_i),
        .b_men_i       (fetch_q),
        .b_wen_i       (1'b0),
        .b_ren_i       (fetch_q),
        .b_addr_i      (fetch_addr_q),
        .b_din_i       (16'd0),
        .b_dout_o      (b_dout[15:0]),
        .b_bist_en_i   (bist_en_i),
        .b_bist_men_i  (b_bist_men_i),
        .b_bist_wen_i  (b_bist_wen_i),
        .b_bist_ren_i  (b_bist_ren_i),
        .b_bist_addr_i (b_bist_addr_i),
        .b_bist_din_i  (b_bist_din_i)
    );

    sram_2p_256x16 u_fifo1 (
        .a_clk_i       (clk_i),
        .a_men_i       (write_q),
        .a_wen_i       (write_q),
        .a_ren_i       (1'b0),
        .a_addr_i      (write_addr_q),
        .a_din_i       (write_data_q[31:16]),
        .a_dout_o      (a_dout[31:16]),
        .a_bist_en_i   (bist_en_i),
        .a_bist_men_i  (a_bist_men_i),
        .a_bist_wen_i  (a_bist_wen_i),
        .a_bist_ren_i  (a_bist_ren_i),
        .a_bist_addr_i (a_bist_addr_i),
        .a_bist_din_i  (a_bist_din_i),
        .b_clk_i       (sm_clk_i),
        .b_men_i       (fetch_q),
        .b_wen_i       (1'b0),
        .b_ren_i       (fetch_q),
        .b_addr_i      (fetch_addr_q),
        .b_din_i       (16'd0),
        .b_dout_o      (b_dout[31:16]),
        .b_bist_en_i   (bist_en_i),
        .b_bist_men_i  (b_bist_men_i),
        .b_bist_wen_i  (b_bist_wen_i),
        .b_bist_ren_i  (b_bist_ren_i),
        .b_bist_addr_i (b_bist_addr_i),
        .b_bist_din_i  (b_bist_din_i)
    );

    sram_2p_256x16 u_fifo2 (
        .a_clk_i       (clk_i),
        .a_men_i       (write_q),
        .a_wen_i       (write_q),
        .a_ren_i       (1'b0),
        .a_addr_i      (write_addr_q),
        .a_din_i       (write_data_q[47:32]),
        .a_dout_o      (a_dout[47:32]),
        .a_bist_en_i   (bist_en_i),
        .a_bist_men_i  (a_bist_men_i),
        .a_bist_wen_i  (a_bist_wen_i),
        .a_bist_ren_i  (a_bist_ren_i),
        .a_bist_addr_i (a_bist_addr_i),
        .a_bist_din_i  (a_bist_din_i),
        .b_clk_i       (sm_clk_i),
        .b_men_i       (fetch_q),
        .b_wen_i       (1'b0),
        .b_ren_i       (fetch_q),
        .b_addr_i      (fetch_addr_q),
        .b_din_i       (16'd0),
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

endmodule
