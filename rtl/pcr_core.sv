// Bunting-PCR core: event ports to the slot-metric port, with SPI registers, resets and memory BIST.
module pcr_core (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       ev0_clk,
    input  logic       ev0_valid,
    input  logic [7:0] ev0_data,
    input  logic       ev1_clk,
    input  logic       ev1_valid,
    input  logic [7:0] ev1_data,
    input  logic       sm_refclk,
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       bist_mode,
    output logic       sm_clk,
    output logic       sm_valid,
    output logic [7:0] sm_data,
    output logic       spi_miso,
    output logic       spi_miso_oe,
    output logic       bist_pass,
    output logic       bist_fail,
    output logic       lock_slot,
    output logic       lock_sym
);

    localparam int HYPOTHESES = 40;

    // CLOCKS AND RESETS
    logic ev0_clk_g;
    logic ev1_clk_g;
    logic sm_clk_g;
    logic spi_clk_g;
    logic bist_sampled;
    logic rst_core_n;
    logic rst_regs_n;
    logic rst_ev0_n;
    logic rst_ev1_n;
    logic rst_ev0_time_n;
    logic rst_ev1_time_n;
    logic rst_sm_n;
    logic spi_rst_n;
    logic fifo0_wr_rst_n;
    logic fifo0_rd_rst_n;
    logic fifo1_wr_rst_n;
    logic fifo1_rd_rst_n;
    logic mfifo_wr_rst_n;
    logic mfifo_rd_rst_n;

    // REGISTERS
    logic [3:0]  soft_reset;
    logic        port0_enable;
    logic        port1_enable;
    logic        loop_restart;
    logic [26:0] freq_init;
    logic [3:0]  kp;
    logic [4:0]  ki;
    logic [3:0]  lock_window;
    logic [15:0] lock_thresh;
    logic [15:0] slot_thresh;
    logic        tbl0_req;
    logic        tbl1_req;
    logic        tbl_write;
    logic [9:0]  tbl_addr;
    logic [15:0] tbl_wdata;
    logic        tbl0_ack;
    logic        tbl1_ack;
    logic [15:0] tbl0_rdata;
    logic [15:0] tbl1_rdata;

    // EVENT PORTS
    logic        head0_valid;
    logic        head0_kind;
    logic [3:0]  head0_pixel;
    logic [31:0] head0_stamp;
    logic        head0_pop;
    logic        port0_alive;
    logic        port0_aligned;
    logic [15:0] drop0;
    logic [15:0] epoch_err0;
    logic        head1_valid;
    logic        head1_kind;
    logic [3:0]  head1_pixel;
    logic [31:0] head1_stamp;
    logic        head1_pop;
    logic        port1_alive;
    logic        port1_aligned;
    logic [15:0] drop1;
    logic [15:0] epoch_err1;

    // CALIBRATED STREAMS
    logic        cal0_valid;
    logic        cal0_kind;
    logic [31:0] cal0_time;
    logic        cal0_pop;
    logic        cal1_valid;
    logic        cal1_kind;
    logic [31:0] cal1_time;
    logic        cal1_pop;

    // MERGED STREAM AND SLOT LOOP
    logic        merged_valid;
    logic        merged_token;
    logic [31:0] merged_time;
    logic [31:0] merged_count;
    logic        loop_valid;
    logic        loop_token;
    logic        loop_step;
    logic [12:0] loop_slot;
    logic [31:0] loop_frac;
    logic [31:0] loop_error;

    // SYMBOL LOCK AND RE-BINNER
    logic        lock_valid;
    logic        lock_event;
    logic        lock_step;
    logic        lock_count;
    logic [7:0]  lock_symbol;
    logic [3:0]  lock_data_slot;
    logic        lock_bound_valid;
    logic [7:0]  lock_bound;
    logic        lock_start;
    logic        lock_end;
    logic        lock_overrun;
    logic [6:0]  lock_hyp;
    logic        locked;
    logic        rec_valid;
    logic [47:0] rec_data;
    logic        rec_ready;
    logic        late_pulse;
    logic        lock_drop_pulse;

    // SLOT-METRIC PORT
    logic        fifo_drop_pulse;
    logic        mfifo_rd_valid;
    logic [47:0] mfifo_rd_data;
    logic        mfifo_rd_pop;

    // MEMORY BIST
    logic        bist_en;
    logic        cal_bist_men;
    logic        cal_bist_wen;
    logic        cal_bist_ren;
    logic [9:0]  cal_bist_addr;
    logic [15:0] cal_bist_din;
    logic [15:0] cal0_dout;
    logic [15:0] cal1_dout;
    logic        bin_a_men;
    logic        bin_a_wen;
    logic        bin_a_ren;
    logic [7:0]  bin_a_addr;
    logic [15:0] bin_a_din;
    logic        bin_b_men;
    logic        bin_b_wen;
    logic        bin_b_ren;
    logic [7:0]  bin_b_addr;
    logic [15:0] bin_b_din;
    logic [47:0] bin_a_dout;
    logic [47:0] bin_b_dout;
    logic        fifo_a_men;
    logic        fifo_a_wen;
    logic        fifo_a_ren;
    logic [7:0]  fifo_a_addr;
    logic [15:0] fifo_a_din;
    logic        fifo_b_men;
    logic        fifo_b_wen;
    logic        fifo_b_ren;
    logic [7:0]  fifo_b_addr;
    logic [15:0] fifo_b_din;
    logic [47:0] fifo_a_dout;
    logic [47:0] fifo_b_dout;
    logic        bist_running;
    logic        bist_done;
    logic [7:0]  bist_fail_map;
    logic [15:0] bist_cycles;

    // SCAN PORTS
    // The chains enter on ev0_data and leave through the test-mode mux in metric_tx. The scan
    // outputs are tied low here until the scan stitching connects the chain ends to them.
    logic [7:0] scan_out;

    assign scan_out = 8'h00;

    clock_reset u_clock_reset (
        .clk_core_i      (clk_core),
        .rst_ni          (rst_n),
        .ev0_clk_i       (ev0_clk),
        .ev1_clk_i       (ev1_clk),
        .sm_refclk_i     (sm_refclk),
        .spi_sclk_i      (spi_sclk),
        .spi_cs_ni       (spi_cs_n),
        .test_mode_i     (test_mode),
        .scan_en_i       (scan_en),
        .bist_mode_i     (bist_mode),
        .soft_reset_i    (soft_reset),
        .bist_running_i  (bist_running),
        .ev0_clk_o       (ev0_clk_g),
        .ev1_clk_o       (ev1_clk_g),
        .sm_clk_o        (sm_clk_g),
        .spi_clk_o       (spi_clk_g),
        .bist_sampled_o  (bist_sampled),
        .rst_core_no     (rst_core_n),
        .rst_regs_no     (rst_regs_n),
        .rst_ev0_no      (rst_ev0_n),
        .rst_ev1_no      (rst_ev1_n),
        .rst_ev0_time_no (rst_ev0_time_n),
        .rst_ev1_time_no (rst_ev1_time_n),
        .rst_sm_no       (rst_sm_n),
        .spi_rst_no      (spi_rst_n),
        .fifo0_wr_rst_no (fifo0_wr_rst_n),
        .fifo0_rd_rst_no (fifo0_rd_rst_n),
        .fifo1_wr_rst_no (fifo1_wr_rst_n),
        .fifo1_rd_rst_no (fifo1_rd_rst_n),
        .mfifo_wr_rst_no (mfifo_wr_rst_n),
        .mfifo_rd_rst_no (mfifo_rd_rst_n)
    );

    spi_regs u_spi_regs (
        .spi_clk_i        (spi_clk_g),
        .spi_rst_ni       (spi_rst_n),
        .spi_mosi_i       (spi_mosi),
        .spi_miso_o       (spi_miso),
        .spi_miso_oe_o    (spi_miso_oe),
        .spi_cs_ni        (spi_cs_n),
        .clk_i            (clk_core),
        .rst_ni           (rst_regs_n),
        .core_held_i      (~rst_core_n),
        .scan_en_i        (scan_en),
        .soft_reset_o     (soft_reset),
        .port0_enable_o   (port0_enable),
        .port1_enable_o   (port1_enable),
        .loop_restart_o   (loop_restart),
        .freq_init_o      (freq_init),
        .kp_o             (kp),
        .ki_o             (ki),
        .lock_window_o    (lock_window),
        .lock_thresh_o    (lock_thresh),
        .slot_thresh_o    (slot_thresh),
        .lock_slot_i      (lock_slot),
        .lock_sym_i       (lock_sym),
        .port0_alive_i    (port0_alive),
        .port1_alive_i    (port1_alive),
        .port0_aligned_i  (port0_aligned),
        .port1_aligned_i  (port1_aligned),
        .bist_sampled_i   (bist_sampled),
        .bist_done_i      (bist_done),
        .bist_pass_i      (bist_pass),
        .bist_fail_i      (bist_fail),
        .bist_running_i   (bist_running),
        .bist_fail_map_i  (bist_fail_map),
        .bist_cycles_i    (bist_cycles),
        .hyp_i            (lock_hyp),
        .locked_i         (locked),
        .merged_count_i   (merged_count),
        .drop0_i          (drop0),
        .drop1_i          (drop1),
        .epoch_err0_i     (epoch_err0),
        .epoch_err1_i     (epoch_err1),
        .late_pulse_i     (late_pulse),
        .rec_drop_pulse_i (lock_drop_pulse | fifo_drop_pulse),
        .record_pulse_i   (rec_valid & ~fifo_drop_pulse),
        .tbl0_req_o       (tbl0_req),
        .tbl1_req_o       (tbl1_req),
        .tbl_write_o      (tbl_write),
        .tbl_addr_o       (tbl_addr),
        .tbl_wdata_o      (tbl_wdata),
        .tbl0_ack_i       (tbl0_ack),
        .tbl1_ack_i       (tbl1_ack),
        .tbl0_rdata_i     (tbl0_rdata),
        .tbl1_rdata_i     (tbl1_rdata)
    );

    // EVENT PORT 0
    event_port u_port0 (
        .ev_clk_i          (ev0_clk_g),
        .ev_rst_ni         (rst_ev0_n),
        .ev_time_rst_ni    (rst_ev0_time_n),
        .wr_rst_ni         (fifo0_wr_rst_n),
        .ev_valid_i        (ev0_valid),
        .ev_data_i         (ev0_data),
        .clk_i             (clk_core),
        .rst_ni            (rst_core_n),
        .rd_rst_ni         (fifo0_rd_rst_n),
        .scan_en_i         (scan_en),
        .head_valid_o      (head0_valid),
        .head_kind_o       (head0_kind),
        .head_pixel_o      (head0_pixel),
        .head_stamp_o      (head0_stamp),
        .pop_i             (head0_pop),
        .alive_o           (port0_alive),
        .aligned_o         (port0_aligned),
        .drop_count_o      (drop0),
        .epoch_err_count_o (epoch_err0)
    );

    calibration u_cal0 (
        .clk_i        (clk_core),
        .rst_ni       (rst_core_n),
        .scan_en_i    (scan_en),
        .head_valid_i (head0_valid),
        .head_kind_i  (head0_kind),
        .head_pixel_i (head0_pixel),
        .head_stamp_i (head0_stamp),
        .pop_o        (head0_pop),
        .out_valid_o  (cal0_valid),
        .out_kind_o   (cal0_kind),
        .out_time_o   (cal0_time),
        .out_pop_i    (cal0_pop),
        .tbl_req_i    (tbl0_req),
        .tbl_write_i  (tbl_write),
        .tbl_addr_i   (tbl_addr),
        .tbl_wdata_i  (tbl_wdata),
        .tbl_ack_o    (tbl0_ack),
        .tbl_rdata_o  (tbl0_rdata),
        .bist_en_i    (bist_en),
        .bist_men_i   (cal_bist_men),
        .bist_wen_i   (cal_bist_wen),
        .bist_ren_i   (cal_bist_ren),
        .bist_addr_i  (cal_bist_addr),
        .bist_din_i   (cal_bist_din),
        .table_dout_o (cal0_dout)
    );

    // EVENT PORT 1
    event_port u_port1 (
        .ev_clk_i          (ev1_clk_g),
        .ev_rst_ni         (rst_ev1_n),
        .ev_time_rst_ni    (rst_ev1_time_n),
        .wr_rst_ni         (fifo1_wr_rst_n),
        .ev_valid_i        (ev1_valid),
        .ev_data_i         (ev1_data),
        .clk_i             (clk_core),
        .rst_ni            (rst_core_n),
        .rd_rst_ni         (fifo1_rd_rst_n),
        .scan_en_i         (scan_en),
        .head_valid_o      (head1_valid),
        .head_kind_o       (head1_kind),
        .head_pixel_o      (head1_pixel),
        .head_stamp_o      (head1_stamp),
        .pop_i             (head1_pop),
        .alive_o           (port1_alive),
        .aligned_o         (port1_aligned),
        .drop_count_o      (drop1),
        .epoch_err_count_o (epoch_err1)
    );

    calibration u_cal1 (
        .clk_i        (clk_core),
        .rst_ni       (rst_core_n),
        .scan_en_i    (scan_en),
        .head_valid_i (head1_valid),
        .head_kind_i  (head1_kind),
        .head_pixel_i (head1_pixel),
        .head_stamp_i (head1_stamp),
        .pop_o        (head1_pop),
        .out_valid_o  (cal1_valid),
        .out_kind_o   (cal1_kind),
        .out_time_o   (cal1_time),
        .out_pop_i    (cal1_pop),
        .tbl_req_i    (tbl1_req),
        .tbl_write_i  (tbl_write),
        .tbl_addr_i   (tbl_addr),
        .tbl_wdata_i  (tbl_wdata),
        .tbl_ack_o    (tbl1_ack),
        .tbl_rdata_o  (tbl1_rdata),
        .bist_en_i    (bist_en),
        .bist_men_i   (cal_bist_men),
        .bist_wen_i   (cal_bist_wen),
        .bist_ren_i   (cal_bist_ren),
        .bist_addr_i  (cal_bist_addr),
        .bist_din_i   (cal_bist_din),
        .table_dout_o (cal1_dout)
    );

    // MERGE
    merge u_merge (
        .clk_i          (clk_core),
        .rst_ni         (rst_core_n),
        .scan_en_i      (scan_en),
        .port0_enable_i (port0_enable),
        .port1_enable_i (port1_enable),
        .port0_alive_i  (port0_alive),
        .port1_alive_i  (port1_alive),
        .in0_valid_i    (cal0_valid),
        .in0_kind_i     (cal0_kind),
        .in0_time_i     (cal0_time),
        .in0_pop_o      (cal0_pop),
        .in1_valid_i    (cal1_valid),
        .in1_kind_i     (cal1_kind),
        .in1_time_i     (cal1_time),
        .in1_pop_o      (cal1_pop),
        .out_valid_o    (merged_valid),
        .out_token_o    (merged_token),
        .out_time_o     (merged_time),
        .merged_count_o (merged_count)
    );

    // SLOT LOOP
    slot_loop u_slot_loop (
        .clk_i       (clk_core),
        .rst_ni      (rst_core_n),
        .restart_i   (loop_restart),
        .freq_init_i (freq_init),
        .kp_i        (kp),
        .ki_i        (ki),
        .in_valid_i  (merged_valid),
        .in_token_i  (merged_token),
        .in_time_i   (merged_time),
        .out_valid_o (loop_valid),
        .out_token_o (loop_token),
        .out_step_o  (loop_step),
        .out_slot_o  (loop_slot),
        .out_frac_o  (loop_frac),
        .out_error_o (loop_error),
        .freq_o      ()
    );

    // SYMBOL LOCK
    symbol_lock #(
        .HYPOTHESES (HYPOTHESES)
    ) u_symbol_lock (
        .clk_i             (clk_core),
        .rst_ni            (rst_core_n),
        .restart_i         (loop_restart),
        .scan_en_i         (scan_en),
        .lock_window_i     (lock_window),
        .lock_thresh_i     (lock_thresh),
        .slot_thresh_i     (slot_thresh),
        .in_valid_i        (loop_valid),
        .in_token_i        (loop_token),
        .in_step_i         (loop_step),
        .in_slot_i         (loop_slot),
        .in_frac_i         (loop_frac),
        .in_error_i        (loop_error),
        .out_valid_o       (lock_valid),
        .out_event_o       (lock_event),
        .out_step_o        (lock_step),
        .out_count_o       (lock_count),
        .out_symbol_o      (lock_symbol),
        .out_slot_o        (lock_data_slot),
        .out_bound_valid_o (lock_bound_valid),
        .out_bound_o       (lock_bound),
        .out_lock_start_o  (lock_start),
        .out_lock_end_o    (lock_end),
        .overrun_i         (lock_overrun),
        .lock_sym_o        (lock_sym),
        .lock_slot_o       (lock_slot),
        .hyp_o             (lock_hyp),
        .locked_o          (locked)
    );

    // RE-BINNER
    rebinner u_rebinner (
        .clk_i            (clk_core),
        .rst_ni           (rst_core_n),
        .restart_i        (loop_restart),
        .scan_en_i        (scan_en),
        .in_valid_i       (lock_valid),
        .in_event_i       (lock_event),
        .in_count_i       (lock_count),
        .in_step_i        (lock_step),
        .in_symbol_i      (lock_symbol),
        .in_slot_i        (lock_data_slot),
        .in_bound_valid_i (lock_bound_valid),
        .in_bound_i       (lock_bound),
        .in_lock_start_i  (lock_start),
        .in_lock_end_i    (lock_end),
        .overrun_o        (lock_overrun),
        .rec_valid_o      (rec_valid),
        .rec_data_o       (rec_data),
        .rec_ready_i      (rec_ready),
        .late_pulse_o     (late_pulse),
        .drop_pulse_o     (lock_drop_pulse),
        .bist_en_i        (bist_en),
        .a_bist_men_i     (bin_a_men),
        .a_bist_wen_i     (bin_a_wen),
        .a_bist_ren_i     (bin_a_ren),
        .a_bist_addr_i    (bin_a_addr),
        .a_bist_din_i     (bin_a_din),
        .b_bist_men_i     (bin_b_men),
        .b_bist_wen_i     (bin_b_wen),
        .b_bist_ren_i     (bin_b_ren),
        .b_bist_addr_i    (bin_b_addr),
        .b_bist_din_i     (bin_b_din),
        .a_dout_o         (bin_a_dout),
        .b_dout_o         (bin_b_dout)
    );

    // SLOT-METRIC PORT
    metric_fifo u_metric_fifo (
        .clk_i         (clk_core),
        .wr_rst_ni     (mfifo_wr_rst_n),
        .wr_valid_i    (rec_valid),
        .wr_data_i     (rec_data),
        .wr_ready_o    (rec_ready),
        .wr_drop_o     (fifo_drop_pulse),
        .sm_clk_i      (sm_clk_g),
        .rd_rst_ni     (mfifo_rd_rst_n),
        .rd_valid_o    (mfifo_rd_valid),
        .rd_data_o     (mfifo_rd_data),
        .rd_pop_i      (mfifo_rd_pop),
        .bist_en_i     (bist_en),
        .a_bist_men_i  (fifo_a_men),
        .a_bist_wen_i  (fifo_a_wen),
        .a_bist_ren_i  (fifo_a_ren),
        .a_bist_addr_i (fifo_a_addr),
        .a_bist_din_i  (fifo_a_din),
        .b_bist_men_i  (fifo_b_men),
        .b_bist_wen_i  (fifo_b_wen),
        .b_bist_ren_i  (fifo_b_ren),
        .b_bist_addr_i (fifo_b_addr),
        .b_bist_din_i  (fifo_b_din),
        .a_dout_o      (fifo_a_dout),
        .b_dout_o      (fifo_b_dout)
    );

    // The port is held low for the whole BIST mode.
    metric_tx u_metric_tx (
        .sm_clk_i    (sm_clk_g),
        .rst_ni      (rst_sm_n),
        .rd_valid_i  (mfifo_rd_valid),
        .rd_data_i   (mfifo_rd_data),
        .rd_pop_o    (mfifo_rd_pop),
        .enable_i    (~bist_sampled),
        .test_mode_i (test_mode),
        .scan_out_i  (scan_out),
        .sm_clk_o    (sm_clk),
        .sm_valid_o  (sm_valid),
        .sm_data_o   (sm_data)
    );

    // MEMORY BIST
    mbist u_mbist (
        .clk_i         (clk_core),
        .rst_ni        (rst_regs_n),
        .scan_en_i     (scan_en),
        .start_i       (bist_sampled),
        .bist_en_o     (bist_en),
        .cal_men_o     (cal_bist_men),
        .cal_wen_o     (cal_bist_wen),
        .cal_ren_o     (cal_bist_ren),
        .cal_addr_o    (cal_bist_addr),
        .cal_din_o     (cal_bist_din),
        .cal0_dout_i   (cal0_dout),
        .cal1_dout_i   (cal1_dout),
        .bin_a_men_o   (bin_a_men),
        .bin_a_wen_o   (bin_a_wen),
        .bin_a_ren_o   (bin_a_ren),
        .bin_a_addr_o  (bin_a_addr),
        .bin_a_din_o   (bin_a_din),
        .bin_b_men_o   (bin_b_men),
        .bin_b_wen_o   (bin_b_wen),
        .bin_b_ren_o   (bin_b_ren),
        .bin_b_addr_o  (bin_b_addr),
        .bin_b_din_o   (bin_b_din),
        .bin_a_dout_i  (bin_a_dout),
        .bin_b_dout_i  (bin_b_dout),
        .fifo_a_men_o  (fifo_a_men),
        .fifo_a_wen_o  (fifo_a_wen),
        .fifo_a_ren_o  (fifo_a_ren),
        .fifo_a_addr_o (fifo_a_addr),
        .fifo_a_din_o  (fifo_a_din),
        .fifo_b_men_o  (fifo_b_men),
        .fifo_b_wen_o  (fifo_b_wen),
        .fifo_b_ren_o  (fifo_b_ren),
        .fifo_b_addr_o (fifo_b_addr),
        .fifo_b_din_o  (fifo_b_din),
        .fifo_a_dout_i (fifo_a_dout),
        .fifo_b_dout_i (fifo_b_dout),
        .running_o     (bist_running),
        .done_o        (bist_done),
        .pass_o        (bist_pass),
        .fail_o        (bist_fail),
        .fail_map_o    (bist_fail_map),
        .cycles_o      (bist_cycles)
    );

endmodule
