# ==========================================================================
# eco_trial.mk
# Metal-only ECO of the trial change on the base layout
# ==========================================================================
# The base is this build's routed layout with its spare cells. The trial
# RTL is a patched copy in the ECO folder, and rtl/ stays as it is.

ECO_DIR   := $(BUILD)/eco_trial
ECO_PATCH := tests/cases/eco_trial.patch
ECO_RTL   := $(ECO_DIR)/rtl/files.f
ECO_SYNTH := $(ECO_DIR)/synth/dorado.synth.v
ECO_BASE  := $(BUILD)/final

.PHONY: eco-trial eco-trial-synth eco-trial-patch

eco-trial: $(ECO_DIR)/final/dorado.gds

# ==========================================================================
# Patched RTL
# ==========================================================================
$(ECO_RTL): $(ECO_PATCH) rtl/files.f $(wildcard rtl/*.sv) design.json
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -d $(ECO_DIR) < $(ECO_PATCH)
	sed -e 's:^rtl/:$(ECO_DIR)/rtl/:' rtl/files.f > $@
	sed -e 's:"rtl/:"$(ECO_DIR)/rtl/:' design.json > $(ECO_DIR)/design.json

# ==========================================================================
# Synthesis of the patched RTL
# ==========================================================================
# The base's synthesis command and script, in the ECO folder
eco-trial-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_RTL) tools/synth.tcl $(SDC_ALL)
	mkdir -p $(@D)
	$(SYNTH_RUN) $(ECO_RTL) $(@D) $(SDC_FUNC) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log

# ==========================================================================
# Functional patch
# ==========================================================================
ECO_LIBERTY := $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
                 SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
               $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeram7_64x256,$(PLATFORM)/lib/NLDM/$(macro).lib)

eco-trial-patch: $(ECO_DIR)/patch/patch.json

$(ECO_DIR)/patch/patch.json: $(ECO_SYNTH) $(ECO_BASE)/dorado.v flow/eco_patch.py
	mkdir -p $(@D)
	python3 flow/eco_patch.py --base $(ECO_BASE)/dorado.v --eco $(ECO_SYNTH) --liberty $(ECO_LIBERTY) \
	    --out $(@D) | tee $(@D)/patch.log

# The patch must refuse a netlist that changes nothing: the base against
# itself
.PHONY: eco-trial-patch-bad

eco-trial-patch-bad: $(ECO_BASE)/dorado.v flow/eco_patch.py
	mkdir -p $(ECO_DIR)/patch_bad
	if python3 flow/eco_patch.py --base $(ECO_BASE)/dorado.v --eco $(ECO_BASE)/dorado.v --liberty $(ECO_LIBERTY) \
	    --out $(ECO_DIR)/patch_bad > $(ECO_DIR)/patch_bad/patch.log 2>&1; \
	then echo "FAIL eco_patch_bad: a patch from an unchanged netlist"; exit 1; \
	else echo "pass eco_patch_bad: $$(tail -1 $(ECO_DIR)/patch_bad/patch.log)"; fi

# ==========================================================================
# Spares and the patch mapped onto their masters
# ==========================================================================
$(ECO_DIR)/spares/spares.tsv: $(ECO_BASE)/dorado.odb flow/eco_spares.tcl $(FLOW)
	mkdir -p $(@D)
	IN_DIR=$(ECO_BASE) OUT_DIR=$(@D) $(PNR_RUN) flow/eco_spares.tcl > $(@D)/spares.log 2>&1 \
	    || { tail -20 $(@D)/spares.log; exit 1; }
	grep '^eco_spares:' $(@D)/spares.log

# Flops and tie cells are not for the mapping
$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/patch/patch.json $(ECO_DIR)/spares/spares.tsv tools/eco_synth.tcl
	mkdir -p $(ECO_DIR)/map
	$(ECO_SYNTH_RUN) $(ECO_DIR)/patch/patch.v $(ECO_DIR)/map \
	    $$(awk -F'\t' '!/^#/ && $$5 == 1 && $$2 !~ /^SDF/ {print $$2}' $(ECO_DIR)/spares/spares.tsv | sort -u) \
	    > $(ECO_DIR)/map/map.log 2>&1 || { tail -20 $(ECO_DIR)/map/map.log; exit 1; }
	$(SYNTH_SUMMARY) $(ECO_DIR)/map/map.log
	python3 flow/eco_patch.py --base $(ECO_BASE)/dorado.v --eco $(ECO_SYNTH) --liberty $(ECO_LIBERTY) \
	    --out $(ECO_DIR)/patch --mapped $(ECO_DIR)/map/patch_mapped.v

# ==========================================================================
# Reconnection, routing and the final database
# ==========================================================================
$(ECO_DIR)/route/dorado.odb: $(ECO_DIR)/patch/patch.tcl $(ECO_BASE)/dorado.odb flow/eco_connect.tcl $(FLOW)
	mkdir -p $(@D)
	IN_DIR=$(ECO_BASE) PATCH_DIR=$(ECO_DIR)/patch OUT_DIR=$(@D) \
	    $(PNR_RUN) flow/eco_connect.tcl > $(@D)/connect.log 2>&1 \
	    || { tail -20 $(@D)/connect.log; exit 1; }
	grep '^eco_connect:' $(@D)/connect.log

$(ECO_DIR)/final/dorado.odb: $(ECO_DIR)/route/dorado.odb flow/final.tcl flow/modes.tcl $(FLOW)
	mkdir -p $(@D)
	IN_DIR=$(ECO_DIR)/route $(MODES) OUT_DIR=$(@D) \
	    $(PNR_RUN) flow/final.tcl > $(@D)/final.log 2>&1 \
	    || { tail -20 $(@D)/final.log; exit 1; }
	cat $(@D)/reports/timing_summary.txt

$(ECO_DIR)/final/dorado.gds: $(ECO_DIR)/final/dorado.odb flow/gds.py
	$(GDS_RUN) flow/gds.py --def $(ECO_DIR)/final/dorado.def --top dorado \
	    --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(LEF_FILES) --gds $(CELL_GDS) \
	    --allow-empty 'fake(ram|regfile).*' --out $@ > $(ECO_DIR)/final/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/final/gds.log; exit 1; }
	tail -1 $(ECO_DIR)/final/gds.log
