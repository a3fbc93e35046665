# boundary scan
[[crossing]]
scheme = "other"
from = ["up_adc_d", "dn_adc_d", "rst_n", "spi_sck", "spi_cs_n", "spi_mosi",
        "u_core.u_up_line.dac_d", "u_core.u_dn_line.dac_d",
        "u_core.u_clocks.up_adc_clk", "u_core.u_clocks.up_dac_clk", "u_core.u_clocks.dn_adc_clk", "u_core.u_clocks.dn_dac_clk",
        "u_core.u_spi.u_shifter.miso_shift", "u_core.u_spi.irq"]
to = ["u_core.u_tap.bsr_shift"]
reason = "Boundary-scan capture samples the pads and the core's values for the output pads on the tck edge of CAPTURE-DR, as IEEE 1149.1 defines it. A value that changes near that edge is taken as either level, and it only shifts out on tdo, where the tester compares the pins that it holds still."

[[crossing]]
scheme = "other"
from = ["u_core.u_tap.bsr_update"]
reason = "The update stage drives the output pads only in EXTEST, where the tester samples them on tck and the converter, SPI and test clocks play no part. Outside EXTEST the output multiplexers deselect it."

[[crossing]]
scheme = "static"
from = ["u_core.u_tap.extest"]
reason = "The EXTEST decode changes only when an instruction is updated in the TAP, which the tester does with the chip out of mission mode and out of scan test. The TAP reset clears it."

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clocks.u_rst_sync.stage1", "u_core.u_clocks.u_rst_sync.stage2"]
modes = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer in clk. In scan the test multiplexer takes it straight to every scanned register, and the scan constraints time it as a clk input."

[[crossing]]
scheme = "other"
from = ["u_core.u_clocks.u_rst_sync.stage2"]
to = ["u_core.u_spi.u_shifter.*"]
modes = ["func", "bist"]
reason = "The synchronized core reset also clears the SPI shifter, whose clock runs only during a transfer, so it has no synchronizer of its own in spi_sck. The host holds spi_cs_n high and spi_sck idle through the chip reset. A transfer that overlaps the release is ignored in clk until spi_cs_n has been high once, and that high level clears the shifter's transfer state again."

# spi handover
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.u_shifter.write_toggle", "u_core.u_spi.u_shifter.read_toggle", "u_core.u_spi.read_ack_toggle"]
reason = "Each SPI write and read request, and each read answer, is a toggle that crosses through a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_cs_sync.stage1"]
reason = "Chip select is synchronized in clk, where its rising edge after rst_n enables the transfers."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_shifter.write_addr", "u_core.u_spi.u_shifter.write_data"]
reason = "Write address and data are loaded with the write toggle and then held until the next write, at least 32 spi_sck cycles later. clk takes them only on the strobe of the synchronized toggle."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_shifter.read_addr"]
reason = "The read address is loaded with the read toggle and held through the transfer. clk loads the read data only on the strobe of the synchronized toggle."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_data"]
to = ["u_core.u_spi.u_shifter.miso_shift"]
reason = "Read data is loaded with the answer toggle and held until the next read. The shifter loads it at bit 16 only when the synchronized answer matches its request."

# memory bist
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_select", "u_core.u_tap.mbist_run_toggle"]
reason = "The MBIST instruction decode and the run toggle reach clk through two-stage synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tap.mbist_invert"]
to = ["u_core.u_mbist.invert"]
reason = "The invert bit is updated together with the run toggle and taken by the controller only at the start that the synchronized toggle gives."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done"]
reason = "Done crosses to tck through a two-stage synchronizer in the TAP."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.busy"]
to = ["u_core.u_tap.u_busy_sync.stage1"]
reason = "Busy is a register in clk and crosses to tck through a two-stage synchronizer in the TAP."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.pass"]
to = ["u_core.u_tap.mbist_shift"]
reason = "The pass flags change only with the rise of done and are captured through the synchronized done."

# scan
[[inserted]]
hold = { scan_en = 0, "u_core.g_scan_out*.u_scan_port.u_buf/A" = 0 }
ports = ["up_adc_d", "dn_adc_d"]
stage = "layout"
reason = "The flow swaps the clk registers and the SPI shifter for scan flops and stitches 24 chains after placement. Each chain starts at an ADC data input and ends at the input of a scan output buffer, which the RTL ties low and which drives a DAC data output in test mode. Holding scan_en and those buffer inputs low gives the RTL's function in every mode."
