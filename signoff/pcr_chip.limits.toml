kind = "block"
kit = "ihp-sg13g2"
cells = 140                        # twice the pad ring's estimate of 70

[limits]
ir_drop_pct = 1.0                  # the chip's share of the 3% per rail

[routing]
top_layer = "Metal5"

[decks]
density = true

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

# PORTS
[[timing.port]]
name = ["ev0_data*", "ev0_valid", "ev1_data*", "ev1_valid"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = ["sm_data*", "sm_valid"]
modes = ["func"]
output_ns = [-1.0, 4.0]
both_edges = true
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 35.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 35.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# The board's 10 pF is the slot-metric port's; other outputs' loads are the specification's.
[[timing.port]]
name = ["sm_clk", "sm_valid", "sm_data*"]
load_ff = 10000.0

# THROUGHPUT
[[goal]]
figure = "bench_event_rate_mevents_s"
min = 100.0

# MEMORY TEST TIME
[[goal]]
figure = "bench_bist_cycles"
max = 12000

# OUTLINE
# 52% starting utilization of the frozen RTL's cells and macros: a 2720 um block of 209 rows
# (790.0 um) inside the 3442 um die, with 720 um of pad ring, bond pads and seal ring in height.
[[goal]]
figure = "die_area_um2"
max = 5198000
