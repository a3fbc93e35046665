// ECHO_TAPS (24 to 40) is the canceller length of both line interfaces; the delivered chip has 24
module raintree_chip #(
    parameter int ECHO_TAPS = 24
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [11:0] up_adc_d,
    output wire        up_adc_clk,
    output wire [11:0] up_dac_d,
    output wire        up_dac_clk,
    input  wire [11:0] dn_adc_d,
    output wire        dn_adc_clk,
    output wire [11:0] dn_dac_d,
    output wire        dn_dac_clk,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,

    input  wire        tap_tck,
    input  wire        tap_tms,
    input  wire        tap_tdi,
    input  wire        tap_trst_n,
    output wire        tap_tdo,

    input  wire        test_mode,
    input  wire        scan_en
);

    // core side of the pads
    wire        clk_core;
    wire        rst_n_core;
    wire [11:0] up_adc_d_core;
    wire        up_adc_clk_core;
    wire [11:0] up_dac_d_core;
    wire        up_dac_clk_core;
    wire [11:0] dn_adc_d_core;
    wire        dn_adc_clk_core;
    wire [11:0] dn_dac_d_core;
    wire        dn_dac_clk_core;
    wire        spi_sck_core;
    wire        spi_cs_n_core;
    wire        spi_mosi_core;
    wire        spi_miso_core;
    wire        irq_core;
    wire        tap_tck_core;
    wire        tap_tms_core;
    wire        tap_tdi_core;
    wire        tap_trst_n_core;
    wire        tap_tdo_core;
    wire        tap_tdo_en;
    wire        test_mode_core;
    wire        scan_en_core;

    // pad ring in placement order, supply pins joined by the flow's global connections

    // north side, from the west corner
    sg13g2_IOPadIn         u_pad_up_adc_d_0   (.pad(up_adc_d[0]), .p2c(up_adc_d_core[0]));
    sg13g2_IOPadIn         u_pad_up_adc_d_1   (.pad(up_adc_d[1]), .p2c(up_adc_d_core[1]));
    sg13g2_IOPadIn         u_pad_up_adc_d_2   (.pad(up_adc_d[2]), .p2c(up_adc_d_core[2]));
    sg13g2_IOPadIn         u_pad_up_adc_d_3   (.pad(up_adc_d[3]), .p2c(up_adc_d_core[3]));
    sg13g2_IOPadIn         u_pad_up_adc_d_4   (.pad(up_adc_d[4]), .p2c(up_adc_d_core[4]));
    sg13g2_IOPadIn         u_pad_up_adc_d_5   (.pad(up_adc_d[5]), .p2c(up_adc_d_core[5]));
    sg13g2_IOPadIn         u_pad_up_adc_d_6   (.pad(up_adc_d[6]), .p2c(up_adc_d_core[6]));
    sg13g2_IOPadIn         u_pad_up_adc_d_7   (.pad(up_adc_d[7]), .p2c(up_adc_d_core[7]));
    sg13g2_IOPadIn         u_pad_up_adc_d_8   (.pad(up_adc_d[8]), .p2c(up_adc_d_core[8]));
    sg13g2_IOPadIn         u_pad_up_adc_d_9   (.pad(up_adc_d[9]), .p2c(up_adc_d_core[9]));
    sg13g2_IOPadIn         u_pad_up_adc_d_10  (.pad(up_adc_d[10]), .p2c(up_adc_d_core[10]));
    sg13g2_IOPadIn         u_pad_up_adc_d_11  (.pad(up_adc_d[11]), .p2c(up_adc_d_core[11]));
    sg13g2_IOPadOut16mA    u_pad_up_adc_clk   (.pad(up_adc_clk), .c2p(up_adc_clk_core));
    (* keep *) sg13g2_IOPadIOVdd      u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadVdd        u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss        u_pad_vss_n0 ();
    sg13g2_IOPadIn         u_pad_spi_sck      (.pad(spi_sck), .p2c(spi_sck_core));
    sg13g2_IOPadIn         u_pad_spi_cs_n     (.pad(spi_cs_n), .p2c(spi_cs_n_core));
    sg13g2_IOPadIn         u_pad_spi_mosi     (.pad(spi_mosi), .p2c(spi_mosi_core));
    sg13g2_IOPadOut16mA    u_pad_spi_miso     (.pad(spi_miso), .c2p(spi_miso_core));
    sg13g2_IOPadOut16mA    u_pad_irq          (.pad(irq), .c2p(irq_core));

    // east side, from the south corner
    (* keep *) sg13g2_IOPadVss        u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadVdd        u_pad_vdd_e0 ();
    sg13g2_IOPadIn         u_pad_test_mode    (.pad(test_mode), .p2c(test_mode_core));
    sg13g2_IOPadIn         u_pad_scan_en      (.pad(scan_en), .p2c(scan_en_core));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_clk   (.pad(dn_dac_clk), .c2p(dn_dac_clk_core));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_0   (.pad(dn_dac_d[0]), .c2p(dn_dac_d_core[0]));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_1   (.pad(dn_dac_d[1]), .c2p(dn_dac_d_core[1]));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_2   (.pad(dn_dac_d[2]), .c2p(dn_dac_d_core[2]));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_3   (.pad(dn_dac_d[3]), .c2p(dn_dac_d_core[3]));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_4   (.pad(dn_dac_d[4]), .c2p(dn_dac_d_core[4]));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_5   (.pad(dn_dac_d[5]), .c2p(dn_dac_d_core[5]));
    (* keep *) sg13g2_IOPadIOVdd      u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIOVss      u_pad_iovss_e0 ();
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_6   (.pad(dn_dac_d[6]), .c2p(dn_dac_d_core[6]));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_7   (.pad(dn_dac_d[7]), .c2p(dn_dac_d_core[7]));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_8   (.pad(dn_dac_d[8]), .c2p(dn_dac_d_core[8]));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_9   (.pad(dn_dac_d[9]), .c2p(dn_dac_d_core[9]));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_10  (.pad(dn_dac_d[10]), .c2p(dn_dac_d_core[10]));
    sg13g2_IOPadOut16mA    u_pad_dn_dac_d_11  (.pad(dn_dac_d[11]), .c2p(dn_dac_d_core[11]));

    // south side, from the west corner
    sg13g2_IOPadIn         u_pad_tap_tck      (.pad(tap_tck), .p2c(tap_tck_core));
    sg13g2_IOPadIn         u_pad_tap_tms      (.pad(tap_tms), .p2c(tap_tms_core));
    sg13g2_IOPadIn         u_pad_tap_tdi      (.pad(tap_tdi), .p2c(tap_tdi_core));
    sg13g2_IOPadTriOut16mA u_pad_tap_tdo      (.pad(tap_tdo), .c2p(tap_tdo_core), .c2p_en(tap_tdo_en));
    sg13g2_IOPadIn         u_pad_dn_adc_d_0   (.pad(dn_adc_d[0]), .p2c(dn_adc_d_core[0]));
    sg13g2_IOPadIn         u_pad_dn_adc_d_1   (.pad(dn_adc_d[1]), .p2c(dn_adc_d_core[1]));
    sg13g2_IOPadIn         u_pad_dn_adc_d_2   (.pad(dn_adc_d[2]), .p2c(dn_adc_d_core[2]));
    sg13g2_IOPadIn         u_pad_dn_adc_d_3   (.pad(dn_adc_d[3]), .p2c(dn_adc_d_core[3]));
    sg13g2_IOPadIn         u_pad_dn_adc_d_4   (.pad(dn_adc_d[4]), .p2c(dn_adc_d_core[4]));
    sg13g2_IOPadIn         u_pad_dn_adc_d_5   (.pad(dn_adc_d[5]), .p2c(dn_adc_d_core[5]));
    sg13g2_IOPadIn         u_pad_dn_adc_d_6   (.pad(dn_adc_d[6]), .p2c(dn_adc_d_core[6]));
    sg13g2_IOPadIn         u_pad_dn_adc_d_7   (.pad(dn_adc_d[7]), .p2c(dn_adc_d_core[7]));
    sg13g2_IOPadIn         u_pad_dn_adc_d_8   (.pad(dn_adc_d[8]), .p2c(dn_adc_d_core[8]));
    sg13g2_IOPadIn         u_pad_dn_adc_d_9   (.pad(dn_adc_d[9]), .p2c(dn_adc_d_core[9]));
    sg13g2_IOPadIn         u_pad_dn_adc_d_10  (.pad(dn_adc_d[10]), .p2c(dn_adc_d_core[10]));
    sg13g2_IOPadIn         u_pad_dn_adc_d_11  (.pad(dn_adc_d[11]), .p2c(dn_adc_d_core[11]));
    sg13g2_IOPadOut16mA    u_pad_dn_adc_clk   (.pad(dn_adc_clk), .c2p(dn_adc_clk_core));
    sg13g2_IOPadIn         u_pad_tap_trst_n   (.pad(tap_trst_n), .p2c(tap_trst_n_core));
    (* keep *) sg13g2_IOPadIOVss      u_pad_iovss_s0 ();
    (* keep *) sg13g2_IOPadVdd        u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVss        u_pad_vss_s0 ();

    // west side, from the south corner
    (* keep *) sg13g2_IOPadVdd        u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVss        u_pad_vss_w0 ();
    sg13g2_IOPadIn         u_pad_rst_n        (.pad(rst_n), .p2c(rst_n_core));
    sg13g2_IOPadIn         u_pad_clk          (.pad(clk), .p2c(clk_core));
    (* keep *) sg13g2_IOPadVdd        u_pad_vdd_w1 ();
    (* keep *) sg13g2_IOPadVss        u_pad_vss_w1 ();
    sg13g2_IOPadOut16mA    u_pad_up_dac_clk   (.pad(up_dac_clk), .c2p(up_dac_clk_core));
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_0   (.pad(up_dac_d[0]), .c2p(up_dac_d_core[0]));
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_1   (.pad(up_dac_d[1]), .c2p(up_dac_d_core[1]));
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_2   (.pad(up_dac_d[2]), .c2p(up_dac_d_core[2]));
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_3   (.pad(up_dac_d[3]), .c2p(up_dac_d_core[3]));
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_4   (.pad(up_dac_d[4]), .c2p(up_dac_d_core[4]));
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_5   (.pad(up_dac_d[5]), .c2p(up_dac_d_core[5]));
    (* keep *) sg13g2_IOPadIOVdd      u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVss      u_pad_iovss_w0 ();
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_6   (.pad(up_dac_d[6]), .c2p(up_dac_d_core[6]));
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_7   (.pad(up_dac_d[7]), .c2p(up_dac_d_core[7]));
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_8   (.pad(up_dac_d[8]), .c2p(up_dac_d_core[8]));
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_9   (.pad(up_dac_d[9]), .c2p(up_dac_d_core[9]));
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_10  (.pad(up_dac_d[10]), .c2p(up_dac_d_core[10]));
    sg13g2_IOPadOut16mA    u_pad_up_dac_d_11  (.pad(up_dac_d[11]), .c2p(up_dac_d_core[11]));

    raintree_core #(.ECHO_TAPS(ECHO_TAPS)) u_core (
        .clk        (clk_core),
        .rst_n      (rst_n_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .up_adc_d   (up_adc_d_core),
        .up_adc_clk (up_adc_clk_core),
        .up_dac_d   (up_dac_d_core),
        .up_dac_clk (up_dac_clk_core),
        .dn_adc_d   (dn_adc_d_core),
        .dn_adc_clk (dn_adc_clk_core),
        .dn_dac_d   (dn_dac_d_core),
        .dn_dac_clk (dn_dac_clk_core),
        .spi_sck    (spi_sck_core),
        .spi_cs_n   (spi_cs_n_core),
        .spi_mosi   (spi_mosi_core),
        .spi_miso   (spi_miso_core),
        .irq        (irq_core),
        .tap_tck    (tap_tck_core),
        .tap_tms    (tap_tms_core),
        .tap_tdi    (tap_tdi_core),
        .tap_trst_n (tap_trst_n_core),
        .tap_tdo    (tap_tdo_core),
        .tap_tdo_en (tap_tdo_en)
    );

endmodule
