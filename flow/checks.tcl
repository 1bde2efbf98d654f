# ==========================================================================
# checks.tcl
# Stage checks that stop the flow on a fault
# ==========================================================================

# Constraints must read without a warning: a name that matches nothing only
# warns in the timer, and here it stops the flow. The warnings listed in
# PNR_BENIGN_WARNINGS, which the tool's make include sets, say nothing of
# the constraints and pass.
proc read_constraints {sdc log_file args} {
    log_begin $log_file
    read_sdc {*}$args $sdc
    log_end
    set channel [open $log_file]
    set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-.*$} [read $channel]]
    close $channel
    if {[info exists ::env(PNR_BENIGN_WARNINGS)]} {
        foreach code $::env(PNR_BENIGN_WARNINGS) {
            set faults [lsearch -all -inline -not $faults "*$code*"]
        }
    }
    if {[llength $faults]} {
        error "constraints: $sdc reads with [llength $faults] warnings:\n[join $faults \n]"
    }
}

# Every input and output has a delay, every register a clock, and every
# endpoint a check.
proc check_constraints {report} {
    check_setup -verbose > $report
    set channel [open $report]
    set faults [regexp -all -inline -line {^Warning: .*$} [read $channel]]
    close $channel
    if {[llength $faults]} {
        error "constraints: check_setup reports gaps (see $report):\n[join $faults \n]"
    }
}

# Macros are fixed inside the core, in an orientation that keeps their pins
# on vertical edges, and overlap no other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            error "macros: $name stands in [$inst getOrient]; its pins must stay on vertical edges"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "macros: [expr {[llength $boxes] / 5}] macros fixed, legal and apart"
}

# Every supply pin is on its net, and each net is one connected grid.
proc check_supply {args} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supply: [llength $open] supply pins off their net: [join [lrange $open 0 9] {, }]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    puts "supply: every supply pin joined, VDD and VSS connected"
}

# The layout is legal: placed cells in rows, no overlaps.
proc check_legal {report} {
    check_placement -verbose -report_file_name $report
    puts "placement: legal"
}

# The route is clean: no marker of the router's checker, no open or dangling
# wire, and no antenna violation
proc check_routed {drc_report} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    set faults  [check_wiring]
    set antenna [check_antennas]
    if {$markers || $faults || $antenna} {
        error "route: $markers router markers (see $drc_report), $faults wiring faults, $antenna antenna violations"
    }
    puts "route: no router marker, wiring fault or antenna violation"
}

# Core area less the macros and their halos, which may overlap each other
proc free_core_area {} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set cx0 [$core xMin]
    set cy0 [$core yMin]
    set cx1 [$core xMax]
    set cy1 [$core yMax]
    set halo  [expr {round($macro_halo * $dbu)}]
    set boxes {}
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x0 [expr {max($cx0, [$box xMin] - $halo)}]
        set y0 [expr {max($cy0, [$box yMin] - $halo)}]
        set x1 [expr {min($cx1, [$box xMax] + $halo)}]
        set y1 [expr {min($cy1, [$box yMax] + $halo)}]
        lappend boxes [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set covered 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys $j+1]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                    set covered [expr {$covered + double($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    expr {(double($cx1 - $cx0) * ($cy1 - $cy0) - $covered) / $dbu / $dbu}
}

# Area of the tap and end cap cells
proc tap_cell_area {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
            [string match TAPCELL* [$master getName]]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

# Slack summary and the worst paths of the stage
proc report_timing_summary {dir} {
    report_worst_slack -max -digits 1           >  $dir/timing_summary.txt
    report_tns -max -digits 1                   >> $dir/timing_summary.txt
    report_wns -max -digits 1                   >> $dir/timing_summary.txt
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout input_pins nets} -digits 1  > $dir/worst_paths.txt
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $dir/worst_endpoints.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt
    report_cell_usage -verbose                  > $dir/cells.txt
    report_design_area                          > $dir/area.txt
}
