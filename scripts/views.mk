# ==========================================================================
# views.mk
# Read-back checks of the hand-off views
# ==========================================================================
VIEWS_DIR       ?= $(BUILD)/views
VIEWS_CHECK_DIR := $(BUILD)/checks/$(CONFIG_NAME)/views
VIEWS_MODE      := func$(if $(GRADE),_$(GRADE))
VIEWS_SDC       := $(VIEWS_DIR)/dorado_$(VIEWS_MODE)_SS.sdc
VIEWS_SIGNOFF   = $(SIGNOFF_DIR)
VIEWS_TIMING    ?= $(VIEWS_SIGNOFF)/timing/func/SS
VIEWS_REPORT    ?= $(VIEWS_SIGNOFF)/report.json
VIEWS_CORNERS   := SS TT FF
VIEWS_SCRIPTS   := scripts/read_back_lef_lib.tcl scripts/read_back_netlist.tcl scripts/compare_port_timing.tcl \
                   scripts/compare_handoff_sdc.tcl scripts/read_views.tcl

# Sign-off's reference register of the port budgets
views_reference = $$(awk -F'\t' '$$1 == "reference" { print $$3 }' $(VIEWS_TIMING)/sta.tsv)

.PHONY: check-views check-views-bad check-handoff-sdc check-handoff-sdc-bad port-arcs port-arcs-bad

# ==========================================================================
# Hand-off constraints
# ==========================================================================
# One SDC for each mode and corner, each written in a session of its own as
# sign-off reads them, so that the port budgets name the register that
# sign-off's rule picks at that corner.
HANDOFF_DIR   := $(BUILD)/views
HANDOFF_MODES := func func_1100 shift
HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/dorado_$(mode)_$(corner).sdc))

define handoff_sdc_rule
$(HANDOFF_DIR)/dorado_$(1)_$(2).sdc: $(FINAL) $(SDC_ALL) $(FLOW) flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_DIR)/reports
	IN_DIR=$(BUILD)/final VIEW_CORNER=$(2) SDC_FILE=constraints/$(1).sdc OUT_FILE=$$@ \
	    $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/reports/handoff_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/reports/handoff_$(1)_$(2).log; exit 1; }
	$(SDC_HEADER_STRIP) $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

views: $(HANDOFF_SDC)

# ==========================================================================
# Abstract, timing models, netlist and port timing
# ==========================================================================
# Every check runs, and the target fails at the end if any of them failed.
check-views: $(VIEWS_SCRIPTS) $(HANDOFF_SDC)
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
	$(MAKE) --no-print-directory check-handoff-sdc || failed=1; \
	exit $$failed

# ==========================================================================
# Port slacks under the hand-off SDC
# ==========================================================================
# The hand-off netlist is timed at each corner with that corner's hand-off
# SDC and sign-off's own parasitics, so that only the constraints differ,
# and each interface group's worst setup and hold slack must lie within
# 2.5 ps of sign-off's. The layout tool's extraction puts the register
# nearest the mean up to 0.8 ps from sign-off's mean arrival, which moves
# the port slacks by up to 2 ps.
HANDOFF_CHECK = VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$(1) SDC_FILE=$(2) SPEF_FILE=$(VIEWS_SIGNOFF)/parasitics/$(1).spef \
    SIGNOFF_TIMING=$(VIEWS_SIGNOFF)/timing/func/$(1) MAX_DIFFERENCE=2.5 $(CHECK_RUN) scripts/compare_handoff_sdc.tcl

check-handoff-sdc: $(VIEWS_SCRIPTS) $(HANDOFF_SDC)
	mkdir -p $(VIEWS_CHECK_DIR)
	failed=0; for corner in $(VIEWS_CORNERS); do \
	    $(call HANDOFF_CHECK,$$corner,$(VIEWS_DIR)/dorado_$(VIEWS_MODE)_$$corner.sdc) \
	        > $(VIEWS_CHECK_DIR)/handoff_sdc_$$corner.log 2>&1; \
	    ( $(call expect_pass,handoff_sdc,$(VIEWS_CHECK_DIR)/handoff_sdc_$$corner.log) ) || failed=1; \
	done; exit $$failed

# The SS hand-off SDC loses its reference pin, so that the port budgets
# count from the ideal clock edge.
check-handoff-sdc-bad: $(VIEWS_SCRIPTS) $(HANDOFF_SDC) tests/cases/handoff_no_reference.sed
	mkdir -p $(VIEWS_CHECK_DIR)/bad
	sed -f tests/cases/handoff_no_reference.sed $(VIEWS_DIR)/dorado_$(VIEWS_MODE)_SS.sdc \
	    > $(VIEWS_CHECK_DIR)/bad/dorado_$(VIEWS_MODE)_SS.sdc
	$(call HANDOFF_CHECK,SS,$(VIEWS_CHECK_DIR)/bad/dorado_$(VIEWS_MODE)_SS.sdc) \
	    > $(VIEWS_CHECK_DIR)/bad/handoff_sdc.log 2>&1; \
	$(call expect_failure,handoff_sdc,$(VIEWS_CHECK_DIR)/bad/handoff_sdc.log,tests/cases/handoff_no_reference.sed)

# ==========================================================================
# Bad inputs
# ==========================================================================
# The slow Liberty loses one pin of the sample input, the SPEF ends early,
# the slow Liberty puts 1 ns on the clock-to-output of in_ready, and the
# fast Liberty takes 100 to 300 ps off that of ref_ready, which the small
# top must refuse for hold out of the block and for no other cause. The
# third case needs the reference arrival that check-views wrote.
check-views-bad: $(VIEWS_SCRIPTS) tests/cases/views_drop_pin.sed tests/cases/views_spef_truncated.sed \
                 tests/cases/views_late_in_ready.sed tests/cases/views_early_ref_ready.sed
	mkdir -p $(VIEWS_CHECK_DIR)/bad
	failed=0; \
	sed -f tests/cases/views_drop_pin.sed $(VIEWS_DIR)/dorado_SS.lib > $(VIEWS_CHECK_DIR)/bad/dorado_SS.lib; \
	VIEWS_DIR=$(VIEWS_DIR) BLOCK_LIB=$(VIEWS_CHECK_DIR)/bad/dorado_SS.lib VIEW_CORNER=SS OUT_DIR=$(VIEWS_CHECK_DIR)/bad/top \
	    $(CHECK_RUN) scripts/read_back_lef_lib.tcl > $(VIEWS_CHECK_DIR)/bad/lef_lib.log 2>&1; \
	( $(call expect_failure,views_lef_lib,$(VIEWS_CHECK_DIR)/bad/lef_lib.log,tests/cases/views_drop_pin.sed) ) || failed=1; \
	sed -f tests/cases/views_spef_truncated.sed $(VIEWS_DIR)/dorado.spef > $(VIEWS_CHECK_DIR)/bad/dorado.spef; \
	VIEWS_DIR=$(VIEWS_DIR) SPEF_FILE=$(VIEWS_CHECK_DIR)/bad/dorado.spef SDC_FILE=$(VIEWS_SDC) REPORT=$(VIEWS_REPORT) \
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
	sed -f tests/cases/views_early_ref_ready.sed $(VIEWS_DIR)/dorado_FF.lib > $(VIEWS_CHECK_DIR)/bad/dorado_FF_early.lib; \
	VIEWS_DIR=$(VIEWS_DIR) BLOCK_LIB=$(VIEWS_CHECK_DIR)/bad/dorado_FF_early.lib VIEW_CORNER=FF PERIOD=$(FUNC_PERIOD) \
	    OUT_DIR=$(VIEWS_CHECK_DIR)/bad/top_hold $(CHECK_RUN) scripts/read_back_lef_lib.tcl \
	    > $(VIEWS_CHECK_DIR)/bad/lef_lib_hold.log 2>&1; \
	( $(call expect_failure,views_lef_lib,$(VIEWS_CHECK_DIR)/bad/lef_lib_hold.log,tests/cases/views_early_ref_ready.sed) \
	    && { grep -q '^FAIL views_lef_lib: .*; out of it setup [-0-9.]* ps, hold -[0-9.]* ps; hold bar [-0-9.]* ps missed$$' \
	             $(VIEWS_CHECK_DIR)/bad/lef_lib_hold.log \
	         || { echo "FAIL views_lef_lib_bad: refused for another cause than hold out of the block"; exit 1; }; } ) || failed=1; \
	exit $$failed

# ==========================================================================
# Input arcs of the SS model
# ==========================================================================
# One input port's setup and hold arcs in the SS model against the flat
# paths that they stand for, read three ways: OpenROAD's timer on
# sign-off's extraction, as sign-off reads the port, the same timer on the
# layout tool's extraction (the hand-off SPEF), and the layout tool's own
# timer on it. The twin turns out_ready's setup arc into a falling-edge
# one, which must be refused.
ARCS_PORT ?= out_ready
ARCS_DIR  := $(VIEWS_CHECK_DIR)/port_arcs
ARCS_RUN   = DEF_FILE=$(CHECK_DEF) SDC_FILE=$(VIEWS_DIR)/constraints/func.sdc PORT=$(ARCS_PORT)

port-arcs: scripts/port_arcs.tcl scripts/read_views.tcl
	mkdir -p $(ARCS_DIR)
	$(ARCS_RUN) BLOCK_LIB=$(VIEWS_DIR)/dorado_SS.lib SPEF_FILE=$(VIEWS_SIGNOFF)/parasitics/SS.spef \
	    $(CHECK_RUN) scripts/port_arcs.tcl > $(ARCS_DIR)/signoff.log 2>&1 || { grep '^FAIL' $(ARCS_DIR)/signoff.log || tail -5 $(ARCS_DIR)/signoff.log; exit 1; }
	$(ARCS_RUN) BLOCK_LIB=$(VIEWS_DIR)/dorado_SS.lib SPEF_FILE=$(VIEWS_DIR)/dorado.spef \
	    $(CHECK_RUN) scripts/port_arcs.tcl > $(ARCS_DIR)/extraction.log 2>&1 || { grep '^FAIL' $(ARCS_DIR)/extraction.log || tail -5 $(ARCS_DIR)/extraction.log; exit 1; }
	$(ARCS_RUN) BLOCK_LIB=$(VIEWS_DIR)/dorado_SS.lib SPEF_FILE=$(VIEWS_DIR)/dorado.spef \
	    $(PNR_RUN) scripts/port_arcs.tcl > $(ARCS_DIR)/layout_timer.log 2>&1 || { grep '^FAIL' $(ARCS_DIR)/layout_timer.log || tail -5 $(ARCS_DIR)/layout_timer.log; exit 1; }
	for run in signoff extraction layout_timer; do echo "== $$run"; sed -n '/^port /,/^$$/p' $(ARCS_DIR)/$$run.log; done

port-arcs-bad: scripts/port_arcs.tcl scripts/read_views.tcl tests/cases/views_no_setup_arc.sed
	mkdir -p $(ARCS_DIR)
	sed -f tests/cases/views_no_setup_arc.sed $(VIEWS_DIR)/dorado_SS.lib > $(ARCS_DIR)/dorado_SS_bad.lib
	$(ARCS_RUN) BLOCK_LIB=$(ARCS_DIR)/dorado_SS_bad.lib SPEF_FILE=$(VIEWS_SIGNOFF)/parasitics/SS.spef \
	    $(CHECK_RUN) scripts/port_arcs.tcl > $(ARCS_DIR)/bad.log 2>&1; \
	    $(call expect_failure,port_arcs,$(ARCS_DIR)/bad.log,tests/cases/views_no_setup_arc.sed)
