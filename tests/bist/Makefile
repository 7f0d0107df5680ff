ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD ?= $(ROOT)/build/bist_gate
NETLIST ?= $(ROOT)/build/pcr_core/final/pcr_core.v
RUN_LIMIT ?= 300

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(BUILD)/sg13g2_stdcell.v
DUAL_PORT := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TABLE_KIT := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TABLE_FAULT := $(ROOT)/tb/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
SOURCES := $(ROOT)/tests/bist/bist_tb.sv $(ROOT)/tb/spi_master.sv $(NETLIST) $(CELLS) $(DUAL_PORT)

.PHONY: bist-gate bist-gate-bad-fault

# RUNS
# A run passes only when the bench prints its PASS line within RUN_LIMIT seconds.
BIST_RUN = timeout $(RUN_LIMIT) vvp -n $(1) $(2) | tee $(dir $(1))run.log; grep -q '^PASS bist_gate' $(dir $(1))run.log

bist-gate: $(BUILD)/kit/bist_tb.vvp
	$(call BIST_RUN,$<,)

# Must fail: the table model of the testbench holds bit 5 of word 0x2A5 in u_cal1 at 1.
bist-gate-bad-fault: $(BUILD)/fault/bist_tb.vvp
	$(call BIST_RUN,$<,+bist_fault)

# MODELS
# A copy of the kit's cell models gives flops and latches 0.1 ns from clock to Q. With zero delay,
# BIST failed on the three FIFO macros, whose port B is clocked through the slot-metric clock mux.
$(BUILD)/sg13g2_stdcell.v: $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(ROOT)/tests/bist/Makefile
	@mkdir -p $(@D)
	sed -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' $< > $@

# BUILD
# Icarus prints a "sorry" line for each of the kit's ifnone edge paths, which the error output leaves out.
BIST_BUILD = timeout $(RUN_LIMIT) iverilog -g2012 -DFUNCTIONAL -s bist_tb -o $@ $(SOURCES) $(1) > $(@D)/build.log 2>&1 \
	|| { grep -v ': sorry: ' $(@D)/build.log | tail -20; exit 1; }

$(BUILD)/kit/bist_tb.vvp: $(SOURCES) $(TABLE_KIT)
	@mkdir -p $(@D)
	$(call BIST_BUILD,$(TABLE_KIT))

$(BUILD)/fault/bist_tb.vvp: $(SOURCES) $(TABLE_FAULT)
	@mkdir -p $(@D)
	$(call BIST_BUILD,$(TABLE_FAULT))
