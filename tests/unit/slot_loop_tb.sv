// Unit testbench of slot_loop against the outputs of the Python reference.
module slot_loop_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        restart = 1'b0;
    logic [26:0] freq_init = 27'h400_0000;
    logic [3:0]  kp = 4'd3;
    logic [4:0]  ki = 5'd16;
    logic        in_valid = 1'b0;
    logic        in_token = 1'b0;
    logic [31:0] in_time = '0;
    logic        out_valid;
    logic        out_token;
    logic [12:0] out_slot;
    logic [31:0] out_frac;
    logic [31:0] out_error;
    logic [26:0] freq;

    always #5 clk = ~clk;

    slot_loop dut (
        .clk_i       (clk),
        .rst_ni      (rst_n),
        .restart_i   (restart),
        .freq_init_i (freq_init),
        .kp_i        (kp),
        .ki_i        (ki),
        .in_valid_i  (in_valid),
        .in_token_i  (in_token),
        .in_time_i   (in_time),
        .out_valid_o (out_valid),
        .out_token_o (out_token),
        .out_slot_o  (out_slot),
        .out_frac_o  (out_frac),
        .out_error_o (out_error),
        .freq_o      (freq)
    );

    // STIMULUS AND EXPECTED FILES
    typedef struct {
        int unsigned restart;
        int unsigned valid;
        int unsigned token;
        int unsigned time_value;
        int unsigned kp;
        int unsigned ki;
        int unsigned freq_init;
    } stimulus_t;

    typedef struct {
        int unsigned cycle;
        int unsigned token;
        int unsigned slot;
        int unsigned frac;
        int unsigned error;
        int unsigned settled;
    } expected_t;

    stimulus_t stimulus [$];
    expected_t expected [$];
    int errors = 0;
    int checked = 0;
    int settled = 0;

    task automatic load(string dir);
        int handle;
        int count;
        stimulus_t line;
        expected_t result;

        handle = $fopen({dir, "/stimulus.hex"}, "r");
        if (handle == 0) $fatal(1, "cannot open %s/stimulus.hex", dir);
        while (!$feof(handle)) begin
            count = $fscanf(handle, "%h %h %h %h %h %h %h\n", line.restart, line.valid, line.token, line.time_value, line.kp, line.ki, line.freq_init);
            if (count == 7) stimulus.push_back(line);
        end
        $fclose(handle);

        handle = $fopen({dir, "/expected.hex"}, "r");
        if (handle == 0) $fatal(1, "cannot open %s/expected.hex", dir);
        while (!$feof(handle)) begin
            count = $fscanf(handle, "%h %h %h %h %h %h\n", result.cycle, result.token, result.slot, result.frac, result.error, result.settled);
            if (count == 6) expected.push_back(result);
        end
        $fclose(handle);
        if (stimulus.size() == 0 || expected.size() == 0) $fatal(1, "empty stimulus or expected file");
    endtask

    // CHECK ONE OUTPUT
    task automatic check_output(int cycle);
        expected_t result;
        int magnitude;

        if (expected.size() == 0) begin
            $display("ERROR cycle %0d: output with nothing expected", cycle);
            errors++;
            return;
        end
        result = expected.pop_front();
        if (result.cycle != cycle || result.token != out_token || result.slot != out_slot
            || result.frac != out_frac || result.error != out_error) begin
            if (errors < 10) begin
                $display("ERROR cycle %0d: got token %0d S %0d f %08h e %08h, expected cycle %0d token %0d S %0d f %08h e %08h",
                         cycle, out_token, out_slot, out_frac, out_error,
                         result.cycle, result.token, result.slot, result.frac, result.error);
            end
            errors++;
        end
        if (result.settled != 0) begin
            magnitude = $signed(out_error) < 0 ? -$signed(out_error) : $signed(out_error);
            if (magnitude >= (1 << 28)) begin
                $display("ERROR cycle %0d: loop not settled, e = %0d", cycle, $signed(out_error));
                errors++;
            end
            settled++;
        end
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
            if (cycle < stimulus.size()) begin
                restart = stimulus[cycle].restart[0];
                in_valid = stimulus[cycle].valid[0];
                in_token = stimulus[cycle].token[0];
                in_time = stimulus[cycle].time_value;
                kp = stimulus[cycle].kp[3:0];
                ki = stimulus[cycle].ki[4:0];
                freq_init = stimulus[cycle].freq_init[26:0];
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
            $display("PASS slot_loop: %0d outputs matched, %0d settled events within 1/16 slot", checked, settled);
        end else begin
            $fatal(1, "FAIL slot_loop: %0d errors in %0d outputs", errors, checked);
        end
        $finish;
    end

endmodule
