kind = "block"
kit = "ihp-sg13g2"
# twice the planned 33,000 placed cells, since synthesis settings alone move the count by half
cells = 66000

[limits]
# 2% at 1.25 times the peak workload, and the drop scales with the power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 9.708

[[timing.clock]]
name = ["clk"]
modes = ["scan"]
period_ns = 40.0

[[timing.clock]]
name = ["up_adc_clk", "up_dac_clk", "dn_adc_clk", "dn_dac_clk"]
modes = ["func", "bist"]
# converter clocks, forwarded at clk divided by 40
period_ns = 388.32

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 100.0

[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "bist", "scan"]
period_ns = 100.0

[[timing.port]]
name = ["up_adc_d*", "dn_adc_d*"]
modes = ["func", "bist"]
input_ns = [0.0, 155.0]

[[timing.port]]
name = ["up_dac_d*", "dn_dac_d*"]
modes = ["func", "bist"]
output_ns = [0.0, 175.0]

[[timing.port]]
name = ["spi_*", "tap_*"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 50.0]

[[timing.port]]
name = ["tap_*"]
modes = ["scan"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 50.0]

[[timing.port]]
# scan shift ports take the same shares of the test clock as the spi and tap ports
name = ["*"]
modes = ["scan"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
# 10 pF board loads
load_ff = 10000.0

[[goal]]
figure = "bench_symbol_cycles"
max = 21760

[[goal]]
figure = "bench_symbol_bits"
min = 2550

[[goal]]
# the outline at 53% core utilization with the frozen RTL: a square die of 2,993.76 um
figure = "die_area_um2"
max = 8962600
