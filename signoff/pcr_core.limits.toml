kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000

[limits]
ir_drop_pct = 2.0                  # the core's share of the 3% per rail

[routing]
top_layer = "Metal5"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_core"]
modes = ["shift", "capture"]
period_ns = 40.0

[[timing.clock]]
name = ["ev0_clk", "ev1_clk"]
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = ["sm_refclk"]
modes = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 100.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# OUTLINE
# 52% starting utilization of the frozen RTL's cells and macros: 2720 um wide, 209 rows (790.0 um).
[[goal]]
figure = "die_area_um2"
max = 2149500
