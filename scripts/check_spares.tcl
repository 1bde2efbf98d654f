# ==========================================================================
# check_spares.tcl
# Spare cells kept, tied and in place from placement on
# ==========================================================================
# START_DEF=... DEF_FILE=... [USED=...] [EDIT=...] [REACH=...] openroad -exit check_spares.tcl
# EDIT names a script that alters the checked layout after it is read, for
# the bad-input run. USED lists the spares that an ECO has wired, which
# keep their place but no longer their ties.

source [file join [file dirname [info script]] read_views.tcl]
set reach_limit [setting REACH 20.0]

proc read_layout {def_file} {
    global lef_files
    set db [odb::dbDatabase_create]
    foreach file $lef_files { odb::read_lef $db $file }
    set chip [odb::read_def [$db getTech] $def_file]
    if {$chip eq "NULL" || $chip eq ""} {
        verdict spares 0 "$def_file does not read"
    }
    $chip getBlock
}

# Name, master, place and orientation of every spare
proc spares_of {block} {
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        dict set spares [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $spares
}

set start [read_layout $::env(START_DEF)]
set block [read_layout $::env(DEF_FILE)]
if {[info exists ::env(EDIT)]} { source $::env(EDIT) }
set dbu [$block getDbUnitsPerMicron]

set start_spares [spares_of $start]
set spares       [spares_of $block]
if {![dict size $start_spares]} {
    verdict spares 0 "no spare_* cell in $::env(START_DEF)"
}

set faults {}

# Spares taken by an ECO
set used [dict create]
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
    set channel [open $::env(USED)]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} continue
        set name [lindex [split $line \t] 0]
        if {![dict exists $spares $name]} { lappend faults "$name used but not a spare of the layout" }
        dict set used $name 1
    }
    close $channel
}

# ==========================================================================
# Count, masters and places
# ==========================================================================
proc by_master {spares} {
    set counts [dict create]
    dict for {name entry} $spares { dict incr counts [lindex $entry 0] }
    return $counts
}
set start_counts [by_master $start_spares]
set counts       [by_master $spares]
foreach master [lsort -unique [concat [dict keys $start_counts] [dict keys $counts]]] {
    set before [expr {[dict exists $start_counts $master] ? [dict get $start_counts $master] : 0}]
    set after  [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$before != $after} { lappend faults "$master $before at the start, $after now" }
}
dict for {name entry} $start_spares {
    if {![dict exists $spares $name]} {
        lappend faults "$name removed"
    } elseif {[lindex [dict get $spares $name] 0] ne [lindex $entry 0]} {
        lappend faults "$name now [lindex [dict get $spares $name] 0]"
    } elseif {[lrange [dict get $spares $name] 1 end] ne [lrange $entry 1 end]} {
        lappend faults "$name moved"
    }
}

# ==========================================================================
# Ties and clocks
# ==========================================================================
# Every input but a flip-flop's clock is held by a tie cell of the spares,
# and every output is open. A spare flip-flop's clock comes from the clock
# port through buffers and inverters alone, with no gate on the way.
proc tie_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            return [expr {[string match spare_* [$driver getName]] && [string match TIE* [[$driver getMaster] getName]]}]
        }
    }
    return 0
}

proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set flops 0
set clock_nets [dict create]
foreach name [dict keys $spares] {
    set inst [$block findInst $name]
    set tie  [string match TIE* [[$inst getMaster] getName]]
    if {[dict exists $used $name]} {
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && ([$clock getNet] eq "NULL" || ![ungated [$clock getNet]])} {
            lappend faults "$name/CLK not on the ungated tree"
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$pin eq "CLK"} {
                if {$net eq "NULL" || ![ungated $net]} {
                    lappend faults "$name/CLK not on the ungated tree"
                } else {
                    dict incr clock_nets [$net getName]
                }
            } elseif {$net eq "NULL" || ![tie_of $net]} {
                lappend faults "$name/$pin not tied"
            }
        } elseif {[$iterm isOutputSignal] && !$tie && $net ne "NULL"} {
            lappend faults "$name/$pin drives [$net getName]"
        }
    }
    if {[[$inst getMaster] isSequential]} { incr flops }
}

# ==========================================================================
# Reach
# ==========================================================================
# Group centre: the middle of the box of its cells
set boxes [dict create]
dict for {name entry} $spares {
    if {![regexp {^(spare_\d+)_} $name -> group]} continue
    set box [[$block findInst $name] getBBox]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set centres [dict values [dict map {group box} $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}]]

set worst 0.0
set worst_cell ""
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master] || [string match spare_* [$inst getName]] || ![$inst isPlaced]} continue
    if {[regexp {^(TAPCELL|TIE)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
    incr cells
}
set worst [expr {$worst / $dbu}]
if {$worst > $reach_limit} {
    lappend faults [format "%s %.1f um from the nearest group" $worst_cell $worst]
}

# ==========================================================================
# Verdict
# ==========================================================================
set summary [format "%d spares in %d groups (%d flip-flops on %d clock nets) as at %s; worst reach %.1f um (%s, limit %.1f) over %d cells" \
    [dict size $spares] [dict size $boxes] $flops [dict size $clock_nets] [file tail [file dirname $::env(START_DEF)]] \
    $worst $worst_cell $reach_limit $cells]
if {[dict size $used]} {
    append summary "; [dict size $used] wired by the ECO, [expr {[dict size $spares] - [dict size $used]}] free"
}
foreach master [lsort [dict keys $counts]] {
    puts [format "%-24s %4d" $master [dict get $counts $master]]
}

# Free spares by group and master
set free [dict create]
dict for {name entry} $spares {
    if {![regexp {^(spare_\d+)_} $name -> group]} continue
    dict lappend free $group [expr {[dict exists $used $name] ? "" : [lindex $entry 0]}]
}
foreach group [lsort [dict keys $free]] {
    set masters [lsearch -all -inline -not -exact [dict get $free $group] ""]
    set tally [dict create]
    foreach master $masters { dict incr tally [regsub {_ASAP7_75t_\w+$} $master {}] }
    puts [format "free %-10s %2d of %2d  %s" $group [llength $masters] [llength [dict get $free $group]] \
        [join [lmap {master count} $tally {format "%s %d" $master $count}] {, }]]
}
if {[llength $faults]} {
    verdict spares 0 "[llength $faults] faults, [join [lrange $faults 0 5] {; }]; $summary"
}
verdict spares 1 $summary
