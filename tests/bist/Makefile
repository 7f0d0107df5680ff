ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
THREADS ?= 4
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
BENCH := $(ROOT)/tests/bist/bist_tb.sv $(ROOT)/tb/spi_master.sv
SOURCES := $(BENCH) $(NETLIST) $(CELLS) $(DUAL_PORT)

.PHONY: bist-gate bist-gate-bad-fault

# RUNS
# A run passes only when the bench prints its PASS line within RUN_LIMIT seconds.
BIST_RUN = timeout $(RUN_LIMIT) $(1) $(2) | tee $(dir $(1))run.log; grep -q '^PASS bist_gate' $(dir $(1))run.log

bist-gate: $(BUILD)/kit/Vbist_tb
	$(call BIST_RUN,$<,)

# Must fail: the table model of the testbench holds bit 5 of word 0x2A5 in u_cal1 at 1.
bist-gate-bad-fault: $(BUILD)/fault/Vbist_tb
	$(call BIST_RUN,$<,+bist_fault)

# MODELS
# Verilator never changes a flop's Q through the delayed_* nets of the kit's timing checks, so a
# copy takes the inputs instead. Flops and latches get 0.1 ns from clock to Q, because with zero
# delay a flop behind a clock gate takes the bit that its neighbour launched on the same edge.
$(BUILD)/sg13g2_stdcell.v: $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(ROOT)/tests/bist/Makefile
	@mkdir -p $(@D)
	sed -e 's/delayed_//g' -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' $< > $@

# BUILD
# Each C++ file is compiled on its own (--output-groups 0). Verilator's default of one group per
# job left one group compiling for five minutes after the others had finished.
BIST_BUILD = @mkdir -p $(@D); verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	-Wno-MULTIDRIVEN --output-groups 0 --top-module bist_tb -Mdir $(@D)/obj -o ../Vbist_tb -j $(THREADS) $(SOURCES) $(1) \
	> $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(BUILD)/kit/Vbist_tb: $(SOURCES) $(TABLE_KIT)
	$(call BIST_BUILD,$(TABLE_KIT))

$(BUILD)/fault/Vbist_tb: $(SOURCES) $(TABLE_FAULT)
	$(call BIST_BUILD,$(TABLE_FAULT))
