# ==========================================================================
# eco.tcl
# Timing and limit repairs on the routed database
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
set_mode func
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_extraction_rules_file $extraction_rules
source $::env(PNR_TOOL_OPTIONS)

# ==========================================================================
# Misses on extracted wires
# ==========================================================================
extract_parasitics -for_timing -ext_model_file $extraction_rules
read_modes $out_dir/reports
report_timing_summary $out_dir/reports
file rename -force $out_dir/reports/timing_summary.txt $out_dir/reports/timing_before.txt
report_worst_slack -min -digits 1 >> $out_dir/reports/timing_before.txt

# ==========================================================================
# Repair
# ==========================================================================
# The macros' clock lead is trimmed first, on the routed wires. Then only
# ends that miss eco_hold_margin are repaired. Only cells that the
# trim or the repairs add or resize move, and only their nets and the nets
# whose pins move lose their wires; the rest of the route stays.
global_route -start_incremental
source [file join $flow_dir macro_trim.tcl]
read_modes $out_dir/reports
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_tool_options]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# ==========================================================================
# Checks and reports
# ==========================================================================
detailed_route -check_only -output_drc $out_dir/reports/route_drc.rpt
check_routed $out_dir/reports/route_drc.rpt
check_legal $out_dir/reports/placement_faults.txt
check_supply

# The database is written ahead of extraction, which drops the router's
# patches.
write_db      $out_dir/dorado.odb
write_def     $out_dir/dorado.def
write_verilog $out_dir/dorado.v

extract_parasitics -for_timing -ext_model_file $extraction_rules
read_modes $out_dir/reports
report_timing_summary $out_dir/reports
report_worst_slack -min -digits 1           >> $out_dir/reports/timing_summary.txt
report_tns -min -digits 1                   >> $out_dir/reports/timing_summary.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/reports/worst_hold_paths.txt
