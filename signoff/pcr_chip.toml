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

# MACROS
[[macro]]
name = "pcr_core"
lef = "build/pcr_core/final/pcr_core.lef"
gds = "build/pcr_core/final/pcr_core.gds"
lib = { slow = "build/pcr_core/final/pcr_core_slow.lib", typical = "build/pcr_core/final/pcr_core_typ.lib", fast = "build/pcr_core/final/pcr_core_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"

# PAD OUTPUTS
[[timing.macro_pin]]
name = ["u_pad_sm_clk/pad", "u_pad_sm_valid/pad", "u_pad_sm_data*/pad", "u_pad_spi_miso/pad", "u_pad_bist_pass/pad", "u_pad_bist_fail/pad", "u_pad_lock_slot/pad", "u_pad_lock_sym/pad"]
reason = "Every output drives the board's 10 pF. The pads' Liberty limits (2.6 pF and 1.2 ns at most) lie below that load, while their delay tables reach 10 pF (tri-state) and 30 pF (30 mA output)."

# CROSSINGS
# Inside pcr_core every one of these reaches its synchronizer, which that level's own sign-off checks.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "bist", "capture"]
reason = "Asynchronous board reset, passed by its pad to the reset synchronizers inside pcr_core"

[[crossing]]
scheme = "static"
from = ["bist_mode"]
reason = "Strap, sampled inside pcr_core at the release of rst_n and held until the next reset"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "Test straps, held by the board or tester for a whole session in each mode"

# POWER
# Each supply is fed at the bond side of its five pads, where the bond wire lands.
[power]
mode = "func"
