# ==========================================================================
# Makefile
# Build targets of the dorado slice
# ==========================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

BUILD     := build
PLATFORM  := $(FLOW_HOME)/platforms/asap7
FILE_LIST ?= rtl/files.f
RTL       := $(shell sed -e 's/\#.*//' -e 's://.*::' $(FILE_LIST) | grep -v '^[-+]')
# The layout closes at the 1.1 GHz speed grade's period, the tighter of the
# two clocks that the one layout is signed off at; the specification's
# 1.0 GHz SDC differs from it in the period only.
SDC_FUNC  := constraints/func_1100.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_ALL   := $(wildcard constraints/*.sdc)
FLOW      := flow/settings.tcl flow/setup.tcl flow/checks.tcl
MODES     := SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT)

SYNTH_NET := $(BUILD)/synth/dorado.synth.v
FLOORPLAN := $(BUILD)/floorplan/dorado.odb
PLACED    := $(BUILD)/place/dorado.odb
CLOCKED   := $(BUILD)/cts/dorado.odb
ROUTED    := $(BUILD)/route/dorado.odb
REPAIRED  := $(BUILD)/eco/dorado.odb
BASE      := $(BUILD)/base/dorado.odb
FINAL     := $(BUILD)/final/dorado.odb
GDS       := $(BUILD)/final/dorado.gds
VIEWS     := $(BUILD)/views/dorado.lef
CORNERS   := SS TT FF

.PHONY: all synth outline floorplan place ci-flow equiv early picture check-floorplan check-floorplan-bad function update-views \
        check-flow-bad cts route eco final release14 gds views signoff ci clean

all: gds

# ==========================================================================
# Content stamps
# ==========================================================================
# A stage depends on the stamp of its inputs, which holds their hashes and
# is rewritten only when one of them changes, so that a stage is redone for
# a change of content and not of date.
STAMPS := $(BUILD)/stamps

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ==========================================================================
# Synthesis
# ==========================================================================
synth: $(SYNTH_NET)

INPUTS_synth := $(RTL) $(FILE_LIST) tools/synth.tcl $(SDC_ALL)

$(SYNTH_NET): $(STAMPS)/synth.sha256
	mkdir -p $(BUILD)/synth
	$(SYNTH_RUN) $(FILE_LIST) $(BUILD)/synth $(SDC_FUNC) > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log

# Core size for the planned utilization, to be frozen in flow/settings.tcl
outline: $(SYNTH_NET) $(FLOW) flow/outline.tcl flow/macros.tcl
	NETLIST=$(SYNTH_NET) $(PNR_RUN) flow/outline.tcl | grep '^outline:'

# ==========================================================================
# Layout
# ==========================================================================
floorplan: $(FLOORPLAN)

INPUTS_floorplan := $(SYNTH_NET) $(SDC_ALL) $(FLOW) flow/floorplan.tcl flow/macros.tcl \
                    flow/scan_swap.tcl flow/spares.tcl flow/pdn.tcl flow/pins.tcl flow/frozen_pins.tcl

$(FLOORPLAN): $(STAMPS)/floorplan.sha256
	mkdir -p $(BUILD)/floorplan
	NETLIST=$(SYNTH_NET) SDC_FILE=$(SDC_FUNC) OUT_DIR=$(BUILD)/floorplan \
	    $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }

place: $(PLACED)

INPUTS_place := $(FLOORPLAN) $(SDC_ALL) $(FLOW) flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl flow/frozen_pins.tcl

$(PLACED): $(STAMPS)/place.sha256
	mkdir -p $(BUILD)/place
	IN_DIR=$(BUILD)/floorplan SDC_FILE=$(SDC_FUNC) OUT_DIR=$(BUILD)/place \
	    $(PNR_RUN) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
	    || { tail -20 $(BUILD)/place/place.log; exit 1; }
	cat $(BUILD)/place/reports/timing_summary.txt

ci-flow: place

cts: $(CLOCKED)

INPUTS_cts := $(PLACED) $(SDC_ALL) $(FLOW) flow/modes.tcl flow/cts.tcl flow/gate_split.tcl flow/scan_order.tcl flow/macro_clocks.tcl tools/layout_options.tcl

$(CLOCKED): $(STAMPS)/cts.sha256
	mkdir -p $(BUILD)/cts
	IN_DIR=$(BUILD)/place $(MODES) OUT_DIR=$(BUILD)/cts \
	    $(PNR_RUN) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
	    || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	cat $(BUILD)/cts/reports/timing_summary.txt

route: $(ROUTED)

INPUTS_route := $(CLOCKED) $(SDC_ALL) $(FLOW) flow/modes.tcl flow/route.tcl tools/layout_options.tcl

$(ROUTED): $(STAMPS)/route.sha256
	mkdir -p $(BUILD)/route
	IN_DIR=$(BUILD)/cts $(MODES) OUT_DIR=$(BUILD)/route \
	    $(PNR_RUN) flow/route.tcl > $(BUILD)/route/route.log 2>&1 \
	    || { tail -20 $(BUILD)/route/route.log; exit 1; }
	cat $(BUILD)/route/reports/timing_summary.txt

eco: $(REPAIRED)

INPUTS_eco := $(ROUTED) $(SDC_ALL) $(FLOW) flow/modes.tcl flow/eco.tcl flow/macro_trim.tcl tools/layout_options.tcl

$(REPAIRED): $(STAMPS)/eco.sha256
	mkdir -p $(BUILD)/eco
	IN_DIR=$(BUILD)/route $(MODES) OUT_DIR=$(BUILD)/eco \
	    $(PNR_RUN) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	cat $(BUILD)/eco/reports/timing_summary.txt

final: $(FINAL)

INPUTS_final := $(REPAIRED) $(SDC_ALL) $(FLOW) flow/modes.tcl flow/final.tcl

$(FINAL): $(STAMPS)/final.sha256
	mkdir -p $(BUILD)/final
	IN_DIR=$(BUILD)/eco $(MODES) OUT_DIR=$(BUILD)/final \
	    $(PNR_RUN) flow/final.tcl > $(BUILD)/final/final.log 2>&1 \
	    || { tail -20 $(BUILD)/final/final.log; exit 1; }
	cat $(BUILD)/final/reports/timing_summary.txt

# ==========================================================================
# Release 1.4
# ==========================================================================
# Release 2.0 lays every layer again but keeps release 1.4's pins and
# outline, which sign-off's frozen check compares with release 1.4's layout.
# That layout is rebuilt from its own commit, in a build folder of its own,
# and must equal release run 66's DEF to the byte.
PRIOR_RELEASE := fe82e9f
PRIOR_DIR     := $(BUILD)/release14
PRIOR_DEF     := $(PRIOR_DIR)/build/final/dorado.def

release14: $(PRIOR_DEF)

$(PRIOR_DEF): prior/release14.def.sha256 scripts/check_base.py
	rm -rf $(PRIOR_DIR)
	mkdir -p $(PRIOR_DIR)/build
	git archive $(PRIOR_RELEASE) | tar -x -C $(PRIOR_DIR)
	$(MAKE) -C $(PRIOR_DIR) final > $(PRIOR_DIR)/make_final.log 2>&1 \
	    || { tail -20 $(PRIOR_DIR)/make_final.log; exit 1; }
	python3 scripts/check_base.py --name release14 --def $@ --digest prior/release14.def.sha256 \
	    || { rm -f $@; exit 1; }

# ==========================================================================
# GDS and hand-off views
# ==========================================================================
gds: $(GDS)

LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef \
             $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram7_64x256.lef
CELL_GDS  := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

INPUTS_gds := $(FINAL) flow/gds.py

# The kit ships no GDS of the three macros, which stay empty cells.
$(GDS): $(STAMPS)/gds.sha256
	$(GDS_RUN) flow/gds.py --def $(BUILD)/final/dorado.def --top dorado \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LEF_FILES) --gds $(CELL_GDS) \
	    --allow-empty 'fake(ram|regfile).*' --out $@ > $(BUILD)/final/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	tail -1 $(BUILD)/final/gds.log

views: $(VIEWS)

INPUTS_views := $(FINAL) $(GDS) $(SDC_ALL) $(FLOW) flow/views.tcl flow/liberty.tcl flow/generated.tcl

# Each corner's Liberty is written in a session of its own, since with
# several corners loaded every view gets the slow clock-to-output. The
# models hold the specification's 1.0 GHz constraints, since their arcs do
# not depend on the period; the hand-off SDC comes for both clocks.
$(VIEWS): $(STAMPS)/views.sha256
	mkdir -p $(BUILD)/views/constraints
	for sdc in $(SDC_ALL); do \
	    grep -v '^set_driving_cell' $$sdc > $(BUILD)/views/constraints/$$(basename $$sdc); \
	done
	for corner in $(CORNERS); do \
	    IN_DIR=$(BUILD)/final VIEW_CORNER=$$corner SDC_FILE=$(BUILD)/views/constraints/func.sdc OUT_DIR=$(BUILD)/views \
	        $(PNR_RUN) flow/liberty.tcl > $(BUILD)/views/liberty_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/views/liberty_$$corner.log; exit 1; }; \
	done
	cp $(GDS) $(BUILD)/views/dorado.gds
	IN_DIR=$(BUILD)/final SDC_FILE=constraints/func.sdc SHIFT_SDC_FILE=$(SDC_SHIFT) GRADE_SDC_FILE=constraints/func_1100.sdc \
	    OUT_DIR=$(BUILD)/views \
	    $(PNR_RUN) flow/views.tcl > $(BUILD)/views/views.log 2>&1 \
	    || { tail -20 $(BUILD)/views/views.log; exit 1; }
	ls $(BUILD)/views

# The abstract and the timing views are committed under views/, and
# sign-off's rebuilt check holds them equal to the ones just built.
COMMITTED_VIEWS := views/dorado.lef $(foreach corner,$(CORNERS),views/dorado_$(corner).lib)

update-views: $(VIEWS)
	mkdir -p views
	for view in $(COMMITTED_VIEWS); do cp $(BUILD)/$$view $$view; done
	$(MAKE) --no-print-directory CHECK_STAGE=final GRADE= $(BUILD)/checks/dorado/final/scan/order.txt
	cp $(BUILD)/checks/dorado/final/scan/order.txt views/dorado_scan_order.txt

# Each stamp waits for its inputs, so that an earlier stage is brought up to
# date first.
STAGES := synth floorplan place cts route eco final gds views
$(foreach stage,$(STAGES),$(eval $(STAMPS)/$(stage).sha256: $$(INPUTS_$(stage))))

# ==========================================================================
# Checks
# ==========================================================================
# The placed netlist against the RTL
equiv: $(PLACED)
	$(EQUIV_RUN) $(BUILD)/place/dorado.equiv.v $(BUILD)/synth/stages $(BUILD)/equiv $(FILE_LIST) \
	    > $(BUILD)/place/equiv.log 2>&1 || { tail -20 $(BUILD)/place/equiv.log; exit 1; }
	tail -1 $(BUILD)/place/equiv.log

# Early sign-off of the placed layout in both configurations: the
# specification's 1.0 GHz and the 1.1 GHz speed grade
early: $(PLACED)
	status=0; \
	signoff run signoff/dorado.toml --early $(BUILD)/place/dorado.def || status=1; \
	signoff run signoff/dorado_1100.toml --early $(BUILD)/place/dorado.def || status=1; \
	exit $$status

check-floorplan: $(PLACED)
	DEF_FILE=$(BUILD)/floorplan/dorado.def STAGE=floorplan $(CHECK_RUN) scripts/check_floorplan.tcl \
	    | grep -E '^(pass|FAIL)|^check_floorplan'
	DEF_FILE=$(BUILD)/place/dorado.def STAGE=place $(CHECK_RUN) scripts/check_floorplan.tcl \
	    | grep -E '^(pass|FAIL)|^check_floorplan'

# The check must reject the deliberately wrong settings of tests/cases, the
# macros' M5 straps once no supply layer is allowed over the macros, and a
# released pin list with one pin moved.
check-floorplan-bad: $(PLACED)
	! SETTINGS=tests/cases/check_floorplan_bad_settings.tcl DEF_FILE=$(BUILD)/place/dorado.def \
	    STAGE=place $(CHECK_RUN) scripts/check_floorplan.tcl | grep -E '^(pass|FAIL)|^check_floorplan'
	{ MACRO_SUPPLY_LAYERS= DEF_FILE=$(BUILD)/place/dorado.def STAGE=place $(CHECK_RUN) scripts/check_floorplan.tcl \
	    || true; } | grep -E '^FAIL routing_layers +VDD strap on M5'
	{ FROZEN_PINS=tests/cases/frozen_pins_moved.tcl DEF_FILE=$(BUILD)/place/dorado.def STAGE=place \
	    $(CHECK_RUN) scripts/check_floorplan.tcl || true; } | grep -E '^FAIL pin_places +clk at '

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

# Sign-off at each clock, the specification's 1.0 GHz and the 1.1 GHz speed
# grade, each followed by the project's own checks of the layout and the
# read-back of the hand-off views against its period; all run, and any miss
# fails the target.
signoff: $(GDS) $(VIEWS) $(PRIOR_DEF)
	status=0; \
	signoff run signoff/dorado.toml || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) check-views || status=1; \
	signoff run signoff/dorado_1100.toml || status=1; \
	$(MAKE) checks GRADE=1100 || status=1; \
	$(MAKE) check-views GRADE=1100 || status=1; \
	exit $$status

# ==========================================================================
# Pictures
# ==========================================================================
picture: doc/images/dorado_placed.png doc/images/dorado_routed.png

doc/images/dorado_placed.png: $(PLACED) flow/picture.tcl
	mkdir -p doc/images
	DEF_FILE=$(BUILD)/place/dorado.def HIDDEN_LAYERS="M1 M2 V8 M9" IMAGE=$@ $(VIEW_RUN) flow/picture.tcl

doc/images/dorado_routed.png: $(FINAL) flow/picture.tcl
	mkdir -p doc/images
	DEF_FILE=$(BUILD)/final/dorado.def HIDDEN_LAYERS="M1 M2 V7 M8 V8 M9" IMAGE=$@ $(VIEW_RUN) flow/picture.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco \
	    $(BUILD)/final $(BUILD)/views $(BUILD)/equiv $(BUILD)/flow_bad $(STAMPS)

# ==========================================================================
# Project checks of the layout
# ==========================================================================
include scripts/checks.mk
include scripts/views.mk

# ==========================================================================
# Static drop by bump offset
# ==========================================================================
include scripts/ir_offsets.mk

# ==========================================================================
# DRC on further draws of windows
# ==========================================================================
include scripts/drc_draws.mk

# ==========================================================================
# Register load rates and clock gate duty
# ==========================================================================
include scripts/power_plan.mk


