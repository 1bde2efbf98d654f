# ==========================================================================
# views.mk
# Read-back checks of the hand-off views
# ==========================================================================
VIEWS_DIR       ?= $(BUILD)/views
VIEWS_CHECK_DIR := $(BUILD)/checks/$(CONFIG_NAME)/views
VIEWS_SDC       := $(VIEWS_DIR)/dorado_func$(if $(GRADE),_$(GRADE)).sdc
VIEWS_SIGNOFF   = $(SIGNOFF_DIR)
VIEWS_TIMING    ?= $(VIEWS_SIGNOFF)/timing/func/SS
VIEWS_REPORT    ?= $(VIEWS_SIGNOFF)/report.json
VIEWS_CORNERS   := SS TT FF
VIEWS_SCRIPTS   := scripts/read_back_lef_lib.tcl scripts/read_back_netlist.tcl scripts/compare_port_timing.tcl \
                   scripts/read_views.tcl

# Sign-off's reference register of the port budgets
views_reference = $$(awk -F'\t' '$$1 == "reference" { print $$3 }' $(VIEWS_TIMING)/sta.tsv)

.PHONY: check-views check-views-bad

# ==========================================================================
# Abstract, timing models, netlist and port timing
# ==========================================================================
# Every check runs, and the target fails at the end if any of them failed.
check-views: $(VIEWS_SCRIPTS)
	mkdir -p $(VIEWS_CHECK_DIR)
	failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	    VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner PERIOD=$(FUNC_PERIOD) OUT_DIR=$(VIEWS_CHECK_DIR)/top_$$corner \
	        $(CHECK_RUN) scripts/read_back_lef_lib.tcl > $(VIEWS_CHECK_DIR)/lef_lib_$$corner.log 2>&1; \
	    ( $(call expect_pass,views_lef_lib,$(VIEWS_CHECK_DIR)/lef_lib_$$corner.log) ) || failed=1; \
	done; \
	rm -f $(VIEWS_CHECK_DIR)/reference.txt; \
	VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(VIEWS_SDC) REPORT=$(VIEWS_REPORT) REFERENCE_PIN="$(views_reference)" \
	    REFERENCE_FILE=$(VIEWS_CHECK_DIR)/reference.txt $(CHECK_RUN) scripts/read_back_netlist.tcl \
	    > $(VIEWS_CHECK_DIR)/netlist.log 2>&1; \
	( $(call expect_pass,views_netlist,$(VIEWS_CHECK_DIR)/netlist.log) ) || failed=1; \
	VIEWS_DIR=$(VIEWS_DIR) SIGNOFF_TIMING=$(VIEWS_TIMING) REFERENCE_FILE=$(VIEWS_CHECK_DIR)/reference.txt \
	    OUT_DIR=$(VIEWS_CHECK_DIR)/ports $(CHECK_RUN) scripts/compare_port_timing.tcl \
	    > $(VIEWS_CHECK_DIR)/port_timing.log 2>&1; \
	( $(call expect_pass,port_timing,$(VIEWS_CHECK_DIR)/port_timing.log) ) || failed=1; \
	exit $$failed

# ==========================================================================
# Bad inputs
# ==========================================================================
# The slow Liberty loses one pin of the sample input, the SPEF ends early,
# and the slow Liberty puts 1 ns on the clock-to-output of in_ready. The
# last case needs the reference arrival that check-views wrote.
check-views-bad: $(VIEWS_SCRIPTS) tests/cases/views_drop_pin.sed tests/cases/views_spef_truncated.sed \
                 tests/cases/views_late_in_ready.sed
	mkdir -p $(VIEWS_CHECK_DIR)/bad
	failed=0; \
	sed -f tests/cases/views_drop_pin.sed $(VIEWS_DIR)/dorado_SS.lib > $(VIEWS_CHECK_DIR)/bad/dorado_SS.lib; \
	VIEWS_DIR=$(VIEWS_DIR) BLOCK_LIB=$(VIEWS_CHECK_DIR)/bad/dorado_SS.lib VIEW_CORNER=SS OUT_DIR=$(VIEWS_CHECK_DIR)/bad/top \
	    $(CHECK_RUN) scripts/read_back_lef_lib.tcl > $(VIEWS_CHECK_DIR)/bad/lef_lib.log 2>&1; \
	( $(call expect_failure,views_lef_lib,$(VIEWS_CHECK_DIR)/bad/lef_lib.log,tests/cases/views_drop_pin.sed) ) || failed=1; \
	sed -f tests/cases/views_spef_truncated.sed $(VIEWS_DIR)/dorado.spef > $(VIEWS_CHECK_DIR)/bad/dorado.spef; \
	VIEWS_DIR=$(VIEWS_DIR) SPEF_FILE=$(VIEWS_CHECK_DIR)/bad/dorado.spef REPORT=$(VIEWS_REPORT) \
	    REFERENCE_PIN="$(views_reference)" REFERENCE_FILE=$(VIEWS_CHECK_DIR)/bad/reference.txt \
	    $(CHECK_RUN) scripts/read_back_netlist.tcl > $(VIEWS_CHECK_DIR)/bad/netlist.log 2>&1; \
	( $(call expect_failure,views_netlist,$(VIEWS_CHECK_DIR)/bad/netlist.log,tests/cases/views_spef_truncated.sed) ) || failed=1; \
	test -s $(VIEWS_CHECK_DIR)/reference.txt \
	    || { echo "FAIL port_timing_bad: no reference arrival from check-views"; exit 1; }; \
	sed -f tests/cases/views_late_in_ready.sed $(VIEWS_DIR)/dorado_SS.lib > $(VIEWS_CHECK_DIR)/bad/dorado_SS_late.lib; \
	VIEWS_DIR=$(VIEWS_DIR) BLOCK_LIB=$(VIEWS_CHECK_DIR)/bad/dorado_SS_late.lib SIGNOFF_TIMING=$(VIEWS_TIMING) \
	    REFERENCE_FILE=$(VIEWS_CHECK_DIR)/reference.txt OUT_DIR=$(VIEWS_CHECK_DIR)/bad/ports \
	    $(CHECK_RUN) scripts/compare_port_timing.tcl > $(VIEWS_CHECK_DIR)/bad/port_timing.log 2>&1; \
	( $(call expect_failure,port_timing,$(VIEWS_CHECK_DIR)/bad/port_timing.log,tests/cases/views_late_in_ready.sed) ) || failed=1; \
	exit $$failed
