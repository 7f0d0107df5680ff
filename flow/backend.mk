# BACK END
# Detailed routing differs with the thread count, so it is pinned here and kept in every stamp.
BACKEND_THREADS := 4
BACKEND_BUILD ?= $(BUILD)
PLACED_DB ?= $(BUILD)/place/placed.odb
BACKEND_SDC := $(SDC_DIR)/func.sdc
BACKEND_SDC_FILES := $(SDC_DIR)/func.sdc $(SDC_DIR)/mission.sdc
BACKEND_RUN = INPUT_DB=$(1) SDC_FILE=$(BACKEND_SDC) STAGE_DIR=$(@D) THREADS=$(BACKEND_THREADS)
TIMING_VIEWS := slow typ fast

CTS_DIR := $(BACKEND_BUILD)/cts
GROUTE_DIR := $(BACKEND_BUILD)/groute
DROUTE_DIR := $(BACKEND_BUILD)/droute
FINAL_DIR := $(BACKEND_BUILD)/final

.PHONY: cts groute droute final

cts: $(CTS_DIR)/cts.odb
groute: $(GROUTE_DIR)/groute.odb
droute: $(DROUTE_DIR)/droute.odb
final: $(FINAL_DIR)/pcr_core.gds $(TIMING_VIEWS:%=$(FINAL_DIR)/pcr_core_%.lib)

# CLOCK TREE
$(CTS_DIR)/inputs.sha256: $(PLACED_DB) FORCE
	$(call stamp,$< flow/cts.tcl flow/two_corners.tcl $(BACKEND_SDC_FILES),THREADS=$(BACKEND_THREADS))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha256
	$(call BACKEND_RUN,$(PLACED_DB)) $(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	@head -9 $(@D)/timing.txt

# GLOBAL ROUTE
$(GROUTE_DIR)/inputs.sha256: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$< flow/groute.tcl flow/two_corners.tcl $(BACKEND_SDC_FILES),THREADS=$(BACKEND_THREADS))

$(GROUTE_DIR)/groute.odb: $(GROUTE_DIR)/inputs.sha256
	$(call BACKEND_RUN,$(CTS_DIR)/cts.odb) $(OPENROAD) flow/groute.tcl > $(@D)/groute.log 2>&1 \
		|| { sed -n '/Final congestion report/,/^$$/p' $(@D)/groute.log; tail -5 $(@D)/groute.log; exit 1; }
	@sed -n '/Final congestion report/,/^$$/p' $(@D)/groute.log
	@head -9 $(@D)/timing.txt

# DETAILED ROUTE
$(DROUTE_DIR)/inputs.sha256: $(GROUTE_DIR)/groute.odb FORCE
	$(call stamp,$< flow/droute.tcl flow/two_corners.tcl $(BACKEND_SDC_FILES),THREADS=$(BACKEND_THREADS))

$(DROUTE_DIR)/droute.odb: $(DROUTE_DIR)/inputs.sha256
	$(call BACKEND_RUN,$(GROUTE_DIR)/groute.odb) $(OPENROAD) flow/droute.tcl > $(@D)/droute.log 2>&1 \
		|| { tail -20 $(@D)/droute.log; exit 1; }
	@grep 'DRT-0199' $(@D)/droute.log | tail -1
	@head -9 $(@D)/timing.txt

# VIEWS FOR THE CHIP
# Layout views in one session, and each timing view in a session of its own.
$(FINAL_DIR)/inputs.sha256: $(DROUTE_DIR)/droute.odb FORCE
	$(call stamp,$< $(DROUTE_DIR)/droute.spef flow/final.tcl $(BACKEND_SDC_FILES),THREADS=$(BACKEND_THREADS))

$(FINAL_DIR)/pcr_core.gds: $(FINAL_DIR)/inputs.sha256
	VIEW=layout $(call BACKEND_RUN,$(DROUTE_DIR)/droute.odb) $(OPENROAD) flow/final.tcl > $(@D)/layout.log 2>&1 \
		|| { tail -20 $(@D)/layout.log; exit 1; }

$(FINAL_DIR)/pcr_core_%.lib: $(FINAL_DIR)/inputs.sha256
	VIEW=$* SPEF_FILE=$(DROUTE_DIR)/droute.spef $(call BACKEND_RUN,$(DROUTE_DIR)/droute.odb) \
		$(OPENROAD) flow/final.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
