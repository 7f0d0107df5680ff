# MASK LIST
# Release 1.6's procedure. The Makefile no longer includes this file, which runs as it is at commit f08a572.
# Release 1.6 is a metal-only revision of release 1.5 (make base rebuilds it): only Metal1 to Metal5 and
# Via1 to Via4 may change, in any datatype, fill included. scripts/mask_list.py compares each level's GDS
# with the base's, layer by layer, and fails on a difference on any other layer, and on a cell holding such
# a layer that is missing, added or placed differently. The lists are written to $(MASK_DIR).
# A changed label on an allowed layer is listed as a change of that layer and passes, and one elsewhere fails.
# The GDS files are no prerequisites, so that these targets never rebuild a layout.
MASK_BASE_core ?= build/base/src/build/pcr_core/final/pcr_core.gds
MASK_NEW_core ?= build/pcr_core/final/pcr_core.gds
MASK_BASE_chip ?= build/base/src/build/pcr_chip/final/pcr_chip.gds
MASK_NEW_chip ?= build/pcr_chip/final/pcr_chip.gds
MASK_DIR ?= build/checks/masks
MASK_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_LIST = klayout -b -r scripts/mask_list.py -rd base=$(1) -rd new=$(2) -rd name=$(3) -rd layers=$(MASK_LAYERS) \
	-rd out=$(4)

.PHONY: mask-list mask-list-core mask-list-chip mask-list-bad

mask-list:
	@status=0; $(MAKE) --no-print-directory mask-list-core || status=1; \
	$(MAKE) --no-print-directory mask-list-chip || status=1; exit $$status

mask-list-core mask-list-chip: mask-list-%:
	@mkdir -p $(MASK_DIR)
	$(call MASK_LIST,$(MASK_BASE_$*),$(MASK_NEW_$*),pcr_$*,$(MASK_DIR)/pcr_$*.txt)

# The base block with one logic cell moved by one site (tests/cases/mask_moved_cell.py) must fail on that
# cell's placement and on a layer below Metal1.
MASK_MOVED := $(MASK_DIR)/moved_cell
MASK_ONE_MOVED := 1 of its placements only in the base and 1 only in the new file
MASK_BELOW_METAL1 := (Activ|GatPoly|Cont|pSD|NWell)
mask-list-bad:
	@mkdir -p $(MASK_DIR)
	klayout -b -r tests/cases/mask_moved_cell.py -rd gds=$(MASK_BASE_core) -rd out=$(MASK_MOVED).gds \
		> $(MASK_MOVED).case 2>&1 || { cat $(MASK_MOVED).case; exit 1; }
	@if $(call MASK_LIST,$(MASK_BASE_core),$(MASK_MOVED).gds,pcr_core,$(MASK_MOVED).txt) > $(MASK_MOVED).log 2>&1; then \
		tail -3 $(MASK_MOVED).log; echo "mask-list-bad: the block with a moved cell passed"; exit 1; \
	fi
	@cell=$$(sed -n 's/^moved \([A-Za-z0-9_]*\) from .*/\1/p' $(MASK_MOVED).case); \
	test -n "$$cell" || { cat $(MASK_MOVED).case; echo "mask-list-bad: the case names no moved cell"; exit 1; }; \
	grep -E "^MASKS FAIL pcr_core: cell $$cell placed differently in pcr_core: $(MASK_ONE_MOVED)$$" $(MASK_MOVED).log \
		&& grep -E '^MASKS FAIL pcr_core: $(MASK_BELOW_METAL1)\.drawing \([0-9]+/0\) changed by [0-9.]+ um2$$' $(MASK_MOVED).log \
		|| { tail -20 $(MASK_MOVED).log; echo "mask-list-bad: failed, but not on the moved cell"; exit 1; }
