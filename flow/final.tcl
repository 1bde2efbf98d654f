# ==========================================================================
# final.tcl
# Filler cells, last checks and the final database
# ==========================================================================
set flow_dir [file dirname [info script]]
set corners {SS FF}
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir modes.tcl]

set in_dir  $::env(IN_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

read_db $in_dir/dorado.odb
read_modes $out_dir/reports
define_shift_scenes
set ::clock_tree_built 1
set_extraction_rules_file $extraction_rules

# ==========================================================================
# Fillers
# ==========================================================================
# The fillers carry only the rails, so they go in after routing.
filler_placement $filler_cells
global_connect

# ==========================================================================
# Checks and reports
# ==========================================================================
check_legal $out_dir/reports/placement_faults.txt
check_macros
check_supply
detailed_route -check_only -output_drc $out_dir/reports/route_drc.rpt
check_routed $out_dir/reports/route_drc.rpt

# The database is written ahead of extraction, which drops the router's
# patches.
write_db      $out_dir/dorado.odb
write_def     $out_dir/dorado.def
write_verilog $out_dir/dorado.v
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out_dir/dorado.equiv.v

# ==========================================================================
# Timing on extracted wires
# ==========================================================================
# The port budgets count from the registers' mean clock arrival on the
# extracted wires, so the constraints follow the extraction.
extract_parasitics -for_timing -ext_model_file $extraction_rules
read_modes $out_dir/reports
set_mode func
report_timing_summary $out_dir/reports
report_worst_slack -min -digits 1           >> $out_dir/reports/timing_summary.txt
report_tns -min -digits 1                   >> $out_dir/reports/timing_summary.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/reports/worst_hold_paths.txt

