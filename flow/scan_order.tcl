# ==========================================================================
# scan_order.tcl
# Scan chains ordered by clock leaf once the tree is built
# ==========================================================================
# The chains are stitched by place before the tree exists, so most steps
# of a chain cross from one clock leaf to another, and each such step is a
# shift path whose two clock paths part high in the tree: under the
# derates it takes hold buffers. Here each chain keeps its flip-flops, its
# first and its last, and visits its interior leaf by leaf, the leaves in
# the order of their mean place in the old chain. Spare flip-flops are on no
# chain and stay off.

set block [ord::get_db_block]

# Gates left without a load by the rewiring (the stitch's buffers and
# inverters on an old scan net) are removed.
proc scan_order_sweep {net} {
    if {$net eq "NULL"} return
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        puts "scan_order: removed [$inst getName] ([$master getName]), unloaded"
        odb::dbInst_destroy $inst
        foreach input $inputs { scan_order_sweep $input }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# The next scan flip-flop from a net, through buffers and inverters
proc scan_order_next {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current in $seen} continue
        lappend seen $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return ""
}

proc scan_order_leaf {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc scan_order_pin {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flip-flop's place for the order of the leaves: midway between its pins
proc scan_order_place {inst} {
    global scan_qn scan_si
    lassign $scan_qn($inst) x0 y0
    lassign $scan_si($inst) x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Step length from one flip-flop's QN pin to the next one's SI pin, in DEF
# units, as the scan length check measures it
proc scan_order_step {from to} {
    global scan_qn scan_si
    lassign $scan_qn($from) x0 y0
    lassign $scan_si($to) x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc scan_order_length {flops} {
    set total  0
    set within 0
    set previous ""
    foreach inst $flops {
        if {$previous ne ""} {
            set step [scan_order_step $previous $inst]
            incr total $step
            if {[scan_order_leaf $inst] eq [scan_order_leaf $previous]} { incr within $step }
        }
        set previous $inst
    }
    list $total $within
}

# One leaf's flip-flops in the order of a walk from the flip-flop before the
# leaf to a point toward the next leaf: nearest neighbour first, then 2-opt
# with both ends held. A step is measured QN to SI, so it is not the same
# both ways, and a reversed stretch is costed with its steps turned round.
proc scan_order_walk {start members end} {
    set path {}
    set current $start
    while {[llength $members]} {
        set best 0
        set best_step -1
        set index 0
        foreach inst $members {
            set step [scan_order_step $current $inst]
            if {$best_step < 0 || $step < $best_step} {
                set best $index
                set best_step $step
            }
            incr index
        }
        set current [lindex $members $best]
        lappend path $current
        set members [lreplace $members $best $best]
    }

    set nodes [concat [list $start] $path [list $end]]
    set last_inner [expr {[llength $nodes] - 2}]
    set improved 1
    while {$improved} {
        set improved 0
        set forward  {0}
        set backward {0}
        for {set k 0} {$k < [llength $nodes] - 1} {incr k} {
            set a [lindex $nodes $k]
            set b [lindex $nodes [expr {$k + 1}]]
            lappend forward [expr {[lindex $forward end] + [scan_order_step $a $b]}]
            if {$k < $last_inner} { lappend backward [expr {[lindex $backward end] + [scan_order_step $b $a]}] }
        }
        for {set i 1} {$i < $last_inner && !$improved} {incr i} {
            set before [lindex $nodes [expr {$i - 1}]]
            set head   [lindex $nodes $i]
            for {set j [expr {$i + 1}]} {$j <= $last_inner} {incr j} {
                set tail  [lindex $nodes $j]
                set after [lindex $nodes [expr {$j + 1}]]
                set old [expr {[scan_order_step $before $head] + [scan_order_step $tail $after]
                               + [lindex $forward $j] - [lindex $forward $i]}]
                set new [expr {[scan_order_step $before $tail] + [scan_order_step $head $after]
                               + [lindex $backward $j] - [lindex $backward $i]}]
                if {$new < $old} {
                    set nodes [concat [lrange $nodes 0 [expr {$i - 1}]] \
                                      [lreverse [lrange $nodes $i $j]] \
                                      [lrange $nodes [expr {$j + 1}] end]]
                    set improved 1
                    break
                }
            }
        }
    }
    lrange $nodes 1 end-1
}

# The leaves of one chain in the order of a 2-opt tour from the first
# flip-flop to the last, each leaf kept whole. Two leaves are as far apart
# as their closest two flip-flops. The leaves of the first and the last
# flip-flop, when interior flip-flops share them, are held at the ends, so
# that no step between two leaves is added there.
proc scan_order_tour {first last leaves members} {
    set first_leaf [scan_order_leaf $first]
    set last_leaf  [scan_order_leaf $last]
    foreach {leaf position} [list $first_leaf 0 $last_leaf end] {
        set index [lsearch -exact $leaves $leaf]
        if {$index < 0 || ($position eq "end" && $leaf eq $first_leaf)} continue
        set leaves [linsert [lreplace $leaves $index $index] $position $leaf]
    }

    foreach leaf $leaves {
        set places($leaf) {}
        foreach inst [dict get $members $leaf] { lappend places($leaf) [scan_order_place $inst] }
    }
    set places(first) [list [scan_order_place $first]]
    set places(last)  [list [scan_order_place $last]]
    set nodes [concat first $leaves last]
    foreach a $nodes {
        foreach b $nodes {
            if {[info exists apart($b,$a)]} {
                set apart($a,$b) $apart($b,$a)
                continue
            }
            set closest -1
            foreach pa $places($a) {
                lassign $pa xa ya
                foreach pb $places($b) {
                    lassign $pb xb yb
                    set distance [expr {abs($xa - $xb) + abs($ya - $yb)}]
                    if {$closest < 0 || $distance < $closest} { set closest $distance }
                }
            }
            set apart($a,$b) $closest
        }
    }

    set low  1
    set high [expr {[llength $nodes] - 2}]
    if {[lindex $nodes 1] eq $first_leaf} { incr low }
    if {[lindex $nodes end-1] eq $last_leaf} { incr high -1 }
    set improved 1
    while {$improved} {
        set improved 0
        for {set i $low} {$i < $high} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $high} {incr j} {
                set before [lindex $nodes [expr {$i - 1}]]
                set head   [lindex $nodes $i]
                set tail   [lindex $nodes $j]
                set after  [lindex $nodes [expr {$j + 1}]]
                if {$apart($before,$tail) + $apart($head,$after) < $apart($before,$head) + $apart($tail,$after)} {
                    set nodes [concat [lrange $nodes 0 [expr {$i - 1}]] \
                                      [lreverse [lrange $nodes $i $j]] \
                                      [lrange $nodes [expr {$j + 1}] end]]
                    set improved 1
                }
            }
        }
    }
    lrange $nodes 1 end-1
}

# Orders by place, for a new layout: with scan_order_leaves = place the
# leaves follow a tour from the first flip-flop to the last, and with
# scan_order_within_leaf = place each leaf's flip-flops follow a walk. The
# defaults, index and chain, give release 2.0's order, which its base
# layout must keep.
if {$scan_order_within_leaf ni {chain place}} {
    error "scan_order: scan_order_within_leaf is $scan_order_within_leaf, not chain or place"
}
if {$scan_order_leaves ni {index place}} {
    error "scan_order: scan_order_leaves is $scan_order_leaves, not index or place"
}

set scan_moved 0
set scan_steps_before 0
set scan_steps_after 0
set scan_total 0
set scan_length_before 0
set scan_length_after 0
set scan_within_before 0
set scan_within_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "scan_order: no port scan_in\[$chain\]" }
    set net [$port getNet]
    set flops {}
    while {[set inst [scan_order_next $net]] ne ""} {
        if {[lsearch -exact $flops $inst] >= 0} { error "scan_order: chain $chain loops at [$inst getName]" }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $flops] < 3} { error "scan_order: chain $chain has [llength $flops] flip-flops" }
    set first    [lindex $flops 0]
    set last     [lindex $flops end]
    set interior [lrange $flops 1 end-1]
    set index 0
    set leaf_places  [dict create]
    set leaf_members [dict create]
    foreach inst $interior {
        set leaf [scan_order_leaf $inst]
        dict lappend leaf_places  $leaf $index
        dict lappend leaf_members $leaf $inst
        incr index
    }
    set order {}
    dict for {leaf places} $leaf_places {
        lappend order [list $leaf [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}]]
    }
    set leaf_order {}
    foreach entry [lsort -real -index 1 $order] {
        lappend leaf_order [lindex $entry 0]
    }
    foreach inst $flops {
        set scan_qn($inst) [scan_order_pin $inst QN]
        set scan_si($inst) [scan_order_pin $inst SI]
    }
    if {$scan_order_leaves eq "place"} {
        set leaf_order [scan_order_tour $first $last $leaf_order $leaf_members]
    }

    # Interior leaf by leaf
    set new_interior {}
    set previous $first
    foreach leaf $leaf_order next_leaf [lrange $leaf_order 1 end] {
        set members [dict get $leaf_members $leaf]
        if {$scan_order_within_leaf eq "chain"} {
            lappend new_interior {*}$members
            continue
        }
        # The walk heads for the next leaf's centre, whose flip-flops are not yet ordered
        if {$next_leaf eq ""} {
            set end $last
        } else {
            set sum_x 0
            set sum_y 0
            foreach inst [dict get $leaf_members $next_leaf] {
                lassign $scan_si($inst) x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength [dict get $leaf_members $next_leaf]]
            set end centre
            set scan_si(centre) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        set walk [scan_order_walk $previous $members $end]
        lappend new_interior {*}$walk
        set previous [lindex $walk end]
    }
    set new_flops [concat [list $first] $new_interior [list $last]]
    if {[lsort $new_flops] ne [lsort $flops]} { error "scan_order: chain $chain lost or gained flip-flops" }

    # Steps between two leaves and pin-to-pin lengths
    foreach list [list $flops $new_flops] counter {scan_steps_before scan_steps_after} {
        set previous ""
        foreach inst $list {
            set leaf [scan_order_leaf $inst]
            if {$previous ne "" && $leaf ne $previous} { incr $counter }
            set previous $leaf
        }
    }
    foreach list [list $flops $new_flops] when {before after} {
        lassign [scan_order_length $list] total within
        incr scan_length_$when $total
        incr scan_within_$when $within
    }

    # SI of each flip-flop after the first takes its new predecessor's QN
    set old_nets {}
    for {set i 1} {$i < [llength $new_flops]} {incr i} {
        set inst   [lindex $new_flops $i]
        set source [[[lindex $new_flops [expr {$i - 1}]] findITerm QN] getNet]
        set si     [$inst findITerm SI]
        set old    [$si getNet]
        if {$old eq $source} continue
        lappend old_nets [$old getName]
        $si disconnect
        $si connect $source
        incr scan_moved
    }
    foreach name [lsort -unique $old_nets] {
        scan_order_sweep [$block findNet $name]
    }
    incr scan_total [llength $flops]
    puts "scan_order: chain $chain, [llength $flops] flip-flops, [dict size $leaf_members] interior leaves"
}
set dbu [$block getDbUnitsPerMicron]
puts "scan_order: $scan_total flip-flops on $scan_chains chains, $scan_moved scan inputs moved;\
      steps between two leaves $scan_steps_before before, $scan_steps_after after"
puts [format "scan_order: leaves by %s, flip-flops within a leaf by %s; steps %.1f um pin to pin before,\
      %.1f um after, %.1f um of it within a leaf (%.1f um before)" $scan_order_leaves $scan_order_within_leaf \
      [expr {double($scan_length_before) / $dbu}] [expr {double($scan_length_after) / $dbu}] \
      [expr {double($scan_within_after) / $dbu}] [expr {double($scan_within_before) / $dbu}]]
