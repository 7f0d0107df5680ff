`timescale 1ns/1ps

// TDC of one event port: forwarded clock, DDR words and a record of every word sent.
module tdc_model #(
    parameter int SEED = 1
) (
    input  logic       rst_n,
    output logic       ev_clk,
    output logic       ev_valid,
    output logic [7:0] ev_data
);

    typedef struct {
        int          edge_index;
        logic [15:0] word;
        longint      tag_time;
        bit          injected;
    } sent_t;

    // SETTINGS
    realtime half_period = 10.0;
    bit      running = 0;
    int      rate_percent = 0;        // chance of a word at an edge
    int      counter_offset = 0;      // tag counter minus 320 k at edge k
    int      latency_max = 1600;
    int      epoch_errors_to_send = 0;
    bit      fixed_pixels = 0;        // alternate pixels 3 and 12 (opposite table corrections)

    // STATE
    int          edge_count = 0;
    longint      last_tag_time = -100000;
    sent_t       sent[$];
    int          epoch_errors_sent = 0;
    int          random_state = SEED;
    logic        word_valid = 0;
    logic [15:0] word = '0;

    initial begin
        ev_clk = 1'b0;
        ev_valid = 1'b0;
        ev_data = 8'h00;
        forever begin
            wait (running);
            while (running) begin
                #(half_period);
                ev_clk = 1'b1;
                #(half_period);
                ev_clk = 1'b0;
            end
        end
    end

    always @(posedge ev_clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_count <= 0;
        end else begin
            edge_count <= edge_count + 1;
        end
    end

    function automatic int draw(int limit);
        random_state = random_state * 1103515245 + 12345;
        return int'((unsigned'(random_state) >> 8) % unsigned'(limit));
    endfunction

    // The high byte and valid go out after the falling edge ahead of rising edge k, so they are
    // sampled at edge k. The low byte follows after edge k.
    always @(negedge ev_clk) begin
        int     next_edge;
        longint tag_time;
        logic [3:0] pixel;
        bit         injected;
        #2.0;
        next_edge = edge_count + 1;
        word_valid = 0;
        if (rst_n && draw(100) < rate_percent) begin
            tag_time = 64'(320) * next_edge + counter_offset - draw(latency_max + 1);
            if (tag_time < last_tag_time) begin
                tag_time = last_tag_time;
            end
            last_tag_time = tag_time;
            pixel = fixed_pixels ? ((sent.size() % 2 == 0) ? 4'd3 : 4'd12) : 4'(draw(16));
            injected = 0;
            if (epoch_errors_to_send > 0 && draw(8) == 0) begin
                epoch_errors_to_send--;
                epoch_errors_sent++;
                injected = 1;
                tag_time = tag_time - 1900;
            end
            word = {pixel, tag_time[11:0]};
            word_valid = 1;
            sent.push_back('{next_edge, word, tag_time, injected});
        end
        ev_valid = word_valid;
        ev_data = word_valid ? word[15:8] : 8'(draw(256));
    end

    always @(posedge ev_clk) begin
        #2.0;
        ev_data = word_valid ? word[7:0] : 8'(draw(256));
    end

endmodule
