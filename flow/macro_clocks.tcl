# ==========================================================================
# macro_clocks.tcl
# Early clock branch of the macros' clock gates
# ==========================================================================
# The macros' gates take their clock from a branch of their own that splits
# from the register tree at its root: one buffer beside the root buffer and
# one for each half of a macro edge. Each half is then delayed until its
# macro clock pins lead the registers' mean arrival by macro_clock_lead, so
# that the macros' 50 ps hold needs few buffers and no more setup than
# planned goes to the paths into them. Each gate drives 25 fF of macro
# clock pin, and is sized up for it.

proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    error "macro_clocks: no rising arrival at $pin"
}

# The buffer and its output net take different names, because the netlist
# readers of sign-off refuse a cell that shares its name with a wire.
proc add_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

set block [ord::get_db_block]
set db    [ord::get_db]
set die   [$block getDieArea]

# Branch root beside the register tree's root buffer, on the clock port's net
set port_net [[$block findBTerm clk] getNet]
set tree_root ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { set tree_root [$iterm getInst] }
}
lassign [$tree_root getLocation] root_x root_y
set branch_net [add_buffer macro_clock_root $macro_branch_root $port_net $root_x $root_y]

# One buffer for each half of each macro edge, amid its macros' gates. A
# single buffer for the whole south edge left its outer gates at 89 ps of
# clock slew at SS, over the clock-path limit of 75. An edge far from the
# root is reached through a relay buffer halfway, because the 100 um wire
# from the root to the north edge alone gave the edge buffers' inputs
# 109 ps.
set macro_halves {}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set dbu      [$block getDbUnitsPerMicron]
foreach edge {north south} {
    set halves {}
    set edge_x 0
    set edge_y 0
    set edge_count 0
    foreach side {west east} {
        set members {}
        set sum_x 0
        set sum_y 0
        set xs {}
        set ys {}
        foreach gate $macro_gates {
            lassign [$gate getLocation] x y
            if {($y > $middle_y) != ($edge eq "north")} continue
            if {($x > $middle_x) != ($side eq "east")} continue
            lappend members $gate
            incr sum_x $x
            incr sum_y $y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $members]} continue

        # The half buffer stands amid its gates' box rather than at their
        # centroid. At the centroid, an outer gate 24 um away got its clock
        # 8 ps after the nearest on sign-off's extraction, which the
        # placement estimate did not show.
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        lappend halves $side $members $x $y
        incr edge_x $sum_x
        incr edge_y $sum_y
        incr edge_count [llength $members]
    }
    if {!$edge_count} continue
    set edge_x [expr {$edge_x / $edge_count}]
    set edge_y [expr {$edge_y / $edge_count}]
    set edge_source $branch_net
    if {abs($edge_x - $root_x) + abs($edge_y - $root_y) > $macro_relay_reach * $dbu} {
        set edge_source [add_buffer macro_clock_$edge $macro_branch_edge $branch_net \
            [expr {($edge_x + $root_x) / 2}] [expr {($edge_y + $root_y) / 2}]]
    }
    foreach {side members x y} $halves {
        set half_net [add_buffer macro_clock_${edge}_$side $macro_branch_edge $edge_source $x $y]
        lappend macro_halves [$block findInst macro_clock_${edge}_${side}_buffer] $members
        foreach gate $members {
            $gate swapMaster [$db findMaster $macro_gate_cell]
            [$gate findITerm CLK] connect $half_net
        }
    }
}
global_connect
estimate_parasitics -placement

# ==========================================================================
# Lead
# ==========================================================================
# The planned lead is nominal, so the derates come off while the branch is
# balanced; the constraints are read again after this file.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

set sum 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set sum [expr {$sum + [late_arrival "[$inst getName]/CLK"]}]
    incr count
}
set register_mean [expr {$sum / $count}]
set macro_aim     [expr {$register_mean - $macro_clock_lead}]

proc macro_pins {gates} {
    set pins {}
    foreach gate $gates {
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Time by which a half's macro clock pins, on the mean, come before the aim
proc early_by {pins} {
    global macro_aim
    estimate_parasitics -placement
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    expr {$macro_aim - $sum / [llength $pins]}
}

# Each half is delayed by buffers ahead of its own buffer, one stage at a
# time. Every cell of the list is tried as the next stage, and the one that
# lands nearest the aim stays, unless the half was nearer without it.
set stage_counts [dict create]
foreach {half_buffer gates} $macro_halves {
    set pins  [macro_pins $gates]
    set early [early_by $pins]
    puts [format "macro_clocks: %s %.1f ps early" [$half_buffer getName] $early]
    set stage 0
    while {$early > 0} {
        set input [[$half_buffer findITerm A] getNet]
        lassign [$half_buffer getLocation] x y
        set name  "[string range [$half_buffer getName] 0 end-7]_delay_$stage"
        set stage_net [add_buffer $name [lindex $macro_delay_cells 0] $input $x $y]
        set stage_buffer [$block findInst ${name}_buffer]
        [$half_buffer findITerm A] connect $stage_net
        set best_cell  ""
        set best_early $early
        foreach cell $macro_delay_cells {
            $stage_buffer swapMaster [$db findMaster $cell]
            set trial [early_by $pins]
            puts [format "macro_clocks: %s stage %d %s, %.1f ps early" $name $stage $cell $trial]
            if {abs($trial) < abs($best_early)} {
                set best_cell  $cell
                set best_early $trial
            }
        }
        if {$best_cell eq ""} {
            [$half_buffer findITerm A] connect $input
            odb::dbInst_destroy $stage_buffer
            odb::dbNet_destroy $stage_net
            break
        }
        $stage_buffer swapMaster [$db findMaster $best_cell]
        set early $best_early
        incr stage
    }
    dict set stage_counts $half_buffer $stage
}

# One stage at a time lands up to half a stage off, and a half's first
# stage unloads the nets that the other halves share. Each stage is sized
# again with all of them in place, twice over.
for {set pass 0} {$pass < 2} {incr pass} {
    foreach {half_buffer gates} $macro_halves {
        set pins   [macro_pins $gates]
        set early  [early_by $pins]
        set prefix [string range [$half_buffer getName] 0 end-7]_delay_
        for {set index 0} {$index < [dict get $stage_counts $half_buffer]} {incr index} {
            set stage_buffer [$block findInst $prefix${index}_buffer]
            set best_cell [[$stage_buffer getMaster] getName]
            foreach cell $macro_delay_cells {
                $stage_buffer swapMaster [$db findMaster $cell]
                set trial [early_by $pins]
                puts [format "macro_clocks: %s%d resized %s, %.1f ps early" $prefix $index $cell $trial]
                if {abs($trial) < abs($early)} {
                    set best_cell $cell
                    set early $trial
                }
            }
            $stage_buffer swapMaster [$db findMaster $best_cell]
        }
    }
}
global_connect
estimate_parasitics -placement

# ==========================================================================
# Report
# ==========================================================================
set channel [open $out_dir/reports/macro_clocks.txt w]
puts $channel [format "registers' mean clock arrival %.1f ps at SS, nominal; aim %.1f ps ahead" \
    $register_mean $macro_clock_lead]
foreach {half_buffer gates} $macro_halves {
    set delays {}
    foreach inst [$block getInsts] {
        if {[string match "[string range [$half_buffer getName] 0 end-7]_delay_*" [$inst getName]]} {
            lappend delays [[$inst getMaster] getName]
        }
    }
    puts $channel [format "%-32s delay stages: %s" [$half_buffer getName] [expr {[llength $delays] ? [join $delays] : "none"}]]
    foreach pin [macro_pins $gates] {
        set arrival [late_arrival $pin]
        puts $channel [format "  %-46s %6.1f ps, %5.1f ps ahead" $pin $arrival [expr {$register_mean - $arrival}]]
    }
}
close $channel
