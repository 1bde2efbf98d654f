# ==========================================================================
# handoff_sdc.tcl
# Hand-off constraints of one mode at one corner
# ==========================================================================
# The port budgets name the register nearest the mean clock arrival, which
# differs between corners. Sign-off picks it in a session of one mode and
# one corner on coupled parasitics, so each hand-off SDC is written the
# same way and names the register that sign-off's rule picks there.
set flow_dir [file dirname [info script]]
set corner   $::env(VIEW_CORNER)
set corners  [list $corner]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]

set in_dir   $::env(IN_DIR)
set sdc_file $::env(SDC_FILE)
set out_file $::env(OUT_FILE)
set log_dir  [file join [file dirname $out_file] reports]
set name     [file rootname [file tail $out_file]]
file mkdir $log_dir

read_db $in_dir/dorado.odb

set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $log_dir/$name.spef
read_spef $log_dir/$name.spef

set ::clock_tree_built 1
read_constraints $sdc_file $log_dir/$name.log
write_sdc $out_file
file delete $log_dir/$name.spef
