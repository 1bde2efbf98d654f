# ==========================================================================
# scan_stitch.tcl
# Stitches the scan flip-flops into balanced chains by place
# ==========================================================================
# The flip-flops are cut into vertical bands of equal count, one chain each,
# west to east. A chain climbs the western half of its band and comes back
# down the eastern half, so that it starts and ends at the south edge, where
# the scan pins stand. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]

proc net_of_output {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Buffers and ties left without loads once a port is taken off their net
proc remove_unloaded_driver {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {![$master isCoreAutoPlaceable] || [llength [$inst getITerms]] > 4} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_unloaded_driver $input }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# Spare flip-flops stay off the chains
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan_stitch: $count scan flip-flops for $scan_chains chains"
}

set flops [lsort -integer -index 0 $flops]
set first 0
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    set band   [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    set half   [expr {($length + 1) / 2}]
    set order  [concat \
        [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $source
    }
    foreach entry $order {
        set inst [lindex $entry 2]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $source
        set source [net_of_output $inst QN]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old  [$port getNet]
    $port disconnect
    $port connect $source
    if {$old ne "NULL"} { remove_unloaded_driver $old }
    lappend chain_lengths $length
}
puts "scan_stitch: $count flip-flops in $scan_chains chains of [join $chain_lengths {, }]"
