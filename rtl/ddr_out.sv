// Double-data-rate output muxes and forwarded clock, as kit cells with fixed names for the constraints.
module ddr_out (
    input  logic       clk_i,
    input  logic       clk_enable_i,   // changes only while clk_i is low
    input  logic [7:0] data_rise_i,    // shown while clk_i is high
    input  logic [7:0] data_fall_i,    // shown while clk_i is low
    input  logic       valid_rise_i,
    input  logic       valid_fall_i,
    output logic [7:0] data_o,
    output logic       valid_o,
    output logic       clk_o
);

    // DATA
    // The data selects have their own buffer, so delay can be added for the data alone without moving sm_clk.
    logic select;

    sg13g2_buf_4 u_select_buf (
        .A (clk_i),
        .X (select)
    );

    sg13g2_mux2_2 u_data_mux0 (
        .A0 (data_fall_i[0]),
        .A1 (data_rise_i[0]),
        .S  (select),
        .X  (data_o[0])
    );

    sg13g2_mux2_2 u_data_mux1 (
        .A0 (data_fall_i[1]),
        .A1 (data_rise_i[1]),
        .S  (select),
        .X  (data_o[1])
    );

    sg13g2_mux2_2 u_data_mux2 (
        .A0 (data_fall_i[2]),
        .A1 (data_rise_i[2]),
        .S  (select),
        .X  (data_o[2])
    );

    sg13g2_mux2_2 u_data_mux3 (
        .A0 (data_fall_i[3]),
        .A1 (data_rise_i[3]),
        .S  (select),
        .X  (data_o[3])
    );

    sg13g2_mux2_2 u_data_mux4 (
        .A0 (data_fall_i[4]),
        .A1 (data_rise_i[4]),
        .S  (select),
        .X  (data_o[4])
    );

    sg13g2_mux2_2 u_data_mux5 (
        .A0 (data_fall_i[5]),
        .A1 (data_rise_i[5]),
        .S  (select),
        .X  (data_o[5])
    );

    sg13g2_mux2_2 u_data_mux6 (
        .A0 (data_fall_i[6]),
        .A1 (data_rise_i[6]),
        .S  (select),
        .X  (data_o[6])
    );

    sg13g2_mux2_2 u_data_mux7 (
        .A0 (data_fall_i[7]),
        .A1 (data_rise_i[7]),
        .S  (select),
        .X  (data_o[7])
    );

    sg13g2_mux2_2 u_valid_mux (
        .A0 (valid_fall_i),
        .A1 (valid_rise_i),
        .S  (select),
        .X  (valid_o)
    );

    // CLOCK
    // The same cell and arc as the data, so clock and data leave the core with matched delays.
    sg13g2_mux2_2 u_clock_mux (
        .A0 (1'b0),
        .A1 (clk_enable_i),
        .S  (clk_i),
        .X  (clk_o)
    );

endmodule
