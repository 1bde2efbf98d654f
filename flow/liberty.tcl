# ==========================================================================
# liberty.tcl
# Timing view of the block at one corner
# ==========================================================================
# One corner is loaded in each session: with several, every view would get
# the slow corner's clock-to-output, which hides hold misses at the top.
set flow_dir [file dirname [info script]]
set corner   $::env(VIEW_CORNER)
set corners  [list $corner]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir generated.tcl]

set in_dir  $::env(IN_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

read_db $in_dir/dorado.odb

# The model is timed on an extraction with coupling capacitance, as the
# hand-off SPEF and sign-off's timing are.
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/reports/dorado_$corner.spef
read_spef $out_dir/reports/dorado_$corner.spef

# The constraints come without their driving cells, which the model would
# otherwise count into every arc from a port.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $out_dir/reports/constraints_$corner.log

write_timing_model -library_name dorado_$corner -cell_name dorado $out_dir/dorado_$corner.lib
mark_generated $out_dir/dorado_$corner.lib "/*" " */" "flow/liberty.tcl, corner $corner"
