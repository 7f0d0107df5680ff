ROOT     := $(abspath ../..)
BUILD    := $(ROOT)/build/unit
LIBS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODELS   := $(LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
            $(LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $(LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
            $(LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
WRAPPERS := $(ROOT)/rtl/sram_2p_256x16.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/sync_2ff.sv $(ROOT)/rtl/ddr_out.sv
VFLAGS   := --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN
SEED     ?= 1

# metric_tx is tested behind the metric FIFO
EXTRA_metric_tx := $(ROOT)/rtl/metric_fifo.sv

TESTS := rebinner metric_fifo metric_tx

.PHONY: all $(TESTS)

all: $(TESTS)

# A test passes only when its binary prints its PASS line.
$(TESTS): %: $(BUILD)/%/V%_tb
	$(BUILD)/$@/V$@_tb +seed=$(SEED) | tee $(BUILD)/$@/run.log
	grep -q "^PASS $@" $(BUILD)/$@/run.log

$(BUILD)/%/V%_tb: %_tb.sv $(ROOT)/rtl/%.sv $(ROOT)/rtl/metric_fifo.sv $(WRAPPERS)
	mkdir -p $(BUILD)/$*
	verilator $(VFLAGS) --top-module $*_tb -Mdir $(BUILD)/$* -o V$*_tb \
	    $*_tb.sv $(ROOT)/rtl/$*.sv $(EXTRA_$*) $(WRAPPERS) $(MODELS) > $(BUILD)/$*/build.log 2>&1 \
	    || (tail -40 $(BUILD)/$*/build.log; exit 1)
