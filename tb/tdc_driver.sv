`timescale 1ns/1ps

module tdc_driver #(
    parameter int MAX_WORDS = 1 << 19
) (
    input  logic       rst_n,
    output logic       ev_clk,
    output logic       ev_valid,
    output logic [7:0] ev_data
);

    // CLOCK
    int unsigned period_ps = 20000;
    int unsigned start_delay_ps = 0;
    bit          clock_on = 0;
    int unsigned launch_ps = 2000;             // byte delay after each edge, within the 1.0 to 4.5 ns window

    initial begin
        ev_clk = 1'b0;
        forever begin
            wait (clock_on);
            #(start_delay_ps * 1ps);
            while (clock_on) begin
                ev_clk = 1'b1;
                #((period_ps / 2) * 1ps);
                ev_clk = 1'b0;
                #((period_ps - period_ps / 2) * 1ps);
            end
        end
    end

    // EDGE COUNT
    // Edge k is the k-th rising edge after rst_n rises, the index used in the vector files.
    int unsigned edge_count;

    always @(posedge ev_clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_count <= 0;
        end else begin
            edge_count <= edge_count + 1;
        end
    end

    // WORD SOURCES
    logic [47:0] words [MAX_WORDS];            // {edge index, word}, ending with all ones
    int          word_total;
    int          word_index;
    bit          list_on = 0;
    int unsigned list_shift = 0;               // edges taken off every edge index of the list

    bit          pattern_on = 0;
    int unsigned pattern_from = 0;             // first edge that carries a pattern word
    int          pattern_offset = 368;         // TU between the edge's tag time and the event
    logic [3:0]  pattern_pixel = 4'd0;
    int          pattern_correction [64];      // applied correction of the pixel's table words
    int          skew_words = 0;               // pattern words still to be sent late
    int          skew_tu = 0;                  // their extra latency

    // LAUNCH
    int unsigned sent = 0;
    int unsigned first_edge = 0;
    int unsigned last_edge = 0;
    int          late_words = 0;
    bit          word_valid = 0;
    logic [15:0] word = '0;

    // Pattern events sit 16 TU into a 64 TU tag bucket, so the tag less its correction stays in
    // the bucket that selects the correction, and the corrected time is the pattern time.
    function automatic logic [15:0] pattern_word(int unsigned k, int extra);
        longint t;
        t = 64'(320) * k - 64 * (k % 4) - pattern_offset - extra;
        t = t - pattern_correction[t[11:6]];
        return {pattern_pixel, t[11:0]};
    endfunction

    task automatic load(input string path);
        words[0] = '1;
        words[1] = '0;
        $readmemh(path, words);
        word_total = 0;
        while (word_total < MAX_WORDS && words[word_total] != '1) begin
            word_total++;
        end
        if (word_total == MAX_WORDS) begin
            $display("ERROR: %s has no end marker within %0d words", path, MAX_WORDS);
            word_total = -1;
        end
    endtask

    task automatic restart_list();
        word_index = 0;
        list_on = 1;
    endtask

    task automatic clear_counts();
        sent = 0;
        first_edge = 0;
        last_edge = 0;
    endtask

    // A word's high byte and valid go out after the falling edge ahead of rising edge k,
    // so the pad samples them at edge k; the low byte follows after edge k.
    always @(negedge ev_clk) begin
        int unsigned next;
        #(launch_ps * 1ps);
        next = edge_count + 1;
        word_valid = 0;
        if (rst_n && list_on) begin
            while (word_index < word_total && int'(words[word_index][47:16] - list_shift) < int'(next)) begin
                late_words++;
                word_index++;
            end
            if (word_index < word_total && words[word_index][47:16] - list_shift == next) begin
                word_valid = 1;
                word = words[word_index][15:0];
                word_index++;
            end
        end
        if (rst_n && pattern_on && next >= pattern_from) begin
            word_valid = 1;
            word = pattern_word(next, skew_words > 0 ? skew_tu : 0);
            if (skew_words > 0) skew_words--;
        end
        if (word_valid) begin
            if (sent == 0) begin
                first_edge = next;
            end
            sent++;
            last_edge = next;
            ev_valid = 1'b1;
            ev_data = word[15:8];
        end else begin
            ev_valid = 1'b0;
            ev_data = 8'($urandom);
        end
    end

    always @(posedge ev_clk) begin
        #(launch_ps * 1ps);
        ev_data = word_valid ? word[7:0] : 8'($urandom);
    end

    always @(negedge clock_on) begin
        ev_valid = 1'b0;
        word_valid = 0;
    end

    initial begin
        ev_valid = 1'b0;
        ev_data = 8'h00;
        word_total = 0;
        word_index = 0;
        for (int i = 0; i < 64; i++) pattern_correction[i] = 0;
    end

    function automatic bit list_done();
        return word_index >= word_total;
    endfunction

endmodule
