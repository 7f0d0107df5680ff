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
    input  logic        core_held_i,        // calibration units held in reset, tables refused
    input  logic        scan_en_i,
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

    localparam logic [1:0]  PORT_ENABLE_RESET = 2'b11;
    localparam logic [10:0] FREQ_HI_RESET     = 11'h400;
    localparam logic [3:0]  KP_RESET          = 4'd3;
    localparam logic [4:0]  KI_RESET          = 5'd16;
    localparam logic [3:0]  LOCK_WINDOW_RESET = 4'd10;
    localparam logic [15:0] LOCK_THRESH_RESET = 16'h0040;
    localparam logic [15:0] SLOT_THRESH_RESET = 16'h0200;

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
    logic        commit_q;
    logic [7:0]  commit_command_q;
    logic        commit_write;
    logic [6:0]  commit_addr;

    logic        read_pending_q;
    logic [6:0]  read_addr_q;
    logic [15:0] read_data_q;
    logic        read_ack_toggle_q;
    logic [15:0] read_value;
    logic        read_from_table;

    logic [1:0]  port_enable_xor_q;
    logic        loop_restart_q;
    logic [3:0]  soft_reset_q;
    logic [15:0] freq_lo_q;
    logic [10:0] freq_hi_xor_q;
    logic [3:0]  kp_xor_q;
    logic [4:0]  ki_xor_q;
    logic [3:0]  lock_window_xor_q;
    logic [15:0] lock_thresh_xor_q;
    logic [15:0] slot_thresh_xor_q;
    logic [1:0]  port_enable;
    logic [10:0] freq_hi;
    logic [3:0]  kp;
    logic [4:0]  ki;
    logic [3:0]  lock_window;
    logic [15:0] lock_thresh;
    logic [15:0] slot_thresh;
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
        .scan_en_i         (scan_en_i),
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

    // COMMIT
    // The command is taken into clk_core a cycle after the frame ends, so that every clock-gate
    // enable below comes from core flops. The write data holds until the next frame's last bit.
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            commit_q         <= 1'b0;
            commit_command_q <= '0;
        end else begin
            commit_q <= frame_end;
            if (frame_end) begin
                commit_command_q <= command;
            end
        end
    end

    assign commit_addr  = commit_command_q[6:0];
    assign commit_write = commit_q & ~commit_command_q[7];

    logic write_control;
    logic write_soft_reset;
    logic write_freq_lo;
    logic write_freq_hi;
    logic write_loop_gain;
    logic write_lock_window;
    logic write_lock_thresh;
    logic write_slot_thresh;
    logic write_table_addr;
    logic write_table_data;
    logic clear_merged;
    logic clear_drop0;
    logic clear_drop1;
    logic clear_epoch_err0;
    logic clear_epoch_err1;
    logic clear_late;
    logic clear_rec_drop;
    logic clear_records;

    assign write_control     = commit_write & (commit_addr == ADDR_CONTROL);
    assign write_soft_reset  = commit_write & (commit_addr == ADDR_SOFT_RESET);
    assign write_freq_lo     = commit_write & (commit_addr == ADDR_FREQ_LO);
    assign write_freq_hi     = commit_write & (commit_addr == ADDR_FREQ_HI);
    assign write_loop_gain   = commit_write & (commit_addr == ADDR_LOOP_GAIN);
    assign write_lock_window = commit_write & (commit_addr == ADDR_LOCK_WINDOW);
    assign write_lock_thresh = commit_write & (commit_addr == ADDR_LOCK_THRESH);
    assign write_slot_thresh = commit_write & (commit_addr == ADDR_SLOT_THRESH);
    assign write_table_addr  = commit_write & (commit_addr == ADDR_TABLE_ADDR);
    assign write_table_data  = commit_write & (commit_addr == ADDR_TABLE_DATA);
    assign clear_merged      = commit_write & (commit_addr == ADDR_MERGED_LO);
    assign clear_drop0       = commit_write & (commit_addr == ADDR_DROP0);
    assign clear_drop1       = commit_write & (commit_addr == ADDR_DROP1);
    assign clear_epoch_err0  = commit_write & (commit_addr == ADDR_EPOCH_ERR0);
    assign clear_epoch_err1  = commit_write & (commit_addr == ADDR_EPOCH_ERR1);
    assign clear_late        = commit_write & (commit_addr == ADDR_LATE);
    assign clear_rec_drop    = commit_write & (commit_addr == ADDR_REC_DROP);
    assign clear_records     = commit_write & (commit_addr == ADDR_RECORDS_LO);

    // CONFIGURATION REGISTERS
    // Flops behind a gate reset to 0 and hold the register XOR its reset value. A simulation
    // that starts with rst_n already low gives the reset no edge and a gated flop no clock,
    // so only a zero state is certain there.
    logic narrow_enable;
    logic narrow_clk;
    logic freq_lo_clk;
    logic lock_thresh_clk;
    logic slot_thresh_clk;

    assign narrow_enable = write_control | write_soft_reset | write_freq_hi | write_loop_gain | write_lock_window;

    clock_gate u_narrow_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (narrow_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (narrow_clk)
    );

    always_ff @(posedge narrow_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            port_enable_xor_q <= '0;
            soft_reset_q      <= '0;
            freq_hi_xor_q     <= '0;
            kp_xor_q          <= '0;
            ki_xor_q          <= '0;
            lock_window_xor_q <= '0;
        end else begin
            if (write_control) begin
                port_enable_xor_q <= write_data[1:0] ^ PORT_ENABLE_RESET;
            end
            if (write_soft_reset) begin
                soft_reset_q <= write_data[3:0];
            end
            if (write_freq_hi) begin
                freq_hi_xor_q <= write_data[10:0] ^ FREQ_HI_RESET;
            end
            if (write_loop_gain) begin
                kp_xor_q <= write_data[3:0] ^ KP_RESET;
                ki_xor_q <= write_data[8:4] ^ KI_RESET;
            end
            if (write_lock_window) begin
                lock_window_xor_q <= write_data[3:0] ^ LOCK_WINDOW_RESET;
            end
        end
    end

    clock_gate u_freq_lo_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (write_freq_lo),
        .test_enable_i (scan_en_i),
        .clk_o         (freq_lo_clk)
    );

    always_ff @(posedge freq_lo_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            freq_lo_q <= '0;
        end else begin
            freq_lo_q <= write_data;
        end
    end

    clock_gate u_lock_thresh_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (write_lock_thresh),
        .test_enable_i (scan_en_i),
        .clk_o         (lock_thresh_clk)
    );

    always_ff @(posedge lock_thresh_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            lock_thresh_xor_q <= '0;
        end else begin
            lock_thresh_xor_q <= write_data ^ LOCK_THRESH_RESET;
        end
    end

    clock_gate u_slot_thresh_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (write_slot_thresh),
        .test_enable_i (scan_en_i),
        .clk_o         (slot_thresh_clk)
    );

    always_ff @(posedge slot_thresh_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            slot_thresh_xor_q <= '0;
        end else begin
            slot_thresh_xor_q <= write_data ^ SLOT_THRESH_RESET;
        end
    end

    assign port_enable = port_enable_xor_q ^ PORT_ENABLE_RESET;
    assign freq_hi     = freq_hi_xor_q ^ FREQ_HI_RESET;
    assign kp          = kp_xor_q ^ KP_RESET;
    assign ki          = ki_xor_q ^ KI_RESET;
    assign lock_window = lock_window_xor_q ^ LOCK_WINDOW_RESET;
    assign lock_thresh = lock_thresh_xor_q ^ LOCK_THRESH_RESET;
    assign slot_thresh = slot_thresh_xor_q ^ SLOT_THRESH_RESET;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            loop_restart_q <= 1'b0;
        end else begin
            loop_restart_q <= write_control & write_data[2];
        end
    end

    // LOCK LOSS
    // A fall of lock_sym sets the sticky bit; any write to STATUS clears it, unless a fall meets it.
    logic write_status;
    logic lock_sym_q;
    logic lock_lost_q;

    assign write_status = commit_write & (commit_addr == ADDR_STATUS);

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            lock_sym_q  <= 1'b0;
            lock_lost_q <= 1'b0;
        end else begin
            lock_sym_q <= lock_sym_i;
            if (lock_sym_q & ~lock_sym_i) begin
                lock_lost_q <= 1'b1;
            end else if (write_status) begin
                lock_lost_q <= 1'b0;
            end
        end
    end

    assign port0_enable_o = port_enable[0];
    assign port1_enable_o = port_enable[1];
    assign loop_restart_o = loop_restart_q;
    assign soft_reset_o   = soft_reset_q;
    assign freq_init_o    = {freq_hi, freq_lo_q};
    assign kp_o           = kp;
    assign ki_o           = ki;
    assign lock_window_o  = lock_window;
    assign lock_thresh_o  = lock_thresh;
    assign slot_thresh_o  = slot_thresh;

    // FREE-RUNNING COUNTERS
    // The units count on; a clear stores the current count as the new zero. A unit's counter
    // is zero while its domain's soft reset is held, so the base is zeroed alongside it.
    logic merged_base_enable;
    logic drop0_base_enable;
    logic drop1_base_enable;
    logic epoch_err0_base_enable;
    logic epoch_err1_base_enable;
    logic merged_base_clk;
    logic drop0_base_clk;
    logic drop1_base_clk;
    logic epoch_err0_base_clk;
    logic epoch_err1_base_clk;

    assign merged_base_enable     = soft_reset_q[2] | clear_merged;
    assign drop0_base_enable      = soft_reset_q[0] | clear_drop0;
    assign drop1_base_enable      = soft_reset_q[1] | clear_drop1;
    assign epoch_err0_base_enable = soft_reset_q[0] | clear_epoch_err0;
    assign epoch_err1_base_enable = soft_reset_q[1] | clear_epoch_err1;

    clock_gate u_merged_base_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (merged_base_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (merged_base_clk)
    );

    always_ff @(posedge merged_base_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            merged_base_q <= '0;
        end else begin
            merged_base_q <= soft_reset_q[2] ? 32'd0 : merged_count_i;
        end
    end

    clock_gate u_drop0_base_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (drop0_base_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (drop0_base_clk)
    );

    always_ff @(posedge drop0_base_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            drop0_base_q <= '0;
        end else begin
            drop0_base_q <= soft_reset_q[0] ? 16'd0 : drop0_i;
        end
    end

    clock_gate u_epoch_err0_base_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (epoch_err0_base_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (epoch_err0_base_clk)
    );

    always_ff @(posedge epoch_err0_base_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            epoch_err0_base_q <= '0;
        end else begin
            epoch_err0_base_q <= soft_reset_q[0] ? 16'd0 : epoch_err0_i;
        end
    end

    clock_gate u_drop1_base_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (drop1_base_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (drop1_base_clk)
    );

    always_ff @(posedge drop1_base_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            drop1_base_q <= '0;
        end else begin
            drop1_base_q <= soft_reset_q[1] ? 16'd0 : drop1_i;
        end
    end

    clock_gate u_epoch_err1_base_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (epoch_err1_base_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (epoch_err1_base_clk)
    );

    always_ff @(posedge epoch_err1_base_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            epoch_err1_base_q <= '0;
        end else begin
            epoch_err1_base_q <= soft_reset_q[1] ? 16'd0 : epoch_err1_i;
        end
    end

    assign merged_value     = merged_count_i - merged_base_q;
    assign drop0_value      = drop0_i - drop0_base_q;
    assign drop1_value      = drop1_i - drop1_base_q;
    assign epoch_err0_value = epoch_err0_i - epoch_err0_base_q;
    assign epoch_err1_value = epoch_err1_i - epoch_err1_base_q;

    // LOCAL COUNTERS
    // The pulses are registered first: the metric FIFO's drop pulse is gated by its reset, and
    // a counter's gate enable should see only flops of this clock.
    logic late_pulse_q;
    logic rec_drop_pulse_q;
    logic record_pulse_q;
    logic late_enable;
    logic rec_drop_enable;
    logic records_enable;
    logic late_clk;
    logic rec_drop_clk;
    logic records_clk;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            late_pulse_q     <= 1'b0;
            rec_drop_pulse_q <= 1'b0;
            record_pulse_q   <= 1'b0;
        end else begin
            late_pulse_q     <= late_pulse_i;
            rec_drop_pulse_q <= rec_drop_pulse_i;
            record_pulse_q   <= record_pulse_i;
        end
    end

    assign late_enable     = soft_reset_q[2] | clear_late | late_pulse_q;
    assign rec_drop_enable = soft_reset_q[2] | clear_rec_drop | rec_drop_pulse_q;
    assign records_enable  = soft_reset_q[2] | clear_records | record_pulse_q;

    clock_gate u_late_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (late_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (late_clk)
    );

    always_ff @(posedge late_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            late_q <= '0;
        end else if (soft_reset_q[2] || clear_late) begin
            late_q <= '0;
        end else begin
            late_q <= late_q + 16'd1;
        end
    end

    clock_gate u_rec_drop_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (rec_drop_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (rec_drop_clk)
    );

    always_ff @(posedge rec_drop_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            rec_drop_q <= '0;
        end else if (soft_reset_q[2] || clear_rec_drop) begin
            rec_drop_q <= '0;
        end else begin
            rec_drop_q <= rec_drop_q + 16'd1;
        end
    end

    clock_gate u_records_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (records_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (records_clk)
    );

    always_ff @(posedge records_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            records_q <= '0;
        end else if (soft_reset_q[2] || clear_records) begin
            records_q <= '0;
        end else begin
            records_q <= records_q + 32'd1;
        end
    end

    // HIGH HALVES
    // A read of the low half takes the high half in the same cycle, and hands it to the HI
    // register only when the frame completes, since a short frame must change nothing.
    logic merged_high_enable;
    logic records_high_enable;
    logic high_next_clk;
    logic merged_high_clk;
    logic records_high_clk;

    assign merged_high_enable  = commit_q & (commit_addr == ADDR_MERGED_LO);
    assign records_high_enable = commit_q & (commit_addr == ADDR_RECORDS_LO);

    clock_gate u_high_next_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (read_pending_q),
        .test_enable_i (scan_en_i),
        .clk_o         (high_next_clk)
    );

    always_ff @(posedge high_next_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            merged_high_next_q  <= '0;
            records_high_next_q <= '0;
        end else begin
            merged_high_next_q  <= merged_value[31:16];
            records_high_next_q <= records_q[31:16];
        end
    end

    clock_gate u_merged_high_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (merged_high_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (merged_high_clk)
    );

    always_ff @(posedge merged_high_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            merged_high_q <= '0;
        end else begin
            merged_high_q <= commit_write ? 16'h0000 : merged_high_next_q;
        end
    end

    clock_gate u_records_high_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (records_high_enable),
        .test_enable_i (scan_en_i),
        .clk_o         (records_high_clk)
    );

    always_ff @(posedge records_high_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            records_high_q <= '0;
        end else begin
            records_high_q <= commit_write ? 16'h0000 : records_high_next_q;
        end
    end

    // TABLE ADDRESS
    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            table_addr_q <= '0;
        end else if (write_table_addr) begin
            table_addr_q <= write_data[10:0];
        end else if (commit_q && commit_addr == ADDR_TABLE_DATA && !core_held_i) begin
            table_addr_q[9:0] <= table_addr_q[9:0] + 10'd1;
        end
    end

    // TABLE ACCESS
    // A request stays up until its acknowledge. While the core is held in reset the calibration
    // units cannot answer, so a table access is refused whole: no request, no address step, and
    // a read answers 0 at once.
    logic table_read;
    logic table_write;
    logic table_start;
    logic table_clk;

    assign table_ack   = table_port_q ? tbl1_ack_i : tbl0_ack_i;
    assign table_rdata = table_port_q ? tbl1_rdata_i : tbl0_rdata_i;
    assign table_read  = read_pending_q & read_from_table & ~core_held_i;
    assign table_write = write_table_data & ~core_held_i;
    assign table_start = table_read | table_write;

    always_ff @(posedge clk_i or negedge rst_ni) begin
        if (!rst_ni) begin
            table_busy_q     <= 1'b0;
            table_for_read_q <= 1'b0;
        end else if (table_read) begin
            table_busy_q     <= 1'b1;
            table_for_read_q <= 1'b1;
        end else if (table_write) begin
            table_busy_q     <= 1'b1;
            table_for_read_q <= 1'b0;
        end else if (table_ack || read_start || commit_q) begin
            table_busy_q     <= 1'b0;
            table_for_read_q <= 1'b0;
        end
    end

    // These registers reach the macro pins through the calibration units, so they take no
    // asynchronous reset. They need none, because a request is raised only after they load.
    clock_gate u_table_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (table_start),
        .test_enable_i (scan_en_i),
        .clk_o         (table_clk)
    );

    always_ff @(posedge table_clk) begin
        table_port_q    <= table_addr_q[10];
        table_write_q   <= ~read_pending_q;
        table_op_addr_q <= table_addr_q[9:0];
        table_wdata_q   <= write_data;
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
            ADDR_CONTROL:     read_value = {14'd0, port_enable};
            ADDR_SOFT_RESET:  read_value = {12'd0, soft_reset_q};
            ADDR_STATUS:      read_value = {5'd0, lock_lost_q, bist_fail_i, bist_pass_i, bist_done_i, bist_sampled_i,
                                            port1_aligned_i, port0_aligned_i, port1_alive_i, port0_alive_i,
                                            lock_sym_i, lock_slot_i};
            ADDR_FREQ_LO:     read_value = freq_lo_q;
            ADDR_FREQ_HI:     read_value = {5'd0, freq_hi};
            ADDR_LOOP_GAIN:   read_value = {7'd0, ki, kp};
            ADDR_LOCK_WINDOW: read_value = {12'd0, lock_window};
            ADDR_LOCK_THRESH: read_value = lock_thresh;
            ADDR_SLOT_THRESH: read_value = slot_thresh;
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
    logic answer;
    logic answer_clk;

    assign answer = (read_pending_q & ~table_read) | (table_busy_q & table_for_read_q & table_ack);

    clock_gate u_answer_gate (
        .clk_i         (clk_i),
        .rst_ni        (rst_ni),
        .enable_i      (answer),
        .test_enable_i (scan_en_i),
        .clk_o         (answer_clk)
    );

    always_ff @(posedge answer_clk or negedge rst_ni) begin
        if (!rst_ni) begin
            read_data_q       <= '0;
            read_ack_toggle_q <= 1'b0;
        end else begin
            read_data_q       <= read_pending_q ? read_value : table_rdata;
            read_ack_toggle_q <= read_seen_q;
        end
    end

endmodule
