# ==========================================================================
# views.tcl
# Abstract, netlist and parasitics for hand-off
# ==========================================================================
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir generated.tcl]

set in_dir  $::env(IN_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

read_db $in_dir/dorado.odb

# ==========================================================================
# Abstract and netlist
# ==========================================================================
# The clock port is a signal in the database, and the abstract marks it as
# the clock for the chip's tools.
[[ord::get_db_block] findBTerm clk] setSigType CLOCK
write_abstract_lef $out_dir/dorado.lef
mark_generated $out_dir/dorado.lef "#" "" flow/views.tcl
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out_dir/dorado.v

# ==========================================================================
# Parasitics
# ==========================================================================
# The kit has one set of extraction rules, so one file serves every corner.
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/dorado.spef
