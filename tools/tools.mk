# ==========================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# ==========================================================================
# The Makefile names steps only; the tool that runs each one is chosen here.

# Synthesis: tools/synth.tcl FILE_LIST OUT_DIR
SYNTH_RUN  = gatesyn tools/synth.tcl

# Synthesis summary from its log: cell count and the self-check's verdict
SYNTH_SUMMARY = grep -E 'FLOW-040|PROOF-001'

# Layout stages: Tcl scripts of OpenROAD commands. STA-1556 only says that
# a mode has a scene for each corner, so the constraint check lets it pass.
PNR_RUN    = PNR_BENIGN_WARNINGS=STA-1556 PNR_TOOL_OPTIONS=tools/layout_options.tcl laypnr -exit

# Pictures and the floorplan check: the open OpenROAD, reading DEF
VIEW_RUN   = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
CHECK_RUN  = openroad -no_init -exit

# GDS merge: KLayout's Python module
GDS_RUN    = $(or $(PYTHON_EXE),python3)

# Equivalence with the RTL: tools/equiv.tcl NETLIST STAGES_DIR OUT_DIR
EQUIV_RUN  = tclsh tools/equiv.tcl

# Mapping of an ECO patch onto spare masters: tools/eco_synth.tcl PATCH OUT_DIR MASTER...
ECO_SYNTH_RUN = gatesyn tools/eco_synth.tcl

# The layout tool heads a written SDC with its own name and library list; a
# handed-off SDC leaves both lines out.
SDC_HEADER_STRIP = sed -i -e '/^\# generated-by: /d' -e '/^\# libraries: /d'
