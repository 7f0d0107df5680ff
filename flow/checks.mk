# OWN SIGN-OFF SCRIPTS
CHECKS_BUILD := build/checks
STA := sta -no_splash -exit
CHECK_JOBS := 4

.PHONY: flat-timing flat-levels flat-timing-nofill flat-timing-onesided flat-timing-bad flat-onesided-bad em em-core em-chip em-bad fill-match fill-match-core fill-match-chip fill-match-bad fill-case

# FLAT TIMING
# Without a routed chip, its synthesis netlist can stand in without SPEF, and the figures are an estimate:
# make flat-timing FLAT_CHIP_NETLIST=build/pcr_chip/synth/pcr_chip.v FLAT_CHIP_SPEF=
# Both levels are timed with their metal fill: each extraction counts the fill as tied to ground, the upper
# bound of each net's capacitance with floating fill (flow/fill_db.tcl). make flat-timing-nofill times
# them on the routed extraction without fill, the lower bound, and make flat-timing-onesided on both,
# which make flat-timing runs as well.
FLAT_DIR ?= $(CHECKS_BUILD)/flat
FLAT_CORE_NETLIST ?= build/pcr_core/final/pcr_core.v
FLAT_CORE_SPEF_NAME ?= pcr_core_fill
FLAT_CORE_SPEF ?= build/pcr_core/final/$(FLAT_CORE_SPEF_NAME).spef
FLAT_CORE_VIEWS ?= build/pcr_core/final
FLAT_CHIP_NETLIST ?= build/pcr_chip/final/pcr_chip.v
FLAT_CHIP_SPEF ?= build/pcr_chip/final/pcr_chip_fill.spef
FLAT_CORE_SDC ?= constraints/pcr_core
FLAT_MODES ?= $(MODES)
FLAT_CORNERS ?= slow typical fast
FLAT_LEVELS ?= flat core chip
FLAT_EARLY_ENV ?=
# The core's parasitics at each corner are the flow's corner copies, which its views were written from.
FLAT_CORE_CORNER_SPEF = CORE_SPEF_slow=$(FLAT_CORE_VIEWS)/$(FLAT_CORE_SPEF_NAME)_slow.spef \
	CORE_SPEF_typical=$(FLAT_CORE_VIEWS)/$(FLAT_CORE_SPEF_NAME)_typ.spef CORE_SPEF_fast=$(FLAT_CORE_VIEWS)/$(FLAT_CORE_SPEF_NAME)_fast.spef
FLAT_ENV = OUT=$(FLAT_DIR) CORE_NETLIST=$(FLAT_CORE_NETLIST) CORE_SPEF=$(FLAT_CORE_SPEF) $(FLAT_CORE_CORNER_SPEF) CORE_VIEW_DIR=$(FLAT_CORE_VIEWS) \
	CHIP_NETLIST=$(FLAT_CHIP_NETLIST) CHIP_SPEF=$(FLAT_CHIP_SPEF) CORE_SDC_DIR=$(FLAT_CORE_SDC) \
	MODES="$(FLAT_MODES)" CORNERS="$(FLAT_CORNERS)" LEVELS="$(FLAT_LEVELS)" $(FLAT_EARLY_ENV)

flat-timing:
	@status=0; $(MAKE) --no-print-directory flat-levels || status=1; \
	$(MAKE) --no-print-directory flat-timing-onesided || status=1; exit $$status

# One session for each level, mode and corner, four at a time; a session that fails leaves no result,
# which the comparison then reports.
flat-levels:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do for level in $(FLAT_LEVELS); do \
		echo $$level $$mode $$corner; done; done; done | xargs -P $(CHECK_JOBS) -n 3 sh -c \
		'STEP=$$0 MODE=$$1 CORNER=$$2 $(FLAT_ENV) $(STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$$0_$$1_$$2.log 2>&1 \
		|| grep -h "FLAT FAIL" $(FLAT_DIR)/$$0_$$1_$$2.log' || true
	STEP=compare $(FLAT_ENV) $(STA) scripts/flat_timing.tcl

# Without fill: the routed extractions of both levels. The comparison with the chip through the core's
# views still reads the views, which are written from the extraction with fill.
FLAT_NOFILL_DIR ?= $(CHECKS_BUILD)/flat_nofill
FLAT_NOFILL_CORE_SPEF ?= $(ECO_LAST)/eco.spef
FLAT_NOFILL_CHIP_SPEF ?= build/pcr_chip/final/pcr_chip.spef
flat-timing-nofill:
	$(MAKE) --no-print-directory flat-levels FLAT_DIR=$(FLAT_NOFILL_DIR) FLAT_CORE_SPEF_NAME=eco \
		FLAT_CORE_SPEF=$(FLAT_NOFILL_CORE_SPEF) FLAT_CHIP_SPEF=$(FLAT_NOFILL_CHIP_SPEF)

# The core timed to the chip's pin window of the event ports, without the pads' skew, must fail against
# the flat run at those ports by more than 1 ns of hold.
flat-timing-bad:
	@if $(MAKE) --no-print-directory flat-levels FLAT_DIR=$(CHECKS_BUILD)/flat_bad FLAT_CORE_SDC=tests/cases/flat_pin_window \
		FLAT_MODES=func FLAT_CORNERS=slow > $(CHECKS_BUILD)/flat_bad.log 2>&1; then \
		echo "flat-timing-bad: the core timed without its pads passed"; exit 1; \
	fi
	@grep -E 'FLAT FAIL func slow core ev[01]_(valid|data\[[0-7]\]) hold: .*\(\+[1-9][0-9]*\.[0-9]+\)$$' $(CHECKS_BUILD)/flat_bad.log \
		|| { tail -20 $(CHECKS_BUILD)/flat_bad.log; echo "flat-timing-bad: failed, but not by the missing pad skew"; exit 1; }

# The func slow results of make flat-timing must fail the comparison once the flat one loses its flop
# setup line, since the setup WNS alone stops at a lockup latch's borrow.
FLAT_FLOP_BAD_DIR := $(CHECKS_BUILD)/flat_flop_bad
.PHONY: flat-flop-bad
flat-flop-bad:
	@rm -rf $(FLAT_FLOP_BAD_DIR) && mkdir -p $(FLAT_FLOP_BAD_DIR)
	cp $(FLAT_DIR)/*_func_slow.txt $(FLAT_FLOP_BAD_DIR)/ && sed -i '/^flop setup /d' $(FLAT_FLOP_BAD_DIR)/flat_func_slow.txt
	@if STEP=compare $(FLAT_ENV) OUT=$(FLAT_FLOP_BAD_DIR) MODES=func CORNERS=slow $(STA) scripts/flat_timing.tcl \
		> $(FLAT_FLOP_BAD_DIR)/compare.log 2>&1; then echo "flat-flop-bad: the result without flop setup passed"; exit 1; fi
	@grep -E '^FLAT FAIL .*/flat_func_slow\.txt: no flop setup$$' $(FLAT_FLOP_BAD_DIR)/compare.log \
		|| { tail -20 $(FLAT_FLOP_BAD_DIR)/compare.log; echo "flat-flop-bad: failed, but not on the missing flop setup"; exit 1; }

# ONE-SIDED FILL
# Fill may lie beside one side of a check only. The extraction without fill is read as the early
# parasitics and the one with fill as the late, in on-chip variation, so hold takes fill on the capture
# clock alone and setup on the launch clock and data alone. The chip with the core's views is left out,
# since the views hold the extraction with fill on both sides and so cannot follow the flat run here.
FLAT_ONESIDED_DIR ?= $(CHECKS_BUILD)/flat_onesided
FLAT_EARLY_CORE_SPEF_NAME ?= eco
FLAT_EARLY_CORE_SPEF ?= $(ECO_LAST)/eco.spef
FLAT_EARLY_CHIP_SPEF ?= $(if $(FLAT_CHIP_SPEF),build/pcr_chip/final/pcr_chip.spef)
FLAT_ONESIDED_ENV = EARLY_CORE_SPEF=$(FLAT_EARLY_CORE_SPEF) EARLY_CHIP_SPEF=$(FLAT_EARLY_CHIP_SPEF) \
	EARLY_CORE_SPEF_slow=$(FLAT_CORE_VIEWS)/$(FLAT_EARLY_CORE_SPEF_NAME)_slow.spef \
	EARLY_CORE_SPEF_typical=$(FLAT_CORE_VIEWS)/$(FLAT_EARLY_CORE_SPEF_NAME)_typ.spef \
	EARLY_CORE_SPEF_fast=$(FLAT_CORE_VIEWS)/$(FLAT_EARLY_CORE_SPEF_NAME)_fast.spef
FLAT_ONESIDED_RUN = $(MAKE) --no-print-directory flat-levels FLAT_DIR=$(FLAT_ONESIDED_DIR) FLAT_LEVELS="flat core" \
	FLAT_EARLY_ENV="$(FLAT_ONESIDED_ENV)"

# The evidence takes the worst hold path at fast in shift and the worst setup path at slow in func, and
# checks the nets of its capture clock and data against the SPEF file that each side read.
flat-timing-onesided:
	@status=0; $(FLAT_ONESIDED_RUN) || status=1; \
	echo shift fast min func slow max | xargs -P 2 -n 3 sh -c 'STEP=flat MODE=$$0 CORNER=$$1 EVIDENCE_SIDE=$$2 \
		$(FLAT_ENV) $(FLAT_ONESIDED_ENV) OUT=$(FLAT_ONESIDED_DIR)/evidence_$$0_$$1 \
		EVIDENCE_FILE=$(FLAT_ONESIDED_DIR)/evidence_$$0_$$1.txt $(STA) scripts/flat_onesided_evidence.tcl \
		> $(FLAT_ONESIDED_DIR)/evidence_$$0_$$1.log 2>&1 || { tail -n 3 $(FLAT_ONESIDED_DIR)/evidence_$$0_$$1.log; exit 255; }' \
		|| status=1; \
	cat $(FLAT_ONESIDED_DIR)/evidence_shift_fast.txt $(FLAT_ONESIDED_DIR)/evidence_func_slow.txt > $(FLAT_ONESIDED_DIR)/evidence.txt \
		|| status=1; \
	grep -h "FLAT EVIDENCE" $(FLAT_ONESIDED_DIR)/evidence.txt; exit $$status

# A clock net whose coupling caps are listed only under the other nets of each cap, as a merged SPEF
# once left them, must fail the evidence's check against the file's total: the reader takes a coupling cap
# only into the net whose section lists it, so the session's late capacitance falls below the file's.
FLAT_ONESIDED_BAD_DIR := $(CHECKS_BUILD)/flat_onesided_bad
flat-onesided-bad:
	@rm -rf $(FLAT_ONESIDED_BAD_DIR) && mkdir -p $(FLAT_ONESIDED_BAD_DIR)
	python3 tests/cases/flat_onesided/coupling_elsewhere.py $(FLAT_CORE_VIEWS)/$(FLAT_CORE_SPEF_NAME)_fast.spef \
		$(FLAT_ONESIDED_BAD_DIR)/late_fast.spef > $(FLAT_ONESIDED_BAD_DIR)/net.txt
	@if STEP=core MODE=shift CORNER=fast $(FLAT_ENV) $(FLAT_ONESIDED_ENV) OUT=$(FLAT_ONESIDED_BAD_DIR) \
		CORE_SPEF_fast=$(FLAT_ONESIDED_BAD_DIR)/late_fast.spef CHECK_NET=$$(cat $(FLAT_ONESIDED_BAD_DIR)/net.txt) \
		EVIDENCE_FILE=$(FLAT_ONESIDED_BAD_DIR)/evidence.txt $(STA) scripts/flat_onesided_evidence.tcl \
		> $(FLAT_ONESIDED_BAD_DIR)/evidence.log 2>&1; then \
		cat $(FLAT_ONESIDED_BAD_DIR)/evidence.log; echo "flat-onesided-bad: the clock net without its own coupling caps passed"; exit 1; \
	fi
	@grep -E "^FLAT EVIDENCE FAIL clock net $$(cat $(FLAT_ONESIDED_BAD_DIR)/net.txt) late: session [0-9.]+ fF below the [0-9.]+ fF of late_fast.spef$$" \
		$(FLAT_ONESIDED_BAD_DIR)/evidence.log \
		|| { tail -20 $(FLAT_ONESIDED_BAD_DIR)/evidence.log; echo "flat-onesided-bad: failed, but not on the late capacitance"; exit 1; }

# ELECTROMIGRATION
# The currents are the drop analysis' of the sign-off's ir check, run into a folder of each level's own.
# They are run again only when missing or older than the database. The databases are no prerequisites,
# so that these targets never rebuild a layout.
EM_DIR ?= $(CHECKS_BUILD)/em
EM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_DB_core ?= build/pcr_core/final/pcr_core.odb
EM_DB_chip ?= build/pcr_chip/final/pcr_chip.odb
EM_RUN_core ?= build/signoff/checks_em_core
EM_RUN_chip ?= build/signoff/checks_em_chip
# The ir check leaves out the pads' own supplies, which feed no logic cell or macro.
EM_WITHOUT_chip := --without IOVDD IOVSS
EM_CURRENTS = test $(EM_RUN_$(1))/ir/VDD.current.csv -nt $(EM_DB_$(1)) \
	|| signoff run -j $(CHECK_JOBS) signoff/pcr_$(1).toml --only ir --out $(EM_RUN_$(1))
CHECK_EM = python3 scripts/check_em.py --lef $(EM_LEF) --out $(EM_DIR) --db $(EM_DB_$(1)) $(EM_WITHOUT_$(1))

em: em-core em-chip

em-core em-chip: em-%:
	$(call EM_CURRENTS,$*)
	$(call CHECK_EM,$*) --currents $(EM_RUN_$*)/ir --name pcr_$*

# The same currents scaled up must fail on a layer's limit: eight times the core's, whose worst layer
# is at about a fifth of its limit (Metal1 0.18 in route-9, where five times passed), or fifteen
# times the chip's with EM_BAD=chip.
EM_BAD ?= core
EM_FACTOR_core := 8
EM_FACTOR_chip := 15
em-bad:
	$(call EM_CURRENTS,$(EM_BAD))
	python3 tests/cases/em_scaled_currents.py $(EM_RUN_$(EM_BAD))/ir $(EM_DIR)/scaled_$(EM_BAD) $(EM_FACTOR_$(EM_BAD))
	@if $(call CHECK_EM,$(EM_BAD)) --currents $(EM_DIR)/scaled_$(EM_BAD) --name scaled_$(EM_BAD) > $(EM_DIR)/scaled_$(EM_BAD).log 2>&1; then \
		cat $(EM_DIR)/scaled_$(EM_BAD).log; echo "em-bad: the scaled currents passed"; exit 1; \
	fi
	@grep -E '^EM FAIL scaled_$(EM_BAD): [A-Za-z0-9]+ at [0-9.]+ of its limit' $(EM_DIR)/scaled_$(EM_BAD).log \
		|| { cat $(EM_DIR)/scaled_$(EM_BAD).log; echo "em-bad: failed, but not on a limit"; exit 1; }

# ONE FILL
# Each level's GDS and the database that sign-off and timing read hold the same metal fill
# (scripts/fill_dump.tcl lists the database's, scripts/fill_match.py compares). The chip's GDS also holds
# the block's fill inside the block's cell, which is the block's own comparison, so the chip's leaves that
# cell out. The databases are no prerequisites, so that these targets never rebuild a layout.
FILL_DIR ?= $(CHECKS_BUILD)/fill
FILL_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
FILL_DB_core ?= build/pcr_core/final/pcr_core.odb
FILL_DB_chip ?= build/pcr_chip/final/pcr_chip.odb
FILL_GDS_core ?= build/pcr_core/final/pcr_core.gds
FILL_GDS_chip ?= build/pcr_chip/final/pcr_chip.gds
FILL_OWN_core := none
FILL_OWN_chip := pcr_core
FILL_MATCH = mkdir -p $(FILL_DIR) && ODB=$(2) OUT=$(FILL_DIR)/$(1).txt $(OPENROAD) scripts/fill_dump.tcl > $(FILL_DIR)/$(1)_dump.log 2>&1 \
	|| { tail -5 $(FILL_DIR)/$(1)_dump.log; echo "FILL MATCH FAIL $(1): the database's fill could not be read"; exit 1; }; \
	klayout -b -r scripts/fill_match.py -rd gds=$(3) -rd fills=$(FILL_DIR)/$(1).txt -rd layer_map=$(FILL_MAP) \
		-rd name=$(1) -rd exclude=$(4)

fill-match: fill-match-core fill-match-chip

fill-match-core fill-match-chip: fill-match-%:
	$(call FILL_MATCH,$*,$(FILL_DB_$*),$(FILL_GDS_$*),$(FILL_OWN_$*))

# The block's database with one fill rectangle taken out (tests/cases/fill_missing_piece.tcl) must fail.
fill-match-bad:
	@mkdir -p $(FILL_DIR)
	ODB=$(FILL_DB_core) OUT=$(FILL_DIR)/missing_piece.odb $(OPENROAD) tests/cases/fill_missing_piece.tcl > $(FILL_DIR)/missing_piece.log 2>&1 \
		|| { tail -5 $(FILL_DIR)/missing_piece.log; exit 1; }
	@if ( $(call FILL_MATCH,missing_piece,$(FILL_DIR)/missing_piece.odb,$(FILL_GDS_core),none) ) > $(FILL_DIR)/bad.log 2>&1; then \
		cat $(FILL_DIR)/bad.log; echo "fill-match-bad: a database without one fill piece passed"; exit 1; \
	fi
	@grep -E '^FILL MATCH FAIL missing_piece: Metal[1-5] differs: [0-9.]+ um2 only in the GDS and 0\.000 um2 only in the database' $(FILL_DIR)/bad.log \
		|| { cat $(FILL_DIR)/bad.log; echo "fill-match-bad: failed, but not on the missing piece"; exit 1; }

# FILL AND EXTRACTION
# One Metal2 wire beside fill on its layer and under it, extracted as the sign-off command extracts a block,
# with the fill held in each way that the database can hold it (tests/cases/fill_extraction/case.tcl).
# The table gives the wire's capacitance in each.
fill-case:
	@rm -rf $(CHECKS_BUILD)/fill_case
	FILL_CASE_OUT=$(CHECKS_BUILD)/fill_case $(OPENROAD) -no_init tests/cases/fill_extraction/case.tcl

# PAD SLEWS FOR THE BLOCK'S VIEWS
# flow/final.tcl writes each timing view with the edges that the chip's pads give the block's inputs.
# make pad-slews SLEW_RUN=name writes them from the routed chip in build/ (scripts/pad_slews.tcl); the
# files are committed, so a view does not wait for the chip that reads it.
SLEW_RUN ?= not named
.PHONY: pad-slews
pad-slews:
	@for pair in slow:slow typical:typ fast:fast; do corner=$${pair%%:*}; view=$${pair##*:}; \
		CORNER=$$corner SLEW_RUN='$(SLEW_RUN)' SLEW_FILE=constraints/pcr_core/pad_slews_$$view.txt \
		CORE_VIEW_DIR=$(FLAT_CORE_VIEWS) CHIP_NETLIST=$(FLAT_CHIP_NETLIST) CHIP_SPEF=$(FLAT_CHIP_SPEF) \
		$(STA) scripts/pad_slews.tcl || exit 1; done

# PORT BUDGETS
# make port-budgets measures each event and slot-metric port's slack by edge, flat and in the block alone,
# in every mode and corner (scripts/port_budgets/measure.tcl), and writes the budget tables that the
# block's SDC holds (scripts/port_budgets/derive.py) to $(BUDGET_DIR)/tables.txt. The block alone is timed
# with the SDC in FLAT_CORE_SDC, whose tables are the base of the difference.
BUDGET_DIR ?= $(CHECKS_BUILD)/port_budgets
.PHONY: port-budgets
port-budgets:
	@rm -rf $(BUDGET_DIR) && mkdir -p $(BUDGET_DIR)
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do for level in flat core; do \
		echo $$level $$mode $$corner; done; done; done | xargs -P $(CHECK_JOBS) -n 3 sh -c \
		'STEP=$$0 MODE=$$1 CORNER=$$2 $(FLAT_ENV) OUT=$(BUDGET_DIR) $(STA) scripts/port_budgets/measure.tcl \
		> $(BUDGET_DIR)/$$0_$$1_$$2.log 2>&1 || { tail -5 $(BUDGET_DIR)/$$0_$$1_$$2.log; exit 255; }'
	python3 scripts/port_budgets/derive.py $(BUDGET_DIR) $(FLAT_CORE_SDC) > $(BUDGET_DIR)/tables.txt
	@head -1 $(BUDGET_DIR)/tables.txt

# SPARE CELLS
# The planned clusters at both levels, their ties, open outputs and distance to the logic, on the final
# databases. Each bad case (one cluster taken out, one input left floating, a used spare left off the list)
# must fail for its reason.
SPARE_CHECK = DESIGN=$(1) ODB=$(2) SPARES_USED=$(3) openroad -python -no_splash -exit scripts/check_spares.py
# Neither level has a used spare, so the list of spares used is empty.
SPARE_LIST =
SPARE_CASES := $(CHECKS_BUILD)/spares

.PHONY: spares spares-bad spare-picture

spares:
	$(call SPARE_CHECK,pcr_core,build/pcr_core/final/pcr_core.odb,$(SPARE_LIST))
	$(call SPARE_CHECK,pcr_chip,build/pcr_chip/final/pcr_chip.odb)
	$(MAKE) --no-print-directory spares-bad

spares-bad:
	@mkdir -p $(SPARE_CASES)
	@for case in spare_cluster_removed:'spare_c05r1: cluster missing' spare_input_floating:'spare_c02r2_nand2_0/B: input floating'; do \
		name=$${case%%:*}; reason=$${case#*:}; \
		ODB=build/pcr_core/final/pcr_core.odb OUT=$(SPARE_CASES)/$$name.odb $(OPENROAD) tests/cases/$$name.tcl \
			> $(SPARE_CASES)/$$name.log 2>&1 || { tail -5 $(SPARE_CASES)/$$name.log; exit 1; }; \
		if $(call SPARE_CHECK,pcr_core,$(SPARE_CASES)/$$name.odb,$(SPARE_LIST)) > $(SPARE_CASES)/$$name.check 2>&1; then \
			echo "spares-bad: $$name passed"; exit 1; fi; \
		grep -F "SPARES FAIL $$reason" $(SPARE_CASES)/$$name.check \
			|| { cat $(SPARE_CASES)/$$name.check; echo "spares-bad: $$name failed, but not for its reason"; exit 1; }; \
	done
	@ODB=build/pcr_core/final/pcr_core.odb OUT=$(SPARE_CASES)/spare_used_unlisted.odb $(OPENROAD) tests/cases/spare_used_unlisted.tcl \
		> $(SPARE_CASES)/spare_used_unlisted.log 2>&1 || { tail -5 $(SPARE_CASES)/spare_used_unlisted.log; exit 1; }
	@if $(call SPARE_CHECK,pcr_core,$(SPARE_CASES)/spare_used_unlisted.odb,tests/cases/spare_used_unlisted.txt) \
		> $(SPARE_CASES)/spare_used_unlisted.check 2>&1; then echo "spares-bad: spare_used_unlisted passed"; exit 1; fi
	@grep -F "SPARES FAIL spare_c11r2b_nor2_1: used but not listed" $(SPARE_CASES)/spare_used_unlisted.check \
		|| { cat $(SPARE_CASES)/spare_used_unlisted.check; echo "spares-bad: spare_used_unlisted failed, but not for its reason"; exit 1; }

# The block with its spare cells (red) and their tie cells (orange) over the logic (grey) and SRAMs (blue).
spare-picture:
	@mkdir -p $(SPARE_CASES)
	BOXES=$(SPARE_CASES)/boxes.txt $(call SPARE_CHECK,pcr_core,build/pcr_core/final/pcr_core.odb,$(SPARE_LIST)) > $(SPARE_CASES)/boxes.log 2>&1 \
		|| { tail -5 $(SPARE_CASES)/boxes.log; exit 1; }
	klayout -zz -r flow/spare_picture.py -rd boxes=$(SPARE_CASES)/boxes.txt -rd out=$(SPARE_CASES)/pcr_core_spares.png -rd width=1400

# STRICT ANTENNA RATIO
# The kit's antenna deck lets a diode or a driver anywhere on a net lift the limit for every layer of it,
# and check_antennas sees no gate or wire inside a macro or behind the block's pins. This copy of the kit's
# deck, made here from the installed one, counts a diode or driver on each layer only once metal has joined
# it to the gate, and no diode lifts the Ant.b limit of 200; it reads the GDS, macros included.
# scripts/check_antenna_strict.py fails on any marker, and on a deck that lacks one of the three changes.
# The block takes over half an hour, the chip longer.
ANTENNA_DIR := $(CHECKS_BUILD)/antenna
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_GDS_core ?= build/pcr_core/final/pcr_core.gds
ANTENNA_GDS_chip ?= build/pcr_chip/final/pcr_chip.gds
ANTENNA_TOP_core := pcr_core
ANTENNA_TOP_chip := pcr_chip
.PHONY: antenna-strict antenna-strict-core antenna-strict-chip antenna-strict-bad antenna-strict-deck

antenna-strict-deck:
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc

# The deck writes its report relative to its own folder, so both paths are absolute. KLayout exits with 0 even
# when the report cannot be written, so the missing report is what fails then.
STRICT_ANTENNA = klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(ANTENNA_DIR))/$(1).lyrdb \
	-rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(1).log 2>&1 \
	|| { tail -5 $(ANTENNA_DIR)/$(1).log; echo "ANTENNA FAIL $(1): the strict deck stopped"; exit 1; }

antenna-strict: antenna-strict-core antenna-strict-bad

antenna-strict-core antenna-strict-chip: antenna-strict-%: antenna-strict-deck
	@rm -f $(ANTENNA_DIR)/$*.lyrdb
	$(call STRICT_ANTENNA,$*,$(ANTENNA_GDS_$*),$(ANTENNA_TOP_$*))
	python3 scripts/check_antenna_strict.py $(ANTENNA_DIR)/$*.lyrdb $(ANTENNA_DIR)/$*.log $(ANTENNA_DIR)/strict.drc --name $*

# Three gates under a long Metal4 line (tests/cases/antenna_gates.py): without a diode, with one on Metal1,
# and with one that only Metal5 joins. The check must flag exactly the first and the last.
antenna-strict-bad: antenna-strict-deck
	@rm -f $(ANTENNA_DIR)/gates.lyrdb
	klayout -zz -r tests/cases/antenna_gates.py -rd out=$(ANTENNA_DIR)/gates.gds
	$(call STRICT_ANTENNA,gates,$(ANTENNA_DIR)/gates.gds,antenna_gates)
	@if python3 scripts/check_antenna_strict.py $(ANTENNA_DIR)/gates.lyrdb $(ANTENNA_DIR)/gates.log $(ANTENNA_DIR)/strict.drc \
		--name gates > $(ANTENNA_DIR)/gates.check 2>&1; then cat $(ANTENNA_DIR)/gates.check; \
		echo "antenna-strict-bad: the gates without a diode joined below Metal5 passed"; exit 1; fi
	python3 scripts/check_antenna_strict.py $(ANTENNA_DIR)/gates.lyrdb $(ANTENNA_DIR)/gates.log $(ANTENNA_DIR)/strict.drc \
		--name gates --expect-gates 0.5,100.5

# WIDE TOPMETAL2 SPACE
# The kit's rule TM2.bR, as its text reads, on the chip's GDS (scripts/check_tm2_wide.py), since the kit's
# deck misses two wide lines side by side. Pairs of lines of known answer (tests/cases/tm2_wide_lines.py)
# must give exactly their two misses.
TM2_DIR := $(CHECKS_BUILD)/tm2_wide
TM2_GDS ?= build/pcr_chip/final/pcr_chip.gds
.PHONY: tm2-wide-space tm2-wide-space-bad
tm2-wide-space: tm2-wide-space-bad
	@mkdir -p $(TM2_DIR)
	klayout -b -r scripts/check_tm2_wide.py -rd gds=$(TM2_GDS) -rd topcell=pcr_chip

tm2-wide-space-bad:
	@mkdir -p $(TM2_DIR)
	klayout -zz -r tests/cases/tm2_wide_lines.py -rd out=$(TM2_DIR)/lines.gds
	@if klayout -b -r scripts/check_tm2_wide.py -rd gds=$(TM2_DIR)/lines.gds -rd topcell=tm2_wide_lines \
		> $(TM2_DIR)/lines.log 2>&1; then cat $(TM2_DIR)/lines.log; echo "tm2-wide-space-bad: the lines 3 um apart passed"; exit 1; fi
	klayout -b -r scripts/check_tm2_wide.py -rd gds=$(TM2_DIR)/lines.gds -rd topcell=tm2_wide_lines -rd expect=2
