# ==========================================================================
# gate_split.tcl
# Register file window clock gates split into a west and an east copy
# ==========================================================================
# Each window gate of the register file drives 256 registers spread over
# the whole fence, and its one output net then reaches every leaf buffer of
# the window. Split before the tree is built, the gate keeps the west half
# of its registers by place, and a copy of it (same cell, clock, enable and
# test enable) takes the east half; each stands at the centre of its half,
# so each net spans half the fence. The registers keep their load
# conditions, so the split changes no register's next state.

set block [ord::get_db_block]
set split_count 0
foreach window $split_gate_windows {
    set gate [$block findInst "u_hrf.g_window\\\[$window\\\].u_gate.u_icg"]
    if {$gate eq "NULL"} { error "gate_split: no clock gate of window $window" }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 2} { error "gate_split: window $window gate drives [llength $sinks] pins" }
    set sinks [lsort -integer -index 0 $sinks]
    set half  [expr {[llength $sinks] / 2}]
    set west  [lrange $sinks 0 [expr {$half - 1}]]
    set east  [lrange $sinks $half end]

    set copy [odb::dbInst_create $block [$gate getMaster] "u_hrf.g_window\\\[$window\\\].u_gate.u_icg_east"]
    set group [$gate getGroup]
    if {$group ne "NULL"} { $group addInst $copy }
    set net [odb::dbNet_create $block "u_hrf.g_window\\\[$window\\\].window_clk_east"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
        set source [[$gate findITerm $pin] getNet]
        if {$source eq "NULL"} { error "gate_split: window $window gate has no net on $pin" }
        [$copy findITerm $pin] connect $source
    }
    [$copy findITerm GCLK] connect $net

    foreach {inst members} [list $copy $east $gate $west] {
        set sx 0
        set sy 0
        foreach entry $members {
            lassign $entry x y iterm
            incr sx $x
            incr sy $y
            if {$inst eq $copy} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        $inst setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
        $inst setPlacementStatus PLACED
    }
    incr split_count
    puts "gate_split: window $window, [llength $sinks] registers, [llength $west] west, [llength $east] east on [$copy getName]"
}
puts "gate_split: $split_count window gates split"
detailed_placement
