# ==========================================================================
# drc_draws.mk
# Sign-off DRC on further draws of windows
# ==========================================================================
# A whole run checks one draw of the die's windows. Each seed draws another,
# in a folder of its own, and the table counts the windows that the draws
# and the last whole run checked together. make -j runs the draws side by
# side.

DRC_SEEDS   ?= 1 2 3 4 5 6 7 8
DRC_DIR     := $(BUILD)/drc_draws
DRC_REPORTS := $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed$(seed)/report.json)

.PHONY: drc-draws

# After a metal-only ECO (METAL_ECO = yes) the table also counts the windows
# that its changed nets reach.
DRC_TARGETS := $(if $(filter yes,$(METAL_ECO)),$(DRC_DIR)/eco_windows.txt)

drc-draws: $(DRC_REPORTS) scripts/drc_windows.py $(DRC_TARGETS)
	$(GDS_RUN) scripts/drc_windows.py $(if $(DRC_TARGETS),--targets $(DRC_TARGETS)) \
	    $(wildcard $(SIGNOFF_DIR)) $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed$(seed))

# Windows that the ECO's changed nets reach, which the draws must cover
$(DRC_DIR)/eco_windows.txt: $(GDS) $(BASE) scripts/eco_windows.py
	mkdir -p $(DRC_DIR)
	python3 scripts/eco_windows.py --base $(BUILD)/base/dorado.def --final $(BUILD)/final/dorado.def > $@
	tail -1 $@

$(DRC_DIR)/seed%/report.json: $(GDS) signoff/$(CONFIG_NAME).toml
	mkdir -p $(DRC_DIR)
	signoff run signoff/$(CONFIG_NAME).toml --only drc --seed $* -j 2 --out $(DRC_DIR)/seed$* \
	    > $(DRC_DIR)/seed$*.log 2>&1 || true
	test -s $@

# Markers of the rule classes that stock blocks break, by class, for the
# last whole run (DRC_CLASSES_FROM names another run's DRC folder); the twin
# feeds it a report cut off mid-item.
DRC_CLASSES_FROM ?= $(SIGNOFF_DIR)/drc

.PHONY: drc-classes drc-classes-bad

drc-classes: scripts/drc_classes.py
	python3 scripts/drc_classes.py $(DRC_CLASSES_FROM)

drc-classes-bad: scripts/drc_classes.py tests/cases/drc_classes_truncated/window0.lyrdb
	if python3 scripts/drc_classes.py tests/cases/drc_classes_truncated > /dev/null 2> $(BUILD)/drc_classes_bad.log; \
	then echo "FAIL drc_classes_bad: accepted tests/cases/drc_classes_truncated"; exit 1; \
	else echo "pass drc_classes_bad: $$(cat $(BUILD)/drc_classes_bad.log)"; fi

# The window list must refuse two equal layouts: the base against itself
.PHONY: eco-windows-bad

eco-windows-bad: $(BASE) scripts/eco_windows.py
	if python3 scripts/eco_windows.py --base $(BUILD)/base/dorado.def --final $(BUILD)/base/dorado.def \
	    > $(BUILD)/eco_windows_bad.log 2>&1; \
	then echo "FAIL eco_windows_bad: listed windows for an unchanged layout"; exit 1; \
	else echo "pass eco_windows_bad: $$(tail -1 $(BUILD)/eco_windows_bad.log)"; fi
