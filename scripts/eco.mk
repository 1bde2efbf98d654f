# ==========================================================================
# eco.mk
# Metal-only ECO of the current RTL on the base layout
# ==========================================================================
# The current RTL's synthesis is compared with the base netlist, the
# difference is mapped onto the base's free spare cells, and only the
# touched nets are routed again. The result is the final layout.

METAL_DIR  := $(BUILD)/metal
METAL_PATCH := $(METAL_DIR)/patch/patch.json
METAL_MAP  := $(METAL_DIR)/patch/patch.tcl
METAL_ODB  := $(METAL_DIR)/route/dorado.odb
SPARES_TSV := $(METAL_DIR)/spares/spares.tsv
METAL_ECO  ?=
ECO_STAGES := $(if $(filter yes,$(METAL_ECO)),metal_spares metal_patch metal_map metal_route) final

ECO_LIBERTY := $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
                 SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
               $(foreach macro,$(MACRO_MASTERS),$(PLATFORM)/lib/NLDM/$(macro).lib)

.PHONY: eco-patch eco-patch-bad eco-patch-tap-bad

# ==========================================================================
# Free spares of the base
# ==========================================================================
INPUTS_metal_spares := $(BASE) flow/eco_spares.tcl $(FLOW)

$(SPARES_TSV): $(STAMPS)/metal_spares.sha256
	mkdir -p $(@D)
	IN_DIR=$(BUILD)/base OUT_DIR=$(@D) $(PNR_RUN) flow/eco_spares.tcl > $(@D)/spares.log 2>&1 \
	    || { tail -20 $(@D)/spares.log; exit 1; }
	grep '^eco_spares:' $(@D)/spares.log

# ==========================================================================
# Functional patch
# ==========================================================================
eco-patch: $(METAL_PATCH)

INPUTS_metal_patch := $(SYNTH_NET) $(BASE) $(BUILD)/base/dorado.def flow/eco_patch.py

$(METAL_PATCH): $(STAMPS)/metal_patch.sha256
	mkdir -p $(@D)
	python3 flow/eco_patch.py --base $(BUILD)/base/dorado.v --eco $(SYNTH_NET) --liberty $(ECO_LIBERTY) \
	    --def $(BUILD)/base/dorado.def --out $(@D) 2>&1 | tee $(@D)/patch.log

# The patch must refuse a netlist that changes nothing: the base against
# itself
eco-patch-bad: $(BASE) flow/eco_patch.py
	mkdir -p $(METAL_DIR)/patch_bad
	if python3 flow/eco_patch.py --base $(BUILD)/base/dorado.v --eco $(BUILD)/base/dorado.v --liberty $(ECO_LIBERTY) \
	    --out $(METAL_DIR)/patch_bad > $(METAL_DIR)/patch_bad/patch.log 2>&1; \
	then echo "FAIL eco_patch_bad: a patch from an unchanged netlist"; exit 1; \
	else echo "pass eco_patch_bad: $$(tail -1 $(METAL_DIR)/patch_bad/patch.log)"; fi

# The patch must refuse to take a net that a hold buffer drives, even when
# the options rank such nets first
TAP_BAD_CASE := tests/cases/eco_patch_hold_tap.args
# Release 1.4's case, in the build of make release14: release 1.3's base
# and release 1.4's synthesis
TAP_BAD_BASE  = $(PRIOR_DIR)/build/base
TAP_BAD_SYNTH = $(PRIOR_DIR)/build/synth/dorado.synth.v

eco-patch-tap-bad: $(PRIOR_DEF) flow/eco_patch.py $(TAP_BAD_CASE)
	mkdir -p $(METAL_DIR)/patch_tap_bad
	if python3 flow/eco_patch.py --base $(TAP_BAD_BASE)/dorado.v --eco $(TAP_BAD_SYNTH) --liberty $(ECO_LIBERTY) \
	    --def $(TAP_BAD_BASE)/dorado.def --out $(METAL_DIR)/patch_tap_bad $$(grep -v '^#' $(TAP_BAD_CASE)) \
	    > $(METAL_DIR)/patch_tap_bad/patch.log 2>&1; \
	then echo "FAIL eco_patch_tap_bad: a patch written from $(TAP_BAD_CASE)"; exit 1; \
	elif grep -q '^FAIL eco_patch: .*hold buffer' $(METAL_DIR)/patch_tap_bad/patch.log; \
	then echo "pass eco_patch_tap_bad: $$(grep -m1 '^FAIL eco_patch' $(METAL_DIR)/patch_tap_bad/patch.log)"; \
	else tail -5 $(METAL_DIR)/patch_tap_bad/patch.log; \
	    echo "FAIL eco_patch_tap_bad: refused for another cause than a hold buffer's net"; exit 1; fi

# ==========================================================================
# Patch mapped onto the spare masters
# ==========================================================================
# Flops and tie cells are not for the mapping. A patch of ties alone has
# no gate to map.
INPUTS_metal_map := $(METAL_PATCH) $(SPARES_TSV) tools/eco_synth.tcl

$(METAL_MAP): $(STAMPS)/metal_map.sha256
	mkdir -p $(METAL_DIR)/map
	rm -f $(METAL_DIR)/map/patch_mapped.v
	if grep -q '^  output' $(METAL_DIR)/patch/patch.v; then \
	    $(ECO_SYNTH_RUN) $(METAL_DIR)/patch/patch.v $(METAL_DIR)/map \
	        $$(awk -F'\t' '!/^#/ && $$5 == 1 && $$2 !~ /^SDF/ {print $$2}' $(SPARES_TSV) | sort -u) \
	        > $(METAL_DIR)/map/map.log 2>&1 || { tail -20 $(METAL_DIR)/map/map.log; exit 1; }; \
	    $(SYNTH_SUMMARY) $(METAL_DIR)/map/map.log; \
	else echo "no gates to map" > $(METAL_DIR)/map/map.log; fi
	python3 flow/eco_patch.py --base $(BUILD)/base/dorado.v --eco $(SYNTH_NET) --liberty $(ECO_LIBERTY) \
	    --out $(METAL_DIR)/patch --mapped $(METAL_DIR)/map/patch_mapped.v

# ==========================================================================
# Spares wired and touched nets routed
# ==========================================================================
INPUTS_metal_route := $(METAL_MAP) $(BASE) flow/eco_connect.tcl $(FLOW)

$(METAL_ODB): $(STAMPS)/metal_route.sha256
	mkdir -p $(@D)
	IN_DIR=$(BUILD)/base PATCH_DIR=$(METAL_DIR)/patch OUT_DIR=$(@D) \
	    $(PNR_RUN) flow/eco_connect.tcl > $(@D)/connect.log 2>&1 \
	    || { tail -20 $(@D)/connect.log; exit 1; }
	grep '^eco_connect:' $(@D)/connect.log

# ==========================================================================
# Final database
# ==========================================================================
ifeq ($(METAL_ECO),yes)
INPUTS_final := $(METAL_ODB) $(SDC_ALL) $(FLOW) flow/modes.tcl flow/final.tcl

$(FINAL): $(STAMPS)/final.sha256
	mkdir -p $(BUILD)/final
	IN_DIR=$(METAL_DIR)/route $(MODES) OUT_DIR=$(BUILD)/final \
	    $(PNR_RUN) flow/final.tcl > $(BUILD)/final/final.log 2>&1 \
	    || { tail -20 $(BUILD)/final/final.log; exit 1; }
	cat $(BUILD)/final/reports/timing_summary.txt
else ifneq ($(TALL)$(PAIRED),)
# The derivatives are layouts of their own, with no base. The tall one is
# held to release 2.1's DEF, since shared flow scripts could move it
# unseen.
TALL_DIGEST  := prior/release21_tall.def.sha256
INPUTS_final := $(REPAIRED) $(SDC_ALL) $(FLOW) flow/modes.tcl flow/final.tcl $(if $(TALL),$(TALL_DIGEST) scripts/check_base.py)

$(FINAL): $(STAMPS)/final.sha256
	mkdir -p $(BUILD)/final
	IN_DIR=$(BUILD)/eco $(MODES) OUT_DIR=$(BUILD)/final \
	    $(PNR_RUN) flow/final.tcl > $(BUILD)/final/final.log 2>&1 \
	    || { tail -20 $(BUILD)/final/final.log; exit 1; }
	cat $(BUILD)/final/reports/timing_summary.txt
	$(if $(TALL),python3 scripts/check_base.py --name tall --def $(BUILD)/final/dorado.def --digest $(TALL_DIGEST) \
	    || { rm -f $@; exit 1; })
else
# No change since the base: the final layout is the base
INPUTS_final := $(BASE)

$(FINAL): $(STAMPS)/final.sha256
	rm -rf $(BUILD)/final
	cp -r $(BUILD)/base $(BUILD)/final
endif
