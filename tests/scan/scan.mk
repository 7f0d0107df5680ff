SCAN_DESIGN ?= pcr_core
SCAN_THREADS ?= 4
SCAN_BUILD ?= build/scan
SCAN_ODB ?= build/$(SCAN_DESIGN)/place/placed.odb
SCAN_REPORT ?= $(dir $(SCAN_ODB))scan_chains.txt
SCAN_BROKEN ?= scan_broken_chain
SCAN_OPENROAD := THREADS=$(SCAN_THREADS) openroad -no_splash -exit
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_BUILD)/sim/sg13g2_stdcell.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PRECIOUS: $(SCAN_BUILD)/sim/%.odb $(SCAN_BUILD)/sim/%/$(SCAN_DESIGN).v $(SCAN_BUILD)/cases/%.odb

.PHONY: check-scan scan-sim check-scan-bad-broken check-scan-bad-unbalanced check-scan-bad-lockup check-scan-bad-fall-end scan-sim-bad-broken \
	scan-final check-scan-final-bad-broken scan-final-bad-broken

# CHECKS
# The chains are checked on the placed database that the flow stitched (SCAN_ODB). check_scan
# writes each chain's shift cycles, which the shift simulation then expects.
SCAN_CHECK = mkdir -p $(SCAN_BUILD)/check; $(3) ODB=$(1) $(SCAN_OPENROAD) scripts/check_scan.tcl > $(SCAN_BUILD)/check/$(2).log 2>&1; \
	status=$$?; grep -v '^\[INFO' $(SCAN_BUILD)/check/$(2).log; exit $$status

check-scan: $(SCAN_ODB)
	$(call SCAN_CHECK,$(SCAN_ODB),good,SHIFTS=$(SCAN_BUILD)/check/shifts.txt)

# SHIFT SIMULATION
# The netlist is written from the checked database and shifted on the kit's cell and SRAM models.
$(SCAN_BUILD)/sim/%/$(SCAN_DESIGN).v: $(SCAN_BUILD)/sim/%.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' | $(SCAN_OPENROAD) > $(@D)/write.log 2>&1 || { tail $(@D)/write.log; exit 1; }

$(SCAN_BUILD)/sim/good.odb: $(SCAN_ODB)
	@mkdir -p $(@D)
	cp $< $@

# With the kit's models as they are, Verilator never changes a flop's Q (seen on sg13g2_dfrbpq_1 alone,
# while sg13g2_slgcp_1 works), so a run-time copy takes the inputs in place of the delayed_* nets of
# the timing checks. It also gives every flop and latch 0.1 ns from clock to Q: with zero delay, flops
# behind clock gates took the bit that their neighbour launched on the same edge, and chains lost bits.
$(SCAN_BUILD)/sim/sg13g2_stdcell.v: $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v tests/scan/scan.mk
	@mkdir -p $(@D)
	sed -e 's/delayed_//g' -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' $< > $@

$(SCAN_BUILD)/sim/%/Vscan_shift_tb: $(SCAN_BUILD)/sim/%/$(SCAN_DESIGN).v tests/scan/scan_shift_tb.sv $(SCAN_MODELS)
	verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
		--top-module scan_shift_tb -Mdir $(@D)/obj -o ../Vscan_shift_tb -j $(SCAN_THREADS) \
		tests/scan/scan_shift_tb.sv $< $(SCAN_MODELS) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

SCAN_SIM = $(1) $$(awk '{for (i = 1; i <= NF; i++) printf " +shift%d=%d", i - 1, $$i}' $(SCAN_BUILD)/check/shifts.txt) \
	| tee $(dir $(1))run.log; grep -q '^PASS scan_shift' $(dir $(1))run.log

scan-sim: check-scan $(SCAN_BUILD)/sim/good/Vscan_shift_tb
	$(call SCAN_SIM,$(SCAN_BUILD)/sim/good/Vscan_shift_tb)

# BAD INPUTS
# Each of these targets must fail: it checks or shifts a copy of the database with a broken rule.
$(SCAN_BUILD)/cases/%.odb: tests/cases/%.tcl $(SCAN_ODB)
	@mkdir -p $(@D)
	ODB=$(SCAN_ODB) REPORT=$(SCAN_REPORT) OUT=$@ $(SCAN_OPENROAD) $< > $(@D)/$*.log 2>&1 || { tail $(@D)/$*.log; exit 1; }

check-scan-bad-broken: $(SCAN_BUILD)/cases/$(SCAN_BROKEN).odb
	$(call SCAN_CHECK,$<,broken)

check-scan-bad-unbalanced: $(SCAN_BUILD)/cases/scan_unbalanced.odb
	$(call SCAN_CHECK,$<,unbalanced)

check-scan-bad-lockup: $(SCAN_BUILD)/cases/scan_missing_lockup.odb
	$(call SCAN_CHECK,$<,lockup)

check-scan-bad-fall-end: $(SCAN_BUILD)/cases/scan_fall_end.odb
	$(call SCAN_CHECK,$<,fall_end)

$(SCAN_BUILD)/sim/broken.odb: $(SCAN_BUILD)/cases/$(SCAN_BROKEN).odb
	@mkdir -p $(@D)
	cp $< $@

scan-sim-bad-broken: check-scan $(SCAN_BUILD)/sim/broken/Vscan_shift_tb
	$(call SCAN_SIM,$(SCAN_BUILD)/sim/broken/Vscan_shift_tb)

# FINAL DATABASE
# The routed database adds the clock tree, repair and hold buffers, antenna diodes and fill, so its
# chains are checked and shifted again under build/scan_final. The final stage writes no chain
# report, so its broken case finds chain 3 by walking the database.
SCAN_FINAL_ODB ?= build/$(SCAN_DESIGN)/final/$(SCAN_DESIGN).odb
SCAN_FINAL = $(MAKE) -f tests/scan/scan.mk SCAN_ODB=$(SCAN_FINAL_ODB) SCAN_BUILD=build/scan_final \
	SCAN_BROKEN=scan_final_broken_chain

scan-final:
	$(SCAN_FINAL) scan-sim

check-scan-final-bad-broken:
	$(SCAN_FINAL) check-scan-bad-broken

scan-final-bad-broken:
	$(SCAN_FINAL) scan-sim-bad-broken
