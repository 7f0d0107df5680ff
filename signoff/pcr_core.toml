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
# Budgets at the core's pins for the chip's pin windows seen through the pads, with the 5% derate, for each
# corner, clock edge and data edge (scripts/port_budgets/derive.py from flat timing of route-10; the SDC
# holds the tables). Each window here is met by every one of them: the first is the latest -min and the
# second the earliest -max over corners and edges, measured from the clock at the core's pin.
[[timing.port]]
name = ["ev0_data*", "ev0_valid", "ev1_data*", "ev1_valid"]
modes = ["func", "bist"]
input_ns = [2.091, 3.412]
both_edges = true
against = "pin"

[[timing.port]]
name = ["sm_data*", "sm_valid"]
modes = ["func"]
output_ns = [-0.911, 3.270]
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
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 50.0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
# The bench plants a stuck bit in u_cal1 and a transition fault in u_cal0 through this model when +bist_fault is given.
model = ["tb/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
# The bench plants a stuck bit in u_metric_fifo.u_fifo1 through this wrapper of the kit's core when +bist_fault is given.
model = ["tb/RM_IHPSG13_2P_256x16_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# CROSSINGS
# Test modes first: the reset synchronizers are bypassed while test_mode is high.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "In test mode rst_n bypasses the synchronizers and is driven by the tester as a clocked input"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_regs.u_slave.bit_count_q", "u_spi_regs.u_slave.shift_q", "u_spi_regs.u_slave.miso_shift_q"]
modes = ["func", "bist"]
reason = "The SPI shift logic is held in reset by rst_n or a high spi_cs_n without a synchronizer, because spi_sclk runs only inside a frame, starts at least 50 ns after spi_cs_n falls, and serves only frames that start after rst_n rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "Board reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.hold_ev0_q", "u_clock_reset.hold_ev1_q", "u_clock_reset.hold_fifo0_q", "u_clock_reset.hold_fifo1_q", "u_clock_reset.hold_mfifo_q", "u_clock_reset.hold_sm_q"]
to = ["u_clock_reset.u_ev0_reset.stage1_q", "u_clock_reset.u_ev1_reset.stage1_q", "u_clock_reset.u_fifo0_wr_reset.stage1_q", "u_clock_reset.u_fifo1_wr_reset.stage1_q", "u_clock_reset.u_mfifo_rd_reset_first.stage1_q", "u_clock_reset.u_sm_reset_first.stage1_q"]
reason = "Soft-reset, BIST and clock-select hold requests, registered on clk_core and taken into each other domain at the first stage of that domain's reset synchronizer, whose two stages assert and release the reset on the domain's own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_ev0_reset.stage2_q", "u_clock_reset.u_ev1_reset.stage2_q", "u_clock_reset.u_fifo0_wr_reset.stage2_q", "u_clock_reset.u_fifo1_wr_reset.stage2_q", "u_clock_reset.u_mfifo_rd_reset.stage2_q"]
to = ["u_clock_reset.u_running_sync.stage1_q"]
reason = "Reset state of each domain fed by a hold request, returned to clk_core so that the request stays up until the domain has been seen in reset"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_regs_reset.stage2_q"]
to = ["u_spi_regs.command", "u_spi_regs.read_toggle", "u_spi_regs.frame_toggle", "u_spi_regs.u_slave.write_data_o", "u_spi_regs.u_slave.u_read_ack_sync.stage1_q", "u_spi_regs.u_slave.read_ack_sync"]
reason = "The register-file reset also clears the SPI handoff registers and is released two clk_core edges after rst_n, when the bit counter that restarts with rst_n enables none of them before the eighth spi_sclk edge and the acknowledge synchronizer's input is still at its reset value"

# Straps
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "Test straps, held for a whole session in each mode"

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
reason = "Strap, taken through a two-flop synchronizer and frozen at the first clk_core edge after the register-file reset ends"

[[crossing]]
scheme = "static"
from = ["bist_sampled"]
reason = "Sampled strap, frozen before the slot-metric domain leaves reset and held until the next rst_n"

# Event port FIFOs, from each forwarded clock into clk_core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_port0.u_fifo.u_wr_pointer.gray_o", "u_port0.u_fifo.u_wr_pointer.binary_o[5]", "u_port1.u_fifo.u_wr_pointer.gray_o", "u_port1.u_fifo.u_wr_pointer.binary_o[5]"]
reason = "Gray-coded write pointer of the port FIFO, whose top bit synthesis shares with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_port0.u_fifo.rd_gray", "u_port0.u_fifo.rd_binary[5]", "u_port1.u_fifo.rd_gray", "u_port1.u_fifo.rd_binary[5]"]
reason = "Gray-coded read pointer of the port FIFO, returned to the forwarded clock for the full flag"

[[crossing]]
scheme = "qualified"
from = ["u_port0.u_fifo.g_entry[*].data_q", "u_port1.u_fifo.g_entry[*].data_q"]
reason = "FIFO entries, read by the calibration unit only below the synchronized write pointer"

# Event port status, from each forwarded clock into clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_port0.drop_gray", "u_port0.epoch_error_gray", "u_port1.drop_gray", "u_port1.epoch_error_gray"]
reason = "Gray-coded drop and epoch-error counters, one bit changing per count"

[[crossing]]
scheme = "synchroniser"
from = ["u_port0.aligned", "u_port1.aligned"]
reason = "Alignment flag, set at the port's first word and cleared only by a reset"

# Metric FIFO, from clk_core into the slot-metric clock and back
[[crossing]]
scheme = "synchroniser"
from = ["u_metric_fifo.u_wr_gray_sync.data_i"]
reason = "Gray-coded write pointer of the metric FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_metric_fifo.rd_gray_q"]
reason = "Gray-coded read pointer of the metric FIFO, returned to clk_core for the full flag"

# The metric FIFO's BIST port B runs on the slot-metric clock, which is clk_core only in bist.
[[crossing]]
scheme = "other"
from = ["bin_a_addr", "bin_b_men", "bin_b_wen", "bin_b_ren", "u_mbist.bin_a_data_q"]
to = ["u_metric_fifo.u_fifo0.u_macro.B_BIST_*", "u_metric_fifo.u_fifo1.u_macro.B_BIST_*", "u_metric_fifo.u_fifo2.u_macro.B_BIST_*"]
modes = ["func"]
reason = "BIST bus of the metric FIFO's port B, which stays at its reset value with BIST_EN low throughout func because BIST starts only with the sampled strap high"

[[crossing]]
scheme = "other"
from = ["u_metric_fifo.u_fifo0.u_macro.B_DOUT", "u_metric_fifo.u_fifo1.u_macro.B_DOUT", "u_metric_fifo.u_fifo2.u_macro.B_DOUT"]
to = ["u_mbist.fifo_dout_q"]
modes = ["func"]
reason = "BIST read-data register whose clock gate opens only while a BIST check runs, so it never loads in func"

# SPI, from spi_sclk into clk_core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_spi_regs.frame_toggle", "u_spi_regs.read_toggle", "u_spi_regs.read_ack_toggle_q"]
reason = "Frame, read-request and read-acknowledge toggles, one change per frame"

[[crossing]]
scheme = "qualified"
from = ["u_spi_regs.command", "u_spi_regs.u_slave.write_data_o"]
reason = "Command and write data of a frame, held from their last bit to the next frame and taken on clk_core only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_spi_regs.read_data_q"]
reason = "Read data, loaded with the acknowledge toggle and held until the next request, and shifted out only once the synchronized acknowledge matches the frame's request"

# POWER
[power]
mode = "func"

# OFFSET CLOCKS
[[timing.offset]]
name = ["u_metric_tx/low_q*", "u_metric_tx/high_q*", "u_metric_tx/low_valid_q*", "u_metric_tx/high_valid_q*"]
reason = "The slot-metric launch registers hang on the lag line of flow/sm_lag.tcl, about 2.6 to 4.0 ns behind the tree at slow, so that each byte trails its sm_clk edge at the pins"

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
