DESIGN := pcr_core
THREADS ?= 4
RTL_DIR ?= rtl
# The specification's outline comes from the frozen RTL's synthesis; auto sizes it from the
# current synthesis instead.
CORE_HEIGHT ?= freeze
PLACE_DENSITY_ADDON ?= 0.2
MODES := func bist shift capture

BUILD ?= build/$(DESIGN)
SDC_DIR := constraints/$(DESIGN)
# The pad ring is the chip's own top and instantiates pad cells that the core's libraries lack.
RTL_FILES = $(filter-out $(RTL_DIR)/pcr_chip.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc)
COMMON := flow/common.tcl
SCAN_SCRIPTS := flow/scan_common.tcl flow/scan_replace.tcl flow/scan_stitch.tcl

OPENROAD := openroad -no_splash -exit
YOSYS := TMPDIR=/tmp yosys -q
export THREADS PDK_ROOT FLOW_HOME

.PHONY: all synth floorplan pdn place route-picture ci-flow early check-flow check-floorplan check-scan check-modes pad-budgets \
	picture ci ci-lock ci-model ci-bench ci-unit ci-cases early-chip check-bad-unconstrained check-bad-unmatched check-bad-macro \
	check-bad-supply check-floorplan-bad check-floorplan-bad-utilization FORCE

all: place

include flow/chip.mk
include flow/backend.mk
include flow/checks.mk

# STAMPS
# A stage reruns when the sha256 of its inputs or settings changes, never for a date alone.
# The stamp is rewritten only when its content differs.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGES
# Later stages follow the same pattern: cts, route, eco, final.
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/placed.odb

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc_delay.script,THREADS=$(THREADS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	STAGE_DIR=$(@D) RTL_FILES="$(RTL_FILES)" $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/cells.txt

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$< $(BUILD)/synth/cells.txt flow/floorplan.tcl flow/pads.tcl flow/chip_padmap.tcl $(SCAN_SCRIPTS) $(COMMON),CORE_HEIGHT=$(CORE_HEIGHT))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha256
	BUILD_DIR=$(BUILD) STAGE_DIR=$(@D) CORE_HEIGHT=$(CORE_HEIGHT) $(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
		|| { tail -20 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/floorplan.txt

$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(COMMON),)

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha256
	BUILD_DIR=$(BUILD) STAGE_DIR=$(@D) $(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/pdn.odb FORCE
	$(call stamp,$< flow/place.tcl $(SCAN_SCRIPTS) $(COMMON) $(SDC_FILES),PLACE_DENSITY_ADDON=$(PLACE_DENSITY_ADDON) THREADS=$(THREADS))

$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha256
	BUILD_DIR=$(BUILD) STAGE_DIR=$(@D) SDC_FILE=$(SDC_DIR)/func.sdc PLACE_DENSITY_ADDON=$(PLACE_DENSITY_ADDON) \
		$(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	@head -3 $(@D)/timing.txt

# CHECKS
PLACED := $(BUILD)/place/placed.odb
CHECK_FLOW = ODB=$(1) SDC=$(2) $(OPENROAD) tests/flow/check_flow.tcl
CHECK_FLOORPLAN = ODB=$(1) SYNTH_CELLS=$(BUILD)/synth/cells.txt $(OPENROAD) tests/flow/check_floorplan.tcl

check-flow: $(PLACED)
	@for mode in $(MODES); do \
		$(call CHECK_FLOW,$(PLACED),$(SDC_DIR)/$$mode.sdc) > $(BUILD)/place/check_$$mode.log 2>&1; status=$$?; \
		grep -E '^(FAIL|check_flow)' $(BUILD)/place/check_$$mode.log; test $$status -eq 0 || exit 1; \
	done

check-floorplan: $(PLACED)
	$(call CHECK_FLOORPLAN,$(PLACED))

check-scan: $(PLACED)
	ODB=$(PLACED) $(OPENROAD) scripts/check_scan.tcl > $(BUILD)/place/check_scan.log 2>&1; status=$$?; \
		grep -v '^\[INFO' $(BUILD)/place/check_scan.log; exit $$status

ci-flow: check-flow check-floorplan check-scan

# SIGN-OFF
# signoff exits non-zero on SIGNOFF FAIL and ERROR, and zero on PASS, OPEN and PARTIAL.
SIGNOFF := signoff run -j $(THREADS)
early: $(PLACED)
	$(SIGNOFF) signoff/$(DESIGN).toml --early $(PLACED)

early-chip: $(CHIP_BUILD)/synth/pcr_chip.v $(BONDPAD_VIEWS)
	$(SIGNOFF) signoff/pcr_chip.toml --early $<

# PICTURE
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
picture: $(BUILD)/place/pcr_core_placed.png

$(BUILD)/place/pcr_core_placed.png: $(PLACED) flow/picture.tcl flow/picture.py
	BUILD_DIR=$(BUILD) STAGE_DIR=$(@D) $(OPENROAD) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@sed -n '/Final congestion report/,/^$$/p; /global_route failed/p' $(@D)/picture.log
	klayout -zz -r flow/picture.py -rd def_file=$(@D)/pcr_core_placed.def -rd lefs="$(PICTURE_LEFS)" \
		-rd congestion=$(@D)/congestion.rpt -rd out=$(basename $@)
	@cat $(basename $@)_channel.txt

route-picture: $(BUILD)/final/pcr_core_routed.png

$(BUILD)/final/pcr_core_routed.png: $(BUILD)/final/pcr_core.gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd out=$@ -rd width=1200

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so that one landing shows all of them; make still fails.
# The bench, its mutants and coverage run beside the flow; coverage joined at RTL freeze.
CI_CHECKS ?= lock,design,bench,mutants,coverage
ci:
	$(MAKE) -j 3 --keep-going --output-sync=target ci-lock ci-model ci-bench ci-flow early early-chip ci-unit ci-cases

ci-lock:
	signoff lock

ci-model:
	python3 model/test_model.py
	python3 model/gen_vectors.py --check

ci-bench: $(BONDPAD_VIEWS)
	$(SIGNOFF) signoff/pcr_chip.toml --only $(CI_CHECKS) --out build/signoff/ci_chip

ci-unit:
	$(MAKE) -C tests/xreset check
	$(MAKE) -C tests/random_reset check
	$(MAKE) -C tests/unit all
	tests/unit/run_input_side.sh
	tests/unit/run_timing_loop.sh
	tests/unit/run_control.sh

# The layout checks whose bad cases need no layout of the design.
ci-cases:
	$(MAKE) antenna-strict-bad
	$(MAKE) tm2-wide-space-bad

pad-budgets:
	@mkdir -p $(BUILD)/notes
	NOTES_FILE=$(BUILD)/notes/port_budgets.txt sta -no_splash -exit scripts/pad_budgets.tcl

# BAD INPUTS
# Each of these targets must fail: it runs a check on an input that breaks its rule.
CASES := $(BUILD)/cases

check-bad-unconstrained: $(PLACED)
	$(call CHECK_FLOW,$(PLACED),tests/cases/unconstrained.sdc)

check-bad-unmatched: $(PLACED)
	$(call CHECK_FLOW,$(PLACED),tests/cases/unmatched.sdc)

$(CASES)/%.odb: tests/cases/%.tcl $(PLACED)
	@mkdir -p $(@D)
	ODB=$(PLACED) OUT=$@ $(OPENROAD) $< > $(CASES)/$*.log 2>&1 || { tail $(CASES)/$*.log; exit 1; }

check-bad-macro: $(CASES)/overlapping_macro.odb
	$(call CHECK_FLOW,$<,$(SDC_DIR)/func.sdc)

check-bad-supply: $(CASES)/floating_supply.odb
	$(call CHECK_FLOW,$<,$(SDC_DIR)/func.sdc)

check-floorplan-bad: $(CASES)/floorplan_bad.odb
	$(call CHECK_FLOORPLAN,$<)

# A synthesis report whose cells would need a taller core than the outline's 52%.
check-floorplan-bad-utilization: $(PLACED)
	ODB=$(PLACED) SYNTH_CELLS=tests/cases/synth_cells_oversized.txt $(OPENROAD) tests/flow/check_floorplan.tcl

# SIGN-OFF OF BOTH LEVELS
# Both levels' layouts and views, the sign-off command on each level, and our own scripts. Every step
# after the layout runs even after a failure of another, and make still fails if any did.
SIGNOFF_OWN := ci-flow check-padmap scan-final bist-gate xreset flat-timing flat-timing-nofill fill-match em spares antenna-strict tm2-wide-space
.PHONY: signoff signoff-core signoff-chip signoff-own $(SIGNOFF_OWN:%=own-%) handoff

# The chip's LVS takes pcr_core as clean from the core's own run, so the chip's sign-off comes after it.
# The hand-off views and manifest are written before any sign-off run records its figures in
# runs/signoff.csv, so that the manifest names the commit as it was checked out. The core's sign-off and
# our own scripts run side by side, two at a time.
signoff:
	$(MAKE) final
	$(MAKE) chip-final
	status=0; $(MAKE) handoff || status=1; \
	$(MAKE) -j 2 --output-sync=target --keep-going signoff-core signoff-own || status=1; \
	$(MAKE) signoff-chip || status=1; exit $$status

signoff-core:
	$(SIGNOFF) signoff/pcr_core.toml --record --out build/signoff/pcr_core

signoff-chip: $(BONDPAD_VIEWS)
	$(SIGNOFF) signoff/pcr_chip.toml --record --out build/signoff/pcr_chip

signoff-own: $(SIGNOFF_OWN:%=own-%)

own-ci-flow: ci-flow
own-check-padmap: check-padmap
own-flat-timing:
	status=0; $(MAKE) flat-timing || status=1; $(MAKE) flat-flop-bad || status=1; exit $$status
own-flat-timing-nofill: flat-timing-nofill
own-fill-match: fill-match
own-em: em
own-spares: spares
own-antenna-strict: antenna-strict
own-tm2-wide-space: tm2-wide-space
own-scan-final:
	$(MAKE) -f tests/scan/scan.mk scan-final
own-bist-gate:
	$(MAKE) -C tests/bist bist-gate
own-xreset:
	$(MAKE) -C tests/xreset check

# HAND-OFF VIEWS
# Each level's GDS, abstract, timing views, netlist, parasitics and constraints, in one folder a level.
# The SPEF files count the metal fill as tied to ground (the upper bound of each net's capacitance with
# fill); the _nofill files are the routed extraction without it, the lower bound.
# The manifest names the commit, the run (HANDOFF_RUN) and the checksum of every file. Views written
# again after a hand-off, as the chip's GDS was in route-4, show there as a differing checksum.
HANDOFF := build/handoff
HANDOFF_RUN ?= not named
CORE_FINAL := $(BUILD)/final
handoff:
	rm -rf $(HANDOFF)/pcr_core $(HANDOFF)/pcr_chip $(HANDOFF)/manifest.txt
	@mkdir -p $(HANDOFF)/pcr_core $(HANDOFF)/pcr_chip
	cp $(CORE_FINAL)/pcr_core.gds $(CORE_FINAL)/pcr_core.lef $(CORE_FINAL)/pcr_core.v $(CORE_FINAL)/pcr_core_*.lib $(HANDOFF)/pcr_core/
	cp $(CORE_FINAL)/pcr_core_fill.spef $(HANDOFF)/pcr_core/pcr_core.spef
	cp $(ECO_LAST)/eco.spef $(HANDOFF)/pcr_core/pcr_core_nofill.spef
	for corner in slow typ fast; do cp $(CORE_FINAL)/pcr_core_fill_$$corner.spef $(HANDOFF)/pcr_core/pcr_core_$$corner.spef; \
		cp $(CORE_FINAL)/eco_$$corner.spef $(HANDOFF)/pcr_core/pcr_core_nofill_$$corner.spef; done
	cp $(SDC_DIR)/*.sdc $(HANDOFF)/pcr_core/
	cp $(CHIP_BUILD)/final/pcr_chip.gds $(CHIP_BUILD)/final/pcr_chip.v $(CHIP_VIEWS) $(HANDOFF)/pcr_chip/
	cp $(CHIP_BUILD)/final/pcr_chip_fill.spef $(HANDOFF)/pcr_chip/pcr_chip.spef
	cp $(CHIP_BUILD)/final/pcr_chip.spef $(HANDOFF)/pcr_chip/pcr_chip_nofill.spef
	cp constraints/pcr_chip/*.sdc $(HANDOFF)/pcr_chip/
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' with uncommitted changes')"; \
		echo "run $(HANDOFF_RUN)"; cd $(HANDOFF) && sha256sum pcr_core/* pcr_chip/*; } > $(HANDOFF)/manifest.txt
	@ls -l $(HANDOFF)/pcr_core $(HANDOFF)/pcr_chip
	@head -2 $(HANDOFF)/manifest.txt
