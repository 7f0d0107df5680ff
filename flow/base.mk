# RELEASE 1.5 BASE
# Release 1.6's procedure. The Makefile no longer includes this file, which runs as it is at commit f08a572.
# Release 1.6 is a metal-only revision of release 1.5: its patch is wired on release 1.5's routed block.
# The base is rebuilt here from commit BASE_COMMIT's committed files, extracted into a folder of its own
# and built by that commit's own flow (make final chip-final, with THREADS=4 as its clean runs had), so
# that no file of the current tree enters it. Its stamps are content-based, as everywhere in the flow, so
# a second make base in the same build folder reruns nothing. base-check compares the result with the
# checksums of signoff-clean-8's files (runs/release-1.5-base.sha256) and fails on any difference.
BASE_COMMIT := 788007bdd56668ec118cd1a64768bf82981fc862
BASE_DIR := build/base
BASE_SRC := $(BASE_DIR)/src
BASE_BUILD := $(BASE_SRC)/build
BASE_SUMS := runs/release-1.5-base.sha256
BASE_CORE := $(BASE_BUILD)/pcr_core
BASE_CHIP := $(BASE_BUILD)/pcr_chip
# The routed block's SPEF of signoff-clean-8 without its *DATE line, the one line that a rebuild changes.
BASE_SPEF_SUM := 26587c7358f3c29adaac8320e4aaa073f5a84b7f5468e7dbfb2d5931868cfee0

.PHONY: base base-source base-check

base-source:
	@mkdir -p $(BASE_DIR)
	@if [ "$$(cat $(BASE_DIR)/commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
		rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC) \
		&& echo $(BASE_COMMIT) > $(BASE_DIR)/commit || exit 1; \
	fi
	@echo "base: source of $$(cat $(BASE_DIR)/commit) in $(BASE_SRC)"

base: base-source
	@echo "base: make final chip-final in $(BASE_SRC), log in $(BASE_DIR)/make.log"
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) -C $(BASE_SRC) final chip-final THREADS=4 \
		> $(BASE_DIR)/make.log 2>&1 || { tail -30 $(BASE_DIR)/make.log; exit 1; }
	$(MAKE) --no-print-directory base-check

base-check:
	@test -d $(BASE_BUILD) || { echo "base-check: no base build in $(BASE_BUILD)"; exit 1; }
	@cd $(BASE_BUILD) && grep -v '^#' $(CURDIR)/$(BASE_SUMS) | sha256sum --check --strict \
		|| { echo "BASE FAIL: the rebuilt base differs from release 1.5"; exit 1; }
	@test "$$(grep -v '^\*DATE' $(BASE_CORE)/eco/setup/eco.spef | sha256sum | cut -d' ' -f1)" = $(BASE_SPEF_SUM) \
		|| { echo "BASE FAIL: the rebuilt base's SPEF differs from release 1.5's"; exit 1; }
	@echo "BASE PASS: $$(grep -vc '^#' $(BASE_SUMS)) files and the routed block's SPEF equal to release 1.5's"
