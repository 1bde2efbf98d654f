# ==========================================================================
# macro_clocks.tcl
# Early clock branch of the macros' clock gates
# ==========================================================================
# The macros' gates take their clock from a branch of their own that splits
# from the register tree at its root: one buffer beside the root buffer and
# one for each half of a macro edge, so that each macro clock pin leads the registers'
# mean arrival and the macros' 50 ps hold needs few buffers. Each gate drives
# 25 fF of macro clock pin, and is sized up for it.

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
        foreach gate $macro_gates {
            lassign [$gate getLocation] x y
            if {($y > $middle_y) != ($edge eq "north")} continue
            if {($x > $middle_x) != ($side eq "east")} continue
            lappend members $gate
            incr sum_x $x
            incr sum_y $y
        }
        if {![llength $members]} continue
        lappend halves $side $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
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
        foreach gate $members {
            $gate swapMaster [$db findMaster $macro_gate_cell]
            [$gate findITerm CLK] connect $half_net
        }
    }
}
global_connect
estimate_parasitics -placement

# Registers' mean arrival, from every eighth scan flip-flop
set sum 0.0
set count 0
set index 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[incr index] % 8} continue
    set sum [expr {$sum + [late_arrival "[$inst getName]/CLK"]}]
    incr count
}
set register_mean [expr {$sum / $count}]

set channel [open $out_dir/reports/macro_clocks.txt w]
puts $channel [format "registers' mean clock arrival %.1f ps at SS; aim %.1f ps ahead" $register_mean $macro_clock_lead]
foreach gate $macro_gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            set macro_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
            puts $channel [format "%-48s %6.1f ps, %5.1f ps ahead" $macro_pin [late_arrival $macro_pin] \
                [expr {$register_mean - [late_arrival $macro_pin]}]]
        }
    }
}
close $channel
