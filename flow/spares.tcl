# ==========================================================================
# spares.tcl
# Spare cell groups, fixed before placement
# ==========================================================================
# Groups are spread over the free rows as a centroidal Voronoi pattern: the
# group centres start far apart and are then moved to the centroids of the
# row area nearest to them, so that each group serves an equal share of it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc area_of {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ==========================================================================
# Count
# ==========================================================================
set synth_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    set synth_area [expr {$synth_area + [area_of $master]}]
}

set tie_low  [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set group_masters {}
foreach name $spare_cells {
    set master [$db findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "spares: no master ${name}_ASAP7_75t_L" }
    lappend group_masters $master
}
set group_area 0.0
foreach master [concat $group_masters [list $tie_low $tie_high]] {
    set group_area [expr {$group_area + [area_of $master]}]
}
set group_count [expr {max(1, round($spare_share / 100.0 * $synth_area / $group_area))}]

# ==========================================================================
# Free rows
# ==========================================================================
set rows_at [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site_width [$row getSpacing]
    dict lappend rows_at $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set row_ys     [lsort -integer [dict keys $rows_at]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set used [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
}

# Register file fence, on the rows and sites as place.tcl makes it
lassign [[lindex [$block getRows] 0] getOrigin] row_x row_y
proc on_step {length origin step} {
    expr {$origin + round(($length - $origin) / double($step)) * $step}
}
set fence [list \
    [on_step [expr {round($hrf_region_west  * $dbu)}] $row_x $site_width] \
    [on_step [expr {round($hrf_region_south * $dbu)}] $row_y $row_height] \
    [on_step [expr {round($hrf_region_east  * $dbu)}] $row_x $site_width] \
    [on_step [expr {round($hrf_region_north * $dbu)}] $row_y $row_height]]

# Samples of the free rows, every fourth row and every 2 um
set samples {}
set sample_step [expr {2 * $dbu}]
foreach y [lsort -integer [dict keys $rows_at]] {
    if {(($y - $row_y) / $row_height) % 4} continue
    foreach segment [dict get $rows_at $y] {
        lassign $segment x0 x1
        for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
            lappend samples [list $x [expr {$y + $row_height / 2}]]
        }
    }
}

# ==========================================================================
# Group centres
# ==========================================================================
proc nearest {point centres} {
    lassign $point x y
    set best -1
    set best_distance Inf
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

# Farthest first, from the sample nearest the core's centre
set core [$block getCoreArea]
set centre_point [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set centres [list [lindex $samples [lindex [nearest $centre_point $samples] 0]]]
set distances [lmap sample $samples { lindex [nearest $sample $centres] 1 }]
while {[llength $centres] < $group_count} {
    set farthest [lindex $samples [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]]
    lappend centres $farthest
    set distances [lmap sample $samples distance $distances {
        expr {min($distance, [lindex [nearest $sample [list $farthest]] 1])}
    }]
}

# Centroids of the nearest row area, ten rounds
for {set round 0} {$round < 10} {incr round} {
    set sums [lrepeat [llength $centres] {0 0 0}]
    foreach sample $samples {
        set index [lindex [nearest $sample $centres] 0]
        lassign [lindex $sums $index] sx sy count
        lset sums $index [list [expr {$sx + [lindex $sample 0]}] [expr {$sy + [lindex $sample 1]}] [incr count]]
    }
    set centres [lmap sum $sums centre $centres {
        lassign $sum sx sy count
        if {$count} { list [expr {$sx / $count}] [expr {$sy / $count}] } else { set centre }
    }]
}

# A centroid can fall on a macro: each centre moves to its nearest sample
set centres [lmap centre $centres { lindex $samples [lindex [nearest $centre $samples] 0] }]
set reach 0.0
foreach sample $samples {
    set reach [expr {max($reach, sqrt([lindex [nearest $sample $centres] 1]))}]
}
set reach [expr {$reach / $dbu}]

# ==========================================================================
# Packing
# ==========================================================================
proc in_fence {x0 x1 y0 y1} {
    global fence
    lassign $fence fx0 fy0 fx1 fy1
    expr {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1}
}

proc off_fence {x0 x1 y0 y1} {
    global fence
    lassign $fence fx0 fy0 fx1 fy1
    expr {$x1 <= $fx0 || $x0 >= $fx1 || $y1 <= $fy0 || $y0 >= $fy1}
}

proc is_free {y x0 x1} {
    global used
    if {![dict exists $used $y]} { return 1 }
    foreach span [dict get $used $y] {
        lassign $span u0 u1
        if {$x0 < $u1 && $u0 < $x1} { return 0 }
    }
    return 1
}

# Left edge and orientation of a free span of the width in row y, nearest
# to x and on the same side of the fence as the group's centre, or empty
proc free_span {y x width inside shift} {
    global rows_at row_height site_width
    set best {}
    foreach segment [dict get $rows_at $y] {
        lassign $segment x0 x1 orient
        set start [expr {$x0 + round(double($x - $x0) / $site_width) * $site_width}]
        for {set step 0} {$step * $site_width <= $shift} {incr step} {
            foreach left [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                set right [expr {$left + $width}]
                if {$left < $x0 || $right > $x1 || ![is_free $y $left $right]} continue
                set top [expr {$y + $row_height}]
                if {$inside ? ![in_fence $left $right $y $top] : ![off_fence $left $right $y $top]} continue
                if {![llength $best] || abs($left - $x) < abs([lindex $best 0] - $x)} {
                    set best [list $left $orient]
                }
                break
            }
            if {[llength $best]} break
        }
    }
    return $best
}

# Lines of the group: the cells in order, cut at equal shares of the width
set line_cells [concat [list $tie_low $tie_high] $group_masters]
set total_width 0
foreach master $line_cells { incr total_width [$master getWidth] }
set lines [lrepeat $spare_rows {}]
set running 0
foreach master $line_cells {
    set line [expr {min($spare_rows - 1, $running * $spare_rows / $total_width)}]
    lset lines $line [concat [lindex $lines $line] [list $master]]
    incr running [$master getWidth]
}

set clock_net [[$block findBTerm clk] getNet]
set report {}
set group 0
foreach centre $centres {
    lassign $centre cx cy
    set inside [in_fence $cx $cx $cy $cy]
    set prefix [format spare_%02d $group]
    set low_net [odb::dbNet_create $block ${prefix}_tie_low]
    set counts [dict create]
    set taken {}

    set centre_row [expr {$row_y + (($cy - $row_y) / $row_height) * $row_height}]
    set candidates [lsort -integer -index 1 [lmap y $row_ys { list $y [expr {abs($y - $centre_row)}] }]]
    foreach line $lines {
        set width 0
        foreach master $line { incr width [$master getWidth] }
        set place {}
        foreach shift [list [expr {5 * $dbu}] [expr {20 * $dbu}]] {
            foreach candidate [lrange $candidates 0 40] {
                set y [lindex $candidate 0]
                if {$y in $taken} continue
                set place [free_span $y [expr {$cx - $width / 2}] $width $inside $shift]
                if {[llength $place]} break
            }
            if {[llength $place]} break
        }
        if {![llength $place]} { error "spares: no room for $prefix near [expr {$cx / $dbu}] [expr {$cy / $dbu}] um" }
        lassign $place x orient
        lappend taken $y
        dict lappend used $y [list $x [expr {$x + $width}]]

        foreach master $line {
            regsub {x[0-9p]+$} [lindex [split [$master getName] _] 0] {} kind
            set kind [string tolower $kind]
            set name ${prefix}_$kind
            if {$master ni [list $tie_low $tie_high]} {
                dict incr counts $kind
                append name _[expr {[dict get $counts $kind] - 1}]
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]

            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low_net
                }
            }
            if {$master eq $tie_low} {
                [$inst findITerm L] connect $low_net
            }

            # The tree builder stops at a flip-flop that may not be touched
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
        }
    }
    $low_net setDoNotTouch 1
    lappend report [format "%s %8.3f %8.3f %s" $prefix [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
        [expr {$inside ? "fence" : "free"}]]
    incr group
}

set spare_area [expr {$group_count * $group_area}]
set channel [open $out_dir/reports/spares.txt w]
puts $channel [format "spares: %d groups of %d cells, %.2f um2, %.2f%% of the synthesized %.2f um2" \
    $group_count [llength $line_cells] $spare_area [expr {100.0 * $spare_area / $synth_area}] $synth_area]
puts $channel [format "spares: worst reach from the free rows %.1f um, aim %.1f" $reach $spare_reach]
puts $channel [join $report \n]
close $channel
puts [format "spares: %d groups of %d cells, %.2f um2, %.2f%% of %.2f um2, worst reach %.1f um" \
    $group_count [llength $line_cells] $spare_area [expr {100.0 * $spare_area / $synth_area}] $synth_area $reach]
if {$reach > $spare_reach} {
    error [format "spares: a free row lies %.1f um from its nearest group, over %.1f" $reach $spare_reach]
}
