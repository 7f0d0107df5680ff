include = "signoff/pcr_core.limits.toml"
design = "designs/pcr_core.json"

# The kit's corners. The bench holds pcr_core inside the pad ring, so each corner also reads the
# pad library of the same core supply and temperature.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

[files]
synth = "build/pcr_core/synth/pcr_core.v"
odb = "build/pcr_core/final/pcr_core.odb"
gds = "build/pcr_core/final/pcr_core.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pcr_core/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pcr_core/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcr_core/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pcr_core/capture.sdc"]

# PORTS
# Budgets at the core's pins for the chip's pin windows seen through the pads, with the 5% derate, at the slow
# and fast corners (flow/chip_pad_timing.tcl). Each is the widest of its clock and data edges, measured from the
# clock at the core's pin with a 50% duty cycle there.
[[timing.port]]
name = ["ev0_data*", "ev0_valid", "ev1_data*", "ev1_valid"]
modes = ["func", "bist"]
input_ns = [-0.184, 5.684]
both_edges = true
against = "pin"

[[timing.port]]
name = ["sm_data*", "sm_valid"]
modes = ["func"]
output_ns = [-1.663, 5.566]
both_edges = true
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 35.0]

[[timing.port]]
name = ["spi_miso", "spi_miso_oe"]
modes = ["func", "bist"]
output_ns = [0.0, 35.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 50.0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
# The bench plants a stuck bit in u_cal1 through this model when +bist_fault is given.
model = ["tb/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# CROSSINGS
# Test modes first: the reset synchronizers are bypassed while test_mode is high.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In test mode rst_n bypasses the synchronizers and is driven by the tester as a clocked input"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "Board reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_spi_regs*soft_reset*"]
reason = "Soft-reset bits on clk_core, taken into each domain through that domain's reset synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "Test straps, held for a whole session in each mode"

[[crossing]]
scheme = "static"
from = ["bist_mode"]
reason = "Strap, sampled at the release of rst_n and held until the next reset, so it never changes a clock in mid-traffic"

# Event port FIFOs, from each forwarded clock into clk_core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_port0*wr_gray*", "u_port1*wr_gray*"]
reason = "Gray-coded write pointer of the port FIFO, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_port0*rd_gray*", "u_port1*rd_gray*"]
reason = "Gray-coded read pointer of the port FIFO, returned to the forwarded clock for the full flag"

[[crossing]]
scheme = "qualified"
from = ["u_port0*watermark*", "u_port1*watermark*"]
reason = "Watermark written with each FIFO word and read only below the synchronized write pointer"

# Metric FIFO, from clk_core into the slot-metric clock and back
[[crossing]]
scheme = "synchroniser"
from = ["u_metric_fifo*wr_gray*"]
reason = "Gray-coded write pointer of the metric FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_metric_fifo*rd_gray*"]
reason = "Gray-coded read pointer of the metric FIFO, returned to clk_core for the full flag"

# SPI, from spi_sclk into clk_core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_spi_regs*toggle*"]
reason = "Frame handshake: a toggle per complete frame, synchronized into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_spi_regs*shift*"]
reason = "Address and write data of a frame, held in the shift register and taken on clk_core only after the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_spi_regs*read_data*"]
reason = "Status and register read data, captured on clk_core within the turnaround and held for its eight spi_sclk cycles (800 ns) before the shift register loads it"

# POWER
[power]
mode = "func"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["ev0_data*"]
stage = "layout"
reason = "Scan flops, chains, lockup latches and the scan-out muxes are added by the flow after synthesis; ev0_data also feeds the chain heads"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain changes clock or edge"
