# CHIP LEVEL
CHIP_BUILD ?= build/pcr_chip
CHIP_CORE_RTL ?= $(filter-out rtl/pcr_chip.sv,$(sort $(wildcard rtl/*.sv)))
CHIP_THREADS := 4
CHIP_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHIP_THREADS)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# The core's hand-off views are read where its flow leaves them. They enter the chip's stamps by content and
# are never prerequisites, so no chip target can start the core's own stages.
CORE_VIEWS ?= build/pcr_core/final
CORE_VIEWS_LEF := $(CORE_VIEWS)/pcr_core.lef
CORE_LEF := $(CHIP_BUILD)/core/pcr_core.lef
CORE_GDS := $(CORE_VIEWS)/pcr_core.gds
CORE_LIBS := $(CORE_VIEWS)/pcr_core_slow.lib $(CORE_VIEWS)/pcr_core_typ.lib $(CORE_VIEWS)/pcr_core_fast.lib
CHIP_ENV := CHIP_BUILD=$(CHIP_BUILD) CORE_LEF=$(CORE_LEF) CORE_GDS=$(CORE_GDS) CORE_VIEWS=$(CORE_VIEWS)
CHIP_SDC := constraints/pcr_chip/func.sdc

.PHONY: chip-netlist chip-abstract chip-floorplan chip-pdn chip-route chip-final chip-picture chip-pad-timing chip-views check-padmap chip-force

chip-netlist: $(CHIP_BUILD)/synth/pcr_chip.v
chip-abstract: $(CORE_LEF)
chip-floorplan: $(CHIP_BUILD)/floorplan/pcr_chip.odb
chip-pdn: $(CHIP_BUILD)/pdn/pcr_chip.odb
chip-route: $(CHIP_BUILD)/route/pcr_chip.odb
# The bond pad's Liberty and model, which the chip's sign-off reads for every macro, also in CI.
BONDPAD_VIEWS := $(CHIP_BUILD)/views/bondpad_70x70.lib
CHIP_VIEWS := $(CHIP_BUILD)/final/pcr_chip.lef $(CHIP_BUILD)/final/pcr_chip_slow.lib $(CHIP_BUILD)/final/pcr_chip_typ.lib \
	$(CHIP_BUILD)/final/pcr_chip_fast.lib
chip-final: $(CHIP_BUILD)/final/pcr_chip.gds $(BONDPAD_VIEWS) $(CHIP_VIEWS)
chip-views: $(CHIP_VIEWS)
chip-picture: $(CHIP_BUILD)/final/pcr_chip.png
chip-pad-timing: $(CHIP_BUILD)/notes/pad_timing_slow.txt $(CHIP_BUILD)/notes/pad_timing_typical.txt $(CHIP_BUILD)/notes/pad_timing_fast.txt

# STAMPS
# As in the core's flow: a stage reruns when the sha256 of its inputs or settings changes.
define chip_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# NETLIST
$(CHIP_BUILD)/synth/pcr_chip.v: rtl/pcr_chip.sv $(CHIP_CORE_RTL) flow/chip_netlist.tcl
	@mkdir -p $(@D)
	$(CHIP_ENV) CORE_RTL="$(CHIP_CORE_RTL)" TMPDIR=/tmp yosys -q -l $(@D)/netlist.log -c flow/chip_netlist.tcl

# CORE ABSTRACT
# The core's own abstract, with its obstruction clipped to the outline on the pins' layers.
$(CHIP_BUILD)/core/inputs.sha256: chip-force
	$(call chip_stamp,$(CORE_VIEWS_LEF) flow/chip_core_lef.py,)

$(CORE_LEF): $(CHIP_BUILD)/core/inputs.sha256
	python3 flow/chip_core_lef.py $(CORE_VIEWS_LEF) $@

# FLOOR PLAN
$(CHIP_BUILD)/floorplan/inputs.sha256: $(CHIP_BUILD)/synth/pcr_chip.v $(CORE_LEF) chip-force
	$(call chip_stamp,$< $(CORE_LEF) flow/chip_floorplan.tcl flow/chip_padmap.tcl,THREADS=$(CHIP_THREADS))

$(CHIP_BUILD)/floorplan/pcr_chip.odb: $(CHIP_BUILD)/floorplan/inputs.sha256
	$(CHIP_ENV) $(CHIP_OPENROAD) flow/chip_floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep '^die ' $(@D)/floorplan.log

# POWER GRID
$(CHIP_BUILD)/pdn/inputs.sha256: $(CHIP_BUILD)/floorplan/pcr_chip.odb chip-force
	$(call chip_stamp,$< flow/chip_pdn.tcl,THREADS=$(CHIP_THREADS))

$(CHIP_BUILD)/pdn/pcr_chip.odb: $(CHIP_BUILD)/pdn/inputs.sha256
	$(CHIP_ENV) $(CHIP_OPENROAD) flow/chip_pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; exit 1; }

# ROUTING
# Antenna diodes at the block's edge, then global and detailed routing of the pad nets.
$(CHIP_BUILD)/route/inputs.sha256: $(CHIP_BUILD)/pdn/pcr_chip.odb chip-force
	$(call chip_stamp,$< flow/chip_route.tcl flow/spares.tcl,THREADS=$(CHIP_THREADS))

$(CHIP_BUILD)/route/pcr_chip.odb: $(CHIP_BUILD)/route/inputs.sha256
	$(CHIP_ENV) $(CHIP_OPENROAD) flow/chip_route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep 'DRT-0199' $(@D)/route.log | tail -1

# FINAL VIEWS
# Database, netlist, SPEF and the merged GDS from OpenROAD, then seal ring and fill from KLayout.
$(CHIP_BUILD)/final/inputs.sha256: $(CHIP_BUILD)/route/pcr_chip.odb chip-force
	$(call chip_stamp,$< $(CORE_LEF) $(CORE_GDS) flow/chip_final.tcl,THREADS=$(CHIP_THREADS))

$(CHIP_BUILD)/final/pcr_chip_routed.odb: $(CHIP_BUILD)/final/inputs.sha256
	$(CHIP_ENV) $(CHIP_OPENROAD) flow/chip_final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }

# Seal ring and fill, then the chip's metal fill into its database (pcr_chip.odb, which sign-off reads) and
# the extraction with that fill tied to ground, the upper bound of each net's capacitance with fill
# (pcr_chip_fill.spef), as for the block.
$(CHIP_BUILD)/final/gds_inputs.sha256: $(CHIP_BUILD)/final/pcr_chip_routed.odb chip-force
	$(call chip_stamp,$< $(@D)/pcr_chip_merged.gds $(@D)/pcr_chip.spef flow/chip_gds.py flow/fill_db.tcl flow/spef_corners.tcl,THREADS=$(CHIP_THREADS))

$(CHIP_BUILD)/final/pcr_chip.odb: $(CHIP_BUILD)/final/pcr_chip.gds

$(CHIP_BUILD)/final/pcr_chip.gds: $(CHIP_BUILD)/final/gds_inputs.sha256
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r flow/chip_gds.py \
		-rd merged=$(@D)/pcr_chip_merged.gds -rd out=$@ -rd report_file=$(@D)/density.txt \
		-rd shapes_file=$(@D)/fill_shapes.txt > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/density.txt
	DESIGN=pcr_chip INPUT_DB=$(@D)/pcr_chip_routed.odb FILL_SHAPES=$(@D)/fill_shapes.txt SPEF_FILE=$(@D)/pcr_chip.spef \
		STAGE_DIR=$(@D) THREADS=$(CHIP_THREADS) $(CHIP_OPENROAD) flow/fill_db.tcl > $(@D)/fill_db.log 2>&1 \
		|| { tail -20 $(@D)/fill_db.log; exit 1; }
	@grep 'fill_db:' $(@D)/fill_db.log

# Liberty and model of the bond pad, which sign-off reads for every macro.
$(CHIP_BUILD)/views/bondpad_70x70.lib: $(PLATFORM_DIR)/lef/bondpad_70x70.lef flow/chip_bondpad.py
	@mkdir -p $(@D)
	python3 flow/chip_bondpad.py $< $(@D)

$(CHIP_BUILD)/final/pcr_chip.png: $(CHIP_BUILD)/final/pcr_chip.gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$@ -rd width=1200

# CHIP VIEWS
# Abstract in one session, and each timing view in a session of its own.
$(CHIP_BUILD)/final/views_inputs.sha256: $(CHIP_BUILD)/final/pcr_chip.odb $(BONDPAD_VIEWS) chip-force
	$(call chip_stamp,$< $(@D)/pcr_chip_fill.spef $(BONDPAD_VIEWS) $(CORE_LIBS) $(CHIP_SDC) flow/chip_views.tcl flow/spef_corners.tcl,THREADS=$(CHIP_THREADS))

$(CHIP_BUILD)/final/pcr_chip.lef: $(CHIP_BUILD)/final/views_inputs.sha256
	VIEW=layout $(CHIP_ENV) $(CHIP_OPENROAD) flow/chip_views.tcl > $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; exit 1; }

$(CHIP_BUILD)/final/pcr_chip_%.lib: $(CHIP_BUILD)/final/views_inputs.sha256
	VIEW=$* $(CHIP_ENV) $(CHIP_OPENROAD) flow/chip_views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# PAD TIMING
$(CHIP_BUILD)/notes/pad_timing_%.txt: $(CHIP_BUILD)/floorplan/pcr_chip.odb flow/chip_pad_timing.tcl constraints/pcr_core/mission.sdc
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
