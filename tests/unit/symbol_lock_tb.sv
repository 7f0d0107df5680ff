// Unit testbench of symbol_lock against the outputs of the Python reference.
module symbol_lock_tb;

    parameter int HYPOTHESES = 40;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        restart = 1'b0;
    logic [3:0]  lock_window = 4'd8;
    logic [15:0] lock_thresh = 16'd32;
    logic [15:0] slot_thresh = 16'd512;
    logic        in_valid = 1'b0;
    logic        in_token = 1'b0;
    logic [12:0] in_slot = '0;
    logic [31:0] in_frac = '0;
    logic [31:0] in_error = '0;
    logic        out_valid;
    logic        out_event;
    logic        out_count;
    logic [7:0]  out_symbol;
    logic [3:0]  out_slot;
    logic        out_bound_valid;
    logic [7:0]  out_bound;
    logic        out_lock_start;
    logic        out_lock_end;
    logic        lock_sym;
    logic        lock_slot;
    logic [6:0]  hyp;
    logic        locked;

    always #5 clk = ~clk;

    symbol_lock #(
        .HYPOTHESES (HYPOTHESES)
    ) dut (
        .clk_i             (clk),
        .rst_ni            (rst_n),
        .scan_en_i         (1'b0),
        .restart_i         (restart),
        .lock_window_i     (lock_window),
        .lock_thresh_i     (lock_thresh),
        .slot_thresh_i     (slot_thresh),
        .in_valid_i        (in_valid),
        .in_token_i        (in_token),
        .in_slot_i         (in_slot),
        .in_frac_i         (in_frac),
        .in_error_i        (in_error),
        .out_valid_o       (out_valid),
        .out_event_o       (out_event),
        .out_count_o       (out_count),
        .out_symbol_o      (out_symbol),
        .out_slot_o        (out_slot),
        .out_bound_valid_o (out_bound_valid),
        .out_bound_o       (out_bound),
        .out_lock_start_o  (out_lock_start),
        .out_lock_end_o    (out_lock_end),
        .lock_sym_o        (lock_sym),
        .lock_slot_o       (lock_slot),
        .hyp_o             (hyp),
        .locked_o          (locked)
    );

    // STIMULUS AND EXPECTED FILES
    typedef struct {
        int unsigned restart;
        int unsigned valid;
        int unsigned token;
        int unsigned slot;
        int unsigned frac;
        int unsigned error;
        int unsigned window_log;
        int unsigned lock_thresh;
        int unsigned slot_thresh;
    } stimulus_t;

    typedef struct {
        int unsigned cycle;
        int unsigned event_flag;
        int unsigned count;
        int unsigned symbol;
        int unsigned slot;
        int unsigned bound_valid;
        int unsigned bound;
        int unsigned start;
        int unsigned finish;
        int unsigned locked;
        int unsigned lock_slot;
        int unsigned hyp;
    } expected_t;

    stimulus_t stimulus [$];
    expected_t expected [$];
    int errors = 0;
    int checked = 0;
    int counted = 0;
    int starts = 0;
    int ends = 0;
    int bounds = 0;

    task automatic load(string dir);
        int handle;
        int count;
        stimulus_t line;
        expected_t result;

        handle = $fopen({dir, "/stimulus.hex"}, "r");
        if (handle == 0) $fatal(1, "cannot open %s/stimulus.hex", dir);
        while (!$feof(handle)) begin
            count = $fscanf(handle, "%h %h %h %h %h %h %h %h %h\n", line.restart, line.valid, line.token, line.slot, line.frac,
                            line.error, line.window_log, line.lock_thresh, line.slot_thresh);
            if (count == 9) stimulus.push_back(line);
        end
        $fclose(handle);

        handle = $fopen({dir, "/expected.hex"}, "r");
        if (handle == 0) $fatal(1, "cannot open %s/expected.hex", dir);
        while (!$feof(handle)) begin
            count = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h\n", result.cycle, result.event_flag, result.count,
                            result.symbol, result.slot, result.bound_valid, result.bound, result.start, result.finish,
                            result.locked, result.lock_slot, result.hyp);
            if (count == 12) expected.push_back(result);
        end
        $fclose(handle);
        if (stimulus.size() == 0 || expected.size() == 0) $fatal(1, "empty stimulus or expected file");
    endtask

    // CHECK ONE OUTPUT
    // Status registers follow the element one cycle before its output, so they are compared as sampled then.
    logic       status_locked;
    logic       status_lock_sym;
    logic       status_lock_slot;
    logic [6:0] status_hyp;

    task automatic check_output(int cycle);
        expected_t result;
        logic mismatch;

        if (expected.size() == 0) begin
            $display("ERROR cycle %0d: output with nothing expected", cycle);
            errors++;
            return;
        end
        result = expected.pop_front();
        mismatch = result.cycle != cycle || result.event_flag != out_event || result.count != out_count
                   || result.symbol != out_symbol || result.slot != out_slot || result.bound_valid != out_bound_valid
                   || (result.bound_valid != 0 && result.bound != out_bound)
                   || result.start != out_lock_start || result.finish != out_lock_end
                   || result.locked != status_locked || result.locked != status_lock_sym
                   || result.lock_slot != status_lock_slot || result.hyp != status_hyp;
        if (mismatch) begin
            if (errors < 10) begin
                $display("ERROR cycle %0d: got ev %0d cnt %0d m %0d s %0d bv %0d b %0d start %0d end %0d locked %0d slot %0d hyp %0d",
                         cycle, out_event, out_count, out_symbol, out_slot, out_bound_valid, out_bound, out_lock_start,
                         out_lock_end, status_locked, status_lock_slot, status_hyp);
                $display("      expected cycle %0d: ev %0d cnt %0d m %0d s %0d bv %0d b %0d start %0d end %0d locked %0d slot %0d hyp %0d",
                         result.cycle, result.event_flag, result.count, result.symbol, result.slot, result.bound_valid,
                         result.bound, result.start, result.finish, result.locked, result.lock_slot, result.hyp);
            end
            errors++;
        end
        counted += out_count;
        starts += out_lock_start;
        ends += out_lock_end;
        bounds += out_bound_valid;
        checked++;
    endtask

    // RUN
    initial begin
        string dir;

        if (!$value$plusargs("dir=%s", dir)) dir = ".";
        load(dir);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int cycle = 0; cycle < stimulus.size() + 8; cycle++) begin
            @(negedge clk);
            if (out_valid) check_output(cycle);
            status_locked = locked;
            status_lock_sym = lock_sym;
            status_lock_slot = lock_slot;
            status_hyp = hyp;
            if (cycle < stimulus.size()) begin
                restart = stimulus[cycle].restart[0];
                in_valid = stimulus[cycle].valid[0];
                in_token = stimulus[cycle].token[0];
                in_slot = stimulus[cycle].slot[12:0];
                in_frac = stimulus[cycle].frac;
                in_error = stimulus[cycle].error;
                lock_window = stimulus[cycle].window_log[3:0];
                lock_thresh = stimulus[cycle].lock_thresh[15:0];
                slot_thresh = stimulus[cycle].slot_thresh[15:0];
            end else begin
                restart = 1'b0;
                in_valid = 1'b0;
            end
        end

        if (expected.size() != 0) begin
            $display("ERROR: %0d expected outputs never came", expected.size());
            errors++;
        end
        if (errors == 0) begin
            $display("PASS symbol_lock H=%0d: %0d outputs matched, %0d counted, %0d lock starts, %0d lock ends, %0d bounds",
                     HYPOTHESES, checked, counted, starts, ends, bounds);
        end else begin
            $fatal(1, "FAIL symbol_lock H=%0d: %0d errors in %0d outputs", HYPOTHESES, errors, checked);
        end
        $finish;
    end

endmodule
