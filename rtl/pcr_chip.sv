// Pad ring of the Bunting-PCR chip around the hardened pcr_core.
module pcr_chip (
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
    output wire logic       sm_clk,
    output wire logic       sm_valid,
    output wire logic [7:0] sm_data,
    output wire logic       spi_miso,
    output wire logic       bist_pass,
    output wire logic       bist_fail,
    output wire logic       lock_slot,
    output wire logic       lock_sym
);

    // CORE SIDE OF THE PADS
    logic       clk_core_in;
    logic       rst_n_in;
    logic       ev0_clk_in;
    logic       ev0_valid_in;
    logic [7:0] ev0_data_in;
    logic       ev1_clk_in;
    logic       ev1_valid_in;
    logic [7:0] ev1_data_in;
    logic       sm_refclk_in;
    logic       spi_sclk_in;
    logic       spi_cs_n_in;
    logic       spi_mosi_in;
    logic       test_mode_in;
    logic       scan_en_in;
    logic       bist_mode_in;
    logic       sm_clk_out;
    logic       sm_valid_out;
    logic [7:0] sm_data_out;
    logic       spi_miso_out;
    logic       bist_pass_out;
    logic       bist_fail_out;
    logic       lock_slot_out;
    logic       lock_sym_out;
    logic       spi_miso_oe_out;

    // CORE
    pcr_core u_core (
        .clk_core(clk_core_in),
        .rst_n(rst_n_in),
        .ev0_clk(ev0_clk_in),
        .ev0_valid(ev0_valid_in),
        .ev0_data(ev0_data_in),
        .ev1_clk(ev1_clk_in),
        .ev1_valid(ev1_valid_in),
        .ev1_data(ev1_data_in),
        .sm_refclk(sm_refclk_in),
        .spi_sclk(spi_sclk_in),
        .spi_cs_n(spi_cs_n_in),
        .spi_mosi(spi_mosi_in),
        .test_mode(test_mode_in),
        .scan_en(scan_en_in),
        .bist_mode(bist_mode_in),
        .sm_clk(sm_clk_out),
        .sm_valid(sm_valid_out),
        .sm_data(sm_data_out),
        .spi_miso(spi_miso_out),
        .spi_miso_oe(spi_miso_oe_out),
        .bist_pass(bist_pass_out),
        .bist_fail(bist_fail_out),
        .lock_slot(lock_slot_out),
        .lock_sym(lock_sym_out)
    );

    // SYSTEM
    sg13g2_IOPadIn       u_pad_clk_core (.pad(clk_core), .p2c(clk_core_in));
    sg13g2_IOPadIn       u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));

    // EVENT PORT 0
    sg13g2_IOPadIn       u_pad_ev0_clk (.pad(ev0_clk), .p2c(ev0_clk_in));
    sg13g2_IOPadIn       u_pad_ev0_valid (.pad(ev0_valid), .p2c(ev0_valid_in));
    sg13g2_IOPadIn       u_pad_ev0_data0 (.pad(ev0_data[0]), .p2c(ev0_data_in[0]));
    sg13g2_IOPadIn       u_pad_ev0_data1 (.pad(ev0_data[1]), .p2c(ev0_data_in[1]));
    sg13g2_IOPadIn       u_pad_ev0_data2 (.pad(ev0_data[2]), .p2c(ev0_data_in[2]));
    sg13g2_IOPadIn       u_pad_ev0_data3 (.pad(ev0_data[3]), .p2c(ev0_data_in[3]));
    sg13g2_IOPadIn       u_pad_ev0_data4 (.pad(ev0_data[4]), .p2c(ev0_data_in[4]));
    sg13g2_IOPadIn       u_pad_ev0_data5 (.pad(ev0_data[5]), .p2c(ev0_data_in[5]));
    sg13g2_IOPadIn       u_pad_ev0_data6 (.pad(ev0_data[6]), .p2c(ev0_data_in[6]));
    sg13g2_IOPadIn       u_pad_ev0_data7 (.pad(ev0_data[7]), .p2c(ev0_data_in[7]));

    // EVENT PORT 1
    sg13g2_IOPadIn       u_pad_ev1_clk (.pad(ev1_clk), .p2c(ev1_clk_in));
    sg13g2_IOPadIn       u_pad_ev1_valid (.pad(ev1_valid), .p2c(ev1_valid_in));
    sg13g2_IOPadIn       u_pad_ev1_data0 (.pad(ev1_data[0]), .p2c(ev1_data_in[0]));
    sg13g2_IOPadIn       u_pad_ev1_data1 (.pad(ev1_data[1]), .p2c(ev1_data_in[1]));
    sg13g2_IOPadIn       u_pad_ev1_data2 (.pad(ev1_data[2]), .p2c(ev1_data_in[2]));
    sg13g2_IOPadIn       u_pad_ev1_data3 (.pad(ev1_data[3]), .p2c(ev1_data_in[3]));
    sg13g2_IOPadIn       u_pad_ev1_data4 (.pad(ev1_data[4]), .p2c(ev1_data_in[4]));
    sg13g2_IOPadIn       u_pad_ev1_data5 (.pad(ev1_data[5]), .p2c(ev1_data_in[5]));
    sg13g2_IOPadIn       u_pad_ev1_data6 (.pad(ev1_data[6]), .p2c(ev1_data_in[6]));
    sg13g2_IOPadIn       u_pad_ev1_data7 (.pad(ev1_data[7]), .p2c(ev1_data_in[7]));

    // SLOT-METRIC PORT
    // At the 10 pF board load the 16 mA driver's edge is 3.8 ns at the slow corner, well inside the 10 ns
    // DDR bit, where the 4 mA driver's takes 14 ns. The 30 mA driver is faster still, but its layout has
    // Metal1 pins off the 5 nm grid, which the kit's DRC deck flags. All ten outputs use one drive, so the
    // forwarded clock and its data see matched pad delays.
    sg13g2_IOPadIn       u_pad_sm_refclk (.pad(sm_refclk), .p2c(sm_refclk_in));
    sg13g2_IOPadOut16mA  u_pad_sm_clk (.pad(sm_clk), .c2p(sm_clk_out));
    sg13g2_IOPadOut16mA  u_pad_sm_valid (.pad(sm_valid), .c2p(sm_valid_out));
    sg13g2_IOPadOut16mA  u_pad_sm_data0 (.pad(sm_data[0]), .c2p(sm_data_out[0]));
    sg13g2_IOPadOut16mA  u_pad_sm_data1 (.pad(sm_data[1]), .c2p(sm_data_out[1]));
    sg13g2_IOPadOut16mA  u_pad_sm_data2 (.pad(sm_data[2]), .c2p(sm_data_out[2]));
    sg13g2_IOPadOut16mA  u_pad_sm_data3 (.pad(sm_data[3]), .c2p(sm_data_out[3]));
    sg13g2_IOPadOut16mA  u_pad_sm_data4 (.pad(sm_data[4]), .c2p(sm_data_out[4]));
    sg13g2_IOPadOut16mA  u_pad_sm_data5 (.pad(sm_data[5]), .c2p(sm_data_out[5]));
    sg13g2_IOPadOut16mA  u_pad_sm_data6 (.pad(sm_data[6]), .c2p(sm_data_out[6]));
    sg13g2_IOPadOut16mA  u_pad_sm_data7 (.pad(sm_data[7]), .c2p(sm_data_out[7]));

    // SPI
    sg13g2_IOPadIn       u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_in));
    sg13g2_IOPadIn       u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
    sg13g2_IOPadIn       u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
    sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out), .c2p_en(spi_miso_oe_out));

    // TEST AND STATUS
    sg13g2_IOPadIn       u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
    sg13g2_IOPadIn       u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
    sg13g2_IOPadIn       u_pad_bist_mode (.pad(bist_mode), .p2c(bist_mode_in));
    sg13g2_IOPadOut16mA  u_pad_bist_pass (.pad(bist_pass), .c2p(bist_pass_out));
    sg13g2_IOPadOut16mA  u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_out));
    sg13g2_IOPadOut16mA  u_pad_lock_slot (.pad(lock_slot), .c2p(lock_slot_out));
    sg13g2_IOPadOut16mA  u_pad_lock_sym (.pad(lock_sym), .c2p(lock_sym_out));

    // SUPPLIES
    // Supply pads have no signal pin, so keep stops synthesis from removing them.
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w1 ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_e1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

endmodule
