# output pads into the board
[[timing.macro_pin]]
name = ["u_pad_up_dac_d_*/pad", "u_pad_dn_dac_d_*/pad",
        "u_pad_up_adc_clk/pad", "u_pad_up_dac_clk/pad", "u_pad_dn_adc_clk/pad", "u_pad_dn_dac_clk/pad",
        "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tap_tdo/pad"]
reason = "The output pads' Liberty gives a maximum capacitance of about 2 pF at the slow corner, below the 10 pF board load of the specification's limits, while their delay tables reach 15 pF (sg13g2_IOPadOut16mA) and 10 pF (sg13g2_IOPadTriOut16mA). The board load is therefore held to the tables' range."
