# ==========================================================================
# views.tcl
# Abstract, netlist, parasitics and constraints for hand-off
# ==========================================================================
set flow_dir [file dirname [info script]]
set corners {SS FF}
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir generated.tcl]

set in_dir  $::env(IN_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

read_db $in_dir/dorado.odb
read_modes $out_dir/reports
define_shift_scenes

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

# ==========================================================================
# Constraints
# ==========================================================================
# Written as read against the built tree, with the port budgets' reference
# pins resolved.
extract_parasitics -for_timing -ext_model_file $extraction_rules
set ::clock_tree_built 1
read_modes $out_dir/reports
write_sdc -mode func  $out_dir/dorado_func.sdc
write_sdc -mode shift $out_dir/dorado_shift.sdc

# The speed grade's functional constraints, for a chip that runs the slice
# at 1.1 GHz. The layout stages read this SDC through the constraint check;
# here it gets a slow-corner scene once its mode exists.
read_sdc -mode func_1100 $::env(GRADE_SDC_FILE)
set grade_libs {}
foreach lib [get_libs *] {
    set name [get_name $lib]
    if {[string match *_SS_* $name] || $name in $macro_masters} { lappend grade_libs $name }
}
define_scene func_1100_SS -mode func_1100 -liberty $grade_libs
write_sdc -mode func_1100 $out_dir/dorado_func_1100.sdc
