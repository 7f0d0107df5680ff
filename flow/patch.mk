# RELEASE 1.6 PATCH
# Release 1.6's procedure. The Makefile no longer includes this file, which runs as it is at commit f08a572.
# STATUS bit 10 (LOCK_LOST) wired from the spare cells of release 1.5's routed block (make base). The new
# RTL's synthesis must hold the two registers that the patch renames its spare flip-flops to, so that
# equivalence matches them. scripts/patch_nets.py finds the base's nets by their function, flow/patch.tcl
# connects the spares and writes the list of those used, flow/patch_guides.tcl routes the block globally
# for the changed nets' guides alone, and flow/patch_route.tcl routes those nets in detail, with every other
# wire kept, and times the block, which must meet the Liberty's slew, capacitance and fanout limits.
# flow/patch_report.py lists the spares' places and loads and the nets' lengths.
PATCH_DIR := $(BUILD)/patch
PATCH_BASE_DB := $(BASE_CORE)/eco/setup/eco.odb
PATCH_BASE_NETLIST := $(BASE_CORE)/final/pcr_core.v
PATCH_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
PATCH_REGISTERS := u_spi_regs/lock_sym_q$$_DFF_PN0_ u_spi_regs/lock_lost_q$$_DFFE_PN0P_
PATCH_SCRIPTS = scripts/patch_nets.py flow/patch.tcl flow/patch_guides.tcl flow/patch_route.tcl flow/patch_report.py flow/two_corners.tcl \
	flow/spef_corners.tcl flow/route_settings.tcl $(BACKEND_SDC)

.PHONY: patch
patch: $(PATCH_DIR)/eco.odb

$(PATCH_DIR)/inputs.sha256: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$(PATCH_BASE_DB) $(PATCH_BASE_NETLIST) $< $(PATCH_SCRIPTS),THREADS=$(BACKEND_THREADS))

$(PATCH_DIR)/eco.odb: $(PATCH_DIR)/inputs.sha256
	@for register in $(PATCH_REGISTERS); do grep -qF "\\$$register " $(BUILD)/synth/$(DESIGN).v \
		|| { echo "patch: the synthesis has no register $$register"; exit 1; }; done
	python3 scripts/patch_nets.py $(PATCH_LIBERTY) $(PATCH_BASE_NETLIST) $(@D)/nets.txt > $(@D)/nets.log 2>&1 \
		|| { cat $(@D)/nets.log; exit 1; }
	INPUT_DB=$(PATCH_BASE_DB) NETS_FILE=$(@D)/nets.txt $(call BACKEND_RUN,$(PATCH_BASE_DB)) \
		$(OPENROAD) flow/patch.tcl > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	@grep '^patch:' $(@D)/patch.log
	CHANGED_NETS=$(@D)/changed_nets.txt $(call BACKEND_RUN,$(@D)/patch_connected.odb) \
		$(OPENROAD) flow/patch_guides.tcl > $(@D)/guides.log 2>&1 || { tail -20 $(@D)/guides.log; exit 1; }
	@grep '^patch_guides:' $(@D)/guides.log
	GUIDES_FILE=$(@D)/guides.txt $(call BACKEND_RUN,$(@D)/patch_connected.odb) \
		$(OPENROAD) flow/patch_route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep -E '^patch_route:|DRT-0199|ANT-0002' $(@D)/route.log | tail -4
	INPUT_DB=$@ SPARES_USED=$(@D)/spares_used.txt CHANGED_NETS=$(@D)/changed_nets.txt REPORT=$(@D)/patch_report.txt \
		openroad -python -no_splash -exit flow/patch_report.py > $(@D)/report.log 2>&1 || { tail -5 $(@D)/report.log; exit 1; }
	@tail -1 $(@D)/patch_report.txt
	@head -9 $(@D)/timing.txt
	@if [ -s $(@D)/electrical.txt ]; then cat $(@D)/electrical.txt; rm -f $@; \
		echo "patch: slew, capacitance or fanout over the Liberty's limits"; exit 1; fi
