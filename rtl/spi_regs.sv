// Register file on clk_core behind the SPI slave, with counters and calibration table access.
module spi_regs (
    input  logic        spi_clk_i,
    input  logic        spi_rst_ni,
    input  logic        spi_mosi_i,
    output logic        spi_miso_o,
    output logic        spi_miso_oe_o,
    input  logic        spi_cs_ni,
    input  logic        clk_i,
    input  logic        rst_ni,
    output logic [3:0]  soft_reset_o,
    output logic        port0_enable_o,
    output logic        port1_enable_o,
    output logic        loop_restart_o,
    output logic [26:0] freq_init_o,
    output logic [3:0]  kp_o,
    output logic [4:0]  ki_o,
    output logic [3:0]  lock_window_o,
    output logic [15:0] lock_thresh_o,
    output logic [15:0] slot_thresh_o,
    input  logic        lock_slot_i,
    input  logic        lock_sym_i,
    input  logic        port0_alive_i,
    input  logic        port1_alive_i,
    input  logic        port0_aligned_i,
    input  logic        port1_aligned_i,
    input  logic        bist_sampled_i,
    input  logic        bist_done_i,
    input  logic        bist_pass_i,
    input  logic        bist_fail_i,
    input  logic        bist_running_i,
    input  logic [7:0]  bist_fail_map_i,
    input  logic [15:0] bist_cycles_i,
    input  logic [6:0]  hyp_i,
    input  logic        locked_i,
    input  logic [31:0] merged_count_i,
    input  logic [15:0] drop0_i,
    input  logic [15:0] drop1_i,
    input  logic [15:0] epoch_err0_i,
    input  logic [15:0] epoch_err1_i,
    input  logic        late_pulse_i,
    input  logic        rec_drop_pulse_i,
    input  logic        record_pulse_i,
    output logic        tbl0_req_o,
    output logic        tbl1_req_o,
    output logic        tbl_write_o,
    output logic [9:0]  tbl_addr_o,
    output logic [15:0] tbl_wdata_o,
    input  logic        tbl0_ack_i,
    input  logic        tbl1_ack_i,
    input  logic [15:0] tbl0_rdata_i,
    input  logic [15:0] tbl1_rdata_i
);

    localparam logic [6:0] ADDR_ID          = 7'h00;
    localparam logic [6:0] ADDR_CONTROL     = 7'h01;
    localparam logic [6:0] ADDR_SOFT_RESET  = 7'h02;
    localparam logic [6:0] ADDR_STATUS      = 7'h03;
    localparam logic [6:0] ADDR_FREQ_LO     = 7'h04;
    localparam logic [6:0] ADDR_FREQ_HI     = 7'h05;
    localparam logic [6:0] ADDR_LOOP_GAIN   = 7'h06;
    localparam logic [6:0] ADDR_LOCK_WINDOW = 7'h07;
    localparam logic [6:0] ADDR_LOCK_THRESH = 7'h08;
    localparam logic [6:0] ADDR_SLOT_THRESH = 7'h09;
    localparam logic [6:0] ADDR_LOCK_HYP    = 7'h0A;
    localparam logic [6:0] ADDR_MERGED_LO   = 7'h10;
    localparam logic [6:0] ADDR_MERGED_HI   = 7'h11;
    localparam logic [6:0] ADDR_DROP0       = 7'h12;
    localparam logic [6:0] ADDR_DROP1       = 7'h13;
    localparam logic [6:0] ADDR_EPOCH_ERR0  = 7'h14;
    localparam logic [6:0] ADDR_EPOCH_ERR1  = 7'h15;
    localparam logic [6:0] ADDR_LATE        = 7'h16;
    localparam logic [6:0] ADDR_REC_DROP    = 7'h17;
    localparam logic [6:0] ADDR_RECORDS_LO  = 7'h18;
    localparam logic [6:0] ADDR_RECORDS_HI  = 7'h19;
    localparam logic [6:0] ADDR_TABLE_ADDR  = 7'h20;
    localparam logic [6:0] ADDR_TABLE_DATA  = 7'h21;
    localparam logic [6:0] ADDR_BIST_STATUS = 7'h28;
    localparam logic [6:0] ADDR_BIST_CYCLES = 7'h29;

    localparam logic [15:0] DESIGN_ID = 16'h5043;

    logic [7:0]  command;
    logic [15:0] write_data;
    logic        read_toggle;
    logic        frame_toggle;
    logic        read_toggle_sync;
    logic        frame_toggle_sync;
    logic        read_seen_q;
    logic        frame_seen_q;
    logic        read_start;
    logic        frame_end;
    logic        commit_write;
    logic        commit_read;
    logic [6:0]  commit_addr;

    logic        read_pending_q;
    logic [6:0]  read_addr_q;
    logic [15:0] read_data_q;
    logic        read_ack_toggle_q;
    logic [15:0] read_value;
    logic        read_from_table;

    logic [1:0]  port_enable_q;
    logic        loop_restart_q;
    logic [3:0]  soft_reset_q;
    logic [15:0] freq_lo_q;
    logic [10:0] freq_hi_q;
    logic [3:0]  kp_q;
    logic [4:0]  ki_q;
    logic [3:0]  lock_window_q;
    logic [15:0] lock_thresh_q;
    logic [15:0] slot_thresh_q;
    logic [10:0] table_addr_q;

    logic [31:0] merged_base_q;
    logic [31:0] merged_value;
    logic [15:0] merged_high_next_q;
    logic [15:0] merged_high_q;
    logic [15:0] drop0_base_q;
    logic [15:0] drop1_base_q;
    logic [15:0] epoch_err0_base_q;
    logic [15:0] epoch_err1_base_q;
    logic [15:0] drop0_value;
    logic [15:0] drop1_value;
    logic [15:0] epoch_err0_value;
    logic [15:0] epoch_err1_value;
    logic [15:0] late_q;
    logic [15:0] rec_drop_q;
    logic [31:0] records_q;
    logic [15:0] records_high_next_q;
    logic [15:0] records_high_q;

    logic        table_busy_q;
    logic        table_port_q;
    logic        table_for_read_q;
    logic        table_write_q;
    logic [9:0]  table_op_addr_q;
    logic [15:0] table_wdata_q;
    logic        table_ack;
    logic [15:0] table_rdata;

    // SPI SHIFT LOGIC
    spi_slave u_slave (
        .spi_clk_i         (spi_clk_i),
        .spi_rst_ni        (spi_rst_ni),
        .rst_ni            (rst_ni),
        .spi_mosi_i        (spi_mosi_i),
        .spi_miso_o        (spi_miso_o),
        .command_o         (command),
        .write_data_o      (write_data),
        .read_toggle_o     (read_toggle),
        .frame_toggle_o    (frame_toggle),
        .read_ack_toggle_i (read_ack_toggle_q),
        .read_data_i       (read_data_q)
    );

    assign spi_miso_oe_o = ~spi_cs_ni;

    // REQUEST SYNCHRONIZERS
    sync_2ff u_read_sync (
        .clk_i  (clk_i),
        .rst_ni (rst_ni),
        .data_i (read_toggle),
        .data_o (read_toggle_sync)
    );

    sync_2ff u_frame_sync (
        .clk_i  (clk_i),
        .rst_ni (rst_ni),
        .data_i (frame_toggle),
        .data_o (frame_toggle_sync)
    );

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            read_seen_q  <= 1'b0;
            frame_seen_q <= 1'b0;
        end else begin
            read_seen_q  <= read_toggle_sync;
            frame_seen_q <= frame_toggle_sync;
        end
    end

    assign read_start = read_toggle_sync ^ read_seen_q;
    assign frame_end  = frame_toggle_sync ^ frame_seen_q;

    // The command and write data changed with the toggle, at least two core cycles earlier.
    assign commit_addr  = command[6:0];
    assign commit_write = frame_end & ~command[7];
    assign commit_read  = frame_end & command[7];

    // CONFIGURATION REGISTERS
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            port_enable_q <= 2'b11;
            soft_reset_q  <= '0;
            freq_lo_q     <= 16'h0000;
            freq_hi_q     <= 11'h400;
            kp_q          <= 4'd3;
            ki_q          <= 5'd16;
            lock_window_q <= 4'd10;
            lock_thresh_q <= 16'h0040;
            slot_thresh_q <= 16'h0200;
        end else if (commit_write) begin
            case (commit_addr)
                ADDR_CONTROL:     port_enable_q <= write_data[1:0];
                ADDR_SOFT_RESET:  soft_reset_q <= write_data[3:0];
                ADDR_FREQ_LO:     freq_lo_q <= write_data;
                ADDR_FREQ_HI:     freq_hi_q <= write_data[10:0];
                ADDR_LOOP_GAIN: begin
                    kp_q <= write_data[3:0];
                    ki_q <= write_data[8:4];
                end
                ADDR_LOCK_WINDOW: lock_window_q <= write_data[3:0];
                ADDR_LOCK_THRESH: lock_thresh_q <= write_data;
                ADDR_SLOT_THRESH: slot_thresh_q <= write_data;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            loop_restart_q <= 1'b0;
        end else begin
            loop_restart_q <= commit_write && commit_addr == ADDR_CONTROL && write_data[2];
        end
    end

    assign port0_enable_o = port_enable_q[0];
    assign port1_enable_o = port_enable_q[1];
    assign loop_restart_o = loop_restart_q;
    assign soft_reset_o   = soft_reset_q;
    assign freq_init_o    = {freq_hi_q, freq_lo_q};
    assign kp_o           = kp_q;
    assign ki_o           = ki_q;
    assign lock_window_o  = lock_window_q;
    assign lock_thresh_o  = lock_thresh_q;
    assign slot_thresh_o  = slot_thresh_q;

    // FREE-RUNNING COUNTERS
    // The units count on; a clear stores the current count as the new zero. A unit's counter
    // is zero while its domain's soft reset is held, so the base is zeroed alongside it.
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            merged_base_q <= '0;
        end else if (soft_reset_q[2]) begin
            merged_base_q <= '0;
        end else if (commit_write && commit_addr == ADDR_MERGED_LO) begin
            merged_base_q <= merged_count_i;
        end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            drop0_base_q      <= '0;
            epoch_err0_base_q <= '0;
        end else if (soft_reset_q[0]) begin
            drop0_base_q      <= '0;
            epoch_err0_base_q <= '0;
        end else begin
            if (commit_write && commit_addr == ADDR_DROP0) begin
                drop0_base_q <= drop0_i;
            end
            if (commit_write && commit_addr == ADDR_EPOCH_ERR0) begin
                epoch_err0_base_q <= epoch_err0_i;
            end
        end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            drop1_base_q      <= '0;
            epoch_err1_base_q <= '0;
        end else if (soft_reset_q[1]) begin
            drop1_base_q      <= '0;
            epoch_err1_base_q <= '0;
        end else begin
            if (commit_write && commit_addr == ADDR_DROP1) begin
                drop1_base_q <= drop1_i;
            end
            if (commit_write && commit_addr == ADDR_EPOCH_ERR1) begin
                epoch_err1_base_q <= epoch_err1_i;
            end
        end
    end

    assign merged_value     = merged_count_i - merged_base_q;
    assign drop0_value      = drop0_i - drop0_base_q;
    assign drop1_value      = drop1_i - drop1_base_q;
    assign epoch_err0_value = epoch_err0_i - epoch_err0_base_q;
    assign epoch_err1_value = epoch_err1_i - epoch_err1_base_q;

    // LOCAL COUNTERS
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            late_q <= '0;
        end else if (soft_reset_q[2] || (commit_write && commit_addr == ADDR_LATE)) begin
            late_q <= '0;
        end else if (late_pulse_i) begin
            late_q <= late_q + 16'd1;
        end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            rec_drop_q <= '0;
        end else if (soft_reset_q[2] || (commit_write && commit_addr == ADDR_REC_DROP)) begin
            rec_drop_q <= '0;
        end else if (rec_drop_pulse_i) begin
            rec_drop_q <= rec_drop_q + 16'd1;
        end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            records_q <= '0;
        end else if (soft_reset_q[2] || (commit_write && commit_addr == ADDR_RECORDS_LO)) begin
            records_q <= '0;
        end else if (record_pulse_i) begin
            records_q <= records_q + 32'd1;
        end
    end

    // HIGH HALVES
    // A read of the low half takes the high half in the same cycle, and hands it to the HI
    // register only when the frame completes, since a short frame must change nothing.
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            merged_high_next_q  <= '0;
            records_high_next_q <= '0;
        end else if (read_pending_q) begin
            merged_high_next_q  <= merged_value[31:16];
            records_high_next_q <= records_q[31:16];
        end
    end

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            merged_high_q  <= '0;
            records_high_q <= '0;
        end else begin
            if ((commit_read && commit_addr == ADDR_MERGED_LO) || (commit_write && commit_addr == ADDR_MERGED_LO)) begin
                merged_high_q <= commit_write ? 16'h0000 : merged_high_next_q;
            end
            if ((commit_read && commit_addr == ADDR_RECORDS_LO) || (commit_write && commit_addr == ADDR_RECORDS_LO)) begin
                records_high_q <= commit_write ? 16'h0000 : records_high_next_q;
            end
        end
    end

    // TABLE ADDRESS
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            table_addr_q <= '0;
        end else if (commit_write && commit_addr == ADDR_TABLE_ADDR) begin
            table_addr_q <= write_data[10:0];
        end else if (frame_end && commit_addr == ADDR_TABLE_DATA) begin
            table_addr_q[9:0] <= table_addr_q[9:0] + 10'd1;
        end
    end

    // TABLE ACCESS
    // A request stays up until its acknowledge. A table held in reset never answers, so the
    // next SPI request abandons the access and a pending read then returns 0.
    assign table_ack   = table_port_q ? tbl1_ack_i : tbl0_ack_i;
    assign table_rdata = table_port_q ? tbl1_rdata_i : tbl0_rdata_i;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            table_busy_q     <= 1'b0;
            table_for_read_q <= 1'b0;
        end else if (read_pending_q && read_from_table) begin
            table_busy_q     <= 1'b1;
            table_for_read_q <= 1'b1;
        end else if (commit_write && commit_addr == ADDR_TABLE_DATA) begin
            table_busy_q     <= 1'b1;
            table_for_read_q <= 1'b0;
        end else if (table_ack || read_start || frame_end) begin
            table_busy_q     <= 1'b0;
            table_for_read_q <= 1'b0;
        end
    end

    // These registers reach the macro pins through the calibration units, so their reset is
    // synchronous.
    always_ff @(posedge clk_i) begin
        if (!rst_ni) begin
            table_port_q    <= 1'b0;
            table_write_q   <= 1'b0;
            table_op_addr_q <= '0;
            table_wdata_q   <= '0;
        end else if ((read_pending_q && read_from_table) || (commit_write && commit_addr == ADDR_TABLE_DATA)) begin
            table_port_q    <= table_addr_q[10];
            table_write_q   <= ~read_pending_q;
            table_op_addr_q <= table_addr_q[9:0];
            table_wdata_q   <= write_data;
        end
    end

    assign tbl0_req_o  = table_busy_q & ~table_port_q;
    assign tbl1_req_o  = table_busy_q & table_port_q;
    assign tbl_write_o = table_write_q;
    assign tbl_addr_o  = table_op_addr_q;
    assign tbl_wdata_o = table_wdata_q;

    // READ PATH
    assign read_from_table = read_addr_q == ADDR_TABLE_DATA;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            read_pending_q <= 1'b0;
            read_addr_q    <= '0;
        end else begin
            read_pending_q <= read_start;
            if (read_start) begin
                read_addr_q <= command[6:0];
            end
        end
    end

    always_comb begin
        read_value = 16'h0000;
        case (read_addr_q)
            ADDR_ID:          read_value = DESIGN_ID;
            ADDR_CONTROL:     read_value = {14'd0, port_enable_q};
            ADDR_SOFT_RESET:  read_value = {12'd0, soft_reset_q};
            ADDR_STATUS:      read_value = {6'd0, bist_fail_i, bist_pass_i, bist_done_i, bist_sampled_i,
                                            port1_aligned_i, port0_aligned_i, port1_alive_i, port0_alive_i,
                                            lock_sym_i, lock_slot_i};
            ADDR_FREQ_LO:     read_value = freq_lo_q;
            ADDR_FREQ_HI:     read_value = {5'd0, freq_hi_q};
            ADDR_LOOP_GAIN:   read_value = {7'd0, ki_q, kp_q};
            ADDR_LOCK_WINDOW: read_value = {12'd0, lock_window_q};
            ADDR_LOCK_THRESH: read_value = lock_thresh_q;
            ADDR_SLOT_THRESH: read_value = slot_thresh_q;
            ADDR_LOCK_HYP:    read_value = {locked_i, 8'd0, hyp_i};
            ADDR_MERGED_LO:   read_value = merged_value[15:0];
            ADDR_MERGED_HI:   read_value = merged_high_q;
            ADDR_DROP0:       read_value = drop0_value;
            ADDR_DROP1:       read_value = drop1_value;
            ADDR_EPOCH_ERR0:  read_value = epoch_err0_value;
            ADDR_EPOCH_ERR1:  read_value = epoch_err1_value;
            ADDR_LATE:        read_value = late_q;
            ADDR_REC_DROP:    read_value = rec_drop_q;
            ADDR_RECORDS_LO:  read_value = records_q[15:0];
            ADDR_RECORDS_HI:  read_value = records_high_q;
            ADDR_TABLE_ADDR:  read_value = {5'd0, table_addr_q};
            ADDR_BIST_STATUS: read_value = {6'd0, bist_running_i, bist_done_i, bist_fail_map_i};
            ADDR_BIST_CYCLES: read_value = bist_cycles_i;
            default:          read_value = 16'h0000;
        endcase
    end

    // The answer register is reset by rst_n only and changes with its acknowledge. The
    // acknowledge copies the request level rather than toggling, so an abandoned table read
    // cannot leave the two sides out of step.
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            read_data_q       <= '0;
            read_ack_toggle_q <= 1'b0;
        end else if (read_pending_q && !read_from_table) begin
            read_data_q       <= read_value;
            read_ack_toggle_q <= read_seen_q;
        end else if (table_busy_q && table_for_read_q && table_ack) begin
            read_data_q       <= table_rdata;
            read_ack_toggle_q <= read_seen_q;
        end
    end

endmodule
