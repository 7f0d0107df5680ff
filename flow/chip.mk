# CHIP LEVEL
CHIP_BUILD ?= build/pcr_chip
CHIP_CORE_RTL ?= $(filter-out rtl/pcr_chip.sv,$(sort $(wildcard rtl/*.sv)))
CHIP_CORE_HEIGHT ?= 780
CHIP_THREADS ?= 4
CHIP_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHIP_THREADS)
CHIP_ENV := CHIP_BUILD=$(CHIP_BUILD)
CORE_FLOORPLAN := $(wildcard build/pcr_core/floorplan/*.odb)

.PHONY: chip-netlist chip-abstract chip-floorplan chip-pad-timing check-padmap

chip-netlist: $(CHIP_BUILD)/synth/pcr_chip.v
chip-abstract: $(CHIP_BUILD)/core/pcr_core.lef
chip-floorplan: $(CHIP_BUILD)/floorplan/pcr_chip.odb
chip-pad-timing: $(CHIP_BUILD)/notes/pad_timing_slow.txt $(CHIP_BUILD)/notes/pad_timing_fast.txt

$(CHIP_BUILD)/synth/pcr_chip.v: rtl/pcr_chip.sv $(CHIP_CORE_RTL) flow/chip_netlist.tcl
	@mkdir -p $(@D)
	$(CHIP_ENV) CORE_RTL="$(CHIP_CORE_RTL)" TMPDIR=/tmp yosys -q -l $(@D)/netlist.log -c flow/chip_netlist.tcl

# The core's own floor plan gives the abstract once it exists, else a stand-in from the port list.
$(CHIP_BUILD)/core/pcr_core.lef: $(CHIP_BUILD)/synth/pcr_chip.v $(CORE_FLOORPLAN) flow/chip_core_abstract.tcl flow/chip_padmap.tcl
	@mkdir -p $(@D)
	$(CHIP_ENV) CORE_HEIGHT=$(CHIP_CORE_HEIGHT) $(CHIP_OPENROAD) flow/chip_core_abstract.tcl > $(@D)/abstract.log 2>&1 \
		|| { tail -20 $(@D)/abstract.log; exit 1; }

$(CHIP_BUILD)/floorplan/pcr_chip.odb: $(CHIP_BUILD)/core/pcr_core.lef flow/chip_floorplan.tcl flow/chip_padmap.tcl
	@mkdir -p $(@D)
	$(CHIP_ENV) $(CHIP_OPENROAD) flow/chip_floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep '^die ' $(@D)/floorplan.log

$(CHIP_BUILD)/notes/pad_timing_%.txt: $(CHIP_BUILD)/floorplan/pcr_chip.odb flow/chip_pad_timing.tcl constraints/pcr_core/mission.sdc constraints/pcr_core/func.sdc
	@mkdir -p $(@D)
	$(CHIP_ENV) CORNER=$* $(CHIP_OPENROAD) flow/chip_pad_timing.tcl > $(@D)/pad_timing_$*.log 2>&1 \
		|| { tail -20 $(@D)/pad_timing_$*.log; exit 1; }
	@sed -n '/^case/,/^$$/p' $@

# PAD MAP
# The board's pinout must pass, and the same pinout with two pins swapped must fail.
check-padmap:
	PINOUT=tests/cases/board_pinout.txt CHIP_DB=$(CHIP_BUILD)/floorplan/pcr_chip.odb $(CHIP_OPENROAD) scripts/check_padmap.tcl
	@if PINOUT=tests/cases/board_pinout_swapped.txt CHIP_DB=$(CHIP_BUILD)/floorplan/pcr_chip.odb \
		$(CHIP_OPENROAD) scripts/check_padmap.tcl > $(CHIP_BUILD)/padmap_swapped.log 2>&1; then \
		echo "check-padmap: the swapped pinout passed"; exit 1; \
	else \
		grep 'PADMAP FAIL' $(CHIP_BUILD)/padmap_swapped.log || { cat $(CHIP_BUILD)/padmap_swapped.log; exit 1; }; \
	fi
