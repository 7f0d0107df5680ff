// Event port: DDR capture, time stamps and watermarks, and the FIFO into the core clock.
module event_port (
    input  logic        ev_clk_i,
    input  logic        ev_rst_ni,
    input  logic        ev_time_rst_ni,
    input  logic        wr_rst_ni,
    input  logic        ev_valid_i,
    input  logic [7:0]  ev_data_i,
    input  logic        clk_i,
    input  logic        rst_ni,
    input  logic        rd_rst_ni,
    input  logic        scan_en_i,
    output logic        head_valid_o,
    output logic        head_kind_o,
    output logic [3:0]  head_pixel_o,
    output logic [31:0] head_stamp_o,
    input  logic        pop_i,
    output logic        alive_o,
    output logic        aligned_o,
    output logic [15:0] drop_count_o,
    output logic [15:0] epoch_err_count_o
);

    localparam int ALIVE_CYCLES = 16;

    logic        word_valid;
    logic [15:0] word;
    logic        entry_valid;
    logic        entry_kind;
    logic [3:0]  entry_pixel;
    logic [31:0] entry_stamp;
    logic        epoch_error;
    logic        aligned;
    logic        entry_accept;

    logic        drop_q;
    logic        drop_clk;
    logic        epoch_error_clk;
    logic [15:0] drop_gray;
    logic [15:0] epoch_error_gray;

    logic        arrival;
    logic [4:0]  alive_timer_q;
    logic [4:0]  alive_timer_next;
    logic        alive_q;
    logic [15:0] drop_gray_synced;
    logic [15:0] epoch_error_gray_synced;
    logic [15:0] drop_count_q;
    logic [15:0] epoch_error_count_q;

    // CAPTURE
    event_capture u_capture (
        .clk_i        (ev_clk_i),
        .rst_ni       (ev_rst_ni),
        .valid_i      (ev_valid_i),
        .data_i       (ev_data_i),
        .word_valid_o (word_valid),
        .word_o       (word)
    );

    // STAMP
    event_stamp u_stamp (
        .clk_i         (ev_clk_i),
        .rst_ni        (ev_rst_ni),
        .time_rst_ni   (ev_time_rst_ni),
        .word_valid_i  (word_valid),
        .word_i        (word),
        .entry_valid_o (entry_valid),
        .entry_kind_o  (entry_kind),
        .entry_pixel_o (entry_pixel),
        .entry_stamp_o (entry_stamp),
        .epoch_error_o (epoch_error),
        .aligned_o     (aligned)
    );

    // FIFO
    event_fifo #(
        .WIDTH      (37),
        .ADDR_WIDTH (5)
    ) u_fifo (
        .wr_clk_i      (ev_clk_i),
        .wr_rst_ni     (wr_rst_ni),
        .wr_valid_i    (entry_valid),
        .wr_data_i     ({entry_kind, entry_pixel, entry_stamp}),
        .wr_accept_o   (entry_accept),
        .test_enable_i (scan_en_i),
        .rd_clk_i      (clk_i),
        .rd_rst_ni     (rd_rst_ni),
        .rd_valid_o    (head_valid_o),
        .rd_data_o     ({head_kind_o, head_pixel_o, head_stamp_o}),
        .rd_pop_i      (pop_i),
        .rd_arrival_o  (arrival)
    );

    // DROP AND EPOCH-ERROR COUNTERS
    // The drop decision is registered before it reaches the counter, because a FIFO reset from the
    // core side arrives at any time and must upset one flop at most.
    always_ff @(posedge ev_clk_i or negedge ev_rst_ni) begin
        if (!ev_rst_ni) begin
            drop_q <= 1'b0;
        end else begin
            drop_q <= entry_valid && !entry_kind && !entry_accept;
        end
    end

    clock_gate u_drop_gate (
        .clk_i         (ev_clk_i),
        .rst_ni        (ev_rst_ni),
        .enable_i      (drop_q),
        .test_enable_i (scan_en_i),
        .clk_o         (drop_clk)
    );

    gray_counter #(
        .WIDTH (16)
    ) u_drop_counter (
        .clk_i       (drop_clk),
        .rst_ni      (ev_rst_ni),
        .increment_i (1'b1),
        .binary_o    (),
        .gray_o      (drop_gray)
    );

    clock_gate u_epoch_error_gate (
        .clk_i         (ev_clk_i),
        .rst_ni        (ev_rst_ni),
        .enable_i      (epoch_error),
        .test_enable_i (scan_en_i),
        .clk_o         (epoch_error_clk)
    );

    gray_counter #(
        .WIDTH (16)
    ) u_epoch_error_counter (
        .clk_i       (epoch_error_clk),
        .rst_ni      (ev_rst_ni),
        .increment_i (1'b1),
        .binary_o    (),
        .gray_o      (epoch_error_gray)
    );

    // CORE-SIDE STATUS
    sync_2ff #(
        .WIDTH (16)
    ) u_drop_sync (
        .clk_i  (clk_i),
        .rst_ni (rst_ni),
        .data_i (drop_gray),
        .data_o (drop_gray_synced)
    );

    sync_2ff #(
        .WIDTH (16)
    ) u_epoch_error_sync (
        .clk_i  (clk_i),
        .rst_ni (rst_ni),
        .data_i (epoch_error_gray),
        .data_o (epoch_error_gray_synced)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_aligned_sync (
        .clk_i  (clk_i),
        .rst_ni (rst_ni),
        .data_i (aligned),
        .data_o (aligned_o)
    );

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            drop_count_q        <= '0;
            epoch_error_count_q <= '0;
        end else begin
            for (int i = 0; i < 16; i++) begin
                drop_count_q[i]        <= ^(drop_gray_synced >> i);
                epoch_error_count_q[i] <= ^(epoch_error_gray_synced >> i);
            end
        end
    end

    assign drop_count_o      = drop_count_q;
    assign epoch_err_count_o = epoch_error_count_q;

    // ALIVE
    // The timer starts full at reset, so the merge waits for a port that has not yet delivered
    // instead of passing the other port's events ahead of its first entries.
    assign alive_timer_next = arrival ? 5'(ALIVE_CYCLES) : alive_timer_q - 5'(alive_timer_q != '0);

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            alive_timer_q <= 5'(ALIVE_CYCLES);
            alive_q       <= 1'b1;
        end else begin
            alive_timer_q <= alive_timer_next;
            alive_q       <= alive_timer_next != '0;
        end
    end

    assign alive_o = alive_q;

endmodule
