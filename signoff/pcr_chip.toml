include = "signoff/pcr_chip.limits.toml"
design = "design.json"

[files]
synth = "build/pcr_chip/synth/pcr_chip.v"
odb = "build/pcr_chip/final/pcr_chip.odb"
gds = "build/pcr_chip/final/pcr_chip.gds"

# CORNERS
# The kit's corners, each with the pad library of the same core supply and temperature.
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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pcr_chip/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pcr_chip/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcr_chip/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pcr_chip/capture.sdc"]

# BOARD LOADS
# The specification's loads for the outputs outside the slot-metric port: one SPI master within 2.5 cm on
# spi_miso, and the status pins at the slot-metric port's 10 pF.
[[timing.port]]
name = ["spi_miso"]
load_ff = 6000.0

[[timing.port]]
name = ["bist_pass", "bist_fail", "lock_slot", "lock_sym"]
load_ff = 10000.0

# MACROS
[[macro]]
name = "pcr_core"
# The chip is laid out with the core's abstract whose obstruction is clipped to the outline on the pins' layers.
lef = "build/pcr_chip/core/pcr_core.lef"
gds = "build/pcr_core/final/pcr_core.gds"
lib = { slow = "build/pcr_core/final/pcr_core_slow.lib", typical = "build/pcr_core/final/pcr_core_typ.lib", fast = "build/pcr_core/final/pcr_core_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
# The bench plants a stuck bit in u_cal1 and a transition fault in u_cal0 through this model when +bist_fault is given.
model = ["tb/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
# The bench plants a stuck bit in u_metric_fifo.u_fifo1 through this wrapper of the kit's core when +bist_fault is given.
model = ["tb/RM_IHPSG13_2P_256x16_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
# Pin-only views written from the LEF by the chip flow.
lib = "build/pcr_chip/views/bondpad_70x70.lib"
model = ["build/pcr_chip/views/bondpad_70x70.v"]

# PAD OUTPUTS
[[timing.macro_pin]]
name = ["u_pad_sm_clk/pad", "u_pad_sm_valid/pad", "u_pad_sm_data*/pad", "u_pad_spi_miso/pad", "u_pad_bist_pass/pad", "u_pad_bist_fail/pad", "u_pad_lock_slot/pad", "u_pad_lock_sym/pad"]
reason = "The slot-metric and status outputs drive 10 pF on the board and spi_miso 6 pF, as the specification states. The pads' own limits (2.1 pF for sg13g2_IOPadOut16mA and 2.2 pF for sg13g2_IOPadTriOut16mA at the slow corner, 1.2 ns transition by default) lie below that load, while their delay tables reach 15 pF and 10 pF."

# CROSSINGS
# Where each of these goes inside pcr_core is checked by that level's own sign-off.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "bist", "capture"]
reason = "Asynchronous board reset, passed by its pad to pcr_core, where it reaches the reset synchronizers and the SPI shift logic's chip-select reset"

[[crossing]]
scheme = "static"
from = ["bist_mode"]
reason = "Strap, sampled inside pcr_core at the release of rst_n and held until the next reset"

[[crossing]]
scheme = "other"
from = ["ev0_data"]
to = ["u_core.ev0_data"]
modes = ["func", "bist"]
reason = "ev0_data[4] to ev0_data[7] also reach the scan inputs of four chain heads on clk_core. With scan_en held low in these modes the heads take their functional data, so the event data is captured only by the ev0_clk port registers; the SDC bounds the scan path and keeps no hold on it"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "Test straps, held by the board or tester for a whole session in each mode"

# POWER
# Each supply is fed at the centres of its five bond pads, as flow/chip_floorplan.tcl places them for the current
# core outline (it writes these lines again into its build folder).
[power]
mode = "func"
# The core's mean power over the workload run from its own sign-off (signoff-core-3).
macro_mw.pcr_core = 31.5
sources.VDD = [["TopMetal2", 1000.0, 1405.0], ["TopMetal2", 105.0, 674.0], ["TopMetal2", 105.0, 916.0], ["TopMetal2", 1801.0, 1405.0], ["TopMetal2", 3337.0, 674.0]]
sources.VSS = [["TopMetal2", 105.0, 594.0], ["TopMetal2", 1080.0, 1405.0], ["TopMetal2", 1641.0, 1405.0], ["TopMetal2", 3337.0, 594.0], ["TopMetal2", 3337.0, 915.0]]
sources.IOVDD = [["TopMetal2", 105.0, 755.0], ["TopMetal2", 1160.0, 105.0], ["TopMetal2", 1480.0, 1405.0], ["TopMetal2", 2121.0, 105.0], ["TopMetal2", 3337.0, 834.0]]
sources.IOVSS = [["TopMetal2", 105.0, 836.0], ["TopMetal2", 1241.0, 105.0], ["TopMetal2", 1961.0, 1405.0], ["TopMetal2", 3082.0, 105.0], ["TopMetal2", 3337.0, 754.0]]
