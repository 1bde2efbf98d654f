# ==========================================================================
# ir_offsets.mk
# Static drop over the offsets of the chip's bump grid
# ==========================================================================
# The slice is placed at a pitch that is no multiple of the bump grid, so
# each copy sees another offset of it. Every offset in steps of 12.5 um over
# the grid's 50 um gets a copy of the sign-off configuration with its own
# sources, and sign-off's power and ir checks run on each in a folder of
# its own. make -j runs them side by side.

# The sweep runs at the speed grade's power, the higher of the two clocks',
# unless IR_CONFIG names the other configuration; each has a folder of its
# own.
IR_CONFIG     ?= signoff/$(if $(TALL),dorado_tall,$(if $(PAIRED),dorado_paired,dorado_1100)).toml
IR_STEPS      := 0 12.5 25 37.5
IR_OFFSETS    := $(foreach dx,$(IR_STEPS),$(foreach dy,$(IR_STEPS),x$(dx)_y$(dy)))
IR_DIR        := $(BUILD)/ir_offsets/$(basename $(notdir $(IR_CONFIG)))
IR_REPORTS    := $(foreach offset,$(IR_OFFSETS),$(IR_DIR)/$(offset)/out/report.json)

.PHONY: ir-offsets

ir-offsets: $(IR_REPORTS) scripts/ir_offsets_table.py
	python3 scripts/ir_offsets_table.py $(IR_DIR) $(IR_OFFSETS)

$(IR_DIR)/%/out/report.json: $(GDS) $(IR_CONFIG) scripts/bump_sites.py
	mkdir -p $(IR_DIR)/$*
	python3 scripts/bump_sites.py --def $(BUILD)/final/dorado.def --config $(IR_CONFIG) \
	    --dx $(word 1,$(subst _y, ,$(patsubst x%,%,$*))) --dy $(word 2,$(subst _y, ,$(patsubst x%,%,$*))) \
	    --out $(IR_DIR)/$*/dorado.toml > $(IR_DIR)/$*/sites.log
	signoff run $(IR_DIR)/$*/dorado.toml --only power,ir -j 1 --out $(IR_DIR)/$*/out \
	    > $(IR_DIR)/$*/signoff.log 2>&1 || true
	test -s $@

# ==========================================================================
# Drop map
# ==========================================================================
# The drop by window near the south edge, the current of each source and the
# rail stacks of each span of rows there, from the ir check of a sign-off
# run (its --out folder, by default that of the configuration's own run)
# and the layout's DEF. IR_MAP_CONFIG must be the configuration that the run
# read, since the sources' currents are summed at its points.
IR_MAP_CONFIG ?= signoff/$(if $(TALL),dorado_tall,$(if $(PAIRED),dorado_paired,dorado)).toml
IR_MAP_DIR    ?= build/signoff/$(basename $(notdir $(IR_MAP_CONFIG)))/ir

.PHONY: ir-map ir-map-bad

ir-map: scripts/ir_map.py
	python3 scripts/ir_map.py --ir $(IR_MAP_DIR) --def $(BUILD)/final/dorado.def --config $(IR_MAP_CONFIG)

# The map must refuse a voltage file with a line cut short
ir-map-bad: scripts/ir_map.py tests/cases/ir_map_cut/VSS.voltage.csv
	mkdir -p $(BUILD)/ir_map_bad
	if python3 scripts/ir_map.py --ir tests/cases/ir_map_cut --def $(BUILD)/final/dorado.def --nets VSS \
	    > $(BUILD)/ir_map_bad/map.log 2>&1; \
	then cat $(BUILD)/ir_map_bad/map.log; echo "FAIL ir_map_bad: read a cut line"; exit 1; \
	elif grep -q '^FAIL ir_map: unread line 5 ' $(BUILD)/ir_map_bad/map.log; \
	then echo "pass ir_map_bad: $$(tail -1 $(BUILD)/ir_map_bad/map.log)"; \
	else cat $(BUILD)/ir_map_bad/map.log; echo "FAIL ir_map_bad: refused for another cause than the cut line"; exit 1; fi
