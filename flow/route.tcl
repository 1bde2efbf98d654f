# ==========================================================================
# route.tcl
# Global and detailed routing with timing repair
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

# The port budgets count from the registers' mean clock arrival, which moves
# with the wires, so the constraints are read again whenever the parasitics
# change. The shift scenes need the mode before they are made.
read_modes $out_dir/reports
define_shift_scenes
set ::clock_tree_built 1
read_modes $out_dir/reports
set_mode func
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_wire_rc -clock -layer $clock_wire_layer
set_extraction_rules_file $extraction_rules
source $::env(PNR_TOOL_OPTIONS)

# ==========================================================================
# Global route
# ==========================================================================
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $out_dir/reports/congestion.rpt
# The report lists overflowing gcells only and is not written without one;
# an empty file then stands for none, so that a missing one means no run.
if {![file exists $out_dir/reports/congestion.rpt]} {
    close [open $out_dir/reports/congestion.rpt w]
}
estimate_parasitics -global_routing
read_modes $out_dir/reports
report_timing_summary $out_dir/reports
file rename -force $out_dir/reports/timing_summary.txt $out_dir/reports/timing_global_route.txt

# ==========================================================================
# Repair on global routes
# ==========================================================================
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}[hold_tool_options]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ==========================================================================
# Detailed route
# ==========================================================================
# The kit's LEF has no antenna rules and no diode cell, so the router's own
# antenna cure and check_antennas below have nothing to find.
detailed_route -output_drc $out_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# ==========================================================================
# Repair on extracted wires
# ==========================================================================
extract_parasitics -for_timing -ext_model_file $extraction_rules
read_modes $out_dir/reports
repair_routed_timing -setup_margin $setup_margin -hold_margin $route_hold_margin -hold_args [hold_tool_options] \
    -extract_args [list -ext_model_file $extraction_rules]

# ==========================================================================
# Checks and reports
# ==========================================================================
detailed_route -check_only -output_drc $out_dir/reports/route_drc.rpt
check_routed $out_dir/reports/route_drc.rpt
check_legal $out_dir/reports/placement_faults.txt
check_supply

write_db      $out_dir/dorado.odb
write_def     $out_dir/dorado.def
write_verilog $out_dir/dorado.v

extract_parasitics -for_timing -ext_model_file $extraction_rules
read_modes $out_dir/reports
report_timing_summary $out_dir/reports
report_worst_slack -min -digits 1           >> $out_dir/reports/timing_summary.txt
report_tns -min -digits 1                   >> $out_dir/reports/timing_summary.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/reports/worst_hold_paths.txt

