# ==========================================================================
# sim.mk
# Simulator command and cell models of the project's checks
# ==========================================================================

# Simulation: $(call SIM_RUN,SOURCES,TOP,ARGUMENT_FILE,PLUSARGS), in four
# states, zero delay, at most 4 threads
SIM_RUN = poppy sim --threads 4 -nospecify $(1) --top $(2) $(if $(3),-f $(3)) $(4)

# The kit's cell models are written for its RVT cells. A copy is renamed for
# each flavour that the netlists use, and the SLVT copy also renames the
# user-defined primitives and their include guards, because both copies
# are read in one run.
SIM_CELL_DIR   = $(BUILD)/checks/cells
SIM_CELLS      = $(SIM_CELL_DIR)/cells_L.v $(SIM_CELL_DIR)/cells_SL.v
KIT_CELL_FILES = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

$(SIM_CELL_DIR)/cells_L.v: $(KIT_CELL_FILES) tools/sim.mk
	mkdir -p $(SIM_CELL_DIR)
	cat $(KIT_CELL_FILES) | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(SIM_CELL_DIR)/cells_SL.v: $(KIT_CELL_FILES) tools/sim.mk
	mkdir -p $(SIM_CELL_DIR)
	cat $(KIT_CELL_FILES) | sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e 's/altos_/slvt_altos_/g' > $@
