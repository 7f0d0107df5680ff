`timescale 1ns/1ps

module sm_monitor (
    input logic       sm_clk,
    input logic       sm_valid,
    input logic [7:0] sm_data
);

    // RECEIVER
    // Each byte is taken at the next sm_clk edge, so the clocking blocks give the value just ahead of that edge.
    clocking on_fall @(negedge sm_clk);
        input sm_valid, sm_data;
    endclocking

    clocking on_rise @(posedge sm_clk);
        input sm_valid, sm_data;
    endclocking

    logic [47:0] records [$];
    realtime     record_times [$];
    int          errors = 0;
    bit          cut_allowed = 0;             // a reset of the port may cut a record
    bit          enabled = 0;                 // off until reset has acted on the outputs
    int          rising_edges = 0;
    int          word_index = 0;
    logic [47:0] record = '0;

    always @(posedge sm_clk) begin
        rising_edges++;
    end

    task automatic clear();
        records.delete();
        record_times.delete();
        word_index = 0;
    endtask

    initial begin
        logic [7:0] high_byte;
        logic [7:0] low_byte;
        logic       high_valid;
        logic       low_valid;
        forever begin
            @(on_fall);
            high_byte = on_fall.sm_data;
            high_valid = on_fall.sm_valid;
            @(on_rise);
            low_byte = on_rise.sm_data;
            low_valid = on_rise.sm_valid;
            if (!enabled) continue;

            if (high_valid !== low_valid && !cut_allowed) begin
                $display("ERROR: %t sm_valid differs between the halves of a word", $realtime);
                errors++;
            end

            if (high_valid) begin
                if (word_index != 0 && !cut_allowed) begin
                    $display("ERROR: %t record cut after %0d words", $realtime, word_index);
                    errors++;
                end
                record = {32'h0, high_byte, low_byte};
                word_index = 1;
            end else if (word_index != 0) begin
                record[16 * word_index +: 16] = {high_byte, low_byte};
                word_index++;
                if (word_index == 3) begin
                    records.push_back(record);
                    record_times.push_back($realtime);
                    word_index = 0;
                end
            end else if ({high_byte, low_byte} !== 16'h0000) begin
                $display("ERROR: %t sm_data %h between records", $realtime, {high_byte, low_byte});
                errors++;
            end
        end
    end

endmodule
