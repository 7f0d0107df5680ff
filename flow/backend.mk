# BACK END
# Detailed routing differs with the thread count, so it is pinned here and kept in every stamp.
BACKEND_THREADS := 8
BACKEND_BUILD ?= $(BUILD)
PLACED_DB ?= $(BUILD)/place/placed.odb
BACKEND_SDC := $(SDC_DIR)/func.sdc
BACKEND_SDC_FILES := $(SDC_DIR)/func.sdc $(SDC_DIR)/mission.sdc
MODE_SDC_FILES := $(SDC_DIR)/bist.sdc $(SDC_DIR)/capture.sdc $(SDC_DIR)/test.sdc
BACKEND_RUN = INPUT_DB=$(1) SDC_FILE=$(BACKEND_SDC) STAGE_DIR=$(@D) THREADS=$(BACKEND_THREADS)
TIMING_VIEWS := slow typ fast

CTS_DIR := $(BACKEND_BUILD)/cts
GROUTE_DIR := $(BACKEND_BUILD)/groute
DROUTE_DIR := $(BACKEND_BUILD)/droute
ECO_DIR := $(BACKEND_BUILD)/eco
FINAL_DIR := $(BACKEND_BUILD)/final

.PHONY: cts groute droute eco final

cts: $(CTS_DIR)/cts.odb
groute: $(GROUTE_DIR)/groute.odb
droute: $(DROUTE_DIR)/droute.odb
eco: $(ECO_DIR)/antenna/eco.odb
final: $(FINAL_DIR)/pcr_core.gds $(TIMING_VIEWS:%=$(FINAL_DIR)/pcr_core_%.lib)

# CLOCK TREE
$(CTS_DIR)/inputs.sha256: $(PLACED_DB) FORCE
	$(call stamp,$< flow/cts.tcl flow/cts_repair.tcl flow/clock_wires.tcl flow/sm_lag.tcl flow/mode_hold.tcl flow/spef_corners.tcl flow/eco_placement.tcl flow/route_settings.tcl flow/two_corners.tcl $(BACKEND_SDC_FILES) $(MODE_SDC_FILES),THREADS=$(BACKEND_THREADS))

# The tree and the functional repair, then hold in the bist and capture modes one session each.
MODE_HOLD = MODE=$(1) INPUT_DB=$(2) OUTPUT_DB=$(3) SDC_FILE=$(BACKEND_SDC) STAGE_DIR=$(@D) THREADS=$(BACKEND_THREADS) $(4) \
	$(OPENROAD) flow/mode_hold.tcl > $(@D)/hold_$(1).log 2>&1 || { tail -20 $(@D)/hold_$(1).log; exit 1; }

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	$(call BACKEND_RUN,$(PLACED_DB)) $(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	$(call BACKEND_RUN,$(@D)/cts_tree.odb) $(OPENROAD) flow/cts_repair.tcl > $(@D)/repair.log 2>&1 || { tail -20 $(@D)/repair.log; exit 1; }
	@head -9 $(@D)/timing.txt
	$(call MODE_HOLD,bist,$(@D)/cts_func.odb,$(@D)/cts_bist.odb)
	$(call MODE_HOLD,capture,$(@D)/cts_bist.odb,$@)
	@cat $(@D)/bist_after.txt $(@D)/capture_after.txt | grep -E '^(mode|hold_wns)'

# GLOBAL ROUTE
$(GROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$< flow/groute.tcl flow/antennas.tcl flow/pin_diodes.tcl flow/spares.tcl flow/route_settings.tcl flow/two_corners.tcl $(BACKEND_SDC_FILES),THREADS=$(BACKEND_THREADS))

$(GROUTE_DIR)/groute.odb: $(GROUTE_DIR)/inputs.sha256
	$(call BACKEND_RUN,$(CTS_DIR)/cts.odb) $(OPENROAD) flow/groute.tcl > $(@D)/groute.log 2>&1 \
		|| { sed -n '/Final congestion report/,/^$$/p' $(@D)/groute.log; tail -5 $(@D)/groute.log; exit 1; }
	@sed -n '/Final congestion report/,/^$$/p' $(@D)/groute.log
	@head -9 $(@D)/timing.txt

# DETAILED ROUTE
$(DROUTE_DIR)/inputs.sha256: $(GROUTE_DIR)/groute.odb FORCE
	$(call stamp,$< flow/droute.tcl flow/two_corners.tcl flow/spef_corners.tcl $(BACKEND_SDC_FILES),THREADS=$(BACKEND_THREADS))

$(DROUTE_DIR)/droute.odb: $(DROUTE_DIR)/inputs.sha256
	$(call BACKEND_RUN,$(GROUTE_DIR)/groute.odb) $(OPENROAD) flow/droute.tcl > $(@D)/droute.log 2>&1 \
		|| { tail -20 $(@D)/droute.log; exit 1; }
	@grep 'DRT-0199' $(@D)/droute.log | tail -1
	@head -9 $(@D)/timing.txt

# ECO ON EXTRACTED PARASITICS
# Functional repair, then hold in bist, shift and capture one session each, then routing of the
# changed nets. A second round repairs every mode again on the first round's wires, so that the last
# hold repair sees the last route.
ECO_SCRIPTS := flow/eco.tcl flow/mode_hold.tcl flow/spef_corners.tcl flow/eco_route.tcl flow/antennas.tcl flow/eco_placement.tcl flow/route_settings.tcl flow/two_corners.tcl \
	$(BACKEND_SDC_FILES) $(SDC_DIR)/bist.sdc $(SDC_DIR)/shift.sdc $(SDC_DIR)/capture.sdc $(SDC_DIR)/test.sdc

define ECO_ROUND
	OUTPUT_DB=$(@D)/eco_func.odb SPEF_FILE=$(2) $(call BACKEND_RUN,$(1)) \
		$(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@cat $(@D)/func_after.txt
	$(call MODE_HOLD,bist,$(@D)/eco_func.odb,$(@D)/eco_bist.odb,SPEF_FILE=$(2))
	$(call MODE_HOLD,shift,$(@D)/eco_bist.odb,$(@D)/eco_shift.odb,SPEF_FILE=$(2))
	$(call MODE_HOLD,capture,$(@D)/eco_shift.odb,$(@D)/eco_modes.odb,SPEF_FILE=$(2))
	$(call BACKEND_RUN,$(@D)/eco_modes.odb) $(OPENROAD) flow/eco_route.tcl > $(@D)/route.log 2>&1 \
		|| { tail -20 $(@D)/route.log; exit 1; }
	@grep -E 'eco_route:|DRT-0199' $(@D)/route.log | tail -2
	@head -9 $(@D)/timing.txt
endef

$(ECO_DIR)/round1/inputs.sha256: $(DROUTE_DIR)/droute.odb FORCE
	$(call stamp,$< $(DROUTE_DIR)/droute.spef $(ECO_SCRIPTS),THREADS=$(BACKEND_THREADS))

$(ECO_DIR)/round1/eco.odb: $(ECO_DIR)/round1/inputs.sha256
	$(call ECO_ROUND,$(DROUTE_DIR)/droute.odb,$(DROUTE_DIR)/droute.spef)

$(ECO_DIR)/inputs.sha256: $(ECO_DIR)/round1/eco.odb FORCE
	$(call stamp,$< $(ECO_DIR)/round1/eco.spef $(ECO_SCRIPTS),THREADS=$(BACKEND_THREADS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha256
	$(call ECO_ROUND,$(ECO_DIR)/round1/eco.odb,$(ECO_DIR)/round1/eco.spef)

# DRIVERS
# Nets still over the slew or capacitance limit get a buffer at their driver, and a third round
# repairs and routes again.
ECO_DRIVERS := $(ECO_DIR)/drivers

$(ECO_DRIVERS)/inputs.sha256: $(ECO_DIR)/eco.odb FORCE
	$(call stamp,$< $(ECO_DIR)/eco.spef flow/eco_drivers.tcl $(ECO_SCRIPTS),THREADS=$(BACKEND_THREADS))

$(ECO_DRIVERS)/eco.odb: $(ECO_DRIVERS)/inputs.sha256
	OUTPUT_DB=$(@D)/eco_drivers.odb SPEF_FILE=$(ECO_DIR)/eco.spef $(call BACKEND_RUN,$(ECO_DIR)/eco.odb) \
		$(OPENROAD) flow/eco_drivers.tcl > $(@D)/drivers.log 2>&1 || { tail -20 $(@D)/drivers.log; exit 1; }
	@grep 'eco_drivers:' $(@D)/drivers.log
	$(call ECO_ROUND,$(@D)/eco_drivers.odb,$(ECO_DIR)/eco.spef)

# LAST ECO: ELECTRICAL AND SLOT-METRIC
# The third round's setup repair and route leave a few nets over the slew or capacitance limit
# (10 pins in route-7) and tree nets whose far registers are over the typical corner's clock-pin
# slew (3 pins in route-7), and the slot-metric bytes of the falling edge missed setup at slow
# (-0.069 ns). On that round's extraction: tree nets with slow far registers get a copy of their
# driver at those registers (flow/eco_clocks.tcl); the lag line's early tap gets a buffer and each
# byte's smallest gates the next size (flow/eco_metric.tcl); signal nets over their limits get a
# buffer at their driver; then electrical and hold repair in func without setup repair
# (flow/eco_hold.tcl) and hold in the test modes, and the block is routed again.
ECO_ELECTRICAL := $(ECO_DIR)/electrical
ECO_ELECTRICAL_SCRIPTS := flow/eco_clocks.tcl flow/eco_metric.tcl flow/eco_drivers.tcl flow/eco_hold.tcl $(ECO_SCRIPTS)

$(ECO_ELECTRICAL)/inputs.sha256: $(ECO_DRIVERS)/eco.odb FORCE
	$(call stamp,$< $(ECO_DRIVERS)/eco.spef $(ECO_ELECTRICAL_SCRIPTS),THREADS=$(BACKEND_THREADS))

$(ECO_ELECTRICAL)/eco.odb: $(ECO_ELECTRICAL)/inputs.sha256
	OUTPUT_DB=$(@D)/eco_clocks.odb SPEF_FILE=$(ECO_DRIVERS)/eco.spef $(call BACKEND_RUN,$(ECO_DRIVERS)/eco.odb) \
		$(OPENROAD) flow/eco_clocks.tcl > $(@D)/clocks.log 2>&1 || { tail -20 $(@D)/clocks.log; exit 1; }
	@grep 'eco_clocks:' $(@D)/clocks.log
	OUTPUT_DB=$(@D)/eco_metric.odb $(call BACKEND_RUN,$(@D)/eco_clocks.odb) \
		$(OPENROAD) flow/eco_metric.tcl > $(@D)/metric.log 2>&1 || { tail -20 $(@D)/metric.log; exit 1; }
	@grep 'eco_metric:' $(@D)/metric.log
	OUTPUT_DB=$(@D)/eco_drivers.odb SPEF_FILE=$(ECO_DRIVERS)/eco.spef $(call BACKEND_RUN,$(@D)/eco_metric.odb) \
		$(OPENROAD) flow/eco_drivers.tcl > $(@D)/drivers.log 2>&1 || { tail -20 $(@D)/drivers.log; exit 1; }
	@grep 'eco_drivers:' $(@D)/drivers.log
	OUTPUT_DB=$(@D)/eco_func.odb SPEF_FILE=$(ECO_DRIVERS)/eco.spef $(call BACKEND_RUN,$(@D)/eco_drivers.odb) \
		$(OPENROAD) flow/eco_hold.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@cat $(@D)/func_after.txt
	$(call MODE_HOLD,bist,$(@D)/eco_func.odb,$(@D)/eco_bist.odb,SPEF_FILE=$(ECO_DRIVERS)/eco.spef)
	$(call MODE_HOLD,shift,$(@D)/eco_bist.odb,$(@D)/eco_shift.odb,SPEF_FILE=$(ECO_DRIVERS)/eco.spef)
	$(call MODE_HOLD,capture,$(@D)/eco_shift.odb,$(@D)/eco_modes.odb,SPEF_FILE=$(ECO_DRIVERS)/eco.spef)
	$(call BACKEND_RUN,$(@D)/eco_modes.odb) $(OPENROAD) flow/eco_route.tcl > $(@D)/route.log 2>&1 \
		|| { tail -20 $(@D)/route.log; exit 1; }
	@grep -E 'eco_route:|DRT-0199' $(@D)/route.log | tail -2
	@head -9 $(@D)/timing.txt

# LAST ECO: TOUCH-UP
# The drivers of pins still over the slew or capacitance limit after the electrical round take the
# next size (flow/eco_touchup.tcl), and the block is routed again.
ECO_TOUCHUP := $(ECO_DIR)/touchup

$(ECO_TOUCHUP)/inputs.sha256: $(ECO_ELECTRICAL)/eco.odb FORCE
	$(call stamp,$< $(ECO_ELECTRICAL)/eco.spef flow/eco_touchup.tcl $(ECO_SCRIPTS),THREADS=$(BACKEND_THREADS))

$(ECO_TOUCHUP)/eco.odb: $(ECO_TOUCHUP)/inputs.sha256
	OUTPUT_DB=$(@D)/eco_touchup.odb SPEF_FILE=$(ECO_ELECTRICAL)/eco.spef $(call BACKEND_RUN,$(ECO_ELECTRICAL)/eco.odb) \
		$(OPENROAD) flow/eco_touchup.tcl > $(@D)/touchup.log 2>&1 || { tail -20 $(@D)/touchup.log; exit 1; }
	@grep 'eco_touchup:' $(@D)/touchup.log
	$(call BACKEND_RUN,$(@D)/eco_touchup.odb) $(OPENROAD) flow/eco_route.tcl > $(@D)/route.log 2>&1 \
		|| { tail -20 $(@D)/route.log; exit 1; }
	@grep -E 'eco_route:|DRT-0199' $(@D)/route.log | tail -2
	@head -9 $(@D)/timing.txt

# LAST ECO: SLOT-METRIC WINDOW
# Each byte's test-mode gate becomes a cell that rises as fast as it falls, and sm_valid's select
# gets one more stage (flow/eco_window.tcl), and the block is routed again.
ECO_WINDOW := $(ECO_DIR)/window

$(ECO_WINDOW)/inputs.sha256: $(ECO_TOUCHUP)/eco.odb FORCE
	$(call stamp,$< $(ECO_TOUCHUP)/eco.spef flow/eco_window.tcl $(ECO_SCRIPTS),THREADS=$(BACKEND_THREADS))

$(ECO_WINDOW)/eco.odb: $(ECO_WINDOW)/inputs.sha256
	OUTPUT_DB=$(@D)/eco_window.odb $(call BACKEND_RUN,$(ECO_TOUCHUP)/eco.odb) \
		$(OPENROAD) flow/eco_window.tcl > $(@D)/window.log 2>&1 || { tail -20 $(@D)/window.log; exit 1; }
	@grep 'eco_window:' $(@D)/window.log
	$(call BACKEND_RUN,$(@D)/eco_window.odb) $(OPENROAD) flow/eco_route.tcl > $(@D)/route.log 2>&1 \
		|| { tail -20 $(@D)/route.log; exit 1; }
	@grep -E 'eco_route:|DRT-0199' $(@D)/route.log | tail -2
	@head -9 $(@D)/timing.txt

# LAST ECO: SETUP, SLEW, HOLD AND SPARE CELLS
# Cells with slow edges on the paths that still fail setup at slow, and the drivers of pins over their
# limits, take the next size or a buffer (flow/eco_setup.tcl). Hold is then repaired in every mode with a
# margin of LAST_HOLD_MARGIN, since the routes after the electrical round and fill on a capture clock
# alone took the thinnest hold at fast in shift from the repair's 0.03 ns to -0.004 ns (flat, fill on one
# side, signoff-clean-6). The spare clusters then go into free sites (flow/eco_spares.tcl), and the block
# is routed again.
ECO_SETUP := $(ECO_DIR)/setup
LAST_HOLD_MARGIN := 0.04
LAST_HOLD = MODE=$(1) INPUT_DB=$(2) OUTPUT_DB=$(3) SDC_FILE=$(BACKEND_SDC) STAGE_DIR=$(@D) THREADS=$(BACKEND_THREADS) \
	SPEF_FILE=$(ECO_WINDOW)/eco.spef HOLD_MARGIN=$(LAST_HOLD_MARGIN) \
	$(OPENROAD) flow/last_hold.tcl > $(@D)/hold_$(1).log 2>&1 || { tail -20 $(@D)/hold_$(1).log; exit 1; }

$(ECO_SETUP)/inputs.sha256: $(ECO_WINDOW)/eco.odb FORCE
	$(call stamp,$< $(ECO_WINDOW)/eco.spef flow/eco_setup.tcl flow/last_hold.tcl flow/eco_spares.tcl flow/spares.tcl $(ECO_SCRIPTS),THREADS=$(BACKEND_THREADS) LAST_HOLD_MARGIN=$(LAST_HOLD_MARGIN))

$(ECO_SETUP)/eco.odb: $(ECO_SETUP)/inputs.sha256
	OUTPUT_DB=$(@D)/eco_setup.odb SPEF_FILE=$(ECO_WINDOW)/eco.spef $(call BACKEND_RUN,$(ECO_WINDOW)/eco.odb) \
		$(OPENROAD) flow/eco_setup.tcl > $(@D)/setup.log 2>&1 || { tail -20 $(@D)/setup.log; exit 1; }
	@grep 'eco_setup:' $(@D)/setup.log
	$(call LAST_HOLD,func,$(@D)/eco_setup.odb,$(@D)/hold_func.odb)
	$(call LAST_HOLD,bist,$(@D)/hold_func.odb,$(@D)/hold_bist.odb)
	$(call LAST_HOLD,shift,$(@D)/hold_bist.odb,$(@D)/hold_shift.odb)
	$(call LAST_HOLD,capture,$(@D)/hold_shift.odb,$(@D)/hold_modes.odb)
	@cat $(@D)/func_after.txt $(@D)/bist_after.txt $(@D)/shift_after.txt $(@D)/capture_after.txt | grep -E '^(mode|hold_wns)'
	OUTPUT_DB=$(@D)/eco_spares.odb $(call BACKEND_RUN,$(@D)/hold_modes.odb) \
		$(OPENROAD) flow/eco_spares.tcl > $(@D)/spares.log 2>&1 || { tail -20 $(@D)/spares.log; exit 1; }
	@grep 'eco_spares:' $(@D)/spares.log
	$(call BACKEND_RUN,$(@D)/eco_spares.odb) $(OPENROAD) flow/eco_route.tcl > $(@D)/route.log 2>&1 \
		|| { tail -20 $(@D)/route.log; exit 1; }
	@grep -E 'eco_route:|DRT-0199' $(@D)/route.log | tail -2
	@head -9 $(@D)/timing.txt

# LAST ECO: ONE BYTE'S LAUNCH
# The bytes named in flow/eco_launch.tcl get their test-mode gate, scan-out mux and port drive moved into
# their DDR mux's group, and only the nets of those cells are routed again (flow/launch_route.tcl).
ECO_LAUNCH := $(ECO_DIR)/launch

$(ECO_LAUNCH)/inputs.sha256: $(ECO_SETUP)/eco.odb FORCE
	$(call stamp,$< $(ECO_SETUP)/eco.spef flow/eco_launch.tcl flow/launch_route.tcl $(ECO_SCRIPTS),THREADS=$(BACKEND_THREADS))

$(ECO_LAUNCH)/eco.odb: $(ECO_LAUNCH)/inputs.sha256
	OUTPUT_DB=$(@D)/eco_launch.odb $(call BACKEND_RUN,$(ECO_SETUP)/eco.odb) \
		$(OPENROAD) flow/eco_launch.tcl > $(@D)/launch.log 2>&1 || { tail -20 $(@D)/launch.log; exit 1; }
	@grep 'eco_launch:' $(@D)/launch.log
	$(call BACKEND_RUN,$(@D)/eco_launch.odb) $(OPENROAD) flow/launch_route.tcl > $(@D)/route.log 2>&1 \
		|| { tail -20 $(@D)/route.log; exit 1; }
	@grep -E 'launch_route:|DRT-0199' $(@D)/route.log | tail -2
	@head -9 $(@D)/timing.txt

# LAST ECO: SETUP IN THE TEST MODES
# flow/eco_mode_setup.tcl sizes up the slow drivers of paths near a setup miss in bist, shift and capture,
# one session each at slow, and flow/launch_route.tcl routes the resized cells' nets alone; a stage that
# resizes nothing passes the launch stage's database on as it is. The result is then timed in each mode
# (CHECK=1), which fails on a miss.
ECO_MODES := $(ECO_DIR)/modes
TEST_MODES := bist shift capture

$(ECO_MODES)/inputs.sha256: $(ECO_LAUNCH)/eco.odb FORCE
	$(call stamp,$< $(ECO_LAUNCH)/eco.spef flow/eco_mode_setup.tcl flow/launch_route.tcl $(ECO_SCRIPTS),THREADS=$(BACKEND_THREADS))

$(ECO_MODES)/eco.odb: $(ECO_MODES)/inputs.sha256
	cp $(ECO_LAUNCH)/eco.odb $(@D)/setup_start.odb
	set -e; input=$(@D)/setup_start.odb; for mode in $(TEST_MODES); do \
		MODE=$$mode OUTPUT_DB=$(@D)/setup_$$mode.odb SPEF_FILE=$(ECO_LAUNCH)/eco.spef $(call BACKEND_RUN,$$input) \
			$(OPENROAD) flow/eco_mode_setup.tcl > $(@D)/setup_$$mode.log 2>&1 || { tail -20 $(@D)/setup_$$mode.log; exit 1; }; \
		grep 'eco_mode_setup:' $(@D)/setup_$$mode.log; input=$(@D)/setup_$$mode.odb; \
	done
	if [ "$$(grep -l 'eco_mode_setup: mode .*, 0 cells resized' $(TEST_MODES:%=$(@D)/setup_%.log) | wc -l)" = $(words $(TEST_MODES)) ]; then \
		cp $(ECO_LAUNCH)/eco.odb $(ECO_LAUNCH)/eco.def $(ECO_LAUNCH)/eco.spef $(ECO_LAUNCH)/timing.txt $(@D)/; \
	else \
		$(call BACKEND_RUN,$(@D)/setup_capture.odb) $(OPENROAD) flow/launch_route.tcl > $(@D)/route.log 2>&1 \
			|| { tail -20 $(@D)/route.log; exit 1; }; \
		grep -E 'launch_route:|DRT-0199' $(@D)/route.log | tail -2; \
	fi
	@head -9 $(@D)/timing.txt
	set -e; for mode in $(TEST_MODES); do \
		CHECK=1 MODE=$$mode SPEF_FILE=$(@D)/eco.spef $(call BACKEND_RUN,$(@D)/eco.odb) \
			$(OPENROAD) flow/eco_mode_setup.tcl > $(@D)/check_$$mode.log 2>&1 || { tail -20 $(@D)/check_$$mode.log; exit 1; }; \
		grep 'eco_mode_setup:' $(@D)/check_$$mode.log; \
	done

# LAST ECO: SRAM INPUT ANTENNAS
# Each SRAM input pin whose routed ratio and the macro's own ratio come to 190 or more on a layer without a
# diode gets a buffer of its own (flow/eco_antenna.tcl), and only the changed nets are routed again. The
# test modes' setup is checked again as in the stage before. A stage that finds no such pin passes the
# database on as it is.
ECO_ANTENNA := $(ECO_DIR)/antenna
$(ECO_ANTENNA)/inputs.sha256: $(ECO_MODES)/eco.odb FORCE
	$(call stamp,$< $(ECO_MODES)/eco.spef flow/eco_antenna.tcl flow/launch_route.tcl flow/spares.tcl $(ECO_SCRIPTS),THREADS=$(BACKEND_THREADS))

$(ECO_ANTENNA)/eco.odb: $(ECO_ANTENNA)/inputs.sha256
	OUTPUT_DB=$(@D)/eco_antenna.odb $(call BACKEND_RUN,$(ECO_MODES)/eco.odb) $(OPENROAD) flow/eco_antenna.tcl \
		> $(@D)/antenna.log 2>&1 || { tail -20 $(@D)/antenna.log; exit 1; }
	@grep 'eco_antenna:' $(@D)/antenna.log
	if grep -q 'eco_antenna: .* checked, 0 at' $(@D)/antenna.log; then \
		cp $(ECO_MODES)/eco.odb $(ECO_MODES)/eco.def $(ECO_MODES)/eco.spef $(ECO_MODES)/timing.txt $(@D)/; \
	else \
		$(call BACKEND_RUN,$(@D)/eco_antenna.odb) $(OPENROAD) flow/launch_route.tcl > $(@D)/route.log 2>&1 \
			|| { tail -20 $(@D)/route.log; exit 1; }; \
		grep -E 'launch_route:|DRT-0199' $(@D)/route.log | tail -2; \
		set -e; for mode in $(TEST_MODES); do \
			CHECK=1 MODE=$$mode SPEF_FILE=$(@D)/eco.spef $(call BACKEND_RUN,$(@D)/eco.odb) \
				$(OPENROAD) flow/eco_mode_setup.tcl > $(@D)/check_$$mode.log 2>&1 || { tail -20 $(@D)/check_$$mode.log; exit 1; }; \
			grep 'eco_mode_setup:' $(@D)/check_$$mode.log; \
		done; \
	fi
	@head -9 $(@D)/timing.txt

# VIEWS FOR THE CHIP
ECO_LAST = $(ECO_ANTENNA)

# Layout views in one session, and each timing view in a session of its own.
$(FINAL_DIR)/inputs.sha256: $(ECO_LAST)/eco.odb FORCE
	$(call stamp,$< $(ECO_LAST)/eco.spef flow/final.tcl flow/view_derated_checks.tcl flow/view_early_arcs.tcl \
		flow/spef_corners.tcl $(BACKEND_SDC_FILES) $(TIMING_VIEWS:%=$(SDC_DIR)/pad_slews_%.txt),THREADS=$(BACKEND_THREADS))

$(FINAL_DIR)/pcr_core_routed.gds: $(FINAL_DIR)/inputs.sha256
	VIEW=layout $(call BACKEND_RUN,$(ECO_LAST)/eco.odb) $(OPENROAD) flow/final.tcl > $(@D)/layout.log 2>&1 \
		|| { tail -20 $(@D)/layout.log; exit 1; }
	mv $(@D)/pcr_core.gds $@

# METAL FILL
# flow/core_fill.py fills Metal1 to Metal5 in the routed GDS and lists its rectangles; flow/fill_db.tcl
# puts the same rectangles into the database as its fill (pcr_core.odb, which sign-off reads) and extracts
# the block with them tied to ground, the upper bound of each net's capacitance with fill
# (pcr_core_fill.spef), beside each corner's copy of the routed extraction without fill (eco_CORNER.spef).
# The fill is made twice: the full fill first (fill_full/), whose extraction names the nets that fill then
# keeps clear of (flow/fill_keepout.tcl: paths under KEEP_SLACK at slow and the slot-metric port), and
# the fill with that keep-out, which is the block's. The chip, sign-off and the hand-off read pcr_core.gds,
# the routed GDS with that fill.
KEEP_SLACK := 0.1
CORE_FILL = klayout -b -r flow/core_fill.py -rd routed=$(FINAL_DIR)/pcr_core_routed.gds -rd out=$(1)/pcr_core.gds \
	-rd report_file=$(1)/fill_density.txt -rd shapes_file=$(1)/fill_shapes.txt -rd keepout=$(2) > $(1)/fill.log 2>&1 \
	|| { tail -20 $(1)/fill.log; exit 1; }
FILL_DB = DESIGN=pcr_core FILL_SHAPES=$(1)/fill_shapes.txt SPEF_FILE=$(ECO_LAST)/eco.spef INPUT_DB=$(FINAL_DIR)/pcr_core_routed.odb \
	STAGE_DIR=$(1) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/fill_db.tcl > $(1)/fill_db.log 2>&1 || { tail -20 $(1)/fill_db.log; exit 1; }

$(FINAL_DIR)/fill_inputs.sha256: $(FINAL_DIR)/pcr_core_routed.gds FORCE
	$(call stamp,$< $(@D)/pcr_core_routed.odb $(ECO_LAST)/eco.spef $(BACKEND_SDC) flow/core_fill.py flow/fill_db.tcl \
		flow/fill_keepout.tcl flow/fill_keepout_shapes.py flow/spef_corners.tcl,THREADS=$(BACKEND_THREADS) KEEP_SLACK=$(KEEP_SLACK))

$(FINAL_DIR)/pcr_core.gds: $(FINAL_DIR)/fill_inputs.sha256
	@mkdir -p $(@D)/fill_full
	$(call CORE_FILL,$(@D)/fill_full,none)
	$(call FILL_DB,$(@D)/fill_full)
	@grep -E 'fill_db: (nets|largest)' $(@D)/fill_full/fill_db.log
	INPUT_DB=$(@D)/pcr_core_routed.odb SPEF_FILE=$(@D)/fill_full/pcr_core_fill.spef SDC_FILE=$(BACKEND_SDC) KEEP_SLACK=$(KEEP_SLACK) \
		STAGE_DIR=$(@D) $(OPENROAD) flow/fill_keepout.tcl > $(@D)/keepout.log 2>&1 || { tail -20 $(@D)/keepout.log; exit 1; }
	INPUT_DB=$(@D)/pcr_core_routed.odb NETS=$(@D)/keepout_nets.txt OUT=$(@D)/keepout_shapes.txt \
		openroad -python -no_splash -exit flow/fill_keepout_shapes.py > $(@D)/keepout_shapes.log 2>&1 \
		|| { tail -20 $(@D)/keepout_shapes.log; exit 1; }
	@grep -h 'fill_keepout' $(@D)/keepout.log $(@D)/keepout_shapes.log
	$(call CORE_FILL,$(@D),$(@D)/keepout_shapes.txt)
	@cat $(@D)/fill_density.txt
	$(call FILL_DB,$(@D))
	@grep 'fill_db:' $(@D)/fill_db.log

# Each view is written from the extraction with fill.
$(FINAL_DIR)/pcr_core_%.lib: $(FINAL_DIR)/inputs.sha256 $(FINAL_DIR)/pcr_core.gds
	VIEW=$* SPEF_FILE=$(@D)/pcr_core_fill.spef $(call BACKEND_RUN,$(ECO_LAST)/eco.odb) \
		$(OPENROAD) flow/final.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
