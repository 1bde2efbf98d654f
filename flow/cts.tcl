# ==========================================================================
# cts.tcl
# Clock tree, macro clock branches and timing repair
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
set_mode func
set_dont_use $dont_use_cells

# Clock wires on M5 and above, not the kit's mean over all layers
set_wire_rc -clock -layer $clock_wire_layer

# ==========================================================================
# Register tree
# ==========================================================================
# The macros' clock gates leave the clock net while the register tree is
# built, and get an early branch of their own after it.
set block [ord::get_db_block]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    foreach load [$gated getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            lappend macro_gates $inst
            break
        }
    }
}
foreach gate $macro_gates {
    [$gate findITerm CLK] disconnect
}

# The register file's window gates split in two, each among its half
source [file join $flow_dir gate_split.tcl]

# The tree builder's skew bound and register pin slew limit are options of
# the layout tool that OpenROAD lacks, so the tool notes hand them over.
source $::env(PNR_TOOL_OPTIONS)
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[cts_tool_options]
estimate_parasitics -placement

# ==========================================================================
# Macro clock branches
# ==========================================================================
source [file join $flow_dir macro_clocks.tcl]

# ==========================================================================
# Constraints again, against the built tree
# ==========================================================================
set ::clock_tree_built 1
read_modes $out_dir/reports
set_mode func
estimate_parasitics -placement

# ==========================================================================
# Scan order
# ==========================================================================
# The chains visit one clock leaf after another, ahead of hold repair
source [file join $flow_dir scan_order.tcl]
estimate_parasitics -placement

# ==========================================================================
# Repair
# ==========================================================================
repair_timing -setup -setup_margin $setup_margin

# The delay cells, barred elsewhere as weak drivers, serve hold repair: one
# of them stands for two or three buffers. Only the ends that miss the
# margin are repaired: padded as well, release 1.4's macro write data and
# port registers ended 25 to 32 ps over it at FF on sign-off's extraction.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin {*}[hold_tool_options]
detailed_placement
estimate_parasitics -placement

# ==========================================================================
# Checks and reports
# ==========================================================================
check_legal $out_dir/reports/placement_faults.txt
check_macros
check_supply
check_constraints $out_dir/reports/check_setup.txt

report_timing_summary $out_dir/reports
report_clock_latency -digits 1              > $out_dir/reports/clock_latency.txt
report_clock_skew -digits 1                 > $out_dir/reports/clock_skew.txt
report_clock_skew -hold -digits 1           >> $out_dir/reports/clock_skew.txt
report_worst_slack -min -digits 1           >> $out_dir/reports/timing_summary.txt
report_tns -min -digits 1                   >> $out_dir/reports/timing_summary.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/reports/worst_hold_paths.txt

write_db      $out_dir/dorado.odb
write_def     $out_dir/dorado.def
write_verilog $out_dir/dorado.v
write_verilog -remove_cells [list $tap_master] $out_dir/dorado.equiv.v
