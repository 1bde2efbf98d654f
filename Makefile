# ==========================================================================
# Makefile
# Build targets of the dorado slice
# ==========================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

BUILD     := build
FILE_LIST ?= rtl/files.f
RTL       := $(shell sed -e 's/\#.*//' -e 's://.*::' $(FILE_LIST) | grep -v '^[-+]')
SDC_FUNC  := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_ALL   := $(wildcard constraints/*.sdc)
FLOW      := flow/settings.tcl flow/setup.tcl flow/checks.tcl

SYNTH_NET := $(BUILD)/synth/dorado.synth.v
FLOORPLAN := $(BUILD)/floorplan/dorado.odb
PLACED    := $(BUILD)/place/dorado.odb
CLOCKED   := $(BUILD)/cts/dorado.odb

.PHONY: all synth outline floorplan place ci-flow equiv early picture check-floorplan check-floorplan-bad function \
        check-flow-bad \
        cts route gds signoff ci clean

all: cts

# ==========================================================================
# Synthesis
# ==========================================================================
synth: $(SYNTH_NET)

$(SYNTH_NET): $(RTL) $(FILE_LIST) tools/synth.tcl $(SDC_ALL)
	mkdir -p $(BUILD)/synth
	$(SYNTH_RUN) $(FILE_LIST) $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(BUILD)/synth/synth.log

# Core size for the planned utilization, to be frozen in flow/settings.tcl
outline: $(SYNTH_NET) $(FLOW) flow/outline.tcl flow/macros.tcl
	NETLIST=$(SYNTH_NET) $(PNR_RUN) flow/outline.tcl | grep '^outline:'

# ==========================================================================
# Layout
# ==========================================================================
floorplan: $(FLOORPLAN)

$(FLOORPLAN): $(SYNTH_NET) $(SDC_FUNC) $(FLOW) flow/floorplan.tcl flow/macros.tcl \
              flow/scan_swap.tcl flow/pdn.tcl flow/pins.tcl
	mkdir -p $(BUILD)/floorplan
	NETLIST=$(SYNTH_NET) SDC_FILE=$(SDC_FUNC) OUT_DIR=$(BUILD)/floorplan \
	    $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }

place: $(PLACED)

$(PLACED): $(FLOORPLAN) $(SDC_FUNC) $(FLOW) flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl
	mkdir -p $(BUILD)/place
	IN_DIR=$(BUILD)/floorplan SDC_FILE=$(SDC_FUNC) OUT_DIR=$(BUILD)/place \
	    $(PNR_RUN) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
	    || { tail -20 $(BUILD)/place/place.log; exit 1; }
	cat $(BUILD)/place/reports/timing_summary.txt

ci-flow: place

cts: $(CLOCKED)

$(CLOCKED): $(PLACED) $(SDC_ALL) $(FLOW) flow/cts.tcl flow/macro_clocks.tcl
	mkdir -p $(BUILD)/cts
	IN_DIR=$(BUILD)/place SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) OUT_DIR=$(BUILD)/cts \
	    $(PNR_RUN) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
	    || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	cat $(BUILD)/cts/reports/timing_summary.txt

route gds:
	@echo "make $@: not built yet, the layout ends at the clock tree"; exit 1

# ==========================================================================
# Checks
# ==========================================================================
equiv: $(PLACED)
	$(EQUIV_RUN) $(BUILD)/place/dorado.equiv.v $(BUILD)/synth/stages $(BUILD)/equiv \
	    > $(BUILD)/place/equiv.log 2>&1 || { tail -20 $(BUILD)/place/equiv.log; exit 1; }
	tail -1 $(BUILD)/place/equiv.log

early: $(PLACED)
	signoff run signoff/dorado.toml --early $(BUILD)/place/dorado.def

check-floorplan: $(PLACED)
	DEF_FILE=$(BUILD)/floorplan/dorado.def STAGE=floorplan $(CHECK_RUN) scripts/check_floorplan.tcl \
	    | grep -E '^(pass|FAIL)|^check_floorplan'
	DEF_FILE=$(BUILD)/place/dorado.def STAGE=place $(CHECK_RUN) scripts/check_floorplan.tcl \
	    | grep -E '^(pass|FAIL)|^check_floorplan'

# The check must reject the deliberately wrong settings of tests/cases.
check-floorplan-bad: $(PLACED)
	! SETTINGS=tests/cases/check_floorplan_bad_settings.tcl DEF_FILE=$(BUILD)/place/dorado.def \
	    STAGE=place $(CHECK_RUN) scripts/check_floorplan.tcl | grep -E '^(pass|FAIL)|^check_floorplan'

# The flow must stop on each deliberately broken input of tests/cases.
BAD_FLOW_SDC      := tests/cases/func_unmatched.sdc tests/cases/func_unconstrained.sdc
BAD_FLOW_SETTINGS := tests/cases/flow_macro_outside.tcl tests/cases/flow_open_supply.tcl

check-flow-bad: $(SYNTH_NET)
	for sdc in $(BAD_FLOW_SDC); do \
	    out=$(BUILD)/flow_bad/$$(basename $$sdc .sdc); mkdir -p $$out; \
	    if NETLIST=$(SYNTH_NET) SDC_FILE=$$sdc OUT_DIR=$$out $(PNR_RUN) flow/floorplan.tcl > $$out/floorplan.log 2>&1; \
	    then echo "FAIL $$sdc: the flow went on"; exit 1; \
	    else echo "pass $$sdc: $$(grep -m1 '^Error' $$out/floorplan.log)"; fi; \
	done
	for settings in $(BAD_FLOW_SETTINGS); do \
	    out=$(BUILD)/flow_bad/$$(basename $$settings .tcl); mkdir -p $$out; \
	    if FLOW_SETTINGS=$$settings NETLIST=$(SYNTH_NET) SDC_FILE=$(SDC_FUNC) OUT_DIR=$$out \
	        $(PNR_RUN) flow/floorplan.tcl > $$out/floorplan.log 2>&1; \
	    then echo "FAIL $$settings: the flow went on"; exit 1; \
	    else echo "pass $$settings: $$(grep -m1 '^Error' $$out/floorplan.log)"; fi; \
	done

# Function checks of the RTL and bench: lock, design, bench, coverage, mutants
function:
	signoff run signoff/dorado.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

ci: function ci-flow equiv early check-floorplan check-floorplan-bad

signoff:
	@echo "make signoff: not built yet, the layout ends at the clock tree"; exit 1

# ==========================================================================
# Pictures
# ==========================================================================
picture: doc/images/dorado_placed.png

doc/images/dorado_placed.png: $(PLACED) flow/picture.tcl
	mkdir -p doc/images
	DEF_FILE=$(BUILD)/place/dorado.def IMAGE=$@ $(VIEW_RUN) flow/picture.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/equiv $(BUILD)/flow_bad

-include scripts/checks.mk
