# ==========================================================================
# checks.mk
# The project's own checks of the final layout
# ==========================================================================
# Each check prints one result line (pass or FAIL, its name and its figure)
# and stops make on a miss. Each has a twin that feeds it a bad input or a
# bad limit and passes only when the check rejects it.

include tools/sim.mk

# ==========================================================================
# Inputs
# ==========================================================================
# The final layout once it exists, else the clock-tree stage: make checks
# CHECK_STAGE=cts picks one by hand.
CHECK_STAGE   ?= $(if $(wildcard $(BUILD)/final/dorado.def),final,cts)
CHECK_DEF     := $(BUILD)/$(CHECK_STAGE)/dorado.def
CHECK_NET     := $(BUILD)/$(CHECK_STAGE)/dorado.v
START_DEF     := $(BUILD)/floorplan/dorado.def

# The configuration whose sign-off and functional period the checks read:
# the specification's 1.0 GHz, or the 1.1 GHz speed grade with GRADE=1100
GRADE         ?=
CONFIG_NAME   := dorado$(if $(GRADE),_$(GRADE))$(if $(TALL),_tall)$(if $(PAIRED),_paired)
FUNC_SDC      := constraints/func$(if $(GRADE),_$(GRADE)).sdc
FUNC_PERIOD   := $(if $(GRADE),909,1000)
CHECK_DIR     := $(BUILD)/checks/$(CONFIG_NAME)/$(CHECK_STAGE)
SIGNOFF_DIR   := build/signoff/$(CONFIG_NAME)
SPEF_DIR      := $(if $(filter final,$(CHECK_STAGE)),$(SIGNOFF_DIR)/parasitics)
BENCH_REPORT  ?= $(firstword $(wildcard $(SIGNOFF_DIR)/report.json $(BUILD)/signoff/function/report.json) \
                             $(SIGNOFF_DIR)/report.json)
MACRO_MODELS  := $(foreach macro,$(MACRO_MASTERS),macros/$(macro).sv)
GATE_MODELS   := $(SIM_CELLS) $(MACRO_MODELS)
RTL_MODELS    := macros/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS)
RESULT        := grep -E '^(pass|FAIL) '

# $(call expect_pass,NAME,LOG): the run before it passed, and said so
expect_pass = status=$$?; $(RESULT) $(2) || tail -5 $(2); \
    [ $$status -eq 0 ] && grep -q '^pass $(1):' $(2) && ! grep -q '^FAIL ' $(2)

# $(call expect_failure,NAME,LOG,INPUT): the run before it failed, and said so
expect_failure = status=$$?; $(RESULT) $(2) || tail -5 $(2); \
    if [ $$status -ne 0 ] && grep -q '^FAIL $(1):' $(2); \
    then echo "pass $(1)_bad: rejected $(3)"; \
    else echo "FAIL $(1)_bad: accepted $(3)"; exit 1; fi

.PHONY: checks checks-bad check-scan-order check-scan-order-bad scan-length scan-length-bad \
        check-scan-shift check-reset-x check-utilization check-vt-mix check-hold-buffers \
        check-bench-figures check-hrf-timing check-clock-slew check-gating check-macro-lead \
        check-scan-shift-bad check-reset-x-bad check-utilization-bad check-vt-mix-bad \
        check-hold-buffers-bad check-bench-figures-bad check-hrf-timing-bad check-clock-slew-bad \
        check-gating-bad check-macro-lead-bad check-spares check-spares-bad

checks: check-scan-shift check-scan-order check-reset-x check-utilization check-vt-mix check-hold-buffers \
        check-bench-figures check-hrf-timing check-clock-slew check-gating check-macro-lead check-spares

checks-bad: check-scan-shift-bad check-scan-order-bad check-reset-x-bad check-utilization-bad check-vt-mix-bad \
            check-hold-buffers-bad check-bench-figures-bad check-hrf-timing-bad check-clock-slew-bad \
            check-gating-bad check-macro-lead-bad check-spares-bad

# ==========================================================================
# Scan shift
# ==========================================================================
# The chains are traced in the netlist, then a pattern is shifted through
# all eight at once in the simulator.
$(CHECK_DIR)/scan/chains.f: $(CHECK_NET) scripts/scan_chains.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/scan
	NETLIST=$(CHECK_NET) CHAINS_FILE=$@ $(CHECK_RUN) scripts/scan_chains.tcl \
	    > $(CHECK_DIR)/scan/chains.log 2>&1 || { $(RESULT) $(CHECK_DIR)/scan/chains.log || tail -5 $(CHECK_DIR)/scan/chains.log; exit 1; }

check-scan-shift: $(CHECK_DIR)/scan/chains.f $(GATE_MODELS) scripts/scan_shift_tb.sv
	$(call SIM_RUN,$(GATE_MODELS) $(CHECK_NET) scripts/scan_shift_tb.sv,scan_shift_tb,$<) \
	    > $(CHECK_DIR)/scan/shift.log 2>&1; $(call expect_pass,scan_shift,$(CHECK_DIR)/scan/shift.log)

check-scan-shift-bad: $(CHECK_NET) $(GATE_MODELS) scripts/scan_shift_tb.sv
	mkdir -p $(CHECK_DIR)/scan
	$(call SIM_RUN,$(GATE_MODELS) $(CHECK_NET) scripts/scan_shift_tb.sv,scan_shift_tb,tests/cases/scan_chains_wrong.f) \
	    > $(CHECK_DIR)/scan/shift_bad.log 2>&1; $(call expect_failure,scan_shift,$(CHECK_DIR)/scan/shift_bad.log,tests/cases/scan_chains_wrong.f)

# ==========================================================================
# Control outputs after reset
# ==========================================================================
check-reset-x: $(CHECK_NET) $(GATE_MODELS) $(RTL) $(RTL_MODELS) scripts/reset_x_tb.sv
	mkdir -p $(CHECK_DIR)/reset_x
	$(call SIM_RUN,$(RTL_MODELS) $(RTL) scripts/reset_x_tb.sv,reset_x_tb,,+view=rtl) \
	    > $(CHECK_DIR)/reset_x/rtl.log 2>&1; $(call expect_pass,reset_x,$(CHECK_DIR)/reset_x/rtl.log)
	$(call SIM_RUN,$(GATE_MODELS) $(CHECK_NET) scripts/reset_x_tb.sv,reset_x_tb,,+view=$(CHECK_STAGE)_netlist) \
	    > $(CHECK_DIR)/reset_x/netlist.log 2>&1; $(call expect_pass,reset_x,$(CHECK_DIR)/reset_x/netlist.log)

check-reset-x-bad: $(RTL) $(RTL_MODELS) scripts/reset_x_tb.sv
	mkdir -p $(CHECK_DIR)/reset_x
	$(call SIM_RUN,$(RTL_MODELS) $(RTL) scripts/reset_x_tb.sv,reset_x_tb,tests/cases/reset_x_no_reset.f,+view=rtl) \
	    > $(CHECK_DIR)/reset_x/rtl_bad.log 2>&1; $(call expect_failure,reset_x,$(CHECK_DIR)/reset_x/rtl_bad.log,tests/cases/reset_x_no_reset.f)

# ==========================================================================
# Utilization
# ==========================================================================
check-utilization: $(START_DEF) $(CHECK_DEF) scripts/check_utilization.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/utilization
	START_DEF=$(START_DEF) DEF_FILE=$(CHECK_DEF) $(CHECK_RUN) scripts/check_utilization.tcl \
	    > $(CHECK_DIR)/utilization/check.log 2>&1; $(call expect_pass,utilization,$(CHECK_DIR)/utilization/check.log)

check-utilization-bad: $(START_DEF) $(CHECK_DEF) scripts/check_utilization.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/utilization
	TARGET=45 START_DEF=$(START_DEF) DEF_FILE=$(CHECK_DEF) $(CHECK_RUN) scripts/check_utilization.tcl \
	    > $(CHECK_DIR)/utilization/bad.log 2>&1; $(call expect_failure,utilization,$(CHECK_DIR)/utilization/bad.log,a target of 45%)

# ==========================================================================
# SLVT share
# ==========================================================================
check-vt-mix: $(CHECK_NET) scripts/check_vt_mix.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/vt_mix
	NETLIST=$(CHECK_NET) $(CHECK_RUN) scripts/check_vt_mix.tcl \
	    > $(CHECK_DIR)/vt_mix/check.log 2>&1; $(call expect_pass,vt_mix,$(CHECK_DIR)/vt_mix/check.log)

check-vt-mix-bad: scripts/check_vt_mix.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/vt_mix
	NETLIST=tests/cases/vt_mix_slvt_heavy.v $(CHECK_RUN) scripts/check_vt_mix.tcl \
	    > $(CHECK_DIR)/vt_mix/bad.log 2>&1; $(call expect_failure,vt_mix,$(CHECK_DIR)/vt_mix/bad.log,tests/cases/vt_mix_slvt_heavy.v)

# ==========================================================================
# Hold buffers
# ==========================================================================
check-hold-buffers: $(CHECK_DEF) scripts/check_hold_buffers.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/hold_buffers
	DEF_FILE=$(CHECK_DEF) $(CHECK_RUN) scripts/check_hold_buffers.tcl \
	    > $(CHECK_DIR)/hold_buffers/check.log 2>&1; $(call expect_pass,hold_buffers,$(CHECK_DIR)/hold_buffers/check.log)

check-hold-buffers-bad: scripts/check_hold_buffers.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/hold_buffers
	DEF_FILE=tests/cases/hold_buffers_heavy.def $(CHECK_RUN) scripts/check_hold_buffers.tcl \
	    > $(CHECK_DIR)/hold_buffers/bad.log 2>&1; $(call expect_failure,hold_buffers,$(CHECK_DIR)/hold_buffers/bad.log,tests/cases/hold_buffers_heavy.def)

# ==========================================================================
# Throughput and latency
# ==========================================================================
check-bench-figures: scripts/check_bench_figures.tcl
	mkdir -p $(CHECK_DIR)/bench_figures
	REPORT=$(BENCH_REPORT) $(CHECK_RUN) scripts/check_bench_figures.tcl \
	    > $(CHECK_DIR)/bench_figures/check.log 2>&1; $(call expect_pass,bench_figures,$(CHECK_DIR)/bench_figures/check.log)

check-bench-figures-bad: scripts/check_bench_figures.tcl
	mkdir -p $(CHECK_DIR)/bench_figures
	for report in tests/cases/bench_report_slow.json tests/cases/bench_report_no_latency.json; do \
	    REPORT=$$report $(CHECK_RUN) scripts/check_bench_figures.tcl > $(CHECK_DIR)/bench_figures/bad.log 2>&1; \
	    $(call expect_failure,bench_figures,$(CHECK_DIR)/bench_figures/bad.log,$$report); \
	done

# ==========================================================================
# Register file timing and box
# ==========================================================================
check-hrf-timing: $(CHECK_DEF) $(FUNC_SDC) scripts/check_hrf_timing.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/hrf_timing
	DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_DIR=$(SPEF_DIR) $(CHECK_RUN) scripts/check_hrf_timing.tcl \
	    > $(CHECK_DIR)/hrf_timing/check.log 2>&1; $(call expect_pass,hrf_timing,$(CHECK_DIR)/hrf_timing/check.log)

check-hrf-timing-bad: $(CHECK_DEF) $(FUNC_SDC) scripts/check_hrf_timing.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/hrf_timing
	MIN_SLACK=1000 DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_DIR=$(SPEF_DIR) $(CHECK_RUN) scripts/check_hrf_timing.tcl \
	    > $(CHECK_DIR)/hrf_timing/bad.log 2>&1; $(call expect_failure,hrf_timing,$(CHECK_DIR)/hrf_timing/bad.log,a least slack of 1000 ps)

# ==========================================================================
# Clock tree slew
# ==========================================================================
# Every corner and mode in a session of its own, on sign-off's extraction
# of the final layout; all six run, and any miss fails the target.
CLOCK_SLEW_RUNS := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode)_$(corner)))

check-clock-slew: $(CHECK_DEF) $(SDC_ALL) scripts/check_clock_slew.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/clock_slew
	failed=0; for run in $(CLOCK_SLEW_RUNS); do \
	    sdc=constraints/$${run%_*}.sdc; [ $${run%_*} = func ] && sdc=$(FUNC_SDC); \
	    DEF_FILE=$(CHECK_DEF) SDC_FILE=$$sdc CORNER=$${run#*_} SPEF_DIR=$(SPEF_DIR) \
	        $(CHECK_RUN) scripts/check_clock_slew.tcl > $(CHECK_DIR)/clock_slew/$$run.log 2>&1; \
	    { $(call expect_pass,clock_slew,$(CHECK_DIR)/clock_slew/$$run.log); } || failed=1; \
	done; exit $$failed

check-clock-slew-bad: $(CHECK_DEF) $(SDC_ALL) scripts/check_clock_slew.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/clock_slew
	LIMIT=30 DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) CORNER=SS SPEF_DIR=$(SPEF_DIR) \
	    $(CHECK_RUN) scripts/check_clock_slew.tcl > $(CHECK_DIR)/clock_slew/bad.log 2>&1; \
	    $(call expect_failure,clock_slew,$(CHECK_DIR)/clock_slew/bad.log,a clock-path limit of 30 ps)

# ==========================================================================
# Clock gate enables
# ==========================================================================
# Enable setup and hold at every clock gate, at every corner and mode, on
# sign-off's extraction of the final layout.
check-gating: $(CHECK_DEF) $(SDC_ALL) scripts/check_gating.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/gating
	failed=0; for run in $(CLOCK_SLEW_RUNS); do \
	    sdc=constraints/$${run%_*}.sdc; [ $${run%_*} = func ] && sdc=$(FUNC_SDC); \
	    DEF_FILE=$(CHECK_DEF) SDC_FILE=$$sdc CORNER=$${run#*_} SPEF_DIR=$(SPEF_DIR) \
	        $(CHECK_RUN) scripts/check_gating.tcl > $(CHECK_DIR)/gating/$$run.log 2>&1; \
	    { $(call expect_pass,gating,$(CHECK_DIR)/gating/$$run.log); } || failed=1; \
	done; exit $$failed

check-gating-bad: $(CHECK_DEF) $(SDC_ALL) scripts/check_gating.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/gating
	MIN_SLACK=1000 DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) CORNER=SS SPEF_DIR=$(SPEF_DIR) \
	    $(CHECK_RUN) scripts/check_gating.tcl > $(CHECK_DIR)/gating/bad.log 2>&1; \
	    $(call expect_failure,gating,$(CHECK_DIR)/gating/bad.log,a least enable slack of 1000 ps)

# ==========================================================================
# Macro clock lead
# ==========================================================================
# Each macro clock pin against the registers' mean arrival, at SS on
# sign-off's extraction of the final layout
check-macro-lead: $(CHECK_DEF) $(SDC_ALL) flow/settings.tcl scripts/macro_lead.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/macro_lead
	DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_DIR=$(SPEF_DIR) $(CHECK_RUN) scripts/macro_lead.tcl \
	    > $(CHECK_DIR)/macro_lead/check.log 2>&1; $(call expect_pass,macro_lead,$(CHECK_DIR)/macro_lead/check.log)

check-macro-lead-bad: $(CHECK_DEF) $(SDC_ALL) flow/settings.tcl scripts/macro_lead.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/macro_lead
	LEAD=200 DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_DIR=$(SPEF_DIR) $(CHECK_RUN) scripts/macro_lead.tcl \
	    > $(CHECK_DIR)/macro_lead/bad.log 2>&1; $(call expect_failure,macro_lead,$(CHECK_DIR)/macro_lead/bad.log,a lead of 200 ps)

# ==========================================================================
# Spare cells
# ==========================================================================
# Every spare as it stood in the floorplan after placement, and as it stood
# after placement at the checked stage: same name, master, place and
# orientation, inputs on its tie cells, outputs open, flip-flops on the
# ungated tree, and each placed cell within reach of a group.
PLACED_DEF := $(BUILD)/place/dorado.def
SPARES_USED := $(if $(filter final,$(CHECK_STAGE)),$(wildcard $(BUILD)/metal/route/reports/spares_used.txt))

check-spares: $(START_DEF) $(PLACED_DEF) $(CHECK_DEF) scripts/check_spares.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/spares
	START_DEF=$(START_DEF) DEF_FILE=$(PLACED_DEF) $(CHECK_RUN) scripts/check_spares.tcl \
	    > $(CHECK_DIR)/spares/placed.log 2>&1; $(call expect_pass,spares,$(CHECK_DIR)/spares/placed.log)
	START_DEF=$(PLACED_DEF) DEF_FILE=$(CHECK_DEF) USED=$(SPARES_USED) $(CHECK_RUN) scripts/check_spares.tcl \
	    > $(CHECK_DIR)/spares/check.log 2>&1; $(call expect_pass,spares,$(CHECK_DIR)/spares/check.log)

check-spares-bad: $(PLACED_DEF) $(CHECK_DEF) scripts/check_spares.tcl scripts/read_views.tcl tests/cases/spares_disturbed.tcl
	mkdir -p $(CHECK_DIR)/spares
	EDIT=tests/cases/spares_disturbed.tcl START_DEF=$(PLACED_DEF) DEF_FILE=$(CHECK_DEF) USED=$(SPARES_USED) \
	    $(CHECK_RUN) scripts/check_spares.tcl \
	    > $(CHECK_DIR)/spares/bad.log 2>&1; $(call expect_failure,spares,$(CHECK_DIR)/spares/bad.log,tests/cases/spares_disturbed.tcl)

# ==========================================================================
# Update engine rounding
# ==========================================================================
# The rounded step of rtl/dorado_update.sv proved equal, for every sum, bias
# and shift, to the whole-word shift and clamp of release 1.2; the twin
# starts the overflow compare one bit low and must fail the proof.
ROUNDING_DIR := $(BUILD)/rounding
ROUNDING_PROOF = yosys -p "read_slang -I $(1) scripts/rounding_equiv.sv --top rounding_equiv; \
    prep -top rounding_equiv; flatten; sat -prove same 1 -verify"

rounding-proof: rtl/dorado_update.sv scripts/rounding_equiv.sv
	mkdir -p $(ROUNDING_DIR)/rtl
	sed -n '/function automatic logic signed \[13:0\] round_sum(/,/endfunction/p' rtl/dorado_update.sv \
	    > $(ROUNDING_DIR)/rtl/round_sum.svh
	test -s $(ROUNDING_DIR)/rtl/round_sum.svh || { echo "FAIL rounding: no round_sum in rtl/dorado_update.sv"; exit 1; }
	$(call ROUNDING_PROOF,$(ROUNDING_DIR)/rtl) > $(ROUNDING_DIR)/rtl.log 2>&1; \
	    status=$$?; if [ $$status -eq 0 ] && grep -q 'no model found: SUCCESS' $(ROUNDING_DIR)/rtl.log; \
	    then echo "pass rounding: round_sum equals the release 1.2 shift and clamp for every input"; \
	    else tail -5 $(ROUNDING_DIR)/rtl.log; echo "FAIL rounding: proof failed or did not finish"; exit 1; fi

rounding-proof-bad: rtl/dorado_update.sv scripts/rounding_equiv.sv tests/cases/rounding_low_compare.sed
	mkdir -p $(ROUNDING_DIR)/bad
	sed -n '/function automatic logic signed \[13:0\] round_sum(/,/endfunction/p' rtl/dorado_update.sv \
	    | sed -f tests/cases/rounding_low_compare.sed > $(ROUNDING_DIR)/bad/round_sum.svh
	if $(call ROUNDING_PROOF,$(ROUNDING_DIR)/bad) > $(ROUNDING_DIR)/bad.log 2>&1; \
	then echo "FAIL rounding_bad: accepted tests/cases/rounding_low_compare.sed"; exit 1; \
	elif grep -q 'proof did fail' $(ROUNDING_DIR)/bad.log; \
	then echo "pass rounding_bad: rejected tests/cases/rounding_low_compare.sed"; \
	else tail -5 $(ROUNDING_DIR)/bad.log; echo "FAIL rounding_bad: the proof did not run"; exit 1; fi

# ==========================================================================
# Timing budget reports
# ==========================================================================
# The worst setup paths of the placed layout grouped by register bus, the
# worst slack of each budget class of the specification from sign-off's
# slow-corner timer table, and the synthesized area by unit and cause. None
# is part of make checks.
.PHONY: worst-paths worst-paths-bad path-classes path-classes-bad area-by-unit area-by-unit-bad \
        clock-arrivals clock-arrivals-bad rounding-proof rounding-proof-bad \
        clock-net clock-net-bad hold-buffer-paths hold-buffer-paths-bad port-clock-paths port-clock-paths-bad

worst-paths: $(BUILD)/place/dorado.def $(FUNC_SDC) scripts/worst_paths.tcl scripts/read_views.tcl
	mkdir -p $(BUILD)/checks/$(CONFIG_NAME)/place
	DEF_FILE=$(BUILD)/place/dorado.def SDC_FILE=$(FUNC_SDC) $(CHECK_RUN) scripts/worst_paths.tcl \
	    > $(BUILD)/checks/$(CONFIG_NAME)/place/worst_paths.log 2>&1; \
	    status=$$?; sed -n '/^From/,$$p' $(BUILD)/checks/$(CONFIG_NAME)/place/worst_paths.log; exit $$status

worst-paths-bad: $(BUILD)/place/dorado.def $(FUNC_SDC) scripts/worst_paths.tcl scripts/read_views.tcl
	mkdir -p $(BUILD)/checks/$(CONFIG_NAME)/place
	PATH_COUNT=100000 DEF_FILE=$(BUILD)/place/dorado.def SDC_FILE=$(FUNC_SDC) $(CHECK_RUN) scripts/worst_paths.tcl \
	    > $(BUILD)/checks/$(CONFIG_NAME)/place/worst_paths_bad.log 2>&1; \
	    $(call expect_failure,worst_paths,$(BUILD)/checks/$(CONFIG_NAME)/place/worst_paths_bad.log,a count of 100000 paths)

path-classes: scripts/path_classes.py
	python3 scripts/path_classes.py $(SIGNOFF_DIR)/timing/func/SS/sta.tsv

path-classes-bad: scripts/path_classes.py tests/cases/path_classes_bad.tsv
	if python3 scripts/path_classes.py tests/cases/path_classes_bad.tsv > /dev/null 2> $(BUILD)/path_classes_bad.log; \
	then echo "FAIL path_classes_bad: accepted tests/cases/path_classes_bad.tsv"; exit 1; \
	else echo "pass path_classes_bad: $$(cat $(BUILD)/path_classes_bad.log)"; fi

# Register clock arrivals by clock gate branch on sign-off's SS extraction
# of the final layout; the twin points it at a folder without an extraction.
clock-arrivals: $(CHECK_DEF) $(SDC_ALL) scripts/clock_arrivals.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/clock_arrivals
	DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_DIR=$(SPEF_DIR) $(CHECK_RUN) scripts/clock_arrivals.tcl \
	    > $(CHECK_DIR)/clock_arrivals/report.log 2>&1; \
	    status=$$?; sed -n '/^registers:/,$$p;/^FAIL/p' $(CHECK_DIR)/clock_arrivals/report.log; exit $$status

clock-arrivals-bad: $(CHECK_DEF) $(SDC_ALL) scripts/clock_arrivals.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/clock_arrivals
	DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_DIR=tests/cases $(CHECK_RUN) scripts/clock_arrivals.tcl \
	    > $(CHECK_DIR)/clock_arrivals/bad.log 2>&1; \
	    $(call expect_failure,clock_arrivals,$(CHECK_DIR)/clock_arrivals/bad.log,no extraction in tests/cases)

# One clock net on sign-off's extraction: driver, loads, wires by layer,
# RC and slews. CLOCK_PIN names a pin on the net, by default the input
# that the clock slew check read worst on the release 1.3 layout.
CLOCK_PIN    ?= clkbuf_leaf_2__07685_/A
CLOCK_CORNER ?= SS

clock-net: $(CHECK_DEF) $(SDC_ALL) scripts/clock_net.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/clock_net
	PIN='$(CLOCK_PIN)' CORNER=$(CLOCK_CORNER) DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_DIR=$(SPEF_DIR) \
	    $(CHECK_RUN) scripts/clock_net.tcl > $(CHECK_DIR)/clock_net/report.log 2>&1; \
	    status=$$?; sed -n '/^net /,$$p;/^FAIL/p' $(CHECK_DIR)/clock_net/report.log; exit $$status

clock-net-bad: $(CHECK_DEF) $(SDC_ALL) scripts/clock_net.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/clock_net
	PIN='$(CLOCK_PIN)' CORNER=$(CLOCK_CORNER) DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_DIR=tests/cases \
	    $(CHECK_RUN) scripts/clock_net.tcl > $(CHECK_DIR)/clock_net/bad.log 2>&1; \
	    $(call expect_failure,clock_net,$(CHECK_DIR)/clock_net/bad.log,no extraction in tests/cases)

# The port registers of mode func farthest from the mean clock arrival, with
# their clock gate branches and clock paths, on sign-off's extraction of
# CLOCK_CORNER. The scan chains' ends count, since scan_in and scan_out
# carry port delays in that mode. The twin points it at a folder without an
# extraction.
port-clock-paths: $(CHECK_DEF) $(SDC_ALL) scripts/port_clock_paths.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/port_clock_paths
	CORNER=$(CLOCK_CORNER) DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_DIR=$(SPEF_DIR) $(CHECK_RUN) scripts/port_clock_paths.tcl \
	    > $(CHECK_DIR)/port_clock_paths/$(CLOCK_CORNER).log 2>&1; \
	    status=$$?; sed -n '/^registers:/,$$p;/^FAIL/p' $(CHECK_DIR)/port_clock_paths/$(CLOCK_CORNER).log; exit $$status

port-clock-paths-bad: $(CHECK_DEF) $(SDC_ALL) scripts/port_clock_paths.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/port_clock_paths
	CORNER=$(CLOCK_CORNER) DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_DIR=tests/cases $(CHECK_RUN) scripts/port_clock_paths.tcl \
	    > $(CHECK_DIR)/port_clock_paths/bad.log 2>&1; \
	    $(call expect_failure,port_clock_paths,$(CHECK_DIR)/port_clock_paths/bad.log,no extraction in tests/cases)

# Hold buffer chains by the register bus at either end of their worst hold
# path, both modes at FF. HOLD_BEFORE names the hold_paths folder of an
# earlier layout's build to compare with, and times both layouts' pairs on
# both trees.
HOLD_DIR    := $(CHECK_DIR)/hold_paths
HOLD_BEFORE ?=
HOLD_TSV     = $(1)/hold_paths_func_FF.tsv,$(1)/hold_paths_shift_FF.tsv

hold-buffer-paths: $(CHECK_DEF) $(SDC_ALL) scripts/hold_buffer_paths.tcl scripts/hold_buffer_groups.py scripts/read_views.tcl
	mkdir -p $(HOLD_DIR)
	for mode in func shift; do \
	    sdc=constraints/$$mode.sdc; [ $$mode = func ] && sdc=$(FUNC_SDC); \
	    TSV_FILE=$(HOLD_DIR)/hold_paths_$${mode}_FF.tsv CLOCKS_FILE=$(HOLD_DIR)/clocks_$${mode}_FF.tsv \
	    CORNER=FF DEF_FILE=$(CHECK_DEF) SDC_FILE=$$sdc SPEF_DIR=$(SPEF_DIR) \
	        $(CHECK_RUN) scripts/hold_buffer_paths.tcl > $(HOLD_DIR)/$$mode.log 2>&1; \
	    $(call expect_pass,hold_buffer_paths,$(HOLD_DIR)/$$mode.log) || exit 1; \
	done
	python3 scripts/hold_buffer_groups.py \
	    $(if $(HOLD_BEFORE),before=$(call HOLD_TSV,$(HOLD_BEFORE)) --clocks before=$(HOLD_BEFORE)/clocks_func_FF.tsv) \
	    now=$(call HOLD_TSV,$(HOLD_DIR)) --clocks now=$(HOLD_DIR)/clocks_func_FF.tsv | tee $(HOLD_DIR)/groups.txt

hold-buffer-paths-bad: $(CHECK_DEF) $(SDC_ALL) scripts/hold_buffer_paths.tcl scripts/read_views.tcl
	mkdir -p $(HOLD_DIR)
	TSV_FILE=$(HOLD_DIR)/bad.tsv CORNER=FF DEF_FILE=$(CHECK_DEF) SDC_FILE=$(FUNC_SDC) SPEF_DIR=tests/cases \
	    $(CHECK_RUN) scripts/hold_buffer_paths.tcl > $(HOLD_DIR)/bad.log 2>&1; \
	    $(call expect_failure,hold_buffer_paths,$(HOLD_DIR)/bad.log,no extraction in tests/cases)

# AREA_BEFORE names a second netlist, such as an earlier release's synthesis
# built in a folder of its own, to compare by unit and cause.
AREA_BEFORE ?=

area-by-unit: scripts/area_by_unit.py $(SYNTH_NET)
	python3 scripts/area_by_unit.py --slack $(SIGNOFF_DIR)/timing/func/SS/sta.tsv \
	    $(if $(AREA_BEFORE),before=$(AREA_BEFORE)) now=$(SYNTH_NET)

area-by-unit-bad: scripts/area_by_unit.py tests/cases/area_by_unit_bad.v
	if python3 scripts/area_by_unit.py bad=tests/cases/area_by_unit_bad.v > /dev/null 2> $(BUILD)/area_by_unit_bad.log; \
	then echo "FAIL area_by_unit_bad: accepted tests/cases/area_by_unit_bad.v"; exit 1; \
	else echo "pass area_by_unit_bad: $$(cat $(BUILD)/area_by_unit_bad.log)"; fi

# Scan chain step lengths, pin to pin, and the routed wire of the nets that
# only the scan path loads; SCAN_DEF names another layout to compare. The
# twin reads the floorplan, whose chains are not stitched yet.
SCAN_DEF ?= $(CHECK_DEF)

scan-length: $(SCAN_DEF) scripts/scan_length.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/scan
	DEF_FILE=$(SCAN_DEF) $(CHECK_RUN) scripts/scan_length.tcl > $(CHECK_DIR)/scan/length.log 2>&1; \
	    status=$$?; grep -E '^(chain|pass|FAIL)' $(CHECK_DIR)/scan/length.log || tail -5 $(CHECK_DIR)/scan/length.log; exit $$status

# The chain order that test patterns follow is handed off with the views
# (views/dorado_scan_order.txt, in views/tall for the tall derivative,
# written by make update-views) and must equal the order traced on the
# checked layout; the twin swaps two flip-flops.
SCAN_ORDER := $(VIEWS_COMMIT)/dorado_scan_order.txt

$(CHECK_DIR)/scan/order.txt: $(CHECK_DEF) scripts/scan_length.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/scan
	DEF_FILE=$(CHECK_DEF) ORDER_FILE=$@ $(CHECK_RUN) scripts/scan_length.tcl > $(CHECK_DIR)/scan/order.log 2>&1 \
	    || { $(RESULT) $(CHECK_DIR)/scan/order.log || tail -5 $(CHECK_DIR)/scan/order.log; rm -f $@; exit 1; }

check-scan-order: $(CHECK_DIR)/scan/order.txt
	if cmp -s $< $(SCAN_ORDER); then echo "pass scan_order: $(SCAN_ORDER) equals the chains of $(CHECK_DEF)"; \
	else echo "FAIL scan_order: $(SCAN_ORDER) differs from the chains of $(CHECK_DEF)"; exit 1; fi

check-scan-order-bad: $(CHECK_DIR)/scan/order.txt
	awk 'NR == 3 { held = $$0; next } NR == 4 { print; print held; next } { print }' $< > $(CHECK_DIR)/scan/order_swapped.txt
	if $(MAKE) --no-print-directory check-scan-order SCAN_ORDER=$(CHECK_DIR)/scan/order_swapped.txt > $(CHECK_DIR)/scan/order_bad.log 2>&1; \
	then echo "FAIL scan_order_bad: accepted two flip-flops swapped"; exit 1; \
	else grep '^FAIL' $(CHECK_DIR)/scan/order_bad.log; echo "pass scan_order_bad: rejected two flip-flops swapped"; fi

scan-length-bad: $(START_DEF) scripts/scan_length.tcl scripts/read_views.tcl
	mkdir -p $(CHECK_DIR)/scan
	DEF_FILE=$(START_DEF) $(CHECK_RUN) scripts/scan_length.tcl > $(CHECK_DIR)/scan/length_bad.log 2>&1; \
	    $(call expect_failure,scan_length,$(CHECK_DIR)/scan/length_bad.log,the floorplan before stitching)
