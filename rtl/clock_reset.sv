// Domain clock selection, bist_mode sampling and the reset of every clock domain.
module clock_reset (
    input  logic       clk_core_i,
    input  logic       rst_ni,
    input  logic       ev0_clk_i,
    input  logic       ev1_clk_i,
    input  logic       sm_refclk_i,
    input  logic       spi_sclk_i,
    input  logic       spi_cs_ni,
    input  logic       test_mode_i,
    input  logic       scan_en_i,
    input  logic       bist_mode_i,
    input  logic [3:0] soft_reset_i,
    input  logic       bist_running_i,
    output logic       ev0_clk_o,
    output logic       ev1_clk_o,
    output logic       sm_clk_o,
    output logic       spi_clk_o,
    output logic       bist_sampled_o,
    output logic       rst_core_no,
    output logic       rst_regs_no,
    output logic       rst_ev0_no,
    output logic       rst_ev1_no,
    output logic       rst_ev0_time_no,
    output logic       rst_ev1_time_no,
    output logic       rst_sm_no,
    output logic       spi_rst_no,
    output logic       fifo0_wr_rst_no,
    output logic       fifo0_rd_rst_no,
    output logic       fifo1_wr_rst_no,
    output logic       fifo1_rd_rst_no,
    output logic       mfifo_wr_rst_no,
    output logic       mfifo_rd_rst_no
);

    logic bist_mode_sync;
    logic sample_done_q;
    logic select_settled_q;
    logic bist_sampled_q;
    logic bist_hold;
    logic hold_core_q;
    logic hold_ev0_q;
    logic hold_ev1_q;
    logic hold_sm_q;
    logic core_source_n;
    logic fifo0_source_n;
    logic fifo1_source_n;
    logic mfifo_source_n;
    logic sm_first_n;
    logic mfifo_rd_first_n;

    // CLOCK MUXES
    clock_mux u_ev0_clk_mux (
        .clk_a_i  (ev0_clk_i),
        .clk_b_i  (clk_core_i),
        .select_i (test_mode_i),
        .clk_o    (ev0_clk_o)
    );

    clock_mux u_ev1_clk_mux (
        .clk_a_i  (ev1_clk_i),
        .clk_b_i  (clk_core_i),
        .select_i (test_mode_i),
        .clk_o    (ev1_clk_o)
    );

    clock_mux u_spi_clk_mux (
        .clk_a_i  (spi_sclk_i),
        .clk_b_i  (clk_core_i),
        .select_i (test_mode_i),
        .clk_o    (spi_clk_o)
    );

    clock_mux u_sm_clk_mux (
        .clk_a_i  (sm_refclk_i),
        .clk_b_i  (clk_core_i),
        .select_i (test_mode_i | bist_sampled_q),
        .clk_o    (sm_clk_o)
    );

    // REGISTER FILE RESET
    reset_sync u_regs_reset (
        .clk_i       (clk_core_i),
        .rst_ni      (rst_ni),
        .req_i       (1'b0),
        .test_mode_i (test_mode_i),
        .rst_no      (rst_regs_no)
    );

    // BIST MODE SAMPLING
    // The strap synchronizer has no reset, so it already holds the pin's value when rst_n rises.
    sync_2ff u_bist_mode_sync (
        .clk_i  (clk_core_i),
        .rst_ni (1'b1),
        .data_i (bist_mode_i),
        .data_o (bist_mode_sync)
    );

    always_ff @(posedge clk_core_i or negedge rst_regs_no) begin
        if (!rst_regs_no) begin
            sample_done_q    <= 1'b0;
            select_settled_q <= 1'b0;
        end else begin
            sample_done_q    <= 1'b1;
            select_settled_q <= sample_done_q;
        end
    end

    // The sample follows the strap throughout reset and freezes at the first edge after release.
    // Without a reset the slot-metric clock select moves only when the strap itself moves in reset.
    always_ff @(posedge clk_core_i) begin
        if (!sample_done_q) begin
            bist_sampled_q <= bist_mode_sync;
        end
    end

    assign bist_sampled_o = bist_sampled_q;
    assign bist_hold      = bist_sampled_q | bist_running_i;

    // HOLD REQUESTS
    // These flops follow the soft-reset bits and the strap while rst_n is low, so a domain that
    // is not held leaves reset with rst_n alone and the event ports meet their first-word edge.
    // A request into another clock stays up until that side has been seen in reset, so a side
    // whose clock is stopped takes the reset when the clock runs again, and the clk_core side of
    // its FIFO waits for it.
    logic ev0_running;
    logic ev1_running;
    logic fifo0_wr_running;
    logic fifo1_wr_running;
    logic mfifo_rd_running;
    logic hold_fifo0_q;
    logic hold_fifo1_q;
    logic hold_mfifo_q;

    always_ff @(posedge clk_core_i) begin
        hold_core_q  <= soft_reset_i[2] | bist_hold;
        hold_ev0_q   <= soft_reset_i[0] | bist_hold | (hold_ev0_q & ev0_running);
        hold_ev1_q   <= soft_reset_i[1] | bist_hold | (hold_ev1_q & ev1_running);
        hold_fifo0_q <= soft_reset_i[0] | soft_reset_i[2] | bist_hold | (hold_fifo0_q & fifo0_wr_running);
        hold_fifo1_q <= soft_reset_i[1] | soft_reset_i[2] | bist_hold | (hold_fifo1_q & fifo1_wr_running);
        hold_mfifo_q <= soft_reset_i[2] | soft_reset_i[3] | bist_hold | ~select_settled_q
                      | (hold_mfifo_q & mfifo_rd_running);
        hold_sm_q    <= bist_hold | ~select_settled_q;
    end

    // Test mode drops every request, so each synchronizer passes rst_n straight through.
    assign core_source_n  = rst_ni & (~hold_core_q | test_mode_i);
    assign fifo0_source_n = rst_ni & (~hold_fifo0_q | test_mode_i);
    assign fifo1_source_n = rst_ni & (~hold_fifo1_q | test_mode_i);
    assign mfifo_source_n = rst_ni & (~hold_mfifo_q | test_mode_i);

    // SIDES SEEN IN RESET
    sync_2ff #(
        .WIDTH (5)
    ) u_running_sync (
        .clk_i  (clk_core_i),
        .rst_ni (rst_ni),
        .data_i ({rst_ev0_no, rst_ev1_no, fifo0_wr_rst_no, fifo1_wr_rst_no, mfifo_rd_rst_no}),
        .data_o ({ev0_running, ev1_running, fifo0_wr_running, fifo1_wr_running, mfifo_rd_running})
    );

    // CORE DOMAIN
    reset_sync u_core_reset (
        .clk_i       (clk_core_i),
        .rst_ni      (core_source_n),
        .req_i       (1'b0),
        .test_mode_i (test_mode_i),
        .rst_no      (rst_core_no)
    );

    // EVENT DOMAINS
    // Requests from clk_core assert these resets through both stages, in step with the port's clock.
    reset_sync u_ev0_reset (
        .clk_i       (ev0_clk_o),
        .rst_ni      (rst_ni),
        .req_i       (hold_ev0_q & ~test_mode_i),
        .test_mode_i (test_mode_i),
        .rst_no      (rst_ev0_no)
    );

    reset_sync u_ev1_reset (
        .clk_i       (ev1_clk_o),
        .rst_ni      (rst_ni),
        .req_i       (hold_ev1_q & ~test_mode_i),
        .test_mode_i (test_mode_i),
        .rst_no      (rst_ev1_no)
    );

    reset_sync u_ev0_time_reset (
        .clk_i       (ev0_clk_o),
        .rst_ni      (rst_ni),
        .req_i       (1'b0),
        .test_mode_i (test_mode_i),
        .rst_no      (rst_ev0_time_no)
    );

    reset_sync u_ev1_time_reset (
        .clk_i       (ev1_clk_o),
        .rst_ni      (rst_ni),
        .req_i       (1'b0),
        .test_mode_i (test_mode_i),
        .rst_no      (rst_ev1_time_no)
    );

    // SLOT-METRIC DOMAIN
    // Two synchronizers in series give the four slot-metric edges after the select has settled.
    reset_sync u_sm_reset_first (
        .clk_i       (sm_clk_o),
        .rst_ni      (rst_ni),
        .req_i       (hold_sm_q & ~test_mode_i),
        .test_mode_i (test_mode_i),
        .rst_no      (sm_first_n)
    );

    reset_sync u_sm_reset (
        .clk_i       (sm_clk_o),
        .rst_ni      (sm_first_n),
        .req_i       (1'b0),
        .test_mode_i (test_mode_i),
        .rst_no      (rst_sm_no)
    );

    // PORT FIFOS
    reset_sync u_fifo0_wr_reset (
        .clk_i       (ev0_clk_o),
        .rst_ni      (rst_ni),
        .req_i       (hold_fifo0_q & ~test_mode_i),
        .test_mode_i (test_mode_i),
        .rst_no      (fifo0_wr_rst_no)
    );

    reset_sync u_fifo0_rd_reset (
        .clk_i       (clk_core_i),
        .rst_ni      (fifo0_source_n),
        .req_i       (1'b0),
        .test_mode_i (test_mode_i),
        .rst_no      (fifo0_rd_rst_no)
    );

    reset_sync u_fifo1_wr_reset (
        .clk_i       (ev1_clk_o),
        .rst_ni      (rst_ni),
        .req_i       (hold_fifo1_q & ~test_mode_i),
        .test_mode_i (test_mode_i),
        .rst_no      (fifo1_wr_rst_no)
    );

    reset_sync u_fifo1_rd_reset (
        .clk_i       (clk_core_i),
        .rst_ni      (fifo1_source_n),
        .req_i       (1'b0),
        .test_mode_i (test_mode_i),
        .rst_no      (fifo1_rd_rst_no)
    );

    // METRIC FIFO
    reset_sync u_mfifo_wr_reset (
        .clk_i       (clk_core_i),
        .rst_ni      (mfifo_source_n),
        .req_i       (1'b0),
        .test_mode_i (test_mode_i),
        .rst_no      (mfifo_wr_rst_no)
    );

    reset_sync u_mfifo_rd_reset_first (
        .clk_i       (sm_clk_o),
        .rst_ni      (rst_ni),
        .req_i       (hold_mfifo_q & ~test_mode_i),
        .test_mode_i (test_mode_i),
        .rst_no      (mfifo_rd_first_n)
    );

    reset_sync u_mfifo_rd_reset (
        .clk_i       (sm_clk_o),
        .rst_ni      (mfifo_rd_first_n),
        .req_i       (1'b0),
        .test_mode_i (test_mode_i),
        .rst_no      (mfifo_rd_rst_no)
    );

    // SPI SHIFT LOGIC
    // Held asynchronously while the select is high, because spi_sclk only runs inside a frame.
    assign spi_rst_no = rst_ni & (~spi_cs_ni | test_mode_i);

endmodule
