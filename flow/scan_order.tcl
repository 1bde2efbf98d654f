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

set scan_moved 0
set scan_steps_before 0
set scan_steps_after 0
set scan_total 0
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
    set new_interior {}
    foreach entry [lsort -real -index 1 $order] {
        lappend new_interior {*}[dict get $leaf_members [lindex $entry 0]]
    }
    set new_flops [concat [list $first] $new_interior [list $last]]
    foreach list [list $flops $new_flops] counter {scan_steps_before scan_steps_after} {
        set previous ""
        foreach inst $list {
            set leaf [scan_order_leaf $inst]
            if {$previous ne "" && $leaf ne $previous} { incr $counter }
            set previous $leaf
        }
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
puts "scan_order: $scan_total flip-flops on $scan_chains chains, $scan_moved scan inputs moved;\
      steps between two leaves $scan_steps_before before, $scan_steps_after after"
