# ==========================================================================
# place.tcl
# Global placement, scan stitching and placement repair
# ==========================================================================
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]

set in_dir  $::env(IN_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

read_db $in_dir/dorado.odb
read_constraints $::env(SDC_FILE) $out_dir/reports/constraints.log
set_dont_use $dont_use_cells

# ==========================================================================
# Register file region
# ==========================================================================
# The registers of u_hrf, then every cell whose loads all belong already:
# the write and read select logic that serves the register file alone.
proc register_file_cells {block} {
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[string match u_hrf.* [$inst getName]]} { dict set members $inst 1 }
    }
    set added [dict keys $members]
    while {[llength $added]} {
        set next {}
        foreach inst $added {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    set cell [$driver getInst]
                    if {![$driver isOutputSignal] || [dict exists $members $cell]} continue
                    if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} continue
                    if {[feeds_only $cell $members]} {
                        dict set members $cell 1
                        lappend next $cell
                    }
                }
            }
        }
        set added $next
    }
    dict keys $members
}

proc feeds_only {cell members} {
    foreach output [$cell getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] {
            if {$load ne $output && ![dict exists $members [$load getInst]]} { return 0 }
        }
    }
    return 1
}

# Box on the rows and sites
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set site      [$first_row getSite]
set row_step  [$site getHeight]
set site_step [$site getWidth]
lassign [$first_row getOrigin] row_x row_y
proc on_step {length origin step} {
    expr {$origin + round(($length - $origin) / double($step)) * $step}
}
set hrf_box [list \
    [on_step [expr {round($hrf_region_west  * $dbu)}] $row_x $site_step] \
    [on_step [expr {round($hrf_region_south * $dbu)}] $row_y $row_step] \
    [on_step [expr {round($hrf_region_east  * $dbu)}] $row_x $site_step] \
    [on_step [expr {round($hrf_region_north * $dbu)}] $row_y $row_step]]

set hrf_region [odb::dbRegion_create $block hrf]
odb::dbBox_create $hrf_region {*}$hrf_box
set hrf_group  [odb::dbGroup_create $hrf_region hrf]
set hrf_cells  [register_file_cells $block]
foreach inst $hrf_cells {
    $hrf_group addInst $inst
}

# Spare groups fixed inside the fence join it, since no other cell may stand
# in the region
lassign $hrf_box fence_x0 fence_y0 fence_x1 fence_y1
set fenced_spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $fence_x0 && [$box xMax] <= $fence_x1 && [$box yMin] >= $fence_y0 && [$box yMax] <= $fence_y1} {
        $hrf_group addInst $inst
        incr fenced_spares
    }
}
puts "region hrf: [llength $hrf_cells] cells and $fenced_spares spares in\
      [lmap length $hrf_box { format %.3f [expr {double($length) / $dbu}] }] um"

# ==========================================================================
# Global placement
# ==========================================================================
# The placer's own repairs would split scan_en, constant in mode func, with
# inverter pairs; the enable tree is built by repair below, of buffers
# alone, so that every SE pin traces back to the port through buffers.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# ==========================================================================
# Scan chains
# ==========================================================================
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir pins.tcl]

# ==========================================================================
# Repair
# ==========================================================================
estimate_parasitics -placement

# The func constraints hold scan_en at 0, and repair leaves a constant net
# unbuffered, so the case is lifted while the enable tree is built. Every
# port that switches gets a buffer of its own, scan_en among them.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# Drivers of macro inputs
set swapped 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        foreach driver [$net getITerms] {
            set master [[$driver getInst] getMaster]
            if {[$driver isOutputSignal] && [dict exists $macro_driver_swap [$master getName]]} {
                [$driver getInst] swapMaster [[ord::get_db] findMaster [dict get $macro_driver_swap [$master getName]]]
                incr swapped
            }
        }
    }
}
puts "macro inputs: $swapped drivers swapped for a stronger cell"
estimate_parasitics -placement

# Enable tree
# Setup repair can also rebuffer the enable tree with inverter pairs, as it
# did once the macros' M5 straps changed the placement, so the tree's nets
# are held while it runs.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
    foreach iterm [[lindex $enable_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend enable_nets [$output getNet] }
        }
    }
}
set enable_nets [get_nets [lmap net $enable_nets { $net getName }]]
set_dont_touch $enable_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch $enable_nets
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

write_db      $out_dir/dorado.odb
write_def     $out_dir/dorado.def
write_verilog $out_dir/dorado.v
write_verilog -remove_cells [list $tap_master] $out_dir/dorado.equiv.v

# ==========================================================================
# Congestion estimate
# ==========================================================================
# A trial global route for the congestion map only; the saved placement
# above stays unrouted.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $out_dir/reports/congestion.rpt
